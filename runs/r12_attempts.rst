=====================================================
Release 1.2: the attempt at the tree stage and global routing
=====================================================

Release 1.2 changes the tree stage's hold repair and gates the SRAM clocks
(``runs/r12_baseline.rst`` gives the reasons). This record judges the first
and only attempt, commit ``8c1dc7d``, at the clock tree stage and at global
routing against release 1.1, before detailed routing. The attempt was built
from synthesis in the flow variant ``r12`` of a working build. The release
run at the same commit, started from an empty build folder in a fresh clone,
repeats these stages; its tree stage printed the same lines
(``FLW-0922`` to ``FLW-0924``).

What the attempt changes at the tree stage
==========================================

* Hold is repaired in three passes of ``repair_timing -hold``, each with
  the paths of the narrower margins set aside as false paths for hold
  (``flow/cts_repair.tcl``): functional paths to 20 ps, as before; scan
  links between two clock leaves to 15 ps, the 1% point of their loss from
  this stage to 1.0's final block (15.3 ps, ``runs/hold_buffers.rst``); and
  scan links within a leaf to 0 ps, since with their buffers taken out none
  of them fell below 0 ps on 1.1's final block (worst +1.3 ps,
  ``runs/r12_baseline.rst``). Links that still lose more are left to the
  hold ECO on the routed block (``flow/hold_eco.tcl``), where their slack
  is known.
* The clock allowance between ``clk`` and ``aclk`` is in the flow's
  constraints from synthesis on, so the tree stage's repair sees it.
* Each SRAM clock pin has a clock gate (``rtl/dpd_set_ram.v``,
  ``rtl/dpd_history_ram.v``). The gate's clock pin leaves the net during
  the tree build as the macro pin did (``flow/cts_prepare.tcl``), and after
  it the gate stands beside the macro and drives its BUFx12. Hung one level
  above the nearest leaf, like 1.1's buffer, the gated pins ended 24 to
  31 ps after the registers' mean at SS, so the flow moves a gate one level
  up where that brings the pin nearer the mean.

The figures
===========

1.1's tree stage is that of the release run at ``10bf9dd``
(``base/4_cts.odb``), which is the same as the one at ``47d7294``. Hold
buffers by where they end are from ``checks/scan_hold_buffers.tcl`` run on
each tree database (``SCAN_HOLD_CHECK_DB``), cells, area and SLVT cells from
``runs/r12_attempts/stage_cells.tcl``, timing at global routing from
``runs/r12_attempts/grt_timing.tcl`` (global-route parasitics, both corners,
each database with its own constraints; 1.1's have no allowance, since 1.1
added it after routing)::

    clock tree stage                               1.1 (10bf9dd)    1.2 attempt (8c1dc7d)
    hold TNS before hold repair (FLW-0927)              -              -13,721.5 ps
    hold buffers inserted (RSZ-0032)                  7,238          2,607 + 524 + 0
    hold buffers ending at scan inputs                5,657            524
      within a leaf / between leaves / from a port    4,949 / 683 / 25     0 / 500 / 24
    hold buffers ending at data inputs                  825            944
    hold buffers ending elsewhere                       756          1,663
    setup WNS after repair (margin 25)                +9.5 ps         +2.9 ps
    hold WNS after repair                               -              +10.6 ps
    placed cells, taps, fill and SRAMs apart        120,508        116,862
    cell area                                      13,631.4 um2   13,372.0 um2
    SLVT cells                                        6,117          4,515
    scan chain length (FLW-0932)                   17,071 um      16,996 um
    stage time (4_1_cts, s)                           2,551          2,096

    global routing                                 1.1 (10bf9dd)    1.2 attempt (8c1dc7d)
    overflow (GRT-0096)                                   0              0
    setup WNS, TNS                           -49.3 ps, -15,084.5   -63.3 ps, -11,983.3
    hold WNS                                          +4.3 ps         +8.3 ps
    hold endpoints under 0 / 5 ps at FF                0 / 3          0 / 0
    slew violations after repair (FLW-0931)               0              0

1.1's hold TNS before repair was not printed by its run, and its 20 ps pass
repaired every path at once, so only 1.2's figure is given. The three passes
took 66, 68 and 26 s; the setup pass before them 938 s.

Reading
=======

* The scan-link margins do what the baseline said: no link within a leaf
  needed a buffer at this stage (the 0 ps pass found no violation), and the
  buffers at scan inputs fell from 5,657 to 524, all on links between
  leaves or from a scan port.
* The functional pass inserted 2,607 buffers, about 1,000 more than 1.1's
  tree stage gave functional paths. The extra ones end at logic inputs in
  the set store (616 against 192), the AXI4-Lite slave (257 against 51) and
  the delay history (356 against 172), and at the history banks' SRAM inputs
  (240 against 142). The set store and the slave are the two ends of the
  paths between ``clk`` and ``aclk``, which now carry the 65 ps allowance at
  this stage; 1.1 gave them 435 buffers in its ECO instead. In the delay
  history the gated SRAM clocks arrive 12 to 18 ps before the registers'
  mean (banks 0 and 1) or 16 ps after it (bank 2's, whose gate stayed where
  1.1's buffer was, since one level up it came out earlier still), against
  about 5 ps either way in 1.1, and each offset costs hold on one side of
  the macro. Neither cause was traced further before detailed routing.
* Setup after the tree is 6.6 ps below 1.1's, and 14 ps worse at global
  routing, on the multiply and MAC paths (``u_product/second_ii_lower``,
  ``u_mac/lane[0].partial_ir_lower``), which the SRAM and hold changes do not
  touch: the placement differs with the new netlist. Total negative slack
  is 3.1 ns lower than 1.1's. The threshold-swap ECO took 1.0's routed block
  from -24.4 to +5.6 ps.
* Global routing has no overflow and no hold endpoint under 5 ps at FF, so
  the attempt went on to detailed routing.

The ECO scripts on release 1.0's routed block
=============================================

Before the release run reached them, the two ECOs after detailed routing
ran on 1.0's routed and filled database of the 1.1 release build
(``base/5_3_fillcell.odb``, 1.0's constraints, no allowance), in a scratch
flow variant, with the commands of the Makefile's recipe
(``runs/r12_attempts/eco_test.sh``, at 4 threads and the hold ECO at 6):

* The threshold swaps (``flow/eco.tcl``)::

    [INFO FLW-0941] routed: setup WNS -24.4 ps TNS -298.8 ps, hold WNS 3.0 ps TNS 0.0 ps
    [INFO FLW-0941] setup round 1, 1013 cells faster on 109 endpoints: setup WNS 5.6 ps TNS 0.0 ps, hold WNS 0.6 ps TNS 0.0 ps
    [INFO FLW-0941] recovery round 1, 7546 of 7546 SLVT cells to LVT: setup WNS 5.6 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
    [INFO FLW-0942] 8277 cells in another threshold flavour (79 clock cells, 1013 moves for setup, 2 for hold, 7559 SLVT cells recovered, 2 for slew)

  The setup and hold passes gave what 1.0's ECO gave. The recovery pass
  left setup and hold where they were. Logic cells in SLVT were 6,118
  before the ECO and 5,352 after it, against 6,992 after 1.0's own ECO
  (``stage_cells.tcl``). Its 7,559 include 5,919 fill and decap cells
  (``FILLER*``, ``DECAP*``) of the SLVT flavour, which have no signal pin,
  so that every pin's slack reads as unbounded: the pass takes them to LVT
  as well. They carry no timing and only decap leakage changes, but the
  count overstates the logic cells recovered. This is in the release
  commit ``8c1dc7d`` and so in release 1.2's run; the pass should skip
  cells without a signal pin.
* The hold ECO (``flow/hold_eco.tcl``) with the flow's constraints, which
  carry the allowance, found the crossings of 1.0 failing as in 1.1's ECO
  and repaired them: 183 endpoints, 456 hold buffers (``FLW-0975``),
  741 nets rerouted, worst hold estimated +5.11 ps against the repair
  target; detailed routing ended with 0 violations after four passes, in
  71 min at 6 threads and 35.3 GB at most. The database has 120,972 cells,
  of which 456 are new.
