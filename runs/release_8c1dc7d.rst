=====================================================
Release 1.2: run from an empty build folder, 8c1dc7d
=====================================================

``make signoff`` in a fresh clone of ``8c1dc7d`` with ``build/`` a link to
an empty folder, started at 06:28:29 (UTC, 2026-12-23) and ended at
10:49:26, 4 h 21 min later, with ``make`` exit status 2. The clone stayed at
``8c1dc7d`` throughout. Beside it ran, on the same machine: the global
routing of the working build's attempt at the same commit until 06:52
(6 threads, ``runs/r12_attempts.rst``), the hold ECO of the ECO test on
1.0's routed block until 07:16 (6 threads, 35 GB), short OpenROAD sessions
of a few minutes for the attempt record, and from 09:35 the sessions that
read the run's final database for this record (``stage_cells.tcl``,
``sram_gates.tcl``, the floorplan picture).

In that clone, with no locked limits beside it, ``signoff``'s ``lock`` check
reads not applicable.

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
     - 3.7 min
     - 107,496 cells (sign-off's count)
   * - floorplan and grid
     - 2.0 min
     -
   * - placement, global to detailed
     - 16.3 min
     -
   * - clock trees, scan order by leaf and repair
     - 31.6 min
     - hold buffers 2,607 (functional, 20 ps), 524 (scan links between
       leaves, 15 ps), 0 (links within a leaf, 0 ps); setup WNS +2.9 ps;
       scan chains 16,996 um
   * - global route, slew repair and the leaf clock pass
     - 11.4 min
     - 0 overflow; slew violations 7 before repair, 0 after
   * - detailed route, 14 threads
     - 68.4 min, peak 36.0 GB
     - router violations 22,566, 3,554, 2,765, 72, 4, 4, 0
   * - threshold-swap ECO with its two extractions
     - 8.9 min (08:42:38 to 08:51:32)
     - routed setup -29.9 ps, hold +7.1 ps; 1,961 cells faster for setup,
       5,379 SLVT cells recovered (fill and decap cells among them, see
       Findings), 1 for slew; after the ECO setup +5.3 ps, hold +6.3 ps
       (flow's extraction)
   * - hold ECO, 14 threads
     - 39.1 min (08:51:32 to 09:30:37)
     - no endpoint under the repair target, 0 hold buffers added, 0 nets
       rerouted; its detailed routing pass still took 30.1 min and cleared
       246 router violations in five passes
   * - final stage (fill, report, merge)
     - 7.5 min
     - 116,865 cells, 13,372.5 um2, 5,180 SLVT cells (``stage_cells.tcl``)
   * - views, own checks, scan shift, mutant proofs, model, abutment and
       LEF checks, crossings, allowance, sign-off run, hand-off constraints
     - 09:38 to 10:49
     -

Lines of the checks
===================

Own checks (``build/checks``)::

    clock_insertion_clk    337.0 ps against 350 (max; mean 306.3, min 283.5; 6156 sinks, 8 of them SRAM pins; 455 tree buffers)  PASS
    clock_skew_clk         53.6 ps against 80 (max - min arrival)  PASS
    clock_insertion_aclk   304.4 ps against 350 (max; mean 301.0, min 297.4; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
    clock_skew_aclk        7.1 ps against 80 (max - min arrival)  PASS
    clock_insertion_clk_fast 203.7 ps against 350  PASS;  clock_skew_clk_fast 30.9 ps  PASS
    clock_leaf_layers      19.9% of leaf clock wire on M1 to M3 against 50  PASS
    slvt_share             4.4% against 32 (5180 of 116865 cells)  PASS
    utilization            53.64% within 53.0 to 55.0  PASS
    scan_hold_buffers      524 against 1500 (0 within a leaf, 500 across leaves, 24 from a scan port; 944 at data inputs, 1663 elsewhere; 3131 hold buffers; 6_final.odb)  PASS
    slvt_count             5180 against 6992  PASS
    scan_chain_length      16.996 mm against 17.1  PASS

The scan shift traced all eight chains (6,318 registers and lockup
latches), ``model_match`` passed at SS with 874 arcs within 10 ps (worst
1.8 ps), and the hand-off constraint check passed in both modes at SS, TT
and FF (shift FF: setup 4812.105 ps and hold 6.307 ps, difference 0.000 ps).

The sign-off run::

    FAIL  clocks       14 of 16 items passed
          slew/func/TT: 66.895 ps (at most 60), u_mac/staging[106]$_DFF_P_/CLK; 12 of 6318 pins over
          slew/shift/TT: the same
    FAIL  goals        10 of 11 items passed
          clock_slew_ps: 66.895 (at most 60)
          power_mw 54.304 (at most 68), placed_cells 116865 (at most 117000), cell_area_um2 13373 (at most
          13400), setup_slack_ns 0.005272, hold_slack_ns 0.006307, clock_skew_ns 0.049865: pass
    SIGNOFF FAIL halfmoon_dpd_r12 (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, coverage, mutants, frozen
(pins, pin order and outline of 1.1), crossings, equiv, rtl, slack,
gatesim, lvs, drc, ir (0.38%), routing (0 router violations) and power.
``make`` therefore ended with exit status 2. The run's ``runs/signoff.csv``
rows are not committed, since the run did not sign off.

The SRAM clock gates on the final database (``runs/r12_attempts/sram_gates.tcl``,
seen to fail on 1.1's database, which has no gate): each gate's enable has
102 to 179 ps of hold slack and 410 to 582 ps of setup slack, and the macro
pins arrive at 269.6 to 301.5 ps at SS against a register mean of 284.1 ps.
The class table against 1.1 is ``runs/r12_compare.rst``; the LEF of 1.2 is
byte for byte that of 1.1.

Not run
=======

``signoff run --release`` was not run, since the run did not sign off. The
clock slew failure was not traced to its leaf net in this session.
