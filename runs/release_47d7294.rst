=====================================================
Release 1.0: run from an empty build folder, 47d7294
=====================================================

``make signoff`` at ``47d7294``, in a fresh clone with ``build/`` a link to
an empty folder. Beside the flow of ``4dee4c6`` it orders the scan chains by
clock leaf after the tree, writes hand-off constraints that stand alone and
times them against the sign-off run, reads the model checks from the
project's functional constraints, skips the flow's per-stage metric reports
and has the router report its violations after every pass. The RTL is that of
``715524e``; the bench has the run ``reset_held_stream``. CI-size jobs and
short probes shared the machine during synthesis, placement and the tree;
the detailed router ran alone.

It started at 01:15:29 and ended at 05:43:15 (UTC, 2026-12-22), 4 h 28 min, with
``make exit 0``. The sign-off run ended::

  SIGNOFF PASS halfmoon_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A because the clone's parent folder holds no locked limits;
``signoff run --release`` on the same build from a working copy beside them
passed with ``lock`` (see below).

Stages
======

Times are the elapsed times that ORFS printed at the end of each log. The
synthesis netlist (``1_2_yosys.v``) and the placed database (``3_place.odb``)
are byte for byte those of ``4dee4c6``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner unless named)
   * - synthesis
     - 3.9 min
     - 107,488 cells (sign-off's count)
   * - floorplan and grid
     - 2.2 min
     - 53.63% utilization at the floorplan
   * - placement, global to detailed
     - 19.4 min (global placement 13.4 min beside other work)
     - eight scan chains of 789 or 790 flops
   * - clock trees, scan order by leaf and repair
     - 42.5 min
     - leaf changes 2,424 to 458, chains 11.6 to 17.1 mm; setup +9.5 ps after
       repair; 7,238 hold buffers
   * - global route, slew repair and the leaf clock pass
     - 14.1 min
     - no overflow; 28 slew violations repaired to 0; setup -49.3 ps
       (TNS -15,084 ps), hold +4.3 ps with global-route parasitics
   * - detailed route, 14 threads
     - 89.6 min (88.3 in ``detailed_route``), peak 36.9 GB
     - 22,110 violations after the first pass (21.2 min), 3,269 after the
       second (30.3 min), 2,464, 65, 11, then 0
   * - ECO (threshold flavours only, on the routed database)
     - about 7 min with its two extractions
     - setup -24.4 to +5.6 ps, TNS 0; hold +3.0 ps; 79 clock cells, 1,013
       cells faster, 2 slower, 2 drivers faster (flow's extraction)
   * - final report and GDS
     - 7.4 min for the report, GDS at 04:25
     - 120,516 cells (SLVT share check)
   * - views (04:25 to 04:47), own checks, scan shift, mutant proofs, model
       and abutment checks (to 05:13)
     - 48 min
     - every one PASS, see below
   * - ``signoff run --record``
     - about 29 min
     - SIGNOFF PASS, 27 passed
   * - hand-off constraint check
     - about 6.5 min
     - PASS in both modes at SS, TT and FF

Own checks and the steps before sign-off
========================================

From ``build/checks`` and the run's log::

  clock_insertion_clk    331.1 ps against 350 (max; mean 313.0, min 291.0; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
  clock_skew_clk         40.1 ps against 80 (max - min arrival)  PASS
  clock_insertion_aclk   302.3 ps against 350 (max; mean 298.0, min 292.8; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
  clock_skew_aclk        9.6 ps against 80 (max - min arrival)  PASS
  clock_insertion_clk_fast 214.5 ps against 350 (max; mean 196.1, min 180.1; ...)  PASS
  clock_skew_clk_fast    34.4 ps against 80 (max - min arrival)  PASS
  clock_insertion_aclk_fast 174.0 ps against 350 (max; mean 170.2, min 164.7; ...)  PASS
  clock_skew_aclk_fast   9.2 ps against 80 (max - min arrival)  PASS
  clock_leaf_layers      19.3% of leaf clock wire on M1 to M3 against 50 (277 leaf nets, 12329 um; ...)  PASS
  slvt_share             5.8% against 32 (6992 of 120516 cells, 5.8% of their area; ...)  PASS
  utilization            53.63% within 53.0 to 55.0 (12656.1 um2 in 107760 cells and 3651.6 um2 in 5 macros ...)  PASS
  SCAN SHIFT PASS
  mutant-equivalence: PASS decode_copy prefetch_clear
  model_match ss: PASS, 874 arcs within 10.0 ps, worst 1.8 ps (s_axis_tready clock_to_output_max)
  model_match tt: PASS, 874 arcs within 10.0 ps, worst 1.6 ps (s_axis_tready clock_to_output_max)
  model_match ff: PASS, 874 arcs within 10.0 ps, worst 1.5 ps (s_axis_tready clock_to_output_max)
  abutment ss: PASS over 129 capture bits, worst setup 356.8 ps (east/cap_in_data[39]), worst hold 191.9 ps (east/cap_in_data[1])
  abutment ff: PASS over 129 capture bits, worst setup 579.1 ps (east/cap_in_data[121]), worst hold 85.7 ps (east/cap_in_data[0])

Sign-off
========

Each check's line from ``signoff run signoff/halfmoon_dpd.toml --record``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (line shortened here: no locked limits beside the clone, so nothing was compared)
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 87 s
  PASS  size         2 of 2 items passed, 95 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  structure    7 of 7 items passed, 121 s
  PASS  grid         7 of 7 items passed, 121 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  bench        16 of 16 items passed, 244 s
  PASS  macros       11 of 11 items passed, 349 s
  PASS  equiv        6 of 6 items passed, 369 s
  PASS  mutants      2 of 2 items passed, 399 s
  PASS  crossings    2 of 2 items passed, 426 s
  PASS  electrical   13 of 13 items passed, 441 s
  PASS  parasitics   3 of 3 items passed, 450 s
  PASS  slack        36 of 36 items passed, 454 s
  PASS  corners      11 of 11 items passed, 460 s
  PASS  lvs          7 of 7 items passed, 693 s
  PASS  rtl          6 of 6 items passed, 775 s
  PASS  gatesim      24 of 24 items passed, 1074 s
  PASS  exceptions   3 of 3 items passed, 1140 s
  PASS  clocks       16 of 16 items passed, 1141 s
  PASS  constrained  19 of 19 items passed, 1141 s
  PASS  sdc          21 of 21 items passed, 1142 s
  PASS  power        4 of 4 items passed, 1143 s
  PASS  drc          3 of 3 items passed, 1362 s
  PASS  ir           2 of 2 items passed, 1449 s
  PASS  routing      6 of 6 items passed, 1726 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_sample=6 bench_latency_cycles=39 synth_cells=1.0749e+05 die_area_um2=31182
           core_area_um2=30408 cell_area_um2=13634 wire_length_um=4.9689e+05 power_mw=75.843 period_ns=0.904
           setup_slack_ns=0.005643 hold_slack_ns=0.003028 timed_endpoints=26594 exceptions=2
           excepted_endpoints=0
  SIGNOFF PASS halfmoon_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hand-off constraints
====================

``make check-handoff-constraints``, after the sign-off run::

  handoff_constraints func SS: setup 5.643 ps, sign-off 5.643 ps, difference -0.000 ps; hold 27.132 ps, sign-off 27.132 ps, difference +0.000 ps
  handoff_constraints func SS: PASS
  handoff_constraints func TT: setup 168.661 ps, sign-off 168.582 ps, difference +0.079 ps; hold 14.783 ps, sign-off 14.783 ps, difference +0.000 ps
  handoff_constraints func TT: PASS
  handoff_constraints func FF: setup 209.964 ps, sign-off 209.560 ps, difference +0.404 ps; hold 3.028 ps, sign-off 3.028 ps, difference +0.000 ps
  handoff_constraints func FF: PASS
  handoff_constraints shift SS: setup 4780.623 ps, sign-off 4780.623 ps, difference -0.000 ps; hold 27.132 ps, sign-off 27.132 ps, difference +0.000 ps
  handoff_constraints shift SS: PASS
  handoff_constraints shift TT: setup 4832.699 ps, sign-off 4832.699 ps, difference -0.000 ps; hold 14.783 ps, sign-off 14.783 ps, difference +0.000 ps
  handoff_constraints shift TT: PASS
  handoff_constraints shift FF: setup 4861.445 ps, sign-off 4861.445 ps, difference +0.000 ps; hold 3.028 ps, sign-off 3.028 ps, difference +0.000 ps
  handoff_constraints shift FF: PASS

After the run, and not done
===========================

* ``make check-lef`` joined ``make signoff`` after this commit. On this
  build it printed ``lef-pins: PASS build/views/halfmoon_dpd.lef: 216.27 by
  144.18 um, 129 capture bus pairs on one track each, 20 VDD and 19 VSS
  straps on M9``.
* ``signoff run --release`` on this build, from a working copy of
  ``47d7294`` beside the locked limits with the recorded ``runs/signoff.csv``,
  ran from 05:36 to 06:09 and ended ``SIGNOFF PASS halfmoon_dpd: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock``
  2 of 2 and ``record`` 16 of 16.
* DRC reads 66 of the die's 330 windows that ``signoff`` draws; no further
  draws were run on this build.
* Clock slew at TT reads 59.6 ps against 60 on
  ``u_set_store/copies[0].rows[0].entries[1].coef_im[13]``, 0.4 ps of
  margin, against 57.8 ps at ``4dee4c6``; the cause was not traced.
* The README picture (``runs/floorplan_47d7294.png``) and the layout picture
  (``runs/layout_47d7294.png``) were made from this build's final database
  and GDS after the run, by ``make picture``'s scripts and
  ``flow/picture/layout_picture.py``.
