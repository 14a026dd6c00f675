=====================================================================
Release 1.2: run from an empty build folder, b80fe3c to dfbc06e
=====================================================================

``make signoff`` in a fresh clone of ``b80fe3c`` with ``build/`` a link to an
empty folder, started at 23:22:15 (UTC, 2026-12-23). Each stage ran again only
where the content of its inputs had changed (``flow/stamp``), and the clone was
moved forward twice between stages, so every stage ran from the files it has
at ``dfbc06e``:

* At 23:53, during the tree stage, the clone moved to ``7491b4d``, which
  changed only ``flow/global_route_repair.tcl``, read by global routing alone.
* At 00:06 the run was stopped in detailed routing, since the leaf pass had left
  a gated row clock leaf at 77.1 ps at SS (``runs/scan_enable_and_leaf_slew.rst``).
  The clone moved to ``d76a705`` (the same file) and ``make signoff`` started
  again at 00:06:43 with ``route: inputs changed``, keeping synthesis to the
  tree.
* At 01:16 the run was stopped in the hold ECO, since the threshold swaps had
  left two pins over the slew limit. The clone moved to ``dfbc06e``, which
  changed only ``flow/hold_eco.tcl``, and ``make signoff`` started again at
  01:16:55 with ``hold_eco: inputs changed``, keeping everything before it.

``make signoff`` ended at 02:28:35 with exit status 2, on the two own checks
under Misses, 5 h 6 min after the first start. The commits after ``dfbc06e``
change records, documents and the README only.
No single run from an empty folder at ``dfbc06e`` was made. Beside the run
ran a CI-style ``make -k -j3 test`` in another clone (23:58 to 00:10), short
OpenROAD sessions that read copies of the run's databases for the records,
and from 01:45 the ``--release`` run below.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 1.8 min
     - 104,730 cells (sign-off's count), 107,496 at ``8c1dc7d``; the MAC has
       2,833 fewer
   * - floorplan, placement
     - 7.6 min
     -
   * - clock trees, scan order by leaf, ``scan_en`` pads, repair
     - 23.6 min
     - 7 ``aclk`` pad buffers; hold from ``scan_en`` -0.8 ps, +25.6 ps
       after 3 pad buffers; setup WNS +24.8 ps; 113,400 cells, 13,015 um2
   * - global routing with the leaf clock pass (``d76a705``)
     - 6.8 min
     - slew repair 6 pins before and 6 after; 3 leaves split, 9 drivers
       moved, 4 of them to BUFx24; worst leaf pin at SS 84.6 ps before,
       59.7 ps after
   * - detailed routing, 14 threads
     - 34.8 min, peak 35.2 GB
     - 21,768, 3,271, 2,324, 71, 4, 4, 0 violations
   * - threshold-swap ECO
     - 5.3 min (00:48:37 to 00:53:51)
     - routed setup -20.3 ps, hold -5.3 ps; 191 clock cells, 413 cells for
       setup, 14 for hold, 4,485 SLVT cells recovered, 3 for slew; setup
       +6.2 ps, hold +1.6 ps; 2 pins over the slew limit left
   * - hold ECO (``dfbc06e``), 14 threads
     - 22.4 min (01:16:55 to 01:39:20)
     - 1 slew buffer and 8 hold buffers, 18 nets routed again; router 280,
       250, 250, 0
   * - final stage
     - 4.4 min
     -
   * - views, own checks, scan shift, mutant proofs, model, abutment and LEF
       checks, crossings, allowance, ``signoff run --record``, hand-off
       constraints
     - 01:43:43 to 02:28:35
     - ``SIGNOFF PASS halfmoon_dpd_r12: 28 passed``; hand-off constraints
       PASS in both modes at SS, TT and FF

Sign-off
========

``signoff run signoff/halfmoon_dpd_r12.toml --release`` from a working copy
beside the locked limits, with ``build/flow`` a link to this run's build,
passed every check but ``record``, which needs the ``--record`` row of this
run in ``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed
          slew/func/TT: 59.82 ps (at most 60), u_set_store/store_read_data[8]$_DFFE_PP_/CLK; 0 of 6319 pins over
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        11 of 11 items passed
    ERROR record       runs/signoff.csv has no row for halfmoon_dpd_r12: run once with --record, and commit it
    figures: synth_cells=1.0473e+05 cell_area_um2=13019 power_mw=53.617 setup_slack_ns=0.00607 hold_slack_ns=0.004523
    SIGNOFF FAIL halfmoon_dpd_r12 (not signed off): 29 passed; failed: record

With the run's rows committed to ``runs/signoff.csv`` at ``7493016``, the
same command from a working copy of ``7493016`` on the same build, from
02:27:09 to about 02:42::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halfmoon_dpd_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of sign-off (``report.json``): placed cells 113,414, cell area
13,019 um2, power 53.62 mW at TT on the workload, setup +6.07 ps at SS, hold
+5.47 ps at SS, +5.67 ps at TT and +4.52 ps at FF in both modes, shift setup
+3.49 ns at SS, clock skew 52.2 ps, clock slew 59.82 ps at TT, IR drop
0.58%, 0 router and 0 DRC violations.

Own checks
==========

::

    clock_insertion_clk    332.5 ps against 350 (max; mean 298.3, min 274.8; 6157 sinks, 8 of them SRAM pins; 479 tree buffers)  PASS
    clock_skew_clk         57.7 ps against 80 (max - min arrival)  PASS
    clock_insertion_aclk   331.3 ps against 350  PASS;  clock_skew_aclk 10.5 ps  PASS
    clock_leaf_layers      20.5% of leaf clock wire on M1 to M3 against 50 (280 leaf nets)  PASS
    scan_hold_buffers      609 against 1500 (0 within a leaf, 587 across leaves, 22 from a scan port; 3656 hold buffers)  PASS
    slvt_count             2963 against 6992  PASS
    scan_chain_length      16.996 mm against 17.1  PASS
    scan_enable_ss         6363 of 6363 endpoints timed for setup and hold  PASS; setup 3491.4 ps, hold 88.2 ps  PASS
    scan_enable_ff         6363 of 6363 endpoints timed for setup and hold  PASS; setup 3681.0 ps, hold 34.0 ps  PASS
    utilization            52.64% within 53.0 to 55.0 (12356.3 um2 in 105002 cells and 3651.6 um2 in 5 macros over a core of 30407.9 um2)  FAIL

The scan shift traced all eight chains, both mutant proofs passed, the LEF,
abutment (SS and FF), crossing (2,960 endpoint checks, 0 failing) and
allowance checks passed.

Misses
======

**Utilization at the floorplan: 52.64% against 53.0 to 55.0.** The outline is
fixed (the specification's outline and the locked limits, 31,170 to 31,190
um2), and the synthesized netlist is 2,766 cells smaller than at ``8c1dc7d``,
nearly all of it in the MAC, whose accumulator sum is now written as a loop
over the lanes. The check stayed as it was and failed. From ``4da6474`` it
judges the outline sized from the freeze's netlist (``runs/release_dfbc06e_views.rst``).

**Liberty models: one arc over 10 ps at each corner.** ``make check-models``::

    s_axis_tready            clock_to_output_min clk    rise      573.9     411.8     575.1     406.3   168.7 FAIL, over 10.0 ps

``s_axis_tready`` is now the ready register gated by the core reset register.
The first two figures are the early model's and the block's, in that order:
the model gave the later arrival, 573.9 ps, which is the core reset register's
path, and the block's earliest, 411.8 ps, is the ready register's. The model
was the late side, which is unsafe for hold at the top. This record first read
the columns the other way round. The cause and its mend are in
``runs/release_dfbc06e_views.rst``.

Both misses make ``make signoff`` end with exit status 2.
