==============================================================
Clock allowance ECO for release 1.1, rounds one and two
==============================================================

Round two (below, `ECO, round two`_) closes every path between the two clocks with the allowance, and the ECO's
database passes sign-off; round one, first, left 5 endpoints at -2.144 ps.

Round one
=========

What was run, on the final database of release 1.0 rebuilt by ``make final`` at ``a3a9da4`` in a fresh clone
with an empty build folder (1 h 20 min, ``make`` exit 0), with the files of ``f753495``:

1. ``eco/allowance.sh``: the derivation of the allowance (below, and the specification, Clocking).
2. ``eco/crossings.sh`` on the 1.0 netlist and SPEF (``6_final.v``, ``6_final.spef``) with each mode's SDC and
   ``eco/clock_allowance.sdc``, func and shift at SS and FF, before anything was changed.
3. ``eco/eco.tcl`` in the ``eco1`` flow variant at 14 threads, then the flow's final stage (``do-finish do-gds``)
   on its database, by hand with the same commands as the Makefile's ``eco1`` rules.
4. ``eco/crossings.sh`` on the ECO's netlist and SPEF, and ``signoff run signoff/halfmoon_dpd_eco1.toml`` on the
   ECO's database, in the clone (no locked limits beside it, so ``lock`` reads N/A).

The result: the ECO leaves 5 endpoints with hold misses at FF, worst -2.144 ps, so release 1.1 is not made and
the item stays open. Release 1.0 stays as it was.

Allowance
=========

``build/eco1/allowance.txt`` (copied to ``runs/eco_clock_allowance/allowance.txt``, written by
``eco/allowance.sh``):

.. code-block:: text

   balance at TT: 4 BUFx2 in the clk branch, nominal aclk 372.27 ps, clk 374.27 ps
   SS: divider clock-to-output 82.58 ps, aclk up to 59.65 ps after clk, up to 63.77 ps before
   TT: divider clock-to-output 56.78 ps, aclk up to 46.29 ps after clk, up to 50.30 ps before
   FF: divider clock-to-output 41.55 ps, aclk up to 37.69 ps after clk, up to 42.20 ps before
   allowance: 65 ps in each direction (largest at SS and FF 63.77 ps, rounded up to 5 ps, at least 25)
   allowance: PASS

The same script, given a copy of the constraints with 40 ps instead of 75 ps of hold uncertainty from ``clk`` to
``aclk``, printed ``FAIL: ... gives clk to aclk 30 ps over the 10 ps hold uncertainty, less than 65`` and
``allowance: FAIL``.

The model's branches were also tried with 3, 4, 8, 10 and 14 segments over the same 865 um: 5 segments gave the
shortest branch delay (3 and 4 were within 15 ps of it at SS, 8 to 14 longer), so the model keeps 5.

Release 1.0 timed with the allowance
====================================

Every endpoint between the two clocks, by direction and kind, written by ``eco/crossings_summary.py`` into
``runs/eco_clock_allowance/crossings_1.0.rst``. The hold rows (setup has no miss: its worst crossing slack is
+190.5 ps at SS):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Direction
     - Kind
     - Endpoints
     - Failing hold
     - Worst hold slack (ps)
   * - func and shift, FF
     - ``aclk`` to ``clk``
     - AXI slave into the set store
     - 167
     - 153
     - -61.97
   * - func and shift, FF
     - ``aclk`` to ``clk``
     - resets
     - 3
     - 3
     - -48.81
   * - func and shift, FF
     - ``clk`` to ``aclk``
     - set store into read data
     - 100
     - 7
     - -30.81
   * - func and shift, FF
     - ``clk`` to ``aclk``
     - resets
     - 9
     - 0
     - +11.04
   * - func and shift, SS
     - ``clk`` to ``aclk``
     - set store into read data
     - 96
     - 3
     - -6.16
   * - func and shift, SS
     - ``aclk`` to ``clk``
     - AXI slave into the set store
     - 167
     - 0
     - +6.94

The scan links between the clocks pass lockup latches and keep 390 ps or more; the three shift-mode port paths
keep 26 ps at FF. In all, 163 endpoints fail hold at FF. The worst path, from ``func_ff.txt``:

.. code-block:: text

   Startpoint: u_axil_slave/store_address[3]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by aclk)
   Endpoint: u_set_store/ram_address[1][1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
          10.01    1.05  149.74 ^ u_axil_slave/store_address[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
           5.66    0.04  227.38 v u_set_store/ram_address[1][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                         227.38   data arrival time
          24.62    4.04  207.40 ^ u_set_store/ram_address[1][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                  75.00  282.40   inter-clock uncertainty
                   6.94  289.35   library hold time
                         289.35   data required time

The ``inter-clock uncertainty`` line shows the allowance in place of the 10 ps hold uncertainty on this path.

ECO, round one
==============

From ``build/flow/logs/asap7/halfmoon_dpd/eco1/5_5_eco_crossings.log``:

.. code-block:: text

   [INFO FLW-0971] 1.0 with the allowance: crossings aclk to clk setup 106.56, aclk to clk hold -61.97, clk to aclk setup 190.48, clk to aclk hold -30.81 ps
   [INFO FLW-0972] 1.0 with the allowance: block setup WNS 5.64 ps, hold WNS -61.97 ps
   [INFO FLW-0973] 125360 cells of 1.0 without fillers
   [INFO RSZ-0046] Found 165 endpoints with hold violations.
       final |       0 |     277 |            0 |    +0.2% |   2.380 |   0.000 | u_axil_slave/activate_request$_SDFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 277 hold buffers.
   [INFO FLW-0975] 369 hold buffers added
   [INFO FLW-0976] 627 nets with new pins, their wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The session took 1,275 s at 14 threads (detailed routing four passes, 858, 196, 188 and 0 violations, about
35 GB), and the final stage 274 s. The resizer reports 277 buffers and the script counts 369 new cells; the
difference was not traced. (The aclk to clk setup figure of the session, 106.56 ps, is lower than the crossing
report's because the flow's constraints leave ``scan_en`` free.)

After the ECO, ``runs/eco_clock_allowance/crossings_eco_round1.rst``, hold rows at FF (SS has no miss):

.. list-table::
   :header-rows: 1

   * - Direction
     - Kind
     - Failing hold, before and after
     - Worst hold slack before and after (ps)
   * - ``aclk`` to ``clk``
     - AXI slave into the set store
     - 153, 5
     - -61.97, -2.14
   * - ``aclk`` to ``clk``
     - resets
     - 3, 0
     - -48.81, +5.03
   * - ``clk`` to ``aclk``
     - set store into read data
     - 7, 0
     - -30.81, +1.95
   * - ``clk`` to ``aclk``
     - resets
     - 0, 0
     - +11.04, +9.55

At SS the worst crossing hold slack is +61.58 ps (``clk`` to ``aclk``) and no crossing fails setup. The
sign-off run agreed to the picosecond:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 299 s
           fail hold/func/FF: -0.002144 ns (at least 0), u_axil_slave/store_write_data[2]$_SDFFE_PN0P_/QN to u_set_store/ram_write_data[66]$_DFFE_PP_/D; 5 of 13095 endpoints miss, by 0.005311 ns in all
           fail hold/shift/FF: -0.002144 ns (at least 0), u_axil_slave/store_write_data[2]$_SDFFE_PN0P_/QN to u_set_store/ram_write_data[66]$_DFFE_PP_/D; 5 of 13087 endpoints miss, by 0.005311 ns in all
   PASS  frozen       6 of 6 items passed, 319 s

``frozen`` passed with logic, pins, pin order, outline, clock tree and placement kept. The five misses are
``ram_write_data[66]`` and ``[88]`` to ``[92]`` of the set store, from ``store_write_data[2]`` and
``store_strobe[3]``. The resizer closed them in its own estimate (+2.38 ps) with 2 ps of margin; the extracted
routes of the new buffers came out up to 4.5 ps faster than that estimate.

ECO, round two
==============

The second round differs from the first in one line of ``eco/eco.tcl``: during the repair it reads
``eco/hold_repair_target.sdc``, which raises the hold uncertainty between the two clocks from 75 to 83 ps, so
that the resizer aims 8 ps above the allowance on those paths (10 ps with its 2 ps margin), for the 4.1 to 4.5 ps
that round one lost between the resizer's estimate and the extraction. The allowance alone is read again after
the repair, and only it is written with the database. The frozen targets of ``signoff/halfmoon_dpd_eco1.toml``
were raised before the run from three to four buffers for each of the 163 failing endpoints (652 cells, 1,304
nets), since the repair aims higher.

It ran as the Makefile's rule ``eco1`` inside the release run of 1.1 (``make signoff`` at ``62d8229`` in a fresh
clone with an empty build folder, ``runs/release_62d8229.rst``), on the 1.0 database that the same run had just
built. From ``build/flow/logs/asap7/halfmoon_dpd/eco1/5_5_eco_crossings.log``:

.. code-block:: text

   [INFO FLW-0971] 1.0 with the allowance: crossings aclk to clk setup 106.56, aclk to clk hold -61.97, clk to aclk setup 190.48, clk to aclk hold -30.81 ps
   [INFO FLW-0972] 1.0 with the allowance: block setup WNS 5.64 ps, hold WNS -61.97 ps
   [INFO FLW-0973] 125360 cells of 1.0 without fillers
   [INFO FLW-0971] 1.0 against the repair target: crossings aclk to clk setup 106.56, aclk to clk hold -69.97, clk to aclk setup 190.48, clk to aclk hold -38.81 ps
   [INFO RSZ-0046] Found 177 endpoints with hold violations.
       final |       0 |     339 |            0 |    +0.2% |   2.263 |   0.000 | u_set_store/ram_write_data[31]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 339 hold buffers.
   [INFO FLW-0971] after repair, against the repair target: crossings aclk to clk setup 24.52, aclk to clk hold 2.26, clk to aclk setup 157.05, clk to aclk hold 3.54 ps
   [INFO FLW-0975] 435 hold buffers added
   [INFO FLW-0976] 713 nets with new pins, their wires destroyed
   [INFO DRT-0199]   Number of violations = 954.
   [INFO DRT-0199]   Number of violations = 234.
   [INFO DRT-0199]   Number of violations = 195.
   [INFO DRT-0199]   Number of violations = 0.

The session ran from 21:22 to 22:03 (UTC), 40 min at 14 threads (round one: 21 min), and the final stage
(``do-finish do-gds``, the flow's extraction and report) took 8 min. As in round one, the resizer's count (339)
and the script's count of new cells (435) differ; sign-off's ``frozen`` counts 435 cells added. The difference
is the resizer's counter, not extra cells: its table's ``Buffers`` column falls from 85 at iteration 20 to 36
at iteration 30 of the same repair, and OpenROAD's hold repair (``RepairHold::repairEndHold`` in
``src/rsz/src/RepairHold.cc``, read in the public source, not in the installed build) sets the count to 0
whenever it backs out a buffer that cost setup or slew, instead of taking one off. So RSZ-0032 reports only
the buffers since the last back-out. ``eco/new_cells.tcl`` on 1.0's and the ECO's final databases of the
release run at ``10bf9dd``, compared by ``eco/new_cells.py``, finds 435 added cells, every one a
``BUFx2_ASAP7_75t_R`` named ``hold*``:

.. code-block:: text

   new_cells: 435 cells added, fillers and decaps apart
   new_cells: master BUFx2_ASAP7_75t_R: 435
   new_cells: unit u_set_store: 197
   new_cells: unit u_axil_slave: 155
   new_cells: unit top: 83
   new_cells: 278 chains of added buffers: 194 of 1, 14 of 2, 67 of 3, 3 of 4

``eco/new_cells.py`` was seen to stop on the two lists given in the wrong order (435 cells removed) and on a
list with a line that is not four fields. The
``aclk to clk setup`` figure of the session is against the flow's constraints, which leave ``scan_en`` free, and
is lower than the crossing report's.

After the ECO, ``eco/crossings.sh`` on the ECO's netlist and SPEF (``runs/eco_clock_allowance/crossings_1.1.rst``,
2,268 endpoint checks, none failing), functional mode (shift mode has the same hold figures):

.. list-table::
   :header-rows: 1

   * - Direction
     - Kind
     - Failing hold at FF, 1.0 and 1.1
     - Worst hold at FF, 1.0 and 1.1 (ps)
     - Worst hold at SS, 1.0 and 1.1 (ps)
     - Worst setup at SS, 1.0 and 1.1 (ps)
   * - ``aclk`` to ``clk``
     - AXI slave into the set store
     - 153, 0
     - -61.97, +6.05
     - +6.94, +132.81
     - +270.68, +240.57
   * - ``aclk`` to ``clk``
     - resets
     - 3, 0
     - -48.81, +10.62
     - +18.86, +153.32
     - +201.40, +82.12
   * - ``clk`` to ``aclk``
     - set store into read data
     - 7, 0
     - -30.81, +12.09
     - -6.16, +76.49
     - +391.78, +308.44
   * - ``clk`` to ``aclk``
     - resets
     - 0, 0
     - +11.04, +26.69
     - +68.88, +96.12
     - +190.48, +155.87
   * - ``clk`` to ``aclk``
     - scan links (lockup latches)
     - 0, 0
     - +398.28, +401.28
     - +390.16, +393.01
     - +218.76, +218.07

The 1.0 SS hold row ``clk`` to ``aclk`` had 3 misses, now none. The hold buffers cost the resets from ``aclk`` to
``clk`` 119 ps of setup at SS, which keep 82 ps beside the 92 ps of setup uncertainty. The worst hold path after
the ECO, from ``func_ff.txt``, goes through six hold buffers:

.. code-block:: text

   Startpoint: u_axil_slave/activate_request$_SDFFE_PN0P_
   Endpoint: u_set_store/activate_acknowledge$_DFFE_PP_
            9.64    0.96  145.04 ^ u_axil_slave/activate_request$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
            5.34    0.08  275.60 v u_set_store/activate_acknowledge$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                          275.60   data arrival time
           25.47    4.31  187.54 ^ u_set_store/activate_acknowledge$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                   75.00  262.54   inter-clock uncertainty
                    7.01  269.55   library hold time
                            6.05   slack (MET)

The sign-off run on the ECO's database, ``signoff run signoff/halfmoon_dpd_eco1.toml --record`` from a working
copy of ``62d8229`` beside the locked limits, on the release run's build, ended
``SIGNOFF PASS halfmoon_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with
``lock`` passing. Its figures beside those of 1.0 (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``halfmoon_dpd``)
     - 1.1 (``halfmoon_dpd_eco1``)
   * - Setup at SS
     - +5.643 ps
     - +5.565 ps
   * - Hold at FF, TT, SS
     - +3.0, +14.8, +27.1 ps (without the allowance)
     - +6.052, +14.352, +26.697 ps (with the allowance)
   * - Placed cells
     - 120,516
     - 120,951
   * - Cell area
     - 13,634 um2
     - 13,665 um2
   * - Wire length
     - 496,890 um
     - 497,899 um
   * - Power at TT, workload
     - 75.8 mW
     - 75.8 mW
   * - Frozen: cells added, moved, resized, removed; nets rerouted
     - 
     - 435 (target 652), 0, 0, 0; 841 (target 1,304)

``frozen`` passed with logic, pins, pin order, outline, clock tree and placement of 1.0 kept.

Not run
=======

Round one's list (kept below) is settled by round two and the release run at ``10bf9dd``
(``runs/release_10bf9dd.rst``), which repeated the ECO with the same log lines, the same crossing tables and
the same sign-off figures. ``insert_buffer`` on single endpoints was not needed and not tried.

Round one, not run at the time
------------------------------

- A second round (a hold margin that covers the 4.5 ps between the resizer's estimate and the extraction, or
  ``insert_buffer`` on the five endpoints), and with it the views of 1.1, the model, abutment, LEF and hand-off
  constraint checks on them, the own checks and the scan shift simulation on the ECO's netlist.
- ``make signoff`` from an empty build folder at a release commit, and ``signoff run --release`` on the ECO's
  configuration.
- The ``make`` rules of the ECO (``eco1``, ``crossings``) were written after the run above and have not been run
  as rules: the ECO and its final stage were run with the same ORFS commands by hand.
- ``make check-handoff-constraints`` after its library reader moved into ``checks/corner_libraries.tcl``; the
  reader itself ran in all eight crossing sessions above.

The sign-off run's verdict line was
``SIGNOFF FAIL halfmoon_dpd_eco1 (not signed off): 27 passed; failed: slack, record; not applicable: lock,
antenna, rebuilt, levels, faults``. ``record`` failed because it was run without ``--record``, so
``runs/signoff.csv`` has no figures for this configuration.
