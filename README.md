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

![cdeq_slice of release 2.1 at 908 ps (run R22)](runs/cdeq_slice_r22.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Release 2.1

Release 2.1 is commit 59964e6, built by run R22, `make signoff
NUM_THREADS=8` from a clean checkout with an empty `build/` (run record
"Release 2.1, runs R21 and R22"). It repairs three faults of release 2.0 in
the chain and the loop filter, where logic that acted on the registered copy
of a block start, wave or token used the register values and chain sums of
the cycle after it (review table, rows P1 to P3):

- A `ROLE` write switched the head's waves one cycle before the end's
  tokens, and a `ROLE.end` clear in the cycle of the 64th block start stopped
  that block's update.
- A token on the south pins in the cycle of a `CONTROL.enable`, `BULK` or
  `BASE` write was applied with, or copied, the new value.
- The sum that leaves the end's hop in the cycle of an update's block start
  was counted in that update instead of the next.

Every register now takes effect from the pin cycle after the access, and
that sum opens the next integration, as the specification states
(sections 6.2 to 6.4). The slice testbench has a case for each fault, which
fails on release 2.0's RTL and passes on release 2.1's. The chain and the loop
filter change on purpose, and `make prove-equal` proves every other module
equal to release 1.2's function. The macro's outline, pins, layers, seam
pairing, register map, latency, handshake and grades are those of release
2.0. The specification and the interface state the rules that a testbench
needs which they had left out (launch cycle, residual at a launch,
consistent chain, error sign, handshake bounds and others).

The hand-off folder `build/cdeq_slice/handoff` holds one GDS, LEF, netlist,
SPEF and set of Liberty views, and an SDC for each grade, mode and corner
(`cdeq_slice_1100_func_SS.sdc`, `cdeq_slice_1000_func_SS.sdc` and so on).
Its manifest names commit 59964e6 with a clean tree, release 2.1, base 2.0
and both grades.

Verdicts of run R22 (full runs, each with `--record`):

| Level | Grade | Verdict |
|---|---|---|
| `cdeq_slice_1100` | 1.1 GHz, 908 ps | SIGNOFF PASS, 29 checks |
| `cdeq_slice` | 1.0 GHz | SIGNOFF PASS, 29 checks |
| `cdeq_pair_1100` | 1.1 GHz | SIGNOFF OPEN, 22 passed, open only on pending rows: the `tool:` rows of parasitics and slack, and the test top's `test=end_north` run with the coverage, mutation and gate-level runs that need it (below) |
| `cdeq_pair` | 1.0 GHz | SIGNOFF OPEN, 26 passed, open only on the `tool:` rows of parasitics and slack |

- Both grades of the slice are **signed off**.
- The test top is **not signed off** at either grade. Its `tool:` rows were
  tried again with signoff 1.6d on run R21 and R22 and fail on the same
  cause as since release 1.1: sign-off counts the port budgets of a top whose
  registers all sit in hardened blocks from the ideal edge, and reads the 81
  seam nets, joined by abutment without a wire, as unextracted. The flat
  timing of the pair (`make pair-flat-timing`) stands in for them and passes
  at both grades.
- The test top's locked testbench fails `test=end_north` at 908 ps, because
  its model applies the `ROLE` write at the acknowledge and the slice
  performs it 15 cycles earlier, as the interface specification allows. The
  run passes at 1.0 GHz. It is listed in `signoff/pending`, so the 1.1 GHz
  test top is open on a row that is not a `tool:` row.
- `make signoff` of R22 ended with exit 0 in 100 minutes, every own check
  passing (Status).
- The `--release` runs were made in the same clone after `make signoff`
  ended. Both slice grades ended SIGNOFF PASS with 30 checks, each planting
  the 13 faults of its own checks and catching every one, with the record
  equal to R22's figures. The test tops' release runs, which take no
  pending list, ended SIGNOFF FAIL on their pending items alone:
  `cdeq_pair` with 28 passed, failing parasitics and slack, and
  `cdeq_pair_1100` with 24 passed, failing those and the bench, coverage,
  mutation and gate-level runs of `test=end_north`. Both caught their two
  planted faults.

## Targets and results

The table gives each target of the specification against run R22, from the
sign-off reports of `cdeq_slice_1100` and `cdeq_slice` and the own checks.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | 1.1 GHz (908 ps) | 1.0 GHz |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV) | slack >= 0 | +21.2 ps (func), +177.1 ps (shift) | +113.2 ps (func), +269.1 ps (shift) |
| Hold at FF | slack >= 0 | +17.0 ps, both modes | +17.0 ps, both modes |
| Insertion delay at SS | at most 350 ps | 290.7 ps latest (`check_insertion`) | the same |
| Clock slew at TT | at most 60 ps | 40.6 ps | the same |
| Port-register skew at SS | 50 ps `clk` (45.4 ps at 908 ps), 200 ps `clk_reg` | 26.8 ps, 30.9 ps | the same |
| SLVT share | at most 32% | 1.25% (`check_slvt`) | the same |
| Cells | about 50,000 placed | 49,132 synthesized, 55,244 placed | the same |
| Outline | release 1.2's, 198.72 x 99.36 um | 198.72 x 99.36 um, LEF pins equal to release 2.0's | the same |
| Static IR drop, slice | 1.0% | VDD 0.85%, VSS 0.70% | VDD 0.77%, VSS 0.63% |
| Static IR drop, test top | 1.0% | VDD 0.41%, VSS 0.58% | VDD 0.37%, VSS 0.53% |
| Power | estimate | 83.76 mW a slice, 168.1 mW the pair | 76.16 mW a slice, 152.9 mW the pair |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Liberty against the extracted macro | within 10 ps | within 0.68 ps at SS, TT and FF | the same |
| Hand-off SDC against the project's | within 1 ps a port group | 114 group slacks within 1 ps | 114 group slacks within 1 ps |
| Pair flat timing | met in every mode | func +21.3 / +17.2 ps, shift +141.9 / +17.2 ps (setup SS / hold FF) | func +105.5 / +17.2 ps, shift +233.9 / +17.2 ps |
| Bin throughput, hops | 8 bins a cycle, 3 cycles | 8, 3 / 3 | 8, 3 / 3 |

## Status

The own checks of run R22 are listed below. Each one's planted fault is a
`[[fault]]` of the sign-off configurations of its level at both grades.

| Check | Result on run R22 |
|---|---|
| Four-state reset simulation | pass |
| Scan shift through every chain | pass, 8 of 8 chains (677 or 678 flops, 77 on `clk_reg`) |
| Floorplan and scan targets | 0 of 55 items failed |
| Spare cells | pass, 58 clusters, 2.23% of the cell area |
| Liberty views, at each grade | pass at SS, TT and FF, within 0.68 ps |
| Hand-off SDC, at each grade | pass, 114 group slacks within 1 ps |
| SLVT share, insertion | 1.25%, 290.7 ps |
| Delay-buffer reads | pass, 3 of 3 runs |
| Proof of equal function | pass, 0 modules changed against commit 0927473 besides `cdeq_chain` and `cdeq_loop_filter`, changed on purpose |
| Test top's flat timing, at each grade | pass in both modes |
| Test top's seam DRC | pass, every marker of the seam band repeats in a half strip |

Weaknesses that stay open:

- The 1.1 GHz test top is open on `test=end_north` of the locked testbench,
  a case that the testbench can't judge at 908 ps (run record "Release 2.0,
  runs R19 and R20", section 6). At 1.0 GHz the same run passes.
- The test top is not signed off at either grade: its `tool:` rows of
  parasitics and slack stay, and the flat timing stands in for them.
- The slice testbench's model accepts the end's launch within a window after
  a write that enables it, so that cycle is not checked exactly (run record
  "Release 2.1, runs R21 and R22", section 8).
- Mutant 15 survives and is caught by `make dbuf-reads`. T1 is documented,
  not prevented.
- The DRC ECO stage of release 2.0 reroutes a typed list of nets taken from
  sign-off's report, not markers that the flow finds itself.

## Earlier releases

Sign-off's `lock` compares the project with the locked testbench and limits
kept beside the project's folder. Those hold the 1.1 GHz grade's limits,
which releases 1.0 to 1.2 do not have, so an older release is rebuilt in a
clone outside the project's folder, where `lock` has nothing to compare:

    git clone <repository> /tmp/cdeq-1.2 && cd /tmp/cdeq-1.2
    git checkout fd3cc26 && mkdir -p build && make signoff NUM_THREADS=8

with `git checkout 195d65e` for release 2.0, `git checkout 3d75750` and
`make signoff NUM_THREADS=8 RELEASE=1.1` for release 1.1, and
`git checkout b3fc809` and `make signoff NUM_THREADS=8` for release 1.0.

### Release 2.0

Release 2.0 is commit 195d65e, built by run R20 (run record "Release 2.0,
runs R19 and R20"). It is release 1.2's function closed at the 1.1 GHz
grade's 908 ps and signed off at 1.0 GHz on the same layout: synthesis and
the layout stages at 908 ps, one set of mode constraints with a grade file
for the period, the outline fixed at release 1.2's, an SLVT clock tree, and
the configurations `cdeq_slice_1100` and `cdeq_pair_1100`. Both slice grades
ended SIGNOFF PASS with 29 checks (908 ps: setup +22.5 ps, hold +14.4 ps),
and both test tops were open on pending rows only. R20 ran in the clone and
build folder of R19 and kept R19's stages up to the hold ECO, so it was not
a run from an empty build folder, and its seam DRC and `--release` runs had
not ended when it was recorded.

Release 2.0 also ran a DRC ECO stage on the routed block, `flow/drc_eco.tcl`
with the net list `flow/drc_eco_nets.txt`, which routed again the two nets of
one M3 corner-spacing marker that sign-off found on run R19 and the router's
own check had passed. Both files stay in the tree. The stage is outside the
build and CI from release 2.1, whose layout has other nets and no such
marker, and it runs as part of `make signoff` at commit 195d65e only.

### Release 1.2

Release 1.2 is commit fd3cc26, built by run R16 (run record "Release 1.2,
run R16"). It added register 13, `SATURATION` (interface specification,
section 6), as a metal-only engineering change on release 1.1's routed
database, with 31 spare cells and 75 rerouted nets. Its slice was signed off
(SIGNOFF PASS, 31 checks, full and `--release` runs); its test top was open
only on the `tool:` rows of parasitics and slack. Release 2.0 folded its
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
| `make prove-equal` | every RTL module changed since release 1.2's function was folded into the sources (commit 0927473) proven equal to it at its ports, cycle for cycle from reset, except the modules changed on purpose (`PROVE_INTENDED`: `cdeq_chain`, `cdeq_loop_filter`), which must differ |
| `make signoff` | release 2.1 from a clean checkout: the slice to its hand-off folder, the test top from that folder, `signoff run` of all four configurations with `--record`, and every own check at each grade |
| `make worst-paths GRADE=1100` | the worst setup and hold paths of each mode at the grade |

Stages run with `NUM_THREADS=8`, and results repeat exactly only at a fixed
thread count. A stage reruns only when the content of its inputs or one of its
settings changes, the thread count among them, so a fresh checkout on a
restored `build/` redoes nothing (run record "Stages rerun on content, and the
hand-off").
