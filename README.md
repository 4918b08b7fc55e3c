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

![cdeq_slice of release 2.2 at 908 ps (run R24)](runs/cdeq_slice_r24.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for the top-level owner in `doc/integration.rst`.

## Release 2.2

Release 2.2 is commit 37533b6, built by run R24, `make signoff
NUM_THREADS=8` from a clean checkout with an empty `build/` (run record
"Release 2.2, runs R23 and R24"). Every register takes effect from the pin
cycle after the cycle in which its access is performed, as the specification
(sections 6.2 to 6.5) and the interface (sections 5, 6 and 8) state. A `GAIN`
write is used from the first update whose block start follows that cycle, and
a `COMMAND` is accepted or ignored on `commit_busy` of that cycle. The chain
and the loop filter differ on purpose from release 1.2's function, and
`make prove-equal` proves every other module equal to it. The macro's
outline, pins, layers, seam pairing, register map, latency, handshake and
grades are those of release 2.1.

The hand-off folder `build/cdeq_slice/handoff` holds one GDS, LEF, netlist,
SPEF and set of Liberty views, and an SDC for each grade, mode and corner
(`cdeq_slice_1100_func_SS.sdc`, `cdeq_slice_1000_func_SS.sdc` and so on).
Its manifest names commit 37533b6 with a clean tree, release 2.2, base 2.1
and both grades.

The verdicts of run R24 (full runs, each with `--record`) are these:

| Level | Grade | Verdict |
|---|---|---|
| `cdeq_slice_1100` | 1.1 GHz, 908 ps | SIGNOFF PASS, 29 checks |
| `cdeq_slice` | 1.0 GHz | SIGNOFF PASS, 29 checks |
| `cdeq_pair_1100` | 1.1 GHz | SIGNOFF OPEN, 22 passed, open only on pending rows: the `tool:` rows of parasitics and slack, and the test top's `test=end_north` run with the coverage, mutation and gate-level runs that need it |
| `cdeq_pair` | 1.0 GHz | SIGNOFF OPEN, 26 passed, open only on the `tool:` rows of parasitics and slack |

- Both grades of the slice are **signed off**. Their `--release` runs ended
  SIGNOFF PASS with 30 checks, each planting the 13 faults of its own checks
  and catching every one.
- The test top is **not signed off** at either grade. Its `tool:` rows fail
  with signoff 1.6d: sign-off counts the port budgets of a top whose
  registers all sit in hardened blocks from the ideal edge, and reads the 81
  seam nets, joined by abutment without a wire, as unextracted. The flat
  timing of the pair (`make pair-flat-timing`) stands in for them and passes
  at both grades.
- The test top's locked testbench fails `test=end_north` at 908 ps, because
  its model applies the `ROLE` write at the acknowledge and the slice
  performs it about 15 cycles earlier, as the interface allows. The run
  passes at 1.0 GHz. It is listed in `signoff/pending`, so the 1.1 GHz test
  top is open on a row that is not a `tool:` row.
- The test tops' `--release` runs were not made for release 2.2. They take
  no pending list, so they would fail on the pending items above.

## Targets and results

The table gives each target of the specification against run R24, from the
sign-off reports of `cdeq_slice_1100` and `cdeq_slice` and the own checks.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | 1.1 GHz (908 ps) | 1.0 GHz |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV) | slack >= 0 | +29.4 ps (func), +192.3 ps (shift) | +121.4 ps (func), +284.3 ps (shift) |
| Hold at FF | slack >= 0 | +16.4 ps, both modes | +16.4 ps, both modes |
| Insertion delay at SS | at most 350 ps | 286.4 ps latest (`check_insertion`) | the same |
| Clock slew at TT | at most 60 ps | 38.7 ps | the same |
| Port-register skew at SS | 50 ps `clk` (45.4 ps at 908 ps), 200 ps `clk_reg` | 7.6 ps, 30.2 ps | the same |
| SLVT share | at most 32% | 1.31% (`check_slvt`) | the same |
| Cells | about 50,000 placed | 48,933 synthesized, 55,272 placed | the same |
| Outline | release 1.2's, 198.72 x 99.36 um | 198.72 x 99.36 um, LEF pins equal to release 2.1's | the same |
| Static IR drop, slice | 1.0% | VDD 0.83%, VSS 0.80% | VDD 0.75%, VSS 0.73% |
| Static IR drop, test top | 1.0% | VDD 0.41%, VSS 0.58% | VDD 0.37%, VSS 0.53% |
| Power | estimate | 83.90 mW a slice, 168.3 mW the pair | 76.29 mW a slice, 153.1 mW the pair |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Liberty against the extracted macro | within 10 ps | within 0.72 ps at SS, TT and FF | the same |
| Hand-off SDC against the project's | within 1 ps a port group | 114 group slacks within 1 ps | 114 group slacks within 1 ps |
| Pair flat timing | met in every mode | func +29.4 / +16.5 ps, shift +159.8 / +16.5 ps (setup SS / hold FF) | func +111.4 / +16.5 ps, shift +251.8 / +16.5 ps |
| Seam margins of the test top (flat) | met, top skew rule | setup +453.4 ps, hold +70.2 ps, skew rule 70 ps | setup +545.4 ps, hold +70.2 ps, skew rule 70 ps |
| Bin throughput, hops | 8 bins a cycle, 3 cycles | 8, 3 / 3 | 8, 3 / 3 |

## Status

The own checks of run R24 are listed below. Each one's planted fault is a
`[[fault]]` of the sign-off configurations of its level at both grades.

| Check | Result on run R24 |
|---|---|
| Four-state reset simulation | pass |
| Scan shift through every chain | pass, 8 of 8 chains (678 or 679 flops, 77 on `clk_reg`) |
| Floorplan and scan targets | 0 of 55 items failed |
| Spare cells | pass, 58 clusters, 2.23% of the cell area |
| Liberty views, at each grade | pass at SS, TT and FF, within 0.72 ps |
| Hand-off SDC, at each grade | pass, 114 group slacks within 1 ps |
| SLVT share, insertion | 1.31%, 286.4 ps |
| Delay-buffer reads | pass, 3 of 3 runs |
| Proof of equal function | pass, 0 modules changed against commit 0927473 besides `cdeq_chain` and `cdeq_loop_filter`, changed on purpose |
| Test top's flat timing, at each grade | pass in both modes |
| Test top's seam DRC | pass, every marker of the seam band repeats in a half strip |

Weaknesses that stay open:

- The 1.1 GHz test top is open on `test=end_north` of the locked testbench,
  a case that the testbench can't judge at 908 ps (run record "Release 2.0,
  runs R19 and R20", section 6). At 1.0 GHz the same run passes.
- The test top is not signed off at either grade. Its `tool:` rows of
  parasitics and slack stay open, and the flat timing stands in for them.
- The slice testbench's model accepts the end's launch within a window after
  a write that enables it and after an idle block, so those launch cycles
  are not checked exactly (run record "Release 2.2, runs R23 and R24",
  section 8).
- Mutant 15 survives and is caught by `make dbuf-reads`. T1 is documented,
  not prevented.
- The DRC ECO stage of release 2.0 reroutes a typed list of nets taken from
  sign-off's report, not markers that the flow finds itself.

## Earlier releases

Each earlier release is rebuilt by `make signoff NUM_THREADS=8` at its
commit, with `RELEASE=1.1` added for release 1.1. Sign-off's `lock` compares
the project with the locked testbench and limits kept beside the project's
folder, which hold the 1.1 GHz grade's limits. Releases 1.0 to 1.2 do not
have that grade, so they are rebuilt in a clone outside the project's
folder, where `lock` has nothing to compare.

| Release | Commit | Run | Run record | What it is |
|---|---|---|---|---|
| 2.1 | 59964e6 | R22 | "Release 2.1, runs R21 and R22" | release 2.0 with the chain and loop filter taking roles, enables, pending registers and sums of their pin cycle; slice signed off at both grades |
| 2.0 | 195d65e | R20 | "Release 2.0, runs R19 and R20" | release 1.2's function closed at 908 ps and signed off at 1.0 GHz on the same layout, with a DRC ECO stage |
| 1.2 | fd3cc26 | R16 | "Release 1.2, run R16" | register 13, `SATURATION`, as a metal-only change on release 1.1's routed database |
| 1.1 | 3d75750 | R14 | "Release 1.1, run R14" | spare cells, self-contained hand-off constraints, planted faults of the own checks, post-route slew and hold ECO |
| 1.0 | b3fc809 | R11 | "Release 1.0, run R11" | the first signed-off slice |

The DRC ECO stage of release 2.0, `flow/drc_eco.tcl` with the net list
`flow/drc_eco_nets.txt`, stays in the tree outside the build and CI, since
later layouts have other nets and no such marker. It runs as part of
`make signoff` at commit 195d65e only. The ECO stages of release 1.2 left
the project when its patches were folded into the sources (commit 0927473).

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
| `make signoff` | release 2.2 from a clean checkout: the slice to its hand-off folder, the test top from that folder, `signoff run` of all four configurations with `--record`, and every own check at each grade |
| `make worst-paths GRADE=1100` | the worst setup and hold paths of each mode at the grade |

Stages run with `NUM_THREADS=8`, and results repeat exactly only at a fixed
thread count. A stage reruns only when the content of its inputs or one of its
settings changes, the thread count among them, so a fresh checkout on a
restored `build/` redoes nothing (run record "Stages rerun on content, and the
hand-off").
