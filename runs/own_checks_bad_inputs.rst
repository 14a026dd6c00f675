===================================
Own checks at bb04416 on bad inputs
===================================

We ran each of the project's own checks once on a good input and then on
copies broken in one place, to see that each one fails where it should. The
floorplan and scan check (``flow/floorplan/check_floorplan.tcl``), the
four-state run (``checks/four_state.sh``) and the scan shift
(``checks/scan_shift.sh``) were covered. Nothing under ``build/flow`` was
written. The databases, netlists and RTL copies, and the small scripts that
broke them, are in ``build/checks_bad_floorplan`` and ``build/own_checks_bad``.

Floorplan and scan check
========================

The check was run as ``make test-floorplan`` runs it, through the flow's
``run`` target, but with its own work folder and ``FLOORPLAN_CHECK_DB`` on a
copy of the placed database ``3_3_place_gp.odb``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=build/checks_bad_floorplan/work NUM_CORES=2 run \
        RUN_SCRIPT=flow/floorplan/check_floorplan.tcl \
        RUN_LOG_NAME_STEM=check_floorplan_good \
        FLOORPLAN_CHECK_DB=build/checks_bad_floorplan/good.odb

That database was placed with the earlier outline of 211.41 x 140.94 um,
while ``flow/floorplan.mk`` now gives 216.27 x 144.18 um, so the committed
settings fail it on the outline alone::

    FAIL outline  die 211.410 x 140.940 um, width/height 1.5000 (3:2), DIE_AREA and CORE_AREA differ from the database
    18 checks, 1 failed

With ``OUTLINE_HEIGHT=140.94`` added to the command line, the settings match
the database and all 18 checks pass (utilization 55.6%, eight chains of 790
and 791 flops). Every bad copy was checked the same way. Each was made from
``good.odb`` by a short OpenROAD script (``bad_*.tcl`` beside it), which
calls ``setOrient``, ``setLocation``, ``dbBPin_create``, ``disconnect`` or
``dbInst_create`` and writes a new database.

Turning a set-store bank to R90 in place also makes it overlap the history
banks, so a second copy moves the turned bank clear of the other macros.
``macro_legality`` then names the orientation alone::

    FAIL macro_legality  u_set_store/banks\[0\].u_ram/u_ram is turned to R90

Four-state run
==============

The script takes RTL files in place of ``rtl/*.v``. Each bad copy is the
whole ``rtl/`` with one reset assignment removed::

    checks/four_state.sh build/own_checks_bad/four_state/rtl_tvalid/*.v

The good RTL passes with all 12 control outputs known in 586 checked cycles.
The three copies fail, the last only in the first cycle after the reset,
because there the unknown value reaches the output from an internal
register::

    four-state: FAIL m_axis_tvalid unknown in 1 cycles, first at 17176 ps
    FOUR-STATE FAIL 1

Scan shift
==========

The script takes a netlist and a chain report. No routed netlist exists yet,
so we wrote one from the placed database copy (``write_verilog``) and used the
flow's ``scan_chains.txt``. We ran Icarus (``SCAN_SHIFT_SIMULATOR=icarus``) to
stay on one core. On that netlist the check fails before simulation::

    scan-shift: FAIL chain 0 can't be traced past u_mac/lane[0].partial_ii_lower[17]$_DFF_P_: it reaches nothing

``flow/scan_stitch.tcl`` ends every chain in an AND2 with the scan enable,
which holds ``scan_out`` low in functional mode. The trace in
``checks/scan_shift_trace.py`` follows only buffers, inverters, scan flops and
lockup latches, so it stops there on every chain. The check therefore can't
pass on any netlist that this flow builds. The smallest fix is for the trace
to pass through pin B of an AND2 whose pin A is driven from ``scan_en``
through buffers, as ``gated_by_scan_en`` does in the floorplan check. The
trace now does this (either input of the AND2 may carry ``scan_en``). On the
same netlist it traces all eight chains, 6,325 registers and lockup latches,
and the cut copy still fails at chain 3. The full simulation with the gates in
place has not been run yet.

To reach the rest of the check, we replaced the eight AND2 gates by buffers
(``bypass.v``), which is the same logic with ``scan_en`` high. That copy
traced and shifted 256 bits through every chain in 5 min 43 s. The bad copies
were made from it by editing one line. The copy with one scan enable tied low
traces like the good one, so only the simulation can catch it, and it does::

    scan-shift: chain 5 cycle 792 scan_out x, expected 0 (bit 2 in)
    scan-shift: FAIL chain 5 190 of 256 bits wrong after 790 shifts
    SCAN SHIFT FAIL

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - floorplan
     - ``good.odb``, committed settings
     - ``outline`` FAIL, 17 pass, exit 2
   * - floorplan
     - ``good.odb``, ``OUTLINE_HEIGHT=140.94``
     - 18 pass, exit 0
   * - floorplan
     - set-store bank 0 turned to R90 in place
     - ``macro_legality``, ``set_store``, ``macro_halo`` FAIL, exit 2
   * - floorplan
     - set-store bank 0 turned to R90, moved clear of the other macros
     - ``macro_legality`` (R90 only), ``set_store``, ``macro_pin_tracks``,
       ``macro_halo``, ``pin_order`` FAIL, exit 2
   * - floorplan
     - ``cap_out_data[5]`` one M4 track above ``cap_in_data[5]``
     - ``capture_tracks`` FAIL only, exit 2
   * - floorplan
     - ``cap_out_data[5]`` moved to the north edge on M5
     - ``pin_sides``, ``capture_tracks``, ``pin_tracks`` FAIL, exit 2
   * - floorplan
     - SI of the 401st flop of chain 3 disconnected
     - ``scan_chains`` FAIL only (chain 3 stops after 400 flops), exit 2
   * - floorplan
     - SE of one flop of chain 5 moved to its D net
     - ``scan_enable`` FAIL only, exit 2
   * - floorplan
     - 2,000 DECAPx10 cells added (2.2 points)
     - ``utilization`` FAIL only (57.8%), exit 2
   * - four-state
     - ``rtl/``
     - PASS, exit 0
   * - four-state
     - ``s_axi_bvalid`` not reset
     - FAIL, ``s_axi_bvalid``, ``awready`` and ``wready`` unknown, AXI
       time-outs, exit 1
   * - four-state
     - ``m_axis_tvalid`` not reset
     - FAIL, unknown in 13 cycles, exit 1
   * - four-state
     - MAC ``sum_done`` not reset
     - FAIL, ``m_axis_tvalid`` unknown in 1 cycle, exit 1
   * - scan shift
     - netlist of the placed database
     - FAIL at the trace of chain 0, exit 1 (the check's fault, see above)
   * - scan shift
     - same, AND2 chain outputs as buffers
     - PASS, exit 0
   * - scan shift
     - SI of the 401st flop of chain 3 tied low
     - FAIL, chain 3 can't be traced, exit 1
   * - scan shift
     - chain report gives chain 2 as 789 flops
     - FAIL, 790 in the netlist, exit 1
   * - scan shift
     - SE of one flop of chain 5 tied low
     - FAIL after the trace passed, chain 5 190 of 256 bits wrong, exit 1

Checks added for the hand-off
=============================

The hand-off constraint check, the LEF check and the bench run for a source
held through a reset were each run on the release build of ``4dee4c6`` (or,
for the bench run, in ``signoff run --only bench,coverage``) and on a copy of
one input made bad.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Input
     - Result
   * - hand-off constraints
     - func and shift SDC written from the release build, SS, TT and FF
     - PASS, setup and hold within 0.33 ps of sign-off's at every corner
   * - hand-off constraints
     - func SDC with ``source /opt/signoff/sdc.tcl`` added
     - FAIL, a line that is not one of its SDC commands, exit 1
   * - hand-off constraints
     - func SDC with a reference pin misspelled
     - FAIL, pin not found and ``read_sdc`` stopped, exit 1
   * - hand-off constraints
     - func SDC with the ``clk`` period 900 ps for 904
     - FAIL, setup -642.9 ps and hold -19.9 ps off sign-off's, exit 1
   * - hand-off constraints
     - shift SDC read with the kit's clock gate views unchanged
     - FAIL, 1,446 unconstrained scan inputs, exit 1 (the check now reads
       copies without the gate's condition, see the integration notes)
   * - LEF
     - the release build's abstract
     - PASS, 129 capture bus pairs on one track each, 20 VDD and 19 VSS
       straps on M9
   * - LEF
     - ``cap_out_data[5]`` moved up one track
     - FAIL, the pair is not on one track, exit 1
   * - LEF
     - outline 145.0 um tall
     - FAIL, not the specification's outline, exit 1
   * - bench ``reset_held_stream``
     - ``rst_n`` of one round ending one clock after the stated phase
     - FAIL, outputs 40 clocks after TVALID, expected 39
   * - hand-off constraints, clock allowance (release 1.1)
     - 1.0's hand-off SDC of func mode written with ``eco/clock_allowance.sdc``
       (``make views VIEW_SOURCE=base VIEW_ALLOWANCE=eco/clock_allowance.sdc``),
       ``HANDOFF_ALLOWANCE=eco/clock_allowance.sdc``, at SS
     - the allowance part passed: ``allowance found on 16 edge and check
       pairs, aclk to clk hold 75, aclk to clk setup 92, clk to aclk hold 75,
       clk to aclk setup 92 ps`` (the run then failed, as it should, on a
       sign-off report made from ``runs/signoff.csv``, which has no per-mode
       slacks)
   * - hand-off constraints, clock allowance (release 1.1)
     - the same file with its eight ``-hold 75.000000`` lines deleted
     - FAIL, ``lacks the allowance's inter-clock uncertainty rise clk to rise
       aclk hold 75 (none)``, exit 1
   * - ``checks/clock_tree_arcs.py``
     - 1.0's views written as above
     - six clock pins read, 24 arcs
   * - ``checks/clock_tree_arcs.py``
     - a copy of the TT model with its first ``max_clock_tree_path`` renamed
     - stops: ``aclk in .../halfmoon_dpd_tt.lib lacks the clock-tree arcs max
       rise, max fall``, exit 1

Open items
==========

* ``checks/scan_shift.sh`` fails on the flow's own netlist, as described
  above, and stays failing until its trace passes the chain output gates.
* ``checks/scan_shift.sh`` builds with Verilator at ``-j 4``. It was run here
  with Icarus only.
* Both scripts use fixed work folders (``build/four_state`` and
  ``build/scan_shift``, which the scan shift deletes first), so two runs at
  the same time overwrite each other.
* The placed database is 1.6 points over the 54% target, so added area of
  less than 1.4 points passes ``utilization`` by design.
* Not run: the floorplan check on a DEF, and the scan shift on a routed
  netlist, since none exists yet.
