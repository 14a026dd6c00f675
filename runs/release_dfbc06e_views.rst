====================================================================
Release 1.2: views and checks again at 4da6474 on the release database
====================================================================

The release run of 1.2 (``runs/release_dfbc06e.rst``) ended ``make signoff``
with exit status 2 on two own checks: one early clock-to-output arc of the
Liberty models, and the utilization at the floorplan. Both mends are in
``4da6474`` and change no stage of the flow, so the release run's clone was
moved from ``dfbc06e`` to ``4da6474`` and ``make signoff`` ran again in it on
the same build folder, at 03:44:40 (UTC, 2026-12-24). It wrote the views again
and ran every check; no stage of the flow ran.

The 168.7 ps arc
================

``make check-models`` prints the model's figure before the block's. At SS::

    port                     arc                 clock  edge    model ^    flat ^   model v    flat v    diff
    s_axis_tready            clock_to_output_min clk    rise      573.9     411.8     575.1     406.3   168.7 FAIL, over 10.0 ps

The early model gave the later figure. In an OpenSTA session on the release
views (netlist, SPEF, functional SDC less its driving cells, derates unset,
as the check times the block), ``report_checks -to s_axis_tready -path_delay
min`` lists two start registers at the port:

* ``u_sequencer/ready$_SDFF_PN0_``: 411.8 ps rising, 406.3 ps falling, through
  the NOR that joins the two (its pin A) and the output buffer;
* ``core_rst_n$_DFF_P_``: 573.8 ps both ways, through two inverters of the
  reset's tree and the NOR's pin B.

So the block's earliest arrival is the ready register's, and the check's side
of the block reads it (411.8 / 406.3 ps). The early model's 573.9 / 575.1 ps
is the core reset register's path. ``write_timing_model`` (OpenSTA's
``MakeTimingModel``, ``findClkedOutputPaths``) keeps one clock-to-output delay
per output, clock edge and output edge, the latest arrival over every path at
the port, since the model is made for late analysis. The early session reads
libraries with every capacitance range closed at its low end, so that its late
analysis is the block's early analysis; for an output with one start register
that is the earliest arrival, but for an output that two registers reach it is
the slower register's. ``s_axis_tready`` has had two start registers since
``b80fe3c`` (``ready & core_rst_n``, so that it is low from L + 1); in 1.0 and
1.1 it had one.

The model was the late side, which makes a hold check at the top behind
``s_axis_tready`` optimistic by up to 168.7 ps. The release record and the
README first read the columns the other way round and called the model the
safe side.

**Other outputs.** ``get_fanin -to PORT -startpoints_only -flat`` on each of
the 212 outputs, functional SDC loaded, finds two start registers only at
``s_axis_tready``. The eight ``scan_out`` ports have no cone there, since
``scan_en`` is held at 0. The models are written in functional mode only.

The mend
========

The early session (``flow/views/write_views.tcl``) now moves each early
clock-to-output delay table by the earliest arrival less the latest at the
port, for each clock edge and output edge, timed as ``write_timing_model``
times them: derates unset, no port loads, and only register paths (the
session stops with FLW-0983 if an input reaches an output). The rest of a
table is the output driver's own load dependence, added to the arrival by the
model writer, so the moved table is the one it would write from the earliest
arrival. The session reports every table moved by more than 1 ps. In this
run, at each corner, two of 404 moved, both of ``s_axis_tready``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rise
     - Fall
   * - SS
     - -163.5 ps
     - -170.0 ps
   * - TT
     - -125.2 ps
     - -129.5 ps
   * - FF
     - -103.3 ps
     - -105.0 ps

**Seen to fail.** The early session run with the shift SDC, where
``scan_en`` is an input and reaches the chain outputs, stops with::

    [ERROR FLW-0983] input scan_en reaches output scan_out[0], so the early arcs can't be taken from the output's arrivals

``make check-models`` failed before the mend (the release run of
``dfbc06e``) and passes after it (below).

The utilization check
=====================

The requirements size the outline at 54% at the RTL freeze and fix it, and
the mended MAC makes 1.2's netlist smaller, so the old check's 52.64% against
53.0 to 55.0% held the present netlist to a figure of the freeze. The check
(``checks/utilization.tcl``) now derives the outline again from the freeze's
figures, which are settings in ``flow/floorplan.mk`` (``OUTLINE_FREEZE_CELL_AREA``
12,645.1 um2, ``OUTLINE_MACRO_AREA`` 3,651.8 um2) that no stage reads: the
smallest die height in whole pairs of rows whose 3:2 core holds them at 54%.
It fails unless ``OUTLINE_HEIGHT`` is that height, the database's die and core
are that outline, the macros take that area within 0.5 um2, and the freeze's
share of the core lies within 53.0 to 55.0%. The present share is reported and
not judged. On the release database::

    utilization            53.59% at the freeze within 53.0 to 55.0 (12645.1 um2 of cells and 3651.8 um2 of macros over the outline's core of 30407.9 um2, die 216.27 x 144.18 um); present netlist 52.64%, not judged (12356.3 um2 in 105002 cells and 3651.6 um2 in 5 macros; 53.11% with taps; 2_floorplan.odb)  PASS

With ``OUTLINE_FREEZE_CELL_AREA=11000`` on the command line it fails::

    utilization            OUTLINE_HEIGHT is 144.18 um, and the freeze's netlist of 11000.0 um2 with 3651.8 um2 of macros sizes the die 136.62 um high for 54%  FAIL

``flow/stamp`` leaves the two settings out of every stage's stamp. Before the
run, each of the eight stage stamps was computed at ``4da6474`` into a
separate file against the release build's databases and compared with the
release build's stamps: all eight were the same.

The run
=======

``make signoff`` in ``/var/cache/halfmoon/rel13``, the release run's clone,
moved from ``dfbc06e`` to ``4da6474`` (its ``build/`` the release build), from
03:44:40 to 04:31:12, 46.5 min, exit status 0. No stage stamp changed, so no
stage of the flow ran. The views script had changed, so ``make views`` wrote
the LEF, the arrivals, both hand-off SDCs and all six Liberty models again.
Every part passed:

* own checks: clock insertion and skew at SS and FF, leaf clock layers
  (20.5% on M1 to M3), SLVT share and count (2,963 cells), utilization
  (above), scan hold buffers (609), scan chain length (16.996 mm), every
  ``scan_en`` endpoint timed at SS and FF (6,363 of 6,363);
* the scan shift simulation of all eight chains, and the two mutant proofs;
* ``make check-models``::

      model_match ss: PASS, 874 arcs within 10.0 ps, worst 1.6 ps (s_axi_bresp[1] clock_to_output_max)
      model_match tt: PASS, 874 arcs within 10.0 ps, worst 1.5 ps (s_axi_bresp[1] clock_to_output_max)
      model_match ff: PASS, 874 arcs within 10.0 ps, worst 1.5 ps (s_axi_bresp[1] clock_to_output_min)

  with ``s_axis_tready``'s early arc (model, block, rise and fall)::

      ss  s_axis_tready  clock_to_output_min clk rise  410.4  411.8  405.0  406.3  1.4 ok
      tt  s_axis_tready  clock_to_output_min clk rise  308.4  309.7  309.9  311.1  1.3 ok
      ff  s_axis_tready  clock_to_output_min clk rise  253.2  254.5  257.3  258.5  1.3 ok

* ``make check-abutment``: worst setup 321.3 ps and hold 213.4 ps at SS,
  setup 570.0 ps and hold 94.6 ps at FF; ``make check-lef``;
* ``make crossings`` and the allowance's derivation;
* ``signoff run signoff/halfmoon_dpd_r12.toml --record``::

      SIGNOFF PASS halfmoon_dpd_r12: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

  Its 14 figures are those already in ``runs/signoff.csv`` from the release
  run, value for value (the file did not change): setup +6.07 ps, hold
  +4.52 ps, 53.62 mW, 13,019.1 um2 of cells;
* ``make check-handoff-constraints``: both modes at SS, TT and FF within
  0.001 ps of sign-off.

``signoff run signoff/halfmoon_dpd_r12.toml --release`` then ran from a
working copy of ``8394ed7`` beside the locked limits, its ``build/flow`` a
link to the release build, and ended at 04:49:54, after about 15 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halfmoon_dpd_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

The commits after ``4da6474`` change records, documents, the README and
``signoff/pending`` only.
