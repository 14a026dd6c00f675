============================================
Leaf clock nets on the clock layers (M4 up)
============================================

The run at ``d48a1ad`` left one miss: clock slew at the registers at TT,
79.6 ps on 81 pins against 60 (``signoff`` clocks). ``clock_eco.rst`` traced
it to the leaf clock nets, which the global router routes with the signal
layers (its ``isNonLeafClock`` test keeps only clock nets without register
clock pins on the ``-clock`` layer range), so that they run on M2 and M3. On
the routed database of ``c4099ed`` the 277 leaf nets held 4,552 um of M2,
5,778 um of M3 and 1,529 um of M4 (probe on ``5_2_route.odb``). This record
judges three fixes at global routing and carries the one that worked to the
GDS and through ``signoff run --record``.

Ideas judged at global routing
==============================

Each was judged by the clock-pin slew at TT that the timer reads from the
global routes (``estimate_parasitics -global_routing`` with the platform's
layer values, OpenROAD sessions kept outside the repository). On the release
build of ``c4099ed`` that estimate read 99.2 ps on 117 pins over 60, where
``signoff`` later read 79.6 ps on 81 pins: it reads high.

1. **A rule of double width and spacing on every leaf net**, set in the tree
   step (``create_ndr -spacing {M2:M7 *2} -width {M2:M7 *2}`` on the 277 leaf
   nets, on a branch that was not merged). The tree step and global routing
   ran (0 overflow after ten extra iterations, wirelength 673,114 um against
   664,273). The estimate read 177.0 ps on 89 pins over 60, and with every
   layer's resistance halved to stand for the double width, 107.8 ps on 22
   pins. The wider rule costs the leaves tracks on M4 and above, and the
   router then took them further on M2 and M3: the worst net,
   ``clknet_3_3__leaf_u_set_store/copies[0].rows[1].row_clock``, had 143 um of
   M3 and 125 um of M2 in its guides against 54 and 37 um without the rule.
   Its detailed route was stopped and the idea dropped.
2. **Leaf buffers moved to the middle of their sinks** after the tree (155 of
   277 moved, legalized with 11.4 um of largest displacement). The estimate
   read 145.8 ps on 262 pins over 60, against 105.4 ps on 98 pins for the same
   session without the move: worse, since the leaves still ran on M2 and M3.
   Dropped.
3. **Leaf nets routed again with the signal layers narrowed to M4 to M7.**
   After the flow's global routing and slew repair, the signal layer range is
   set to M4 to M7, the leaf nets go through one incremental pass of the
   global router, and the range goes back to M2 to M7. The incremental router
   takes up only nets whose pins moved, so each leaf gets a temporary pin for
   the pass: the input of a cell placed on its driver, in the driver's own
   routing cell, which adds no wire; the cells are deleted before the database
   is written. The probe read 55.4 ps, no pin over 60. Taken into the flow
   (``flow/global_route_repair.tcl``).

The run
=======

``make signoff`` at ``558b5c7`` on the release build of ``c4099ed`` (the
build of ``d48a1ad``): synthesis, floorplan, placement and the tree step have
the same inputs at both commits, so ``make`` kept them; global routing and
every later stage ran again. Once the GDS was written, ``make`` was stopped at
the views, and the remaining steps of ``make signoff`` ran as separate commands
side by side: ``make -j3 views``, then ``make -k check-models check-abutment``;
``make -k check-own``; ``checks/scan_shift.sh`` and
``checks/mutant_equivalence/run.sh``; and ``signoff run --record``. A release
run from an empty build folder at this commit was not made.

Global routing: 0 overflow, 664,273 um, 25 slew misses repaired to 0, then::

  [INFO FLW-0932] 277 leaf clock nets routed again on M4 to M7

The estimate on ``5_1_grt.odb`` read 59.5 ps, no pin over 60. Detailed
routing took 150 minutes and 33.2 GB at eight threads (155 minutes and 34.4
GB at ``c4099ed``) and ended with 0 violations (22,504 after the first pass,
23,135 at ``c4099ed``). The leaf nets' routed wire (probe on
``5_2_route.odb``, um)::

              M2      M3      M4      M5     M6    M7
  c4099ed  4,552   5,778   1,529     325    599    40
  558b5c7    737   1,862   5,052   3,556    918   193

The M2 and M3 left are mostly the stacks down to the register pins. The ECO's
log::

  [INFO FLW-0941] routed: setup WNS -25.6 ps TNS -392.5 ps, hold WNS 1.9 ps TNS 0.0 ps
  [INFO FLW-0951] latest clk sink u_history/slot\[1\].prefetch\[31\]$_SDFF_PP0_/CLK at 352.6 ps
  [INFO FLW-0941] clock round 1, 79 clock cells from delaybuf_3_clk down in SLVT: setup WNS -25.6 ps TNS -419.5 ps, hold WNS -0.2 ps TNS -0.2 ps
  [INFO FLW-0951] latest clk sink u_mac/staging\[161\]$_DFF_P_/CLK at 330.4 ps
  [INFO FLW-0941] setup round 1, 1062 cells faster on 129 endpoints: setup WNS 5.2 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -0.3 ps
  [INFO FLW-0941] hold round 1, 4 cells slower on 2 endpoints: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
  [INFO FLW-0942] 1147 cells in another threshold flavour (79 clock cells, 1062 moves for setup, 4 for hold, 2 for slew)
  [INFO FLW-0941] 5_4_eco_after: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps

Own checks (``make check-own``, final extraction)::

  clock_insertion_clk    330.4 ps against 350 (max; mean 312.3, min 290.7; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
  clock_skew_clk         39.7 ps against 80 (max - min arrival)  PASS
  clock_insertion_aclk   302.9 ps against 350 (max; mean 297.9, min 293.4; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
  clock_skew_aclk        9.5 ps against 80 (max - min arrival)  PASS
  clock_insertion_clk_fast 213.5 ps against 350 (max; mean 195.9, min 180.0; ...)  PASS
  clock_skew_clk_fast    33.6 ps against 80 (max - min arrival)  PASS
  slvt_share             5.3% against 32 (6458 of 122237 cells, 5.3% of their area; ...)  PASS
  utilization            53.63% within 53.0 to 55.0 (...; 2_floorplan.odb)  PASS

The model check (worst 1.8 ps at SS, 1.6 at TT, 1.5 at FF over 874 arcs), the
abutment check (setup 370.9 ps at SS, hold 86.6 ps at FF), the scan shift
through all eight chains (256 bits each) and both mutant proofs passed.

The first ``signoff run --record`` ran with the clock slew row still in
``signoff/pending``::

  FAIL  clocks       16 of 17 items passed, 1535 s
          fail pending/slew/*/TT: nothing fails under the pending row halfmoon_dpd:clocks:slew/*/TT: remove the row
  figures: ... power_mw=75.901 ... setup_slack_ns=0.005248 hold_slack_ns=0.00397 ...
  SIGNOFF FAIL halfmoon_dpd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock slew at TT read 57.8 ps against 60, clock skew 36.6 ps, setup +5.248 ps
at SS and hold +3.97 ps at FF (+16.8 at TT, +28.6 at SS) in both modes, IR
drop 0.656%, power 75.9 mW. The row was taken out of ``signoff/pending``, and
``signoff run --record`` ran again on the same build:

::

  PASS  clocks       16 of 16 items passed, 2300 s
  PASS  routing      6 of 6 items passed, 2905 s
  figures: ... power_mw=75.901 ... setup_slack_ns=0.005248 hold_slack_ns=0.00397 ...
  SIGNOFF PASS halfmoon_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as the first run; they are in ``runs/signoff.csv``.

Not done
========

* The run reused the release build of ``c4099ed`` through the tree step. A
  release run from an empty build folder at ``558b5c7`` (about five hours) was
  not made. ``signoff run --release`` was started beside the second record run
  and stopped before it ended, to give that run the machine; run again on the
  same build afterwards, it ended ``SIGNOFF PASS halfmoon_dpd: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``.
* The pass does not check that the incremental router took the leaf nets up:
  without the temporary pins it rerouted nothing and printed nothing (a probe
  showed that). The figures above show that it did in this run; a guard in the
  flow that fails when the leaves still run on M2 and M3 is not written.
  An own check of the routed database that does this was added afterwards
  (``clock_leaf_layers_check.rst``).
* The worst clock pin has 2.2 ps of margin at TT (57.8 ps against 60).
