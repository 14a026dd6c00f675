====================================================
Clock tree at 9cfe858: gated branches out of balance
====================================================

``make cts`` on the placement of ``9cfe858`` built the trees and then ran the
project's repair step (``flow/cts_repair.tcl``): SRAM clock pins onto register
leaves, ``aclk`` padding, the functional constraints read again against the
tree, and ``repair_timing`` for setup and then hold with 20 ps of margin.

The tree builder put the 91 clock gates on a tree of their own and the 1,014
ungated registers on another, and delayed the second by four buffers at its
root (``delaybuf_25_clk`` to ``delaybuf_28_clk``, 137 ps) to meet the gated
branches. The own clock check (``make check-own``, slow corner, estimated
parasitics) then read::

    clock_insertion_clk   502.8 ps max, 437.6 mean, 371.1 min   against 350   FAIL
    clock_skew_clk        131.7 ps                              against 80    FAIL
    clock_insertion_aclk  464.6 ps max, 452.5 mean, 448.5 min   against 350   FAIL
    clock_skew_aclk        16.1 ps                              against 80    PASS

The flow's repair step reported a mean arrival at the slow corner of 425.9 ps
on ``clk`` and 423.4 ps on ``aclk`` after 11 padding buffers.

Setup repair ended at -85.2 ps with 1,932 failing endpoints, most of them
clock gates' test enables reached from ``scan_en``. Read again without those
paths, the worst functional paths were -75 ps into the sequencer's decode
tables, -72 ps from the product unit into the basis registers and -67 ps in a
MAC lane. Each of them lost 70 to 90 ps to the clock alone::

    u_mac/staging[113]$_DFF_P_/CLK                   448.7   (launch)
    u_mac/lane[1].partial_ir_lower[24]$_DFF_P_/CLK   362.8   (capture)
    slack (VIOLATED)                                 -66.7

Hold repair then inserted 11,852 buffers (5.2% of the area), which shows how
far apart the branches were.

The MAC, the product unit and the basis registers carried 3,824 of the gated
registers under 59 gates. Their stages load in most cycles, so the gates
saved little, and the paths between them are the tightest in the block. At
``715524e`` the MAC and product-unit stages load on every clock and the basis
registers through enables, which cost 6,600 cells. The 32 gates that stay
serve registers that load only at an activation or a line write. The flow's
constraints now leave ``scan_en`` out, and the SRAM clock pins join register
leaves instead of the early nets that feed the gates.
