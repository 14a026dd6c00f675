# Halfmoon-DPD

Halfmoon-DPD is the digital predistorter of one transmit path of a cellular radio unit. It takes one complex
16-bit sample every six clocks of a 1105.92 MHz core clock, builds up to eight pruned-Volterra basis terms from
that sample and its history, weights them with the active coefficient set and hands the result to the DAC
interface a fixed 39 clocks later. It is hardened as an arrayable ASAP7 macro with five SRAM macros, and eight
copies sit in a row on the chip with the capture bus running straight through them.

![Floorplan of the release run of 1.2 at dfbc06e: the five SRAMs, the cells by unit and the pin groups](runs/floorplan_dfbc06e.png)

*The final database of the release run of 1.2 at `dfbc06e` (216.27 x 144.18 um): the five SRAMs with their
instance names, the standard cells coloured by unit and the pin groups. Made by the commands of `make picture`
(`flow/picture/floorplan_cells.tcl` and `flow/picture/floorplan_picture.py`) on that run's build.*

**Status: Release 1.2 is signed off.** Its layout is the release run's of `dfbc06e`, and its views and every
check ran again on that database at `4da6474`: `make signoff` ended with exit status 0 and
`SIGNOFF PASS halfmoon_dpd_r12: 28 passed` with `--record`, and `signoff run --release` at `8394ed7` on that
build ended `SIGNOFF PASS halfmoon_dpd_r12: 30 passed` (`runs/release_dfbc06e_views.rst`).

Release 1.2 is the block rebuilt from synthesis for power and area, with the pins, pin order, outline and clock
allowance of 1.1, and with four defects of 1.1 mended:

- **SRAM clock gates.** The kit's SRAM views charge 1.345 pJ on every edge of every macro clock pin, enabled or
  not, and the eight pins took 23.8 mW of 1.1's 75.8 mW. Each SRAM clock pin now has its own clock gate,
  enabled by its port's enable, with its test enable on `scan_en` (the specification, Clocking, SRAM clock
  gating). Power on the workload at TT: 53.62 mW against 75.84.
- **Scan-link hold where it is needed.** The tree stage repairs scan links within a leaf to 0 ps and between
  leaves to 15 ps, and a hold ECO on the routed block repairs what the extraction still shows under 5 ps. Hold
  buffers at scan inputs: 609 against 5,636. The threshold-swap ECO also returns SLVT cells with 60 ps of
  setup slack to LVT.
- **The MAC at every `SLOTS`.** It has `SLOTS`/4 lanes, rounded up, over four steps, so the latency is 39 and
  one sample is taken per frame at every even `SLOTS` from 8 to 16 (two lanes at 8, as before); the bench runs
  at 12 and 16 (`make test-slots`).
- **Resets.** `s_axis_tready` is low from L + 1, and the core reset notice is cleared only from an AXI side
  out of reset, so `STATUS` shows `CORE_RESET` at power-up in either order and across `aresetn`.
- **`scan_en` timed.** The shift mode times `scan_en` to every scan flop, clock gate and chain output with the
  3.0 ns budgets, in sign-off and in the hand-off SDC, and the flow gives its paths multicycles no looser than
  that (`constraints/halfmoon_dpd_flow.sdc`); three buffers at the port hold its tree's hold at FF.
- **Clock slew at TT**, which failed 1.2's first release run at `8c1dc7d` (66.9 ps), is 59.82 ps: global
  routing splits a leaf clock net whose registers span more than 40 um, or moves its driver to the middle of
  them, where its worst pin reads over 60 ps at SS (`flow/global_route_repair.tcl`).

The release run, `make signoff` from an empty build folder in a fresh clone, started at `b80fe3c` and moved
forward between stages to `dfbc06e`, so that each stage ran from the files it has at `dfbc06e`
(`runs/release_dfbc06e.rst`). Its `make signoff` failed on two own checks, the early Liberty arc of
`s_axis_tready` and the utilization at the floorplan; both were mended at `4da6474` without changing a stage,
and the views and every check ran again on the same database (`runs/release_dfbc06e_views.rst`). Every sign-off check passed, with placed cells 113,414 against 117,000, cell area
13,019 um2 against 13,400, setup +6.07 ps at SS, hold +4.52 ps at FF with the allowance, clock skew 52.2 ps and
clock slew 59.82 ps at TT. The scan_en, clock slew and data slew passes were tried on the flow of `8c1dc7d`
first (`runs/scan_enable_and_leaf_slew.rst`), and the tests of the RTL mends are in
`runs/rtl_defect_tests.rst`. The first release run of 1.2, at `8c1dc7d`, is in `runs/release_8c1dc7d.rst`.

Release 1.1 at `10bf9dd` is release 1.0 with the clock allowance between `clk` and `aclk` (65 ps each way,
`eco/allowance.sh`, `eco/clock_allowance.sdc`) and an ECO of 435 hold buffers on the 1.0 database
(`eco/eco.tcl`); its release run ended `SIGNOFF PASS halfmoon_dpd: 27 passed` and `SIGNOFF PASS
halfmoon_dpd_eco1: 28 passed`, and `--release` on its build passed 30 (`runs/release_10bf9dd.rst`,
`runs/eco_clock_allowance.rst`). Release 1.0 at `47d7294` passed with 27 (`runs/release_47d7294.rst`). The
section Releases says how each is built.

## Hand-off

`make views` writes the hand-off of release 1.2 into `build/views` from the final database
(`build/flow/results/asap7/halfmoon_dpd/r12`), and `make signoff` checks it. Releases 1.0 and 1.1 are built from
their release commit (Releases, below).

| File | What it is | Written by | Checked by |
|---|---|---|---|
| `halfmoon_dpd.gds` | the layout, the kit's cells merged in; both SRAM cells are empty, since the kit has no layout for them | `make final`, copied by `make views` | `signoff` drc, lvs and routing |
| `halfmoon_dpd.lef` | the abstract: outline, pins, M9 supply pins, blockages over the whole outline | `make views` | `make check-lef` |
| `halfmoon_dpd_ss.lib`, `_tt.lib`, `_ff.lib` | Liberty timing models for late analysis, each written with only its own corner loaded | `make views` | `make check-models`, `make check-abutment` |
| `halfmoon_dpd_ss_early.lib`, `_tt_early.lib`, `_ff_early.lib` | the early companions, with the earliest clock-to-output of each output, for `read_liberty -min` | `make views` | `make check-models` |
| `halfmoon_dpd.v` | the final netlist | `make final`, copied by `make views` | `signoff` lvs and gatesim, `checks/scan_shift.sh` |
| `halfmoon_dpd.spef` | extracted parasitics of the final database, one for every corner | `make final`, copied by `make views` | `make check-models`, `make check-handoff-constraints` |
| `halfmoon_dpd_func.sdc`, `halfmoon_dpd_shift.sdc` | the constraints of each mode with every value resolved, the clock allowance included, for a plain OpenSTA session | `make views` | `make check-handoff-constraints` |
| `runs/signoff.csv` | the sign-off figures of 1.0 (`halfmoon_dpd`), 1.1 (`halfmoon_dpd_eco1`) and 1.2 (`halfmoon_dpd_r12`) | `signoff run --record` in `make signoff` of each release | `signoff` record |

`doc/integration.rst` gives what a chip team needs to place eight instances in a row: the pins and their
tracks, the supply pins and the grid pitch, the clock targets, how to read the Liberty pairs and the
constraints, the resets and their order, and which figures rest on the typical-only SRAM views.

## Targets and results

The 1.0 figures are from the release run at `47d7294` (`runs/release_47d7294.rst`): `make signoff` from an empty
build folder in a fresh clone, and its `signoff run --record`, whose figures are in `runs/signoff.csv`. The 1.1
figures are from the release run at `10bf9dd` (`runs/release_10bf9dd.rst`): its own checks and its
`signoff run signoff/halfmoon_dpd_eco1.toml --record` (`halfmoon_dpd_eco1` in `runs/signoff.csv`). The build of
`62d8229` gave the same figures. SRAM timing rests on the kit's typical-only abstract models and carries a 10% derate, so every
figure through an SRAM is an estimate.

Release 1.2's own targets (goals in `signoff/halfmoon_dpd_r12.toml`, own checks in `make check-own`), from its
release run at `dfbc06e` (`runs/release_dfbc06e.rst`; the utilization and the models from its views and
checks at `4da6474`, `runs/release_dfbc06e_views.rst`) and, for comparison, its first release run at `8c1dc7d`,
which did not sign off. The table below this one gives the specification's targets.

| Figure | 1.1, `10bf9dd` | 1.2 target | 1.2, `8c1dc7d` | 1.2, `dfbc06e` | Run |
|---|---|---|---|---|---|
| Power, TT, workload | 75.84 mW | at most 68.0 | 54.30 mW | 53.62 mW | `signoff` power |
| Hold buffers ending at scan inputs, final database | 5,636 | at most 1,500 | 524 | 609 | `make check-scan-hold-buffers` |
| Placed cells, fill and taps apart | 120,951 | at most 117,000 | 116,865 | 113,414 | `signoff` goals |
| Cell area | 13,665 um2 | at most 13,400 | 13,373 um2 | 13,019 um2 | `signoff` goals |
| SLVT cells | 6,992 | at most 6,992 | 5,180 | 2,963 | `make check-slvt-count` |
| Setup at SS; hold at FF, TT, SS with the allowance | +5.6 ps; +6.05, +14.4, +26.7 ps | at least 0 | +5.3 ps; +6.3, +13.3, +21.4 ps | +6.07 ps; +4.52, +5.67, +5.47 ps | `signoff` slack |
| Clock insertion and skew at SS | 331.3 / 40.0 ps | within 350 / 80 ps | 337.0 / 53.6 ps | 332.5 / 57.7 ps (sign-off's skew 52.2 ps) | `make check-clock-tree` |
| Clock slew at the registers, TT | 59.6 ps | at most 60 ps | 66.9 ps, 12 pins over: failed | 59.82 ps, no pin over | `signoff` clocks and goals |
| Scan chain length | 17.1 mm | at most 17.1 mm | 17.0 mm (16,996 um) | 17.0 mm (16,996 um) | `make check-scan-chain-length` |
| Paths from `scan_en` in shift mode | not timed | every endpoint timed, no negative slack | not timed | 6,363 of 6,363 endpoints; setup +3,491 ps, hold +88.2 ps at SS, +34.0 ps at FF | `make check-scan-enable-timing` |
| Utilization at the floorplan | 53.6% | outline sized at 54% from the freeze's netlist, within a point | 53.6% | 53.59% for the freeze's netlist in the outline sized from it; present netlist 52.64%, reported | `make check-utilization` |
| Liberty models against the routed block | every arc within 10 ps | within 10 ps | worst 1.8 ps | all 874 arcs, worst 1.6 ps at SS, 1.5 at TT and FF | `make check-models` |

| Target | Specification | 1.0, `47d7294` | 1.1, `10bf9dd` | Run |
|---|---|---|---|---|
| Throughput | one sample per 6 clocks | 6 clocks | 6 clocks | bench `workload` in `signoff run` |
| Latency, fixed, sample in to out | at most 44 clocks | 39 clocks for every sample, also after a reset of `rst_n` alone with TVALID held, when `rst_n` ends on the source's cadence | 39 clocks, same runs | bench `workload` and `reset_held_stream` |
| Bit-exact against the model | every output | every output of the bench runs, also on the final netlist | every output, also on the ECO's netlist | `signoff` bench and gatesim |
| Coverage, lines and branches | at least 90% | 99.5% and 99.3% | 99.5% and 99.3% | `signoff` coverage |
| Setup at SS, 904 ps, 27 ps uncertainty, 5% OCV | slack at least 0 | +5.6 ps on `clk`; shift mode +4.78 ns | +5.6 ps (+5.565); shift mode +4.77 ns; paths between the clocks, with the allowance, +82.1 ps | `signoff` slack |
| Hold at FF, 10 ps uncertainty | slack at least 0 | +3.0 ps at FF, +14.8 ps at TT, +27.1 ps at SS | +6.05 ps at FF, +14.4 ps at TT, +26.7 ps at SS, with the allowance on paths between the clocks | same |
| Clock insertion delay, SS | at most 350 ps | `clk` 331.1 ps max, 313.0 mean; `aclk` 302.3 ps | `clk` 331.3 ps max, 313.3 mean; `aclk` 303.1 ps | `make check-clock-tree`, final extraction |
| Clock skew, SS | within 80 ps | `clk` 40.1 ps, `aclk` 9.6 ps | `clk` 40.0 ps, `aclk` 10.1 ps | same |
| Clock slew at the registers, TT | at most 60 ps | 59.6 ps, no pin over (worst `u_set_store/copies[0].rows[0].entries[1].coef_im[13]`) | 59.6 ps (59.568), no pin over | `signoff` clocks |
| SLVT share | at most 32% of cells | 5.8% (6,992 of 120,516) | 5.8% (6,992 of 120,951) | `make check-slvt-share` |
| Outline | 3:2 at 54%, 31,170 to 31,190 um2 | 216.27 x 144.18 um (31,182 um2), 53.63% at the floorplan | unchanged (frozen outline), 31,182 um2 | `make check-utilization`, `signoff` goals |
| Cells | at most 150,000 synthesized; planned at the measured size (specification, Size) | 107,488 synthesized, 120,516 placed; first estimate about 50,000 | 107,488 synthesized, 120,951 placed (435 hold buffers added) | `signoff` size, `make check-slvt-share` |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, nothing above M7 | M2 to M7, 0 router violations, nothing above M7 | `signoff` routing |
| Static IR drop, 3 mW per SRAM | within 2% per rail | 0.66% (4.6 mV) | 0.66% (4.6 mV) | `signoff` ir |
| Power, workload at TT | no limit | 75.8 mW (Liberty figures for the SRAMs) | 75.8 mW | `signoff` power |
| Liberty models against the routed block | within 10 ps | every arc within 10 ps at SS, TT and FF, worst 1.8 ps, with the early companion models for the clock-to-output minimum | every arc within 10 ps, worst 1.8 ps at SS, 1.6 at TT, 1.5 at FF | `make check-models` |
| Two-instance abutment, capture bus | setup and hold at SS and FF | passes: worst setup 356.8 ps at SS, worst hold 85.7 ps at FF | passes: worst setup 356.8 ps at SS, worst hold 85.8 ps at FF | `make check-abutment` |
| Hand-off constraints in plain OpenSTA | same worst slacks as sign-off within 1 ps | passes in both modes at SS, TT and FF, worst difference 0.4 ps | passes in both modes at SS, TT and FF with the allowance in the file, worst difference 0.4 ps | `make check-handoff-constraints` |
| Scan shift through eight chains | every chain shifts | passes, 256 bits through each chain of the final netlist | passes, 256 bits through each chain of the ECO's netlist | `checks/scan_shift.sh` |

### Against the release run at 4dee4c6

The release run at `47d7294` has the same RTL, synthesis netlist and placement as the one at `4dee4c6`, byte for
byte, and the same clock tree. Its scan chains are ordered by clock leaf once the tree is built
(`runs/hold_buffers.rst`), and the detailed router ran at 14 threads instead of eight.

| Figure | `4dee4c6` | `47d7294` |
|---|---|---|
| Hold buffers at the clock tree stage | 8,979 | 7,238 |
| Placed cells in the final database | 122,237 | 120,516 |
| Standard-cell area after routing | 13,757 um2 | 13,634 um2 |
| Power at TT on the workload | 75.9 mW | 75.8 mW |
| Detailed routing, time and peak memory | 138.8 min at 8 threads, 34.4 GB | 89.6 min at 14 threads, 36.9 GB |
| Router violations after the first and second pass | 22,504 and 3,551 | 22,110 and 3,269 |
| Setup at SS, sign-off | +5.2 ps | +5.6 ps |
| Hold at FF, sign-off | +4.0 ps | +3.0 ps |
| Whole `make signoff` | 5 h 8 min | 4 h 28 min |

The 14 threads alone took the router from 139 to 94 minutes on the earlier build (`runs/routing_threads.rst`),
so the shorter route here is mostly the thread count.

## Closed

- **The MAC at every `SLOTS`, `s_axis_tready` at L + 1 and the core reset notice.** Each defect has a test that
  failed on the RTL before its mend and passes after it: the bench at `SLOTS` = 12 and 16 with the identity set
  at one sample per frame and per 12 clocks, five held-stream rounds with L + 1 at a frame start, 84 overlaps of
  `rst_n` and `aresetn`, and power-up in both orders with the reset registers forced in the four-state run
  (`runs/rtl_defect_tests.rst`). Release 1.2 at `dfbc06e` carries the mends.
- **`scan_en` in shift mode.** No mode held `scan_en` timed before; the shift constraints now time it with the
  3.0 ns budgets, the hand-off shift SDC carries it, and `make check-scan-enable-timing` shows all 6,363
  endpoints timed with their slack. It failed with 0 of 6,363 timed under the old constraints
  (`runs/scan_enable_and_leaf_slew.rst`).
- **Early Liberty arcs of an output that two registers reach.** The model writer takes an output's latest
  arrival over its start registers, so the early model gave `s_axis_tready` the core reset register's path,
  573.9 ps at SS, where the block's earliest is the ready register's 411.8 ps: late by 168.7 ps, the unsafe
  side for hold. The early session now moves such tables to the earliest arrival, and `make check-models`
  passes all 874 arcs at SS, TT and FF, worst 1.6 ps; it failed before the mend. No other output has two start
  registers (`runs/release_dfbc06e_views.rst`).
- **The utilization check judges the frozen outline.** It derives the outline again from the freeze's netlist
  (`flow/floorplan.mk`), holds the floorplan to it and the freeze's 53.59% to 53.0 to 55.0%, and reports the
  present 52.64% without judging it, since the outline is fixed and logic added to reach a size is out of
  scope. It was seen to fail with a wrong freeze area (`runs/release_dfbc06e_views.rst`).
- **Release 1.2's clock slew** at TT: 59.82 ps, no pin over, after the leaf pass of global routing; it failed at
  `8c1dc7d` with 66.9 ps.
- **Clock allowance (release 1.1).** The chip may deliver `aclk` up to 65 ps before or after `clk` at each
  instance, derived in the specification (Clocking) and carried by both modes' constraints and the hand-off SDC;
  the ECO on the 1.0 database closes every path between the clocks with it (worst hold at FF +6.05 ps) and
  `signoff run signoff/halfmoon_dpd_eco1.toml` passes on it with `frozen`: logic, pins, pin order, outline,
  clock tree and placement of 1.0 kept (`runs/eco_clock_allowance.rst`). `make check-handoff-constraints`
  checks that each hand-off SDC carries the allowance, and was seen to fail on a copy without it.
- **Hold buffers counted two ways.** The ECO adds 435 cells, all `BUFx2_ASAP7_75t_R` hold buffers in 278
  chains (`eco/new_cells.tcl`, `eco/new_cells.py`), as sign-off's `frozen` counts. The resizer's 339 is its
  counter, which OpenROAD's hold repair sets to 0 when it backs out a buffer; its table falls from 85 to 36
  buffers within the repair (`runs/eco_clock_allowance.rst`).
- **Release 1.1.** `make signoff` at `10bf9dd` from an empty build folder in a fresh clone passed in every part,
  `make check-lef` and the hand-off constraint check included, with SIGNOFF PASS on both configurations, and
  `--release` passed on the ECO's configuration with `lock` (`runs/release_10bf9dd.rst`). In that clone `lock`
  reads not applicable, having no locked limits beside it; the ECO's `--record` therefore counts 28 there.
- **Release 1.0.** `make signoff` at `47d7294` from an empty build folder in a fresh clone passed in every
  part, with SIGNOFF PASS (`runs/release_47d7294.rst`), and `make check-lef` passed on its build afterwards.
  The rebuild of its database inside the release run of 1.1 gave the same sign-off figures where they were
  compared (setup +5.64 ps and hold -61.97 ps with the allowance, as in round one of the ECO).
- **Hold at its cause.** 89% of the 8,979 hold buffers of `4dee4c6` sat on scan links, whose chain order by
  location put 2,424 of the 6,307 links across two clock leaves. The chains are now ordered by leaf after the
  tree (`flow/scan_restitch.tcl`), which leaves 458 such links and took the hold buffers to 7,238. The 20 ps
  margin of the repair is now derived from the routed block: paths between leaves lost up to 23.5 ps of hold
  from the tree's estimate to the final block, and paths within a leaf up to 14.7 ps (`runs/hold_buffers.rst`).
- **The frozen outline** is a goal of the locked limits (31,170 to 31,190 um2), and the block measures
  31,182 um2 (`signoff` goals, in the release run and on the build of `4dee4c6`).
- **Constraints that stand alone.** `make views` writes the hand-off SDC of each mode with every value
  resolved, and `make check-handoff-constraints` times each in a plain OpenSTA session that reads nothing but
  the views and the kit. It matches every object and gives the sign-off run's worst setup and hold slacks within
  1 ps at SS, TT and FF in both modes (`doc/integration.rst`, Hand-off constraints).
- **A stream source held through a reset.** The specification now requires `rst_n` of an instance to end with
  H + 2 on its source's six-clock cadence, so a sample held through the reset starts frame 0 there and every
  later sample leaves 39 clocks after its first TVALID (39 + w at another phase). The model has the rule, and
  the bench run `reset_held_stream` asserts every later sample's latency over seventeen resets in mid-traffic,
  five of them one to five edges long with L + 1 at a frame start, where `s_axis_tready` must be low
  (`doc/plan.rst`, Sample stream).
- **Planned size.** The specification gives the size at `SLOTS` = 8 with its derivation, beside the first
  estimate of about 50,000 cells, which was low by about a factor of two, nearly all of it in the multiplies
  (`doc/plan.rst`, Size).
- **Integration notes** match the release run: outline and pin tracks from the LEF, the M9 supply pins at a
  10.88 um pitch, blockages, clock targets, the Liberty pairs, the constraints, resets and scan
  (`doc/integration.rst`). `make check-lef` holds the LEF's outline, capture bus tracks and supply pins.
- **Clock insertion delay** at SS: 331.1 ps against 350. The tree builder's five delay buffers stand above the
  28 clock gates of the history and the sequencer and balance their shallow branches against the register tree;
  a tree without them read 454.8 ps at its latest sink. The ECO's clock pass puts the 79 clock cells below
  `delaybuf_3_clk` in SLVT and stays (`runs/clock_tree_delay_buffers.rst`, `runs/clock_eco.rst`).
- **Routing convergence read at its cause.** 55% of the router's first-pass violations are on M2 and 29% on M3,
  where the global router puts 45% and 34% of those layers to use and leaves M5 to M7 nearly empty; half of
  those left after the second pass lie in the capture-bus band over the basis registers and the history
  (`runs/routing_convergence.rst`, with the marker picture). A global M2 and M3 adjustment cut M2's demand by
  a quarter but cost 13.5 ps of hold at global routing and was dropped.
- Setup and hold on the routed block: the ECO (`flow/eco.tcl`) changes only threshold flavours (1,013 cells
  faster for setup, 2 slower for hold, 79 clock cells) and took setup at SS from -24.4 to +5.6 ps in the flow's
  extraction, with hold at +3.0 ps.
- Clock slew at the registers at TT, with the leaf clock nets routed again on M4 to M7
  (`flow/global_route_repair.tcl`, `runs/leaf_clock_layers.rst`); `make check-clock-leaf-layers` reads 19.3%
  of leaf clock wire on M1 to M3 against 50%.
- Data slew and capacitance: slew repair on the global routes and the ECO's slew pass leave no pin over its
  limit (`signoff` electrical).
- The Liberty models of each corner, with an early companion for the clock-to-output minimum, match the routed
  block within 10 ps on all 874 arcs, and two abutted instances pass setup and hold on them at SS and FF.
- The scan shift simulation passes all eight chains of the final netlist (789 or 790 flops each), with the
  chains in their order by leaf.
- The floorplan and scan check and `signoff run --early` pass in CI on the placed database; CI at `2f7075e`
  passed from a fresh clone with an empty home folder and only the system's PATH in 920 s, alone on the machine.
- The four-state simulation passes: no control output is unknown after reset.
- The two mutants that survive signoff's mutation run are proved equivalent without bounds
  (`checks/mutant_equivalence/run.sh`, `runs/mutant_equivalence.rst`), and every other mutant is caught.
- Every finding of the design review (R1 to R16) and of the second review (S1 to S6) has its fix and its test
  or run in `doc/design_review.rst`.
- Each own check has been seen to fail on a bad input (`runs/own_checks_bad_inputs.rst`,
  `runs/own_checks_r12_bad_inputs.rst`; the utilization check and the early model's guard in
  `runs/release_dfbc06e_views.rst`; the `scan_en` timing check in `runs/scan_enable_and_leaf_slew.rst`, the
  bench at 12 and 16 and the power-up runs in `runs/rtl_defect_tests.rst`).
- The classes of violation met on the way to sign-off, with cause, fix and record, are in
  `runs/closure_summary.rst`.
- **RTL.** `rtl/` last changed at `b80fe3c`: the MAC has `SLOTS`/4 lanes, rounded up, at every `SLOTS`,
  `s_axis_tready` is low from L + 1, and the core reset notice is cleared only from an AXI side out of reset.
  Before that, `8c1dc7d` added the SRAM clock gates, after the RTL freeze at `715524e` that 1.0 and 1.1 were
  built from. Each of these RTL changes is carried by a new layout run from synthesis.

## Open items

- **Clock slew margin at TT is 0.18 ps** (59.82 ps at `u_set_store/store_read_data[8]`), on a leaf that the
  global routing pass read under its 60 ps at SS and left alone. The pass's SS figure on global routes is a
  rough guide to sign-off's TT figure after extraction (85.1 ps there against 66.9 ps on one leaf of `8c1dc7d`);
  a check of the TT slew on the routed block before sign-off was not built.
- **Response times** in *Halfmoon-DPD ports and registers* (Transfers) were derived from the RTL and confirmed
  by a simulation outside the repository; the project's testbench does not assert them.
- **Power-up order.** `STATUS` reads `0x200` after power-up only if `aresetn` is sampled low no later than the
  edge at which `rst_n` is first sampled high, as the ports document now says; the four-state run covers both
  orders with the resets overlapping.
- **The SRAM clock gates move the SRAM clocks off the registers' mean**: 7 to 14 ps before it for the set store
  and history banks 0 and 1, 17 ps after it for bank 2, where 1.1's came within about 5 ps. At `8c1dc7d` the tree stage gave
  about 1,000 more hold buffers to functional paths than 1.1's (2,607 against about 1,600), 906 more of them on
  data inputs through logic, in the set store, the AXI4-Lite slave and the delay history; the paths between the
  clocks take about 440 of them (`runs/r12_attempts.rst`). A finer placement of each gate (an extra stage or a
  level between parent and grandparent) was not built.
- **The SLVT recovery of the swap ECO also swaps fill and decap cells**, since they have no signal pin; they
  carry no timing, but the pass's count (4,485 at `dfbc06e`) overstates the logic cells recovered
  (`runs/r12_attempts.rst`). It should skip cells without a signal pin.
- **The hold ECO's router finds violations on the swapped block**: 246 at `8c1dc7d`, where it added nothing,
  and 280 at `dfbc06e`, where it added 9 cells on 18 nets; they were cleared in a few passes each time. Where
  they come from was not traced.
- **Scan chains are longer**: 17.1 mm of chain instead of 11.6 mm. Setup TNS at global routing read
  -15,084 ps against -11,682, and the ECO made 1,013 cells faster against the earlier run's 1,147 swaps in all.
- **Detailed routing**: 34.8 minutes and 35.2 GB at 14 threads in the run of `dfbc06e` (89.6 minutes for 1.0),
  with half of the violations left after the second pass in the capture-bus band at 1.0. Keeping the capture bus off M2 to M4 between the edges, or an adjustment
  of M2 and M3 for that band alone, was not tried. Two routing runs can't share the machine.
- **Clock insertion delay** still needs the ECO's SLVT clock pass. Holding the 28 clock gates out of the tree and
  hanging them on the register tree, as the SRAM clock pins are, was not built.
- **The ECO's setup cost between the clocks.** The hold buffers took the resets from `aclk` to `clk` from 201 to
  82 ps of setup slack at SS, beside the 92 ps of setup uncertainty with the allowance; nothing fails, but a
  larger allowance would meet it first.
- **The hand-off constraint check reads the kit's sequential libraries without the clock gates' condition**
  `(ENA) + (!ENA * SE)`, which with `scan_en` held at 1 left 1,446 scan inputs unconstrained in shift mode. The
  shift mode no longer holds `scan_en`; whether the plain libraries now serve was not tried.
- **DRC** is read on sampled windows: the deck runs on 66 of the die's 330 windows that `signoff` draws.
- **CI time** is near its 20 minute aim when another run shares the machine.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls `make -k -j3 test`, the bench beside the flow): the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation (a long reset and power-up in both orders), the bench at `SLOTS` = 12 and 16 (`checks/bench_slots.sh`), the flow through global placement with `signoff run --early` on it, and the floorplan and scan check |
| `make synth floorplan place cts route eco final` | the flow stage by stage, each database kept in `build/flow/results/asap7/halfmoon_dpd/r12`; `eco` is the threshold-swap ECO on the routed database, clock pass first and SLVT recovery after hold, then the hold ECO (`flow/hold_eco.tcl`) |
| `make crossings` | every path between `clk` and `aclk` with the allowance, func and shift at SS and FF, by direction and kind (`build/eco/crossings/summary.rst`) |
| `make views` | the hand-off in `build/views` from the final database (see Hand-off) |
| `make check-models check-abutment check-lef` | the Liberty models against the routed block, two abutted instances on those models, and the LEF's outline, capture bus tracks and supply pins |
| `make check-handoff-constraints` | each mode's hand-off SDC in plain OpenSTA against the sign-off run's worst slacks, after `signoff run` |
| `make picture` | the floorplan picture `runs/floorplan_COMMIT.png` from the final database |
| `make check-own` | the project's own checks on the final database: clock insertion delay and skew at SS and FF, the layers of the leaf clock wire, the SLVT share and count, the floorplan against the outline sized from the freeze's netlist (with the present utilization), the hold buffers at scan inputs, the scan chain length, and every endpoint of `scan_en` timed in shift mode at SS and FF with its slack (`checks/scan_enable_timing.tcl`) |
| `make signoff` | the release run, from a clean checkout to the 1.2 GDS, then the own checks and the scan shift simulation on its database, the mutant proofs, the model, abutment and LEF checks, `make crossings`, the allowance's derivation, `signoff run signoff/halfmoon_dpd_r12.toml --record` and the hand-off constraint check; every part runs and any failure fails it |

A stage runs again only when the content of its inputs changes (`flow/stamp`). `build/` may be a link to a cache
folder; everything in it is rebuilt from the committed files.

The block needs the tools of the build machine: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and PyYAML, and the `signoff` command, which is
the project's sign-off. Only a run that `signoff` reports as SIGNOFF PASS is signed off.

## Releases

| Release | Commit | Build |
|---|---|---|
| 1.2 | `dfbc06e`, views at `4da6474` | `make signoff` at the head; configuration `signoff/halfmoon_dpd_r12.toml`, flow variant `r12`. The layout is the release run's of `dfbc06e`, and its views and checks ran again at `4da6474` on the same build, where `--release` passed; the run's rows are in `runs/signoff.csv`. Its first release run at `8c1dc7d` did not sign off |
| 1.1 | `10bf9dd` | `git checkout 10bf9dd && make signoff`: builds 1.0 (`signoff/halfmoon_dpd.toml`, variant `base`), the clock allowance ECO on it (`signoff/halfmoon_dpd_eco1.toml`, variant `eco1`) and 1.1's views |
| 1.0 | `47d7294` | `git checkout 47d7294 && make signoff`; `make final` at `10bf9dd` rebuilds its database (the release run of 1.1 did, with the same sign-off figures where they were compared) |

The head holds only release 1.2's configuration and builds only its flow variant; the configurations of 1.0 and
1.1 are at `10bf9dd`, with their locked limits kept at the head. `eco/eco.tcl`, 1.1's ECO, is kept as the origin
of `flow/hold_eco.tcl`; the head does not run it.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, schedule, set store, resets, clocking and floorplan |
| `doc/interface.rst` | ports, registers and the AXI4-Lite map, and what the ports show in every case |
| `doc/integration.rst` | notes for placing the macro in the row |
| `doc/units.rst` | the RTL units and the signals between them |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `runs/runs.rst` | the table of flow runs, with a record of each run that decided something beside it |
