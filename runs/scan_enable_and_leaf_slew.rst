=====================================================
scan_en in shift mode and the leaf clock slew at TT
=====================================================

Both changes of the flow at ``b80fe3c`` and ``7491b4d`` were tried on the flow
of ``8c1dc7d`` rebuilt in a build folder of its own (``make cts``, then the
global routing step alone, eight threads). Its tree stage gave the same
figures as the release run of ``8c1dc7d`` (2,607 and 524 hold buffers, setup
WNS +2.9 ps), so it is that run's database. Detailed routing was not run on
it.

scan_en
=======

The shift mode held ``scan_en`` at 1 by case analysis, and the flow's
constraints put a false path on every path from it, so no path from
``scan_en`` was timed anywhere. The shift constraints now time it as an input
with the 3.0 ns budgets, and the flow gives its paths 8 clk cycles (5 to the
chain outputs) counted at the launch, which is no looser than the shift mode
(7,232 ps less 452 ps against 7,000 ps; 4,520 ps less 904 ps against 4,000
ps), with hold at the launch edge.

``checks/scan_enable_timing.tcl`` lists every ``SE`` pin of a scan flop or clock
gate and every ``scan_out`` port, and fails unless each has a path from
``scan_en`` for setup and for hold and no slack is negative. On the tree
database at FF with placement parasitics::

    old shift constraints:  scan_enable_ff  0 of 6363 endpoints timed for setup and hold, untimed: ...  FAIL
                            scan_enable_ff  setup: no timed path from scan_en  FAIL
                            scan_enable_ff  hold: no timed path from scan_en  FAIL
    new shift constraints:  scan_enable_ff  6363 of 6363 endpoints timed for setup and hold  PASS
                            scan_enable_ff  setup: worst slack 3482.2 ps at scan_out[7]  PASS
                            scan_enable_ff  hold: worst slack -5.9 ps at u_mac/lane[0].partial_ri_lower[19]$_DFF_P_/SE  FAIL

So the shift mode would have failed hold at FF. The ``SE`` pins nearest the
port see a short branch of the ``scan_en`` tree, while the budget counts from
the register mean. Setup has more than 3 ns to spare, so the tree stage now
puts BUFx2 cells at the port until hold from ``scan_en`` reaches the flow's
20 ps (FLW-0929). On the same tree with the flow's constraints::

    [INFO FLW-0929] hold from scan_en -3.3 ps before, 23.0 ps after 3 pad buffers

and no endpoint of ``scan_en`` was left under 20 ps. In the release run of
``7491b4d`` the line read -0.8 ps before and 25.6 ps after 3 pad buffers.

Leaf clock slew
===============

The release run of ``8c1dc7d`` failed sign-off on 12 register clock pins of one
leaf (66.9 ps at TT against 60). At global routing the worst clock pin of
each leaf is read at SS on the global routes. That leaf,
``clknet_leaf_113_clk_regs``, was the worst at 85.1 ps. Its 40 registers span
56.0 by 23.5 um with the BUFx12 driver in the middle, so most of the slew is
the wire's.

.. list-table::
   :header-rows: 1

   * - Global routing pass
     - Leaves changed
     - Worst leaf pin at SS after
   * - none (the flow of ``8c1dc7d``)
     - 0
     - 85.1 ps, ``clknet_leaf_113_clk_regs``
   * - BUFx24 driver over 76 ps
     - 1 upsized
     - 73.1 ps
   * - BUFx24 driver over 60 ps
     - 8 upsized
     - 73.1 ps, ``clknet_leaf_113_clk_regs`` (BUFx24); a gated row clock whose
       BUFx16f became a BUFx24 rose from 60.0 to 66.0 ps
   * - over 60 ps: split in two where the registers span more than 40 um,
       else a BUFx24 driver, BUFx12 leaves only (``7491b4d``)
     - 4 split, 3 upsized
     - 60.4 ps, ``clknet_leaf_93_clk_regs`` (BUFx24)

The split sorts the leaf's registers along its longer side, moves the second
half to a new BUFx12 on the same parent net, and places each driver at the
middle of its half. Every other cell is locked while the two drivers are
legalized, and only their nets are routed again, on M4 to M7.

In the release run the pass at ``7491b4d`` left a gated row clock leaf of the
set store at 77.1 ps: its BUFx16f stood at x = 159.5 um and its 15 registers
at x = 180.3 to 209.9 um, and the pass took only BUFx12 leaves. From
``d76a705`` it takes BUFx16f leaves too, and a driver that it does not split
moves to the middle of its registers (and becomes a BUFx24 if it is a BUFx12).
The run was stopped in detailed routing and restarted from global routing,
with every earlier stage kept, since no input of theirs had changed::

    [INFO FLW-0933] leaf clknet_leaf_113_clk_regs: 84.6 ps at SS over 45.1 by 23.8 um, split in two with leaf_split_buffer_2
    [INFO FLW-0933] leaf clknet_3_5__leaf_u_set_store\/copies\[1\].rows\[2\].row_clock: 77.1 ps at SS over 29.6 by 25.6 um, driver ... (BUFx16f_ASAP7_75t_L) moved to the middle
    [INFO FLW-0934] 3 leaves split, 9 drivers moved, 4 of them now BUFx24; worst clock pin slew at SS 84.6 ps before, 59.7 ps after

How the SS figure of global routing maps to sign-off's TT figure after
extraction was read off one leaf only (85.1 ps against 66.9 ps). The same
leaves read in a separate OpenSTA session from the route guides gave other
figures (64.2 ps at SS and 60.1 ps at TT on ``clknet_leaf_100_clk_regs``, which
the flow read below 60 ps), so the session's own figures were used. Whether
the split leaves and the rest meet 60 ps at TT is known only from the release
run's sign-off.

Data slew on the routed block
=============================

Slew repair at global routing left 6 pins over their limit in the release
run (6 before it, 6 after), and the threshold-swap ECO's slew rounds left two::

    [INFO FLW-0943] slew round 3: 2 pins over their limit

Both are on one net of the product unit: ``u_product/_67042_``, an
AOI221x1 at x = 142.5 um, drives the inverter ``u_product/_67043_`` at x =
65.4 um, 77 um away (336 ps at ``_67043_/A`` and 332 ps at ``_67042_/Y`` at SS
in the flow's extraction, against 320 ps). A faster flavour can't mend that,
and ``repair_design`` on the extracted block found nothing, since it reads
only estimated wires (EST-0027). From ``dfbc06e`` the hold ECO puts a BUFx4
halfway along each net with a pin over its limit in the extraction, and
legalizes and routes it with the hold buffers. Tried on the swapped database
of the release run, up to the hold repair::

    [INFO FLW-0979] 2 pins over their slew limit on the routed block: u_product/_67043_/A, u_product/_67042_/Y
    [INFO FLW-0980] net u_product/_26892_: BUFx4 slew_buffer_0 at (104.3, 95.0) um
    [INFO FLW-0975] 9 cells added by the slew and hold repairs

The release run was stopped in the hold ECO's detailed routing and restarted
from the hold ECO, with every earlier stage kept.
