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

![cdeq_slice of release 1.2, spare clusters in red and the spares that the ECO used in cyan (run R15; drawn again from run R16, the picture is the same byte for byte)](runs/cdeq_slice_r15.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Release 1.2

Release 1.2 is commit fd3cc26, built by run R16: `make signoff
NUM_THREADS=8` from a clean checkout with an empty `build/`, not moved while
it ran (run record "Release 1.2, run R16"). It rebuilt release 1.1, applied
the ECO to its routed database, and signed off both slices and the test top.

What changed: register 13, `SATURATION` (interface specification,
section 6), whose three write-one-to-clear bits record a clamped sum in the
southbound hop, a clamped regeneration target and a clamped residual. A set
wins over a same-cycle clear, and only the compute reset clears the register.
It is made as a **metal-only** engineering change on release 1.1's routed and
filled database, with spare cells and new metal alone: every needed signal
was found as a net of release 1.1 or built from the spares within reach, so
the all-layer change was not needed. Release 1.1's RTL, bench and flow stay
as they are, so `make` still rebuilds release 1.1; the change lives in
`eco/`.

- `eco/patches/` holds the RTL, model, bench and specification changes as
  patches, which `make eco-src` applies to a copy in
  `build/cdeq_slice_eco/src`, with design files for the slice and the test
  top on that copy. `make eco-synth` synthesizes the patched RTL with the
  release's own script into the netlist that equivalence compares with.
- `eco/saturation.eco` is the change's netlist on spare cells. Its inputs are
  nets of release 1.1 that `eco/prove_nets.py` proved equal or complementary
  to the needed signals (`make eco-prove` repeats the proofs).
  `eco/eco_patch.tcl` connects it (`make eco-patch`), and
  `eco/route_held.tcl` routes only the changed nets, with every other wire
  held as special wiring (`make eco-route`). The release's final, GDS, view
  and hand-off stages then run on the result (`make eco-handoff`), and
  `make eco-timing` and `make eco-checks` time and check it.
- `signoff/cdeq_slice_eco.toml` is its sign-off configuration. It includes
  the slice's locked limits unchanged, holds the base layers, pins, ports,
  outline, clock tree and the masks of V0, M6 to M9 and V5 to V9 under
  `[frozen]`, and has goals of no cell added, removed, moved or resized and
  at most 75 nets rerouted. `signoff/cdeq_pair_eco.toml` signs off the test
  top built from the ECO's hand-off folder.

The ECO's figures on run R16, the same as on run R15 where it was first made
(records "Release 1.2, run R16" and "SATURATION register by metal-only ECO,
run R15"):

| Figure | Run R16 |
|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 (sign-off `frozen` and goals) |
| Spare cells used | 31 in 5 clusters: 7 INV, 9 NAND2, 3 NOR2, 3 AOI22, 3 OAI22, 3 AO22, 3 SDFH |
| Nets rerouted | 75, the count the mapping plans |
| Masks changed | M1 to M5, V1 to V4 (V0, M6 to M9, V5 to V9 held by `frozen`) |
| Setup at SS, func / shift | +18.7 / +303.7 ps (release 1.1: +39.9 / +368.5) |
| Hold at FF, both modes | +4.8 ps, unchanged |
| Power | 74.95 mW, unchanged to 0.01 mW |
| ECO run time | 12 minutes on 8 threads, the held routing 144 s of them |

- The ECO's slice is **signed off**: its full run and its `--release` run
  both ended `SIGNOFF PASS` with 31 checks passed, `frozen`, `equiv`,
  `goals` and `record` among them. The release run planted all eleven
  faults of the own checks, and each check caught its fault.
- The test top built from the release 1.2 hand-off folder is **not signed
  off**, as in release 1.1: its full run ended `SIGNOFF OPEN` with 27
  checks passed, `levels` on the ECO slice's run among them, and is open only
  on the `tool:` rows of parasitics and slack (signoff/pending), which were
  tried again with signoff 1.6d and fail on the same cause as at release
  1.1. Its flat timing stands in for them and passes. Its `--release` run,
  which takes no pending list, ended `SIGNOFF FAIL` with 28 passed, both
  planted faults caught, and failed on parasitics and slack only.
- Every own check passes on release 1.1's rebuilt slice and on the ECO
  (Status), and `make signoff` ended with exit 0 after 2 hours 50
  minutes.
- The hand-off folder `build/cdeq_slice_eco/handoff` has a manifest naming
  commit fd3cc26, release 1.2 and its base, release 1.1.

Releases 1.2, 1.1 and 1.0 rebuild from their commits:

    git checkout fd3cc26 && make signoff NUM_THREADS=8
    git checkout 3d75750 && make signoff NUM_THREADS=8 RELEASE=1.1
    git checkout b3fc809 && make signoff NUM_THREADS=8

## Release 1.1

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

## Release 1.0

Release 1.0 is commit b3fc809, built by run R11 (run record "Release 1.0,
run R11"). It rebuilds with:

    git clone <repository> cdeq && cd cdeq && git checkout b3fc809
    mkdir -p build && make signoff NUM_THREADS=8

Its hand-off folder is `build/cdeq_slice/handoff`. Its manifest names the
commit but no release, since the release line came with release 1.1.

![cdeq_pair: u_north above u_south, their SRAMs and the seam (run R14)](runs/cdeq_pair_r14.png)

## Targets and results

The table gives each target of the specification against the figure of run
R14, unless another run is named. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +39.9 ps (func), +368.5 ps (shift) | R14 sign-off |
| Hold at FF | slack >= 0 | +4.8 ps, both modes | R14 sign-off |
| Insertion delay at SS | at most 350 ps | 273.2 ps mean, 326.0 ps latest (`check_insertion`) | R14 |
| Clock slew at TT | at most 60 ps | 36.6 ps | R14 sign-off |
| Port-register skew | 50 ps (`clk`), 200 ps (`clk_reg`) | 10.6 ps (`clk`), 32.9 ps (`clk_reg`) | R14 sign-off |
| SLVT share | at most 32% of cells | 0.30% (`check_slvt`) | R14 |
| Cells | about 50,000 placed | 48,405 synthesized, 54,505 placed | R14 sign-off |
| Outline (goal) | 19,745 um2 at most, 2:1 at 52% starting utilization | 198.72 x 99.36 um, 19,744.8 um2, 50.99% at the floorplan | R14 sign-off |
| Spare cells | at least 1.5% of the cell area, every site within 20 um, clear of the keep-outs | 58 clusters, 2.26% of the cell area, every row within 20 um (`check_spares`) | R14 |
| Bin throughput | 8 bins a cycle | 8.0 | R14 sign-off, bench `test=workload` |
| Chain hop south / north | at most 3 cycles | 3 / 3 | R14 sign-off, bench `test=workload` |
| Static IR drop, slice | 1.0% | VDD 0.71%, VSS 0.63% | R14 sign-off |
| Static IR drop, test top | 1.0% | VDD 0.37%, VSS 0.53%, estimate | R14 pair sign-off |
| DRC and LVS | no class beyond a stock block's | pass at both levels | R14 sign-off |
| Seam DRC of the test top | clean | no marker from the abutment over the whole seam (own strip check); sign-off passed on the 21 of 44 seam windows that its six draws took on run R10 | R14, `seam_drc` |
| Power | estimate | 75.0 mW a slice, 149.5 mW the pair | R14 sign-off |
| Liberty against the extracted macro | within 10 ps | within 0.71 ps (SS), 0.68 ps (TT), 0.69 ps (FF), late and early models | R14, `check_views` |
| Hand-off SDC against the project's | within 1 ps a port group | 114 port-group slacks within 0.01 ps, both modes at SS, TT and FF | R14, `check_handoff_sdc` |
| Pair flat timing, seam | met | setup +466.4 / +554.3 ps at SS, hold +90.8 / +65.7 ps at FF (south / north) | R14, `pair_flat_timing` |
| Pair flat timing, whole top | met in every mode | func +9.9 / +4.8 ps, shift +350.9 / +4.8 ps (setup SS / hold FF) | R14, `pair_flat_timing` |
| Bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% / 98.8%; 29 of 30, 20 of 20 | R14 sign-off |

## Status

The own checks of run R14 are listed below. Each one's planted fault is a
`[[fault]]` of the sign-off configuration of its level, so sign-off's
`faults` check plants it in a copy of the project and sees the check fail
(the quick ones in every run, those that take minutes with `--release`).

| Check | Command | Result on run R14 |
|---|---|---|
| Four-state reset simulation | `make xprop` | pass, no control output unknown after reset |
| Scan shift through every chain | `make scan-shift` | pass, 8 of 8 chains, 116 spare flops off them |
| Floorplan and scan targets | `make check-floorplan` | 0 of 54 items failed |
| Spare cells | `make check-spares` | pass, 58 clusters, 2.26% of the cell area |
| Liberty views against the block | `make check-views` | pass at SS, TT and FF |
| Hand-off SDC against the project's | `make check-handoff-sdc` | pass, 114 port-group slacks within 1 ps |
| SLVT share | `make check-slvt` | 0.30% |
| Insertion delay at SS | `make check-insertion` | 326.0 ps |
| Flat timing of the test top | `make pair-flat-timing` | pass in both modes |
| Seam DRC of the test top | `make seam-drc` | pass |
| Delay-buffer reads at the macro pins | `make dbuf-reads` | pass, 3 of 3 runs |

The own checks of run R16 on release 1.1's rebuilt slice gave the same
lines as on run R14. On the ECO of run R16, release 1.2, they all pass
(`make eco-checks`, with the simulations on the patched sources):

| Check | Result on run R16 |
|---|---|
| Four-state reset simulation | pass, with the `SATURATION` register |
| Scan shift through every chain | pass, 8 of 8 chains, chains 4 to 6 of 668 flops with the new ones, 113 spare flops off them |
| Floorplan and scan targets | 0 of 54 items failed, on release 1.1's database before fill, since fill removes the placement blockages that the check reads and the ECO moves no cell |
| Spare cells | pass, 31 used spares counted apart, the other 1,071 checked as before |
| Liberty views, hand-off SDC, SLVT, insertion | pass; 114 port-group slacks within 1 ps, 0.30% SLVT, 326.0 ps |
| Delay-buffer reads | pass, 3 of 3 runs |
| Net proofs of the mapping | pass, 14 of 14 nets (`make eco-prove`) |
| Test top from the release 1.2 hand-off | flat timing passes in both modes (func +9.8 / +4.8 ps, shift +303.7 / +4.8 ps, setup SS / hold FF); seam DRC passes |

Weaknesses that stay open:

- The manifest of release 1.2's hand-off folder names its base as release
  1.1 and the build folder that the ECO started from, not a commit: in
  `make signoff` that base is release 1.1 rebuilt at the same commit by
  its unchanged flow.
- The release 1.2 bench's saturation run is joined to the register port's
  run (`test=regport+saturation`), since sign-off allows twelve runs.
- The ECO costs the worst setup path 21.2 ps (+18.7 ps left at SS), because
  the target clamp is taken from a NAND3 before its buffers. The buffered
  copies arrive 77 ps later and would leave the new flag no slack.
- A clear of `SATURATION` that a register reset leaves unacknowledged is
  performed again from the held request and can clear a bit set in between.
  The interface specification (section 8.11) states this and tells software
  how to avoid it; the hardware does not prevent it (review case T1).

- Sign-off's mutant 15 (the read select of delay-buffer bank 3 stuck at 1)
  survives its mutation run, since it changes only reads whose data no output
  uses and the sign-off bench sees only the ports. The read rule of the
  delay buffer (specification, section 5.1) is checked at the macros' read
  pins by `make dbuf-reads`, which fails on exactly that fault.
- Sign-off's DRC of the test top checked 21 of the 44 windows along the seam
  in six random draws (run record "DRC along the seam of the test top"). The
  rest of the seam is covered by the project's own strip check only.
- The test top's sign-off reads one Liberty model a corner: the late models
  at slow and typical and the early model at fast. Its hold at slow and its
  setup at fast are therefore optimistic by up to the early-late spread of
  the slice's outputs (32 ps at SS), which the flat timing covers.
- In `shift` mode, `make worst-paths` and `make check-handoff-sdc` time the
  slice under the mode's case analysis, where OpenSTA passes no clock edge
  through an `ICGx1` whose SE is held at 1, so the registers behind clock
  gates are left untimed. Sign-off times them, and the `shift` figures above
  are sign-off's. The test top's flat timing frees `scan_en` in `shift` and
  times them.
- The planted fault of `check-insertion` is caught on a message that the
  check also prints when it cannot run at all.
- Power and every path through the SRAMs rest on the kit's typical-only
  SRAM views and are estimates.
- `NUM_THREADS` is a stamped setting, and `make -n` writes the stamps, so a
  dry run at another thread count makes the next real run rebuild every
  stage.

RTL freeze is declared at commit d2b1f59, the last RTL change (the register
port's read data clears on a register reset). An RTL change after it needs a
reason from a report, a review or a failing test.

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
