=====================================================
Release 1.1: run from an empty build folder, 10bf9dd
=====================================================

``make signoff`` in a fresh clone of ``10bf9dd`` with ``build/`` a link to
an empty folder, started at 23:27:52 (UTC, 2026-12-22) and ended at
04:21:15 (UTC, 2026-12-23), 4 h 53 min later, with ``make`` exit status 0. The clone stayed at ``10bf9dd`` throughout.
Nothing else ran on the machine until the ECO of 1.1 was in its detailed
routing. From about 02:20, short OpenROAD sessions that list the cells of
1.0's and then the ECO's final database (``eco/new_cells.tcl`` and an
earlier form of it, a few minutes each) ran beside the ECO's routing and
final stage, and from 02:36 the ``--release`` run below and the picture of
the ECO's database ran beside the views and the own checks.

In that clone, with no locked limits beside it, ``signoff``'s ``lock`` check
reads not applicable; the ``--release`` run was made from a working copy of
``10bf9dd`` beside the locked limits, with its ``build/flow`` a link to this
run's build, where ``lock`` passed.

Stages
======

Times are the elapsed times that ORFS printed at the end of each log, or the
log's first and last write where a script of the project ran through ORFS's
``run`` target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 3.0 min
     - 107,488 cells (sign-off's count)
   * - floorplan and grid
     - 1.6 min
     - 53.63% utilization at the floorplan (``make check-utilization``)
   * - placement, global to detailed
     - 11.0 min
     -
   * - clock trees, scan order by leaf and repair
     - 31.4 min
     -
   * - global route, slew repair and the leaf clock pass
     - 12.8 min
     -
   * - detailed route, 14 threads
     - 64.2 min, peak 36.5 GB
     - router violations 22,110, 3,269, 2,464, 65, 11, 11, 3, 0
   * - threshold-swap ECO with its two extractions
     - 8.2 min (01:32:41 to 01:40:54)
     - routed setup -24.4 ps; after the ECO setup +5.6 ps, hold +3.0 ps
       (flow's figures, as in the release run at ``47d7294``)
   * - final stage of 1.0 (fill, report, merge)
     - 8.3 min
     -
   * - ECO of 1.1 (``make eco1``, ``eco/eco.tcl``), 14 threads
     - 37.6 min (01:49:15 to 02:26:48)
     - 1.0 with the allowance: hold -61.97 ps ``aclk`` to ``clk``, -30.81 ps
       ``clk`` to ``aclk``; 435 cells added, 713 nets with new pins; router
       954, 234, 195, 0 violations
   * - final stage of the ECO
     - 8.5 min
     -
   * - views: LEF, six Liberty models, three arrival sessions, two hand-off
       SDCs
     - 23.1 min (02:35:28 to 02:58:34)
     -
   * - own checks, scan shift, mutant proofs, model, abutment and LEF checks,
       crossings
     - 25.7 min (02:58:35 to 03:24:14)
     -
   * - ``signoff run signoff/halfmoon_dpd.toml --record``
     - 23.2 min (03:24:15 to 03:47:29)
     -
   * - ``signoff run signoff/halfmoon_dpd_eco1.toml --record``
     - 26.3 min (03:47:36 to 04:13:54)
     -
   * - hand-off constraint check
     - 7.3 min (04:13:55 to 04:21:15)
     -
   * - whole ``make signoff``
     - 4 h 53 min (23:27:52 to 04:21:15)
     -

Checks
======

Lines of the run (``make signoff`` output), in its order:

.. code-block:: text

   clock_insertion_clk    331.3 ps against 350 (max; mean 313.3, min 291.3; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
   clock_skew_clk         40.0 ps against 80 (max - min arrival)  PASS
   clock_insertion_aclk   303.1 ps against 350 (max; mean 297.9, min 293.0; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
   clock_skew_aclk        10.1 ps against 80 (max - min arrival)  PASS
   clock_insertion_clk_fast 214.8 ps against 350 (max; mean 196.4, min 180.4; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
   clock_skew_clk_fast    34.4 ps against 80 (max - min arrival)  PASS
   clock_insertion_aclk_fast 174.7 ps against 350 (max; mean 169.9, min 165.0; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
   clock_skew_aclk_fast   9.7 ps against 80 (max - min arrival)  PASS
   clock_leaf_layers      19.3% of leaf clock wire on M1 to M3 against 50 (277 leaf nets, 12329 um; um by layer: M2 582, M3 1802, M4 5170, M5 3695, M6 945, M7 135; 6_final.odb)  PASS
   slvt_share             5.8% against 32 (6992 of 120951 cells, 5.7% of their area; 133201 taps and fill apart, 6770 of them SLVT; 6_final.odb)  PASS
   utilization            53.63% within 53.0 to 55.0 (12656.1 um2 in 107760 cells and 3651.6 um2 in 5 macros over a core of 30407.9 um2; 54.09% with taps; 2_floorplan.odb)  PASS
   scan-shift: all 6318 registers and lockup latches of the netlist are in the chains
   scan-shift: chain 0 passed 256 bits after 789 shifts   (and so on for chains 1 to 7, 789 or 790 shifts)
   scan-shift: PASS
   mutant-equivalence: PASS decode_copy prefetch_clear
   model_match ss: PASS, 874 arcs within 10.0 ps, worst 1.8 ps (s_axis_tready clock_to_output_max)
   model_match tt: PASS, 874 arcs within 10.0 ps, worst 1.6 ps (s_axis_tready clock_to_output_max)
   model_match ff: PASS, 874 arcs within 10.0 ps, worst 1.5 ps (s_axis_tready clock_to_output_max)
   abutment ss: PASS over 129 capture bits, worst setup 356.8 ps (east/cap_in_data[39]), worst hold 192.1 ps (east/cap_in_data[1])
   abutment ff: PASS over 129 capture bits, worst setup 579.1 ps (east/cap_in_data[121]), worst hold 85.8 ps (east/cap_in_data[0])
   lef-pins: PASS build/views/halfmoon_dpd.lef: 216.27 by 144.18 um, 129 capture bus pairs on one track each, 20 VDD and 19 VSS straps on M9
   crossings: 2268 endpoint checks, 332 failing; table in build/eco1/crossings_before/summary.rst
   crossings: 2268 endpoint checks, 0 failing; table in build/eco1/crossings_after/summary.rst
   signoff 1.6d: halfmoon_dpd (block, asap7); logs in build/signoff/halfmoon_dpd
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (line shortened here: no locked limits beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  crossings    2 of 2 items passed, 199 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  macros       11 of 11 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  rtl          6 of 6 items passed, 415 s
   PASS  electrical   13 of 13 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  corners      11 of 11 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  power        4 of 4 items passed, 1116 s
   PASS  exceptions   3 of 3 items passed, 1213 s
   PASS  clocks       16 of 16 items passed, 1213 s
   PASS  constrained  19 of 19 items passed, 1213 s
   PASS  sdc          21 of 21 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  routing      6 of 6 items passed, 1393 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halfmoon_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff 1.6d: halfmoon_dpd_eco1 (block, asap7); logs in build/signoff/halfmoon_dpd_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (line shortened here: no locked limits beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 116 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  crossings    2 of 2 items passed, 300 s
   PASS  macros       11 of 11 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  electrical   13 of 13 items passed, 558 s
   PASS  slack        36 of 36 items passed, 565 s
   PASS  corners      11 of 11 items passed, 576 s
   PASS  frozen       6 of 6 items passed, 638 s
   PASS  rtl          6 of 6 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  exceptions   3 of 3 items passed, 1169 s
   PASS  constrained  19 of 19 items passed, 1169 s
   PASS  clocks       16 of 16 items passed, 1170 s
   PASS  sdc          21 of 21 items passed, 1171 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  routing      6 of 6 items passed, 1575 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halfmoon_dpd_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   handoff_constraints func SS: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints func SS: setup 5.565 ps, sign-off 5.565 ps, difference +0.000 ps; hold 26.697 ps, sign-off 26.697 ps, difference -0.000 ps
   handoff_constraints func SS: PASS
   handoff_constraints func TT: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints func TT: setup 168.677 ps, sign-off 168.636 ps, difference +0.041 ps; hold 14.352 ps, sign-off 14.352 ps, difference +0.000 ps
   handoff_constraints func TT: PASS
   handoff_constraints func FF: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints func FF: setup 209.977 ps, sign-off 210.358 ps, difference -0.381 ps; hold 6.052 ps, sign-off 6.052 ps, difference +0.000 ps
   handoff_constraints func FF: PASS
   handoff_constraints shift SS: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints shift SS: setup 4766.066 ps, sign-off 4766.066 ps, difference -0.000 ps; hold 26.697 ps, sign-off 26.697 ps, difference -0.000 ps
   handoff_constraints shift SS: PASS
   handoff_constraints shift TT: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints shift TT: setup 4789.714 ps, sign-off 4789.714 ps, difference +0.000 ps; hold 14.352 ps, sign-off 14.352 ps, difference +0.000 ps
   handoff_constraints shift TT: PASS
   handoff_constraints shift FF: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps
   handoff_constraints shift FF: setup 4802.948 ps, sign-off 4802.948 ps, difference -0.000 ps; hold 6.052 ps, sign-off 6.052 ps, difference +0.000 ps
   handoff_constraints shift FF: PASS
   make exit 0

ECO, before and after
=====================

The crossings before and after by direction and kind, and the block's
sign-off figures beside 1.0's, are in ``runs/eco_clock_allowance.rst``
(ECO, round two); this run's crossing tables equal those there line for line
(``diff`` of ``build/eco1/crossings_before/summary.rst`` and ``crossings_after/summary.rst`` against ``runs/eco_clock_allowance/crossings_1.0.rst`` and ``crossings_1.1.rst``). In short: 163 endpoints failed hold at FF on 1.0 with the
allowance, worst -61.97 ps, and none fails after the ECO, worst +6.05 ps
(``aclk`` to ``clk``) and +12.09 ps (``clk`` to ``aclk``); 435 cells added,
none of 1.0 moved, 841 nets rerouted. The 435 added cells are all
``BUFx2_ASAP7_75t_R`` hold buffers, 197 in the set store, 155 in the
AXI4-Lite slave and 83 at the top, in 278 chains (``eco/new_cells.py`` on
lists of this build's two final databases); the resizer's count of 339 is
its counter, which restarts at 0 when it backs out a buffer
(``runs/eco_clock_allowance.rst``). ``runs/floorplan_10bf9dd_eco1.png`` shows
where they sit: it was made from this build by the commands of ``make
picture-eco`` run by hand, before that target was committed; ``make
picture-eco`` itself was run afterwards on the same build from a working copy
and drew the same 435 cells.

``--release`` on this build
===========================

From a working copy of ``10bf9dd`` beside the locked limits, with
``build/flow`` a link to this run's build, from 02:36:19 to 03:00:49, beside
the views and own checks:

.. code-block:: text

   signoff 1.6d: halfmoon_dpd_eco1 (block, asap7); logs in /var/cache/halfmoon/build_wt/signoff/halfmoon_dpd_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  structure    7 of 7 items passed, 127 s
           note: latches that are listed: 3
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 10
   PASS  bench        16 of 16 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  macros       11 of 11 items passed, 255 s
   PASS  crossings    2 of 2 items passed, 326 s
           note: declared related, and left to timing where the SDC times them together: clk, aclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  mutants      2 of 2 items passed, 330 s
           note: survivor 5 (all): rtl/dpd_delay_history.v:130: u_sequencer.prefetch_clear stuck at 0 in '!core_rst_n || prefetch_clear', in the logic of u_history.slot[3].prefetch
           note: survivor 90 (control): rtl/dpd_slot_sequencer.v:298: u_sequencer.decode_copy stuck at 1 as the condition of 'decode_copy ? decode1[(s-1)*FIELDS +: 3] : decode0[(s-1)*FIELDS +: 3]', in the logic of u_sequencer.source_level
   PASS  equiv        6 of 6 items passed, 431 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  electrical   13 of 13 items passed, 489 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  slack        36 of 36 items passed, 498 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 504 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  frozen       6 of 6 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  rtl          6 of 6 items passed, 620 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          7 of 7 items passed, 681 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 880 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 973 s
   PASS  constrained  19 of 19 items passed, 973 s
   PASS  sdc          21 of 21 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1120 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 49058 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1228 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 19 pin shapes on M9
   PASS  routing      6 of 6 items passed, 1460 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_sample=6 bench_latency_cycles=39 synth_cells=1.0749e+05 die_area_um2=31182 core_area_um2=30408 cell_area_um2=13665 wire_length_um=4.979e+05 power_mw=75.845 period_ns=0.904 setup_slack_ns=0.005565 hold_slack_ns=0.006052 timed_endpoints=26594 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS halfmoon_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit 0
   Wed Dec 23 03:00:49 UTC 2026

``record`` compares this build's figures with the ``halfmoon_dpd_eco1`` rows
of ``runs/signoff.csv`` as committed at ``10bf9dd``, which the sign-off of
the earlier build at ``62d8229`` wrote: they agree. The ``runs/signoff.csv`` that this run's two ``--record`` runs wrote in the clone is equal to the committed one (``diff``), and the clone had no other change (``git status``).

Against the build of ``62d8229``
================================

Every figure that both runs printed is the same: the ECO session's FLW and
RSZ lines and router counts, the own checks' lines, the model, abutment,
LEF and scan shift lines, the crossing tables, the hand-off constraint
lines, and the sign-off figures (``record`` passed, and the CSV is equal).
``checks/clock_tree_arcs.py`` on this run's views gives the same table as on
the views of ``62d8229`` (``diff``), so the clock arcs in the integration
notes stand for both. This run's detailed routing of 1.0 took 64.2 min
against 70.0 min there, with the same violation counts, on a machine not
shared during it.

The ``--record`` run of the ECO's configuration reads 28 passed here against
29 in the working copy beside the locked limits, since ``lock`` is not
applicable in the clone; the ``--release`` run above has ``lock`` passing.

Not run
=======

- ``make picture`` of 1.0's database on this build; the committed 1.0
  pictures are of the release run at ``47d7294``.
- ``signoff run --release`` on 1.0's configuration; its release run is that
  of ``47d7294`` (``runs/release_47d7294.rst``).
