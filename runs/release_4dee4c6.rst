===============================================
Release run from an empty build folder, 4dee4c6
===============================================

``make signoff`` at ``4dee4c6``, in a fresh clone with ``build/`` a link to
an empty folder, on a machine that held no earlier build of the block. The
stage inputs of ``4dee4c6`` are those of ``558b5c7``; the commits between
them add the leaf clock layer check (``make check-clock-leaf-layers``) and
change CI, the README, ``doc/plan.rst`` and ``runs/``. The run was the only
flow run on the machine; CI at ``15a1f1c`` ran beside its synthesis and
placement.

It started at 11:44 and ended at 16:52 (UTC, 2026-12-21), 5 h 08 min, with
``make exit 0`` and::

  SIGNOFF PASS halfmoon_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
======

Times are the elapsed times that ORFS printed at the end of each log, at
eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner unless named)
   * - synthesis
     - 3.8 min
     - 107,488 cells (sign-off's count)
   * - floorplan and grid
     - 3.0 min
     - 53.63% utilization at the floorplan
   * - placement, global to detailed
     - 18.8 min
     - eight scan chains of 789 or 790 flops
   * - clock trees and repair
     - 42.7 min
     - 8,979 hold buffers
   * - global route, slew repair and the leaf clock pass
     - 18.7 min
     - ``277 leaf clock nets routed again on M4 to M7``
   * - detailed route
     - 138.8 min, peak 34.4 GB
     - 22,504 violations after the first pass, 3,551 after the second, 0 at the end
   * - ECO (threshold flavours only, on the routed database)
     - 8.5 min with its two extractions (15:31 to 15:39)
     - setup -25.6 to +5.2 ps, TNS 0; hold +1.9 to +4.0 ps (flow's extraction)
   * - final database (15:40), final report and GDS (15:51)
     - 10.7 min for the report
     - 122,237 cells (SLVT share check)
   * - views (15:51 to 16:00), own checks (to 16:04), scan shift, mutant
       proofs, model and abutment checks (to 16:24)
     - 33 min
     - every one PASS, see below
   * - ``signoff run --record``
     - 25.5 min
     - SIGNOFF PASS, 28 passed

Own checks and the steps before sign-off
========================================

From ``build/checks`` and the run's log::

  clock_insertion_clk    330.4 ps against 350 (max; mean 312.3, min 290.7; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
  clock_skew_clk         39.7 ps against 80 (max - min arrival)  PASS
  clock_insertion_aclk   302.9 ps against 350 (max; mean 297.9, min 293.4; 170 sinks, 0 of them SRAM pins; 35 tree buffers)  PASS
  clock_skew_aclk        9.5 ps against 80 (max - min arrival)  PASS
  clock_insertion_clk_fast 213.5 ps against 350 (max; mean 195.9, min 180.0; 6156 sinks, 8 of them SRAM pins; 468 tree buffers)  PASS
  clock_skew_clk_fast    33.6 ps against 80 (max - min arrival)  PASS
  clock_leaf_layers      21.1% of leaf clock wire on M1 to M3 against 50 (277 leaf nets, 12318 um; ...; 6_final.odb)  PASS
  slvt_share             5.3% against 32 (6458 of 122237 cells, 5.3% of their area; ...; 6_final.odb)  PASS
  utilization            53.63% within 53.0 to 55.0 (...; 2_floorplan.odb)  PASS
  SCAN SHIFT PASS
  mutant-equivalence: PASS decode_copy prefetch_clear
  model_match ss: PASS, 874 arcs within 10.0 ps, worst 1.8 ps (s_axis_tready clock_to_output_max)
  model_match tt: PASS, 874 arcs within 10.0 ps, worst 1.6 ps (s_axis_tready clock_to_output_max)
  model_match ff: PASS, 874 arcs within 10.0 ps, worst 1.5 ps (s_axis_tready clock_to_output_max)
  abutment ss: PASS over 129 capture bits, worst setup 370.9 ps (east/cap_in_data[40]), worst hold 193.7 ps (east/cap_in_data[1])
  abutment ff: PASS over 129 capture bits, worst setup 593.2 ps (east/cap_in_data[127]), worst hold 86.6 ps (east/cap_in_data[0])

Sign-off
========

Each check's line from ``signoff run signoff/halfmoon_dpd.toml --record``::

  PASS  lock 2 of 2, size 2, placement 4, design 14, structure 7, grid 7, coverage 3, bench 15,
        macros 11, equiv 6, mutants 2, crossings 2, rtl 6, electrical 13, parasitics 3, slack 36,
        corners 11, lvs 7, power 4, gatesim 22, drc 3, ir 2, exceptions 3, constrained 19,
        clocks 16, sdc 21, routing 6, goals 2
  figures: ... setup_slack_ns=0.005248 hold_slack_ns=0.00397 power_mw=75.901 wire_length_um=4.9254e+05 ...

The 14 figures that it wrote to ``runs/signoff.csv`` are the same, value for
value, as those of the run at ``558b5c7`` that the file already held, and the
layout picture that ``flow/picture/layout_picture.py`` made from this run's
GDS is byte for byte the committed ``layout_558b5c7.png``. The flow repeats
exactly at eight threads: the first two detailed routing passes ended with
the same violation counts as at ``558b5c7``, and the ECO printed the same
slacks.

After the run, and not done
===========================

* Checks run afterwards on this build, each with a folder of its own:
  ``signoff run --release`` ended ``SIGNOFF PASS halfmoon_dpd: 29 passed``,
  and ``signoff run --only drc`` with ``--seed 2`` and ``--seed 3`` passed
  (0 violations) on two further draws of 66 of the die's 330 windows; the
  draws may overlap, so at most 198 windows were read, not all 330.
* Detailed routing took 139 minutes against 150 at ``558b5c7`` on another
  machine of the same kind; the cause of its growth since ``6a48255`` (76
  minutes) is still not traced.
