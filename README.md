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

![cdeq_slice after detailed placement (run R04)](runs/cdeq_slice_placed.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the figure of the
run named beside it. Layout figures come from run R07 unless marked, and
figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +21.8 ps after extraction | R07 sign-off |
| Hold at FF | slack >= 0 | -3.1 ps at 10 chain input endpoints | R07 sign-off |
| Insertion delay at SS | at most 350 ps | 284.3 ps mean clock latency | R07 sign-off |
| Clock slew at TT | at most 60 ps | 34.5 ps | R07 sign-off |
| Port-register skew | 30 ps | 34.0 ps figure, check passes | R07 sign-off |
| SLVT share | at most 32% of cells | 0.3% (stage report); script not run on R07 | R07 |
| Synthesized cells | about 50,000 placed | 47,372 synthesized, 51,034 after the tree | R07 |
| Outline | 2:1 at 52% starting utilization | 194.40 x 97.20 um, 52.75% | R06, R07 |
| Bin throughput | 8 bins a cycle | 8.0 | bench `test=workload` |
| Chain hop south / north | at most 3 cycles | 3 / 3 | bench `test=workload` |
| Static IR drop | 1.0% for the slice | VDD 0.72%, VSS 0.63% | R07 sign-off |
| DRC and LVS | no class beyond a stock block's | pass (40 of 200 windows), LVS pass | R07 sign-off |
| Power | estimate | 74.0 mW | R07 sign-off |
| Liberty against the extracted macro | within 10 ps | fails: c2q max 14.8 ps, min 37.0 ps, reset setup 74.7 ps | R06, `check_views` at SS |
| Pair seam DRC and chain timing | clean, met | seam hold +57.4 ps, setup +525 ps (flat, R04 data); DRC at the seam only on R04 views | R04 views |

## Status

The design is **not signed off**. The full `signoff run` of the slice on run
R07 ended `SIGNOFF FAIL` with 27 checks passed and one real miss: hold at FF
by 3.1 ps at ten chain input endpoints (the ir failure is only that its
pending rows no longer fail). The test top was routed and run through
`signoff` on the R04 slice views only. Its misses are listed in
`signoff/pending`, two of them as faults of the sign-off command at a level
whose registers all sit inside hardened blocks. A pair run on the R07 views
was started but not recorded. The slice run R08, which rebuilds from the
committed RTL (the coefficient store's checks now sit outside synthesis,
58 cells fewer), was routed but not signed off. The post-route hold ECO stage
is not written. RTL freeze has not been declared.

The own checks `check_views`, `check_slvt`, `check_insertion` and
`pair_flat_timing` (`make own-checks`, faults in `make own-check-faults`)
were run on run R04 and R06 data as `signoff/pending` states.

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
