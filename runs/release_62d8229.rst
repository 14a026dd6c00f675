=====================================================================
Release 1.1: run from an empty build folder, 62d8229 (not finished)
=====================================================================

``make signoff`` in a fresh clone of ``0da8c1f`` with ``build/`` a link to
an empty folder, started at 18:46:20 (UTC, 2026-12-22). At 20:24:16, while
the 1.0 database was in detailed routing and before any check had run, the
clone was moved to ``62d8229``, whose only change is the parser of the
hand-off constraint check (``checks/handoff_constraints.tcl``), which runs
last: it had not read ``-rise_from`` and the like, as ``write_sdc`` spells an
inter-clock uncertainty. No file that a flow stage, the ECO, the views or any
other check reads differs between the two commits, and the stamps, which
hold the content of each stage's inputs, are the same. The run is therefore
named after ``62d8229`` here, with that move stated.

The machine was shared during the run: the rebuild of 1.0 by ``make final``
in another working copy ran beside this run's synthesis, placement and clock
tree (its detailed routing at 14 threads until 19:43, its final stage until
20:01), ``make views VIEW_SOURCE=base`` there ran from 20:05 to 20:22 beside
this run's detailed routing, and the sign-off runs of the ECO's configuration
from a working copy of ``62d8229`` (below) ran beside the views and checks.

The run had not finished when the session landed, and the landing stopped
it: the session's time allowed for the build, the ECO, the views and the
checks up to ``make crossings``, but not for the two sign-off runs (about 23
minutes each here) and the hand-off constraint check that come last in
``make signoff``. So there is no ``make`` exit status and no sign-off line
from inside the run. The sign-off of the ECO's configuration, its
``--release`` run and the hand-off constraint check were run on the same
build from a working copy of ``62d8229`` beside the locked limits (below);
the 1.0 configuration was not signed off on this build.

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
     - 3.2 min
     - 107,488 cells (sign-off's count)
   * - floorplan and grid
     - 1.7 min
     - 53.63% utilization at the floorplan (``make check-utilization``)
   * - placement, global to detailed
     - 14.4 min
     -
   * - clock trees, scan order by leaf and repair
     - 38.6 min
     -
   * - global route, slew repair and the leaf clock pass
     - 10.7 min
     -
   * - detailed route, 14 threads
     - 70.0 min, peak 36.2 GB
     -
   * - threshold-swap ECO with its two extractions
     - 9.5 min
     - the ECO session of 1.1 read, on this database with the allowance,
       setup +5.64 ps and hold -61.97 ps, as on the rebuild of round one
   * - final stage of 1.0 (fill, report, merge)
     - 7.3 min
     -
   * - ECO of 1.1 (``make eco1``, ``eco/eco.tcl``), 14 threads
     - 40.4 min (21:22:32 to 22:02:54)
     - 435 cells added, 713 nets with new pins; router 954, 234, 195, 0
       violations
   * - final stage of the ECO
     - 8.2 min
     -
   * - views: LEF, six Liberty models, three arrival sessions, two hand-off
       SDCs
     - 23.0 min (22:11:18 to 22:34:20)
     -
   * - own checks
     - from 22:34:21
     - see below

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
   signoff 1.6d: halfmoon_dpd (block, asap7); logs in .../build_rel11/signoff/halfmoon_dpd   (stopped here)

The own checks, the scan shift and the model checks read the ECO's database
and views. The crossings before the ECO (1.0 with the allowance; 332 failing
checks are the 163 endpoints at FF and 3 at SS, in each of the two modes)
equal the table of round one, ``runs/eco_clock_allowance/crossings_1.0.rst``,
line for line, and the crossings after the ECO equal
``runs/eco_clock_allowance/crossings_1.1.rst``, which the same script wrote
from the same netlist and SPEF outside the run before. The run was stopped
during ``signoff run signoff/halfmoon_dpd.toml --record``.

On the same build, outside the run
----------------------------------

From a working copy of ``62d8229`` under the parent folder of the locked
limits, with ``build/flow`` a link to the run's build:

.. code-block:: text

   signoff run signoff/halfmoon_dpd_eco1.toml --record   (22:11 to 22:35)
   SIGNOFF PASS halfmoon_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/halfmoon_dpd_eco1.toml --release  (22:36 to 22:58)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS halfmoon_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--record`` run wrote the ``halfmoon_dpd_eco1`` rows of
``runs/signoff.csv``. ``checks/handoff_constraints.sh`` on a copy of the
run's views (netlist, SPEF and the two hand-off SDCs) against the
``--release`` run's report, with ``HANDOFF_ALLOWANCE=eco/clock_allowance.sdc``
as ``make check-handoff-constraints`` sets it:

.. code-block:: text

   handoff_constraints func SS: allowance found on 16 edge and check pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75, clk to aclk setup 92 ps   (the same line in each of the six sessions)
   handoff_constraints func SS: setup 5.565 ps, sign-off 5.565 ps, difference +0.000 ps; hold 26.697 ps, sign-off 26.697 ps, difference -0.000 ps
   handoff_constraints func SS: PASS
   handoff_constraints func TT: setup 168.677 ps, sign-off 168.636 ps, difference +0.041 ps; hold 14.352 ps, sign-off 14.352 ps, difference +0.000 ps
   handoff_constraints func TT: PASS
   handoff_constraints func FF: setup 209.977 ps, sign-off 210.358 ps, difference -0.381 ps; hold 6.052 ps, sign-off 6.052 ps, difference +0.000 ps
   handoff_constraints func FF: PASS
   handoff_constraints shift SS: setup 4766.066 ps, sign-off 4766.066 ps, difference -0.000 ps; hold 26.697 ps, sign-off 26.697 ps, difference -0.000 ps
   handoff_constraints shift SS: PASS
   handoff_constraints shift TT: setup 4789.714 ps, sign-off 4789.714 ps, difference +0.000 ps; hold 14.352 ps, sign-off 14.352 ps, difference +0.000 ps
   handoff_constraints shift TT: PASS
   handoff_constraints shift FF: setup 4802.948 ps, sign-off 4802.948 ps, difference -0.000 ps; hold 6.052 ps, sign-off 6.052 ps, difference +0.000 ps
   handoff_constraints shift FF: PASS


ECO, before and after
=====================

The crossings before and after by direction and kind, and the block's
sign-off figures beside 1.0's, are in ``runs/eco_clock_allowance.rst``
(ECO, round two). In short: 163 endpoints failed hold at FF on 1.0 with the
allowance, worst -61.97 ps, and none fails after the ECO, worst +6.05 ps
(``aclk`` to ``clk``) and +12.09 ps (``clk`` to ``aclk``); 435 cells added,
none of 1.0 moved, 841 nets rerouted.

Not run
=======

- Inside the release run: ``signoff run signoff/halfmoon_dpd.toml --record``
  (1.0's configuration on the rebuilt 1.0 database),
  ``signoff run signoff/halfmoon_dpd_eco1.toml --record`` and
  ``make check-handoff-constraints``, and so the run's ``make`` exit status.
  The second and the third were run on the same build outside it (above);
  the first was not run on this build.
- A release run at one commit from start to end: the clone was moved from
  ``0da8c1f`` to ``62d8229`` during detailed routing (see the top).
- ``make picture`` of the ECO's database; the committed pictures are of
  1.0.
