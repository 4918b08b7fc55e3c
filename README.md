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
run named beside it. Layout figures come from run R04 unless marked, and
figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +16.0 ps after extraction | R04 sign-off |
| Hold at FF | slack >= 0 | -7.7 ps, 13 endpoints at bank 0 write data | R04 sign-off |
| Register-port clock | 250 MHz | met (all path groups at +16.0 ps or better) | R04 |
| Insertion delay at SS | at most 350 ps | 238.6 to 311.7 ps (clk), 111.3 to 178.3 ps (clk_reg) | R04 |
| Clock slew at TT | at most 60 ps | 66.4 ps at 11 of 4,746 pins | R04 sign-off |
| SLVT share | at most 32% of cells | 0.3% (155 cells) | R04 |
| Placed cells | about 50,000 | 50,952 | R04 |
| Outline | 2:1 at 52% starting utilization | 194.40 x 97.20 um, 52.75% | R04 |
| Bin throughput | 8 bins a cycle | 8.0 | bench `test=workload` |
| Bin latency | identical in every slice | 9 cycles, every bin | bench, every run |
| Chain hop south / north | at most 3 cycles | 3 / 3 | bench `test=workload` |
| Static IR drop | at most 2% per rail, 1.0% for the slice | VDD 2.27%, VSS 2.36% at the regfiles | R04 sign-off |
| DRC and LVS | no class beyond a stock block's | DRC 30 markers in 4 rules on edge-rail vias; LVS passes | R04 sign-off |
| Liberty against the extracted macro | within 10 ps | not run | none |
| Pair seam DRC and chain timing | clean, met | not built | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make ci` |
| Coverage | 90% of lines and branches | 99.65% lines, 98.84% branches | `make ci` |


## Status

The design is **not signed off**. The full `signoff run` of the slice on the
routed layout of run R04 ended `SIGNOFF FAIL` with 24 checks passed and four
failed: slack (hold at FF), clocks (clock slew at TT), ir (static drop) and
drc. Gate-level simulation, equivalence, crossings, routing, LVS, power and
the timing constraints all pass. `make ci` passes the sign-off tool's lock,
design, bench, mutants and coverage checks and its early check on the placed
database. Every miss is listed in `signoff/pending` with its figure, and the
run records in `runs/` give the causes:

* Hold misses by 7.7 ps at the write-data pins of bank 0, which need 50 ps of
  hold. A post-route hold ECO on the routed database is the next step.
* The static drop of 2.3% at the delay buffer regfiles exceeds the slice's
  1.0% share. The regfiles need a denser macro grid.
* DRC finds 30 markers, all on the via stacks that join the edge VSS rails.
* Review finding R12 is open: the banks and the delay buffer overlap in x,
  so macros of abutted slices meet across the seam, and the seam strip is
  opened over their edge pins on M3 to M5. The fix moves the chain pins east
  and the delay buffer west.
* The test top `cdeq_pair` has its RTL, bench and configuration, but no
  layout, so its seam DRC, chain timing and sign-off run are not done, nor is
  the flat timing of the pair.
* The Liberty views are written at SS, TT and FF, but their comparison with
  the extracted macro is not written yet.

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
