# Halfmoon-DPD

Halfmoon-DPD is the digital predistorter of one transmit path of a cellular radio unit. It takes one complex
16-bit sample every six clocks of a 1105.92 MHz core clock, builds up to eight pruned-Volterra basis terms from
that sample and its history, weights them with the active coefficient set and hands the result to the DAC
interface a fixed 39 clocks later. It is hardened as an arrayable ASAP7 macro with five SRAM macros, and eight
copies sit in a row on the chip with the capture bus running straight through them.

![Routed layout of 558b5c7 and 4dee4c6, M3 to M7 and the M9 straps](runs/layout_558b5c7.png)

*Routed layout of `558b5c7` (216.27 x 144.18 um), M3 red, M4 green, M5 gold, M6 purple, M7 cyan, M9 supply
straps outlined. The three history banks stand in the middle band and the two set-store banks at the
north-east. Made by `flow/picture/layout_picture.py` from the final GDS of the run at `558b5c7`; the release
run at `4dee4c6` gives the same file.*

**Status: SIGNOFF PASS at `4dee4c6`, from an empty build folder.** `make signoff` at `4dee4c6`, in a fresh
clone on a machine that held no earlier build, built the full-size block (107,488 synthesized cells, 122,237
placed, five SRAMs) to the GDS at the specification's clock in 4 h 6 min, then ran the views, the project's own
checks, the scan shift, the mutant proofs, the model and abutment checks and the whole `signoff run --record`,
which ended `SIGNOFF PASS halfmoon_dpd: 28 passed`; the run took 5 h 8 min and `make` exited 0
(`runs/release_4dee4c6.rst`). Its figures are those of the run at `558b5c7`, value for value, and its layout
picture is the same file: the flow repeats exactly at eight threads. `signoff run --release` on the same
build then ended `SIGNOFF PASS halfmoon_dpd: 29 passed`.

## Targets and results

Figures are from the release run at `4dee4c6` (`runs/release_4dee4c6.rst`), `make signoff` from an empty
build folder, and its `signoff run --record`, whose figures are in `runs/signoff.csv`; they equal those of the
run at `558b5c7` (`runs/leaf_clock_layers.rst`). The commits after `4dee4c6` change the README, `runs/`, the
packages that CI installs and the detailed router's thread count, from eight to 14, which gave the same routed
database byte for byte (`runs/routing_threads.rst`).
SRAM timing rests on the kit's typical-only abstract models and carries a 10% derate, so every figure through
an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one sample per 6 clocks | 6 clocks | bench `workload` in `signoff run` |
| Latency, fixed, sample in to out | at most 44 clocks | 39 clocks for every sample | same |
| Bit-exact against the model | every output | every output of the bench runs, also on the final netlist | `signoff` bench and gatesim |
| Coverage, lines and branches | at least 90% | 99.5% and 99.3% | `signoff` coverage |
| Setup at SS, 904 ps, 27 ps uncertainty, 5% OCV | slack at least 0 | +5.2 ps on `clk` (`u_product/operand_a[23]` to `u_product/first_ii_upper[18]`); shift mode +4.78 ns | `signoff` slack |
| Hold at FF, 10 ps uncertainty | slack at least 0 | +4.0 ps at FF, +16.8 ps at TT, +28.6 ps at SS | same |
| Clock insertion delay, SS | at most 350 ps | `clk` 330.4 ps max, 312.3 mean; `aclk` 302.9 ps | `make check-clock-tree`, final extraction |
| Clock skew, SS | within 80 ps | `clk` 39.7 ps, `aclk` 9.5 ps | same |
| Clock slew at the registers, TT | at most 60 ps | 57.8 ps, no pin over (worst `u_history/bank[1].word[26]`) | `signoff` clocks |
| SLVT share | at most 32% of cells | 5.3% (6,458 of 122,237) | `make check-slvt-share` |
| Outline | 3:2 at 54% | 216.27 x 144.18 um, 53.63% at the floorplan | `make check-utilization` |
| Cells | about 50,000 placed, at most 150,000 synthesized | 107,488 synthesized, 122,237 placed | `signoff` size and placement |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations, nothing above M7 | `signoff` routing |
| Static IR drop, 3 mW per SRAM | within 2% per rail | 0.66% on VSS, 0.64% on VDD | `signoff` ir |
| Power, workload at TT | no limit | 75.9 mW (Liberty figures for the SRAMs) | `signoff` power |
| Liberty models against the routed block | within 10 ps | every arc within 10 ps at SS, TT and FF, worst 1.8 ps, with the early companion models for the clock-to-output minimum | `make check-models` |
| Two-instance abutment, capture bus | setup and hold at SS and FF | passes: worst setup 370.9 ps at SS, worst hold 86.6 ps at FF | `make check-abutment` |
| Scan shift through eight chains | every chain shifts | passes, 256 bits through each chain of the final netlist | `checks/scan_shift.sh` |

## Closed

- `make signoff` builds the block from the committed files alone: the release run at `4dee4c6` started with an
  empty build folder in a fresh clone on a machine with no earlier build, and every part of it passed,
  `signoff run --record` included (`runs/release_4dee4c6.rst`). The earlier release run at `c4099ed`
  (`runs/routed_c4099ed.rst`) had reached the GDS and every step before sign-off the same way.
- Clock slew at the registers at TT: 57.8 ps against 60, no pin over (`signoff` clocks; 79.6 ps on 81 pins at
  `d48a1ad`). The global router keeps only clock nets without register sinks on the clock layers, so the leaf
  nets ran on M2 and M3. Global routing now routes the 277 leaf nets again with the signal layers narrowed to
  M4 to M7 (`flow/global_route_repair.tcl`); their M2 and M3 wire fell from 10,330 to 2,599 um, most of what
  is left being the stacks down to the register pins. A rule of double width on the leaves and leaf buffers
  moved to their sinks were judged at global routing first and dropped (`runs/leaf_clock_layers.rst`).
- Setup and hold: the ECO (`flow/eco.tcl`) changes only the threshold flavour of 1,147 cells on the routed
  database, moves and routes nothing, and took setup at SS from -25.6 to +5.2 ps and hold from +1.9 to
  +4.0 ps in the flow's extraction. `signoff` slack then read +5.2 ps of setup and +4.0 ps of hold at FF, and
  passes in both modes at SS, TT and FF.
- `clk` insertion delay at SS: 330.4 ps against 350 (own check, final extraction). All sinks that were over
  340 ps sat below one delay buffer that the tree builder adds to balance the history banks' gated branches;
  the ECO's clock pass puts the 79 clock buffers and gates below it in SLVT, which brings only those sinks
  earlier (`runs/clock_eco.rst`).
- Data slew and capacitance: slew repair on the global routes (`flow/global_route_repair.tcl`) and the ECO's
  slew pass leave no pin over its limit, and the scan outputs have their port buffers (`signoff` electrical).
- The whole `signoff run --record` at `4dee4c6` (and before it at `558b5c7`) passes every check: lock, clocks, design, size, placement, grid,
  structure, coverage, crossings, bench, mutants, equivalence with the synthesized netlist, the RTL match,
  macros, electrical, parasitics, slack, corners, LVS, power, gate-level simulation, constrained, SDC, IR drop,
  routing (0 opens, shorts or violations, nothing above M7), DRC (258 rules; the deck runs on 66 of the die's
  330 windows that `signoff` draws, two further draws (`--seed 2` and `3`) passed too, and markers in the 15
  rules that stock cells break too, 48,810 in the first draw, are not judged),
  exceptions and goals.
- Clock skew of both clocks, and the insertion delay of both, at SS and FF (own check, final extraction). The
  port registers sit near their clock's mean arrival (`signoff` clocks).
- The Liberty models of each corner, with an early companion for the clock-to-output minimum, match the routed
  block within 10 ps on all 874 arcs at SS, TT and FF (worst 1.8 ps), and two abutted instances pass setup and
  hold on them at SS and FF (`make check-models check-abutment`; `runs/model_match_min.rst`).
- The scan shift simulation passes all eight chains of the final netlist (789 or 790 flops each).
- The floorplan and scan check (`flow/floorplan/check_floorplan.tcl`) and `signoff run --early` pass in CI on
  the placed database; CI at `2f7075e` passed from a fresh clone with an empty home folder and only the system's
  PATH in 920 s, alone on the machine (20 minutes at `15a1f1c` beside the synthesis and placement of a release
  run, 28 at `793bf11` beside a whole `signoff run --release`).
- The leaf clock pass of global routing has a guard: `make check-clock-leaf-layers`, one of `make check-own`,
  fails when M1 to M3 carry more than half of the leaf clock wire. It read 21.1% on the build of `558b5c7`
  and 80.6% (fail) on the release build of `c4099ed`, before the pass (`runs/clock_leaf_layers_check.rst`).
- The four-state simulation passes: no control output is unknown after reset.
- The two mutants that survive signoff's mutation run are proved equivalent without bounds
  (`checks/mutant_equivalence/run.sh`, `runs/mutant_equivalence.rst`), and every other mutant is caught.
- Every finding of the design review (R1 to R16) and of the second review (S1 to S6) has its fix and its test
  or run in `doc/design_review.rst`.
- Each own check has been seen to fail on a bad input (`runs/own_checks_bad_inputs.rst`). The ECO's own guard
  (only threshold swaps allowed) stopped a run that sized four cells up.
- **RTL freeze** is declared at `715524e`, the last commit that changed `rtl/`. Every run since used that
  RTL, and none of their misses calls for an RTL change; later RTL changes need a reason from a report, a
  review finding or a failing test.

## Open items

- **Detailed routing time**: 139 minutes at eight threads in the release run at `4dee4c6` (155 at `c4099ed`,
  150 at `558b5c7`), against 76 minutes on `6a48255` on an earlier machine. Rebuilt and routed here, `6a48255`
  took 94 minutes for three of its eight passes, so about 40 minutes of the growth are this machine and about 23
  the design, whose second and third passes take longer; which change slowed them was not traced. The router now
  takes 14 threads, which gave the same routed database in 94 minutes, so a release run should take about
  4 h 25 min instead of 5 h 8 min; a whole release run with it has not been made (`runs/routing_threads.rst`).
  The detailed router does not keep the wires of a routed block either: routing 33 changed nets again took as
  long as the first routing.
- **Cell count.** 107,488 synthesized and 122,237 placed cells against the plan's 50,000. `SLOTS` is at its
  least allowed value, 8. The plan underestimated the multiplies: an 18 by 9 product that meets the clock
  takes about 3,400 cells here (`runs/trial_synthesis.rst`).
- **CI time.** CI took 20 minutes at `15a1f1c` and 22 at `46487ec` (each beside a placement), 28 at
  `793bf11` (beside a sign-off run), 1,194 s on the landing of `66cd552` and 920 s alone at `2f7075e`, against
  the 20 minutes that it aims at, so it has little margin when another run shares the machine; the bench and the flow through global placement now run side by side, and global placement alone takes
  about ten minutes.
- **Clock slew margin.** The worst clock pin reads 57.8 ps at TT against 60, 2.2 ps of margin, on history
  bank 1's gated leaf.
- **Detailed routing needs about 35 GB**, and hardly less at fewer threads (29.6 GB in the first pass at four,
  31.0 at eight), so two routing runs can't share the machine (`runs/routing_memory.rst`,
  `runs/routing_threads.rst`). What the router keeps was not traced.
- **Stream source through a reset.** A source that keeps TVALID high through a reset of this block alone sets
  the frame phase by the sample that it held, so its latency from TVALID depends on when the reset ended. The
  specification asks the source to start after the reset.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls `make -k -j3 test`, the bench beside the flow): the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement with `signoff run --early` on it, and the floorplan and scan check |
| `make synth floorplan place cts route eco final` | the flow stage by stage, each database kept in `build/flow/results/asap7/halfmoon_dpd/base`; `eco` is the threshold-swap ECO on the routed database, clock pass first |
| `make views` | GDS, LEF, Liberty at SS, TT and FF with an early companion for each, netlist, SPEF and SDC in `build/views` |
| `make check-models check-abutment` | the Liberty models against the routed block, and two abutted instances on those models |
| `make check-own` | the project's own checks: clock insertion delay and skew at SS and FF, the layers of the leaf clock wire, the SLVT share and the utilization |
| `make signoff` | the release run, from a clean checkout to GDS, then the own checks, the scan shift simulation, the mutant proofs, the model and abutment checks and `signoff run --record`; every part runs and any failure fails it |

A stage runs again only when the content of its inputs changes (`flow/stamp`). `build/` may be a link to a cache
folder; everything in it is rebuilt from the committed files.

The block needs the tools of the build machine: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and PyYAML, and the `signoff` command, which is
the project's sign-off. Only a run that `signoff` reports as SIGNOFF PASS is signed off.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, schedule, set store, resets, clocking and floorplan |
| `doc/interface.rst` | ports, registers and the AXI4-Lite map, and what the ports show in every case |
| `doc/integration.rst` | notes for placing the macro in the row |
| `doc/units.rst` | the RTL units and the signals between them |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `runs/runs.rst` | the table of flow runs, with a record of each run that decided something beside it |
