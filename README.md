# cdeq_slice: chromatic-dispersion equalizer slice

`cdeq_slice` is one slice of the chromatic-dispersion equalizer of a long-haul
coherent DSP, hardened as an ASAP7 macro at 1.0 GHz. It multiplies 512 bins of
one polarization's overlap-save FFT by a quadratic-phase coefficient, eight bins
a cycle at a fixed latency of nine cycles, and tracks the residual dispersion
with a correlator, a chain of partial sums and a loop filter. Two coefficient
banks (`fakeram7_64x256`) are crossfaded over 16 blocks on each update, and a
512-deep delay buffer (four `fakeregfile_128x64`) pairs the equalized bins with
the downstream error. The chip arrays 64 slices in one chain; `cdeq_pair` is
the test top of two slices abutted north to south.

![cdeq_slice after placement (run R03)](runs/cdeq_slice_placed.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Building and testing

The tools are those of the machine image: `signoff` (the sign-off command, the
only judge of sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with
its Python module (`$PYTHON_EXE`), and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, used where it lies. `build/` holds every
generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design and bench checks with mutants, the flow through scan stitching after global placement, `signoff run --early` on that database, and the floorplan check |
| `make detail` | synthesis to detailed placement (`build/cdeq_slice/7_detail.odb`) |
| `make gds views` | clock tree, routing, fill, `final.odb`, `final.gds` and the hand-off views |
| `make signoff` | everything above from a clean checkout, then `signoff run` and the project's own checks |

Stages run with `NUM_THREADS=8`; results repeat exactly only at a fixed thread
count.
