======================================================
First routed block and whole sign-off run, ``6a48255``
======================================================

The flow of ``6a48255`` (the clock tree of ``clock_tree_wide_leaves.rst``)
reached detailed routing with no violations after 76 minutes and 33 GB::

  [INFO DRT-0199]   Number of violations = 0.
  5_2_route                       4575          33229

The routed database was filled and streamed to GDS as it was, and the whole
``signoff run`` ran on it, to find every miss before the ECO. This is the
database that the Makefile now streams, since the ECO did not give a usable
one. Its verdict was SIGNOFF FAIL,
with 23 checks passed and structure, crossings, electrical, slack, clocks and
record failed. The run took about 18 minutes.

What passed
===========

Placement, macros, grid, routing (0 router violations, no opens or shorts,
nothing above M7), DRC (258 rules, 0 violations beyond the stock block's
markers), LVS, equivalence with the synthesized netlist, the RTL match,
gate-level simulation of the bench on the synthesized and the final netlists
from three random starts and from all ones, power, IR drop, every SDC and
exception check, and the bench, coverage and mutant checks. Main figures::

  power_mw=75.63 (TT, workload run), macro_power_mw=39.48, clock_power_mw=3.86
  ir_drop_pct=0.656 (VSS), 0.643 (VDD), at the middle history bank
  placed_cells=122209, utilisation_pct=57.7, wire_length_um=493079
  clock_latency_ns=0.2875 (mean, SS), clock_skew_ns=0.0484, port_skew_ns=0.0257

The project's own clock check on the extracted parasitics of the same
database gave 338.0 ps of insertion delay on ``clk`` (mean 309.8, skew 52.8)
and 301.3 ps on ``aclk`` at the slow corner, so the routed tree meets the
350 ps target. ``checks/scan_shift.sh`` shifted 256 bits through each of
the eight chains of its final netlist and passed.

What failed, and what followed
==============================

.. list-table::
   :header-rows: 1

   * - Check
     - What signoff printed
     - Cause
     - Fix
   * - slack
     - setup/func/SS -31.3 ps, 296 of 13,095 endpoints; hold/func/FF -1.1 ps, 4 endpoints
     - MAC lane partial products, the product unit's first stage and the sequencer's decode tables, as
       after global routing
     - the ECO stage (``flow/eco.tcl``), which did not yield a usable database; open (``eco_routed.rst``)
   * - electrical
     - 39 pins over the 0.32 ns slew limit at SS; scan_out[0] to [7] with no port buffer
     - routed wires longer than placement estimated; chain ends stitched after the ports were buffered
     - the fourth ECO attempt buffered the scan outputs but stopped in the router; open
   * - clocks
     - slew/func/TT 80.6 ps against 60 ps, 74 of 6,318 clock pins
     - nine leaf nets of the gated trees of the history bank 1 and the set-store rows, driving long wires
     - the fourth ECO attempt gave those drivers one size more but stopped in the router; open
   * - structure
     - three lockup latches, two constant response bits, ten unread address and protection inputs
     - all intended
     - listed under ``[[allow]]`` with their reasons
   * - crossings
     - 682 paths between ``aclk`` and ``clk`` counted as crossings
     - ``aclk`` is divided from ``clk`` outside the block
     - ``related_clocks`` in ``signoff/halfmoon_dpd.toml``; the check then passed on this database
   * - record
     - error, no ``runs/signoff.csv``
     - the run had no ``--record``
     - a second whole run on the same database records its figures in ``runs/signoff.csv``

The hand-off views of this database were written and checked as well. The
abutment check passed at SS and FF (worst capture-bus setup 376.0 ps, hold
109.1 ps). The model check failed at every corner: every clock-to-output
maximum matched within 1 ps, but every clock-to-output minimum of the routed
block lay about 20 ps under the model's single value (202 of 874 arcs at SS).

Second whole run
================

With the structure allowances, ``related_clocks`` and the pending rows in
place, a whole ``signoff run --record`` on the same database wrote
``runs/signoff.csv``, and one more whole run ended::

  OPEN  electrical   6 of 13 items passed, 344 s
  OPEN  slack        33 of 36 items passed, 352 s
  OPEN  clocks       14 of 16 items passed, 643 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN halfmoon_dpd (not signed off): 26 passed; open: slack, clocks, electrical
