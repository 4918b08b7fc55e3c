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

The table gives each target of the specification against the figure of the
run named beside it. Layout figures come from run R04 unless marked, and
figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +16.0 ps after extraction | R04 |
| Hold at FF | slack >= 0 | -7.7 ps, 3 endpoints at bank 0 write data | R04 |
| Register-port clock | 250 MHz | met (all path groups at +16.0 ps or better) | R04 |
| Insertion delay at SS | at most 350 ps | 238.6 to 311.7 ps (clk), 111.3 to 178.3 ps (clk_reg) | R04 |
| SLVT share | at most 32% of cells | 0.3% (155 cells) | R04 |
| Placed cells | about 50,000 | 50,952 | R04 |
| Outline | 2:1 at 52% starting utilization | 194.40 x 97.20 um, 52.75% | R04 |
| Bin throughput | 8 bins a cycle | 8.0 | bench `test=workload` |
| Bin latency | identical in every slice | 9 cycles, every bin | bench, every run |
| Chain hop south / north | at most 3 cycles | 3 / 3 | bench `test=workload` |
| Static IR drop | at most 2% per rail, 1.0% for the slice | not measured | none |
| DRC and LVS | no class beyond a stock block's | not run | none |
| Liberty against the extracted macro | within 10 ps | not run | none |
| Pair seam DRC and chain timing | clean, met | not built | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make ci` |
| Coverage | 90% of lines and branches | 99.65% lines, 98.84% branches | `make ci` |


## Status

The design is **not signed off**. The RTL, the bench and the slice flow to a
routed database are in place; `make ci` passes the sign-off tool's lock,
design, bench, mutants and coverage checks and its early check on the placed
database. What stays open is listed in `signoff/pending` with its figure, and
the run records in `runs/` give the causes:

* The full `signoff run` of the slice has not yet passed (run R04 record).
* Review finding R12: the banks and the delay buffer overlap in x, so macros
  of abutted slices meet across the seam, and the seam strip is opened over
  macro pins on M3 to M5. The fix moves the chain pins east and the delay
  buffer west.
* The test top `cdeq_pair` has its RTL, bench and configuration, but no
  layout, so its seam DRC, chain timing and sign-off run are not done.
* Static IR drop, DRC, LVS and the Liberty views against the extracted macro
  have not been measured.

RTL freeze has not been declared.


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
