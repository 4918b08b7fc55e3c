# cdeq_slice: chromatic-dispersion equalizer slice

`cdeq_slice` is one slice of the chromatic-dispersion equalizer of a long-haul
coherent DSP, hardened as an ASAP7 macro in two speed grades of one layout:
1.1 GHz (a 908 ps compute clock) and 1.0 GHz. It multiplies 512 bins of one
polarization's overlap-save FFT by a quadratic-phase coefficient, eight bins
a cycle at a fixed latency of nine cycles, and tracks the residual dispersion
with a correlator, a chain of partial sums and a loop filter. Two coefficient
banks (`fakeram7_64x256`) are crossfaded over 16 blocks on each update, and a
512-deep delay buffer (four `fakeregfile_128x64`) pairs the equalized bins with
the downstream error. The chip arrays 64 slices in one chain; `cdeq_pair` is
the test top of two slices abutted north to south.

![cdeq_slice of release 2.0, closed at 908 ps (run R19)](runs/cdeq_slice_r19.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Release 2.0

Release 2.0 is commit 195d65e, built by run R20 (run record "Release 2.0,
runs R19 and R20"). It is release 1.2's slice, function and pins closed at
a 908 ps compute clock, the 1.1 GHz grade, and signed off at 1.0 GHz as
well on the same layout, so that one macro serves both grades of the array.
Both grades have the same register map, latency, handshake and reset
behaviour, and the same outline, pins, layers and seam pairing as release
1.2. The hand-off folder `build/cdeq_slice/handoff` holds one GDS, LEF,
netlist, SPEF and set of Liberty views, and an SDC for each grade, mode and
corner (`cdeq_slice_1100_func_SS.sdc`, `cdeq_slice_1000_func_SS.sdc` and so
on). Its manifest names release 2.0, its base (release 1.2) and both grades.

Verdicts of run R20 (full runs, each with `--record`):

| Level | Grade | Verdict |
|---|---|---|
| `cdeq_slice_1100` | 1.1 GHz, 908 ps | SIGNOFF PASS, 29 checks |
| `cdeq_slice` | 1.0 GHz | SIGNOFF PASS, 29 checks |
| `cdeq_pair_1100` | 1.1 GHz | SIGNOFF OPEN, 22 passed, open only on pending rows: the `tool:` rows of parasitics and slack, and the test top's `test=end_north` run with the coverage, mutation and gate-level runs that need it (below) |
| `cdeq_pair` | 1.0 GHz | SIGNOFF OPEN, 26 passed, open only on the `tool:` rows of parasitics and slack |

- Both grades of the slice are **signed off** in their full runs. The
  `--release` runs of the four levels were started after the full runs and
  had not finished when this record was written, so their verdicts are not
  given here.
- `make signoff` of R20 had not ended when this record was written: the
  seam DRC of the test top was still running. Every other own check had
  passed (Status).
- R20 ran in the clone and build folder of R19, at the commit that adds the
  DRC ECO stage, so it kept R19's stages up to the hold ECO. It is not a run
  from an empty build folder at its commit (run record, section 1).
- The test top's locked testbench fails `test=end_north` at 908 ps, because
  its model applies the `ROLE` write at the acknowledge and the slice
  performs it 15 cycles earlier, as the interface specification allows. The
  run passes at 1.0 GHz. It is listed in `signoff/pending`, so the 1.1 GHz
  test top is open on a row that is not a `tool:` row.

What changed from release 1.2:

- Release 1.2's patches are folded into the sources (commit 0927473), and
  the ECO's stages left the project.
- One set of mode constraints serves both grades: a grade file
  (`constraints/cdeq_grade_1100.sdc` or `cdeq_grade_1000.sdc`) sets the
  compute period, and the port budgets, crossing bounds and reset bounds are
  shares of it (specification, section 9.2).
- The layout is built at the 1.1 GHz grade: synthesis maps for 908 ps, the
  layout stages time at 908 ps, and the outline is fixed at release 1.2's.
  The clock tree is built of SLVT buffers, the layout stages hold
  `test_mode` at 0, each scan chain ends beside its `scan_out` pin, the
  post-route ECO times the nets it changes on estimates instead of their
  stale extracted wire, and a DRC ECO stage reroutes the nets of one marker
  that only sign-off's checks found. No RTL module changed
  (`make prove-equal`).
- Sign-off configurations `cdeq_slice_1100` and `cdeq_pair_1100` with the
  grade's limits, each test top naming its own grade's slice run, and the
  own checks at each grade where the grade matters.


## Targets and results

The table gives each target of the specification against run R20, from the
sign-off reports of `cdeq_slice_1100` and `cdeq_slice` and the own checks.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | 1.1 GHz (908 ps) | 1.0 GHz |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV) | slack >= 0 | +22.5 ps (func), +204.4 ps (shift) | +114.5 ps (func), +296.4 ps (shift) |
| Hold at FF | slack >= 0 | +14.4 ps, both modes | +14.4 ps, both modes |
| Insertion delay at SS | at most 350 ps | 294.1 ps latest (`check_insertion`) | the same |
| Clock slew at TT | at most 60 ps | 37.8 ps | the same |
| Port-register skew | 50 ps `clk` (45.4 ps at 908 ps), 200 ps `clk_reg` | within both | within both |
| SLVT share | at most 32% | 1.38% (`check_slvt`) | the same |
| Cells | about 50,000 placed | 46,851 synthesized, 53,075 placed | the same |
| Outline | release 1.2's, 198.72 x 99.36 um | 198.72 x 99.36 um, LEF pins equal to release 1.2's | the same |
| Static IR drop, slice | 1.0% | 0.83% worst rail | 0.75% worst rail |
| Static IR drop, test top | 1.0% | VDD 0.41%, VSS 0.57% | VDD 0.37%, VSS 0.52% |
| Power | estimate | 82.99 mW a slice, 164.1 mW the pair | 75.46 mW a slice, 149.3 mW the pair |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Liberty against the extracted macro | within 10 ps | within 0.70 ps at SS, TT and FF | the same |
| Hand-off SDC against the project's | within 1 ps a port group | 114 group slacks within 1 ps | 114 group slacks within 1 ps |
| Pair flat timing | met in every mode | func +22.5 / +14.4 ps, shift +171.9 / +14.4 ps (setup SS / hold FF) | func +96.3 / +14.4 ps, shift +263.9 / +14.4 ps |
| Bin throughput, hops | 8 bins a cycle, 3 cycles | 8, 3 / 3 | 8, 3 / 3 |


## Status

The own checks of run R20 are listed below. Each one's planted fault is a
`[[fault]]` of the sign-off configurations of its level at both grades.

| Check | Result on run R20 |
|---|---|
| Four-state reset simulation | pass |
| Scan shift through every chain | pass, 8 of 8 chains (667 or 668 flops, 77 on `clk_reg`) |
| Floorplan and scan targets | 0 of 55 items failed |
| Spare cells | pass, 58 clusters, 2.30% of the cell area |
| Liberty views, at each grade | pass at SS, TT and FF |
| Hand-off SDC, at each grade | pass, 114 group slacks within 1 ps |
| SLVT share, insertion | 1.38%, 294.1 ps |
| Delay-buffer reads | pass, 3 of 3 runs |
| Proof of changed modules | pass, 0 modules changed against commit 0927473 |
| Test top's flat timing, at each grade | pass in both modes |
| Test top's seam DRC | still running when this record was written, not judged |

Weaknesses that stay open:

- The 1.1 GHz test top is open on `test=end_north` of the locked testbench,
  a case that the testbench can't judge at 908 ps (run record "Release 2.0,
  runs R19 and R20", section 6). At 1.0 GHz the same run passes with one
  cycle to spare.
- The test top is not signed off at either grade: its `tool:` rows of
  parasitics and slack stay, tried again with signoff 1.6d on the same
  cause as at release 1.1. The flat timing stands in for them.
- The `--release` runs and the seam DRC of release 2.0 were not finished.
- The DRC ECO stage reroutes a typed list of nets taken from sign-off's
  report, not markers that the flow finds itself.
- Mutant 15 survives and is caught by `make dbuf-reads`. T1 is documented,
  not prevented.
- The test tops type the slice's power of run R18, not R20's (82.99 and
  75.46 mW against 81.8 and 74.4).


## Earlier releases

Sign-off's `lock` compares the project with the locked testbench and limits
kept beside the project's folder. Those now hold release 2.0's testbench and
the 1.1 GHz grade's limits, which the older commits do not have, so an older
release is rebuilt in a clone outside the project's folder, where `lock` has
nothing to compare:

    git clone <repository> /tmp/cdeq-1.2 && cd /tmp/cdeq-1.2
    git checkout fd3cc26 && mkdir -p build && make signoff NUM_THREADS=8

with `git checkout 3d75750` and `make signoff NUM_THREADS=8 RELEASE=1.1` for
release 1.1, and `git checkout b3fc809` and `make signoff NUM_THREADS=8` for
release 1.0.

### Release 1.2

Release 1.2 is commit fd3cc26, built by run R16 (run record "Release 1.2,
run R16"). It added register 13, `SATURATION` (interface specification,
section 6), as a metal-only engineering change on release 1.1's routed
database, with 31 spare cells and 75 rerouted nets. Its slice was signed off
(SIGNOFF PASS, 31 checks, full and `--release` runs); its test top was open
only on the `tool:` rows of parasitics and slack. Release 2.0 folds its
patches into the sources, and the ECO's stages left the project with that
fold (commit 0927473).

### Release 1.1

Release 1.1 is commit 3d75750, built by run R14: `make signoff
NUM_THREADS=8 RELEASE=1.1` from a clean checkout with an empty `build/`,
started at commit bf09813. The commits between change no input of a layout
stage (run record "Release 1.1, run R14").

- The slice is **signed off**. Its full sign-off and its `--release` run
  both ended `SIGNOFF PASS` with 30 checks passed, lock, record and faults
  among them. The release run planted all eleven faults of the slice's own
  checks, and each check caught its fault.
- The test top is **not signed off**. Its full run ended `SIGNOFF OPEN`
  with 27 checks passed, and its `--release` run, which takes no pending
  list, ended `SIGNOFF FAIL` with 28 passed, its two planted faults caught,
  and failed on parasitics and slack only. The open items are the eight slack
  items and three parasitics items of `signoff/pending`, whose reasons
  start with 'tool:'. They were tried again with signoff 1.6d and fail as
  before: sign-off counts the port budgets of a top whose registers all sit
  in hardened blocks from the ideal edge, and reads the 81 seam nets, joined
  by abutment without a wire, as unextracted. The flat timing of the pair
  (`make pair-flat-timing`) stands in for them and passes in both modes.
- Every own check passes on R14. `make signoff` ended with exit 1 on the
  test top's first full run alone, whose record had kept release 1.0's
  figure for the tool rows' hold slack. The record was renewed and the run
  repeated (run record "Release 1.1, run R14").
- The hand-off folder holds the files that the test top was built from,
  with a manifest naming commit 1b6302a and release 1.1.

Release 1.1 adds to release 1.0:

- Spare cells for metal-only changes (specification, section 11.7): 58
  clusters of 19 cells on a staggered grid, 2.3% of the cell area, every
  site within 20 um of a cluster, checked by `make check-spares`.
- Self-contained hand-off constraints: one SDC a mode and corner with the
  clock arrivals written into the port delays, checked against the
  project's SDC by `make check-handoff-sdc`.
- The planted fault of every own check registered as a sign-off `[[fault]]`,
  so that `faults` is judged.
- A post-route ECO that also repairs slew, with a 20 ps hold margin
  (specification, section 12.6). The cost of the spares is recorded in the
  run record "Spare cells, runs R12 and R13".

### Release 1.0

Release 1.0 is commit b3fc809, built by run R11 (run record "Release 1.0,
run R11"). Its hand-off folder is `build/cdeq_slice/handoff`. Its manifest names the
commit but no release, since the release line came with release 1.1.

## Building and testing

The tools are those of the machine image: `signoff` (the sign-off command, the
only judge of sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with
its Python module (`$PYTHON_EXE`), and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, used where it lies. `build/` holds every
generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks of `cdeq_slice_1100` with mutants and coverage, the flow through scan stitching and the spare cells after global placement at 908 ps, `signoff run --early` of both slice configurations on that database, the test top's bench, mutants and coverage at 1.0 GHz and the early runs of both test-top configurations on a netlist with the slice as a black box, and the floorplan and scan check |
| `make detail` | synthesis to detailed placement (`build/cdeq_slice/7_detail.odb`) at the 1.1 GHz grade, which every layout stage uses |
| `make gds views` | clock tree, routing, the post-route hold ECO, fill, `final.odb`, `final.gds` and the timing views |
| `make handoff` | the hand-off folder `build/cdeq_slice/handoff`: GDS, LEF, Liberty at SS, TT and FF (late, and early for hold), netlist, SPEF, a self-contained SDC for each grade, mode and corner (`cdeq_slice_1100_func_SS.sdc` and so on), and a `MANIFEST` with the commit, the run name (`RUN`), the release (`RELEASE`), its base and both grades with their periods |
| `make pair-gds` | the test top, built from the slice's hand-off folder (`PAIR_SLICE`), to `build/cdeq_pair/final.gds` |
| `make own-checks GRADE=1100` | the slice's own checks on a finished build; `GRADE` (1100 or 1000) selects the grade of the view, insertion and hand-off SDC checks and never the layout |
| `make pair-flat-timing GRADE=1000`, `make seam-drc` | the test top's flat timing at the grade's period, and its seam DRC |
| `make prove-equal` | every RTL module changed since release 1.2's function was folded into the sources (commit 0927473) proven equal to it at its ports, cycle for cycle from reset |
| `make signoff` | release 2.0 from a clean checkout: the slice to its hand-off folder, the test top from that folder, `signoff run` of all four configurations with `--record`, and every own check at each grade |
| `make worst-paths GRADE=1100` | the worst setup and hold paths of each mode at the grade |

Stages run with `NUM_THREADS=8`, and results repeat exactly only at a fixed
thread count. A stage reruns only when the content of its inputs or one of its
settings changes, the thread count among them, so a fresh checkout on a
restored `build/` redoes nothing (run record "Stages rerun on content, and the
hand-off").
