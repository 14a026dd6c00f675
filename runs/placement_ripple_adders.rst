=================================================
Placement at b5b9252: ripple adders in multiplies
=================================================

The first placement of the time-shared MAC netlist (``make floorplan place``
at ``b5b9252``) missed the clock by far. After ``repair_design``, with ideal
clocks at the slow corner, the flow's report read::

    resizer report_wns
    wns max -423.10
    resizer report_tns
    tns max -133255.61

1,830 endpoints failed: 1,404 in the basis registers, 226 in the MAC and 200
in the product unit. The worst eight were the scan outputs, reached from
``scan_en`` through the AND gate that holds each chain output low in
functional mode. The flow's constraints leave ``scan_en`` free so that hold
repair covers the shift paths, and the functional budgets of 452 ps on both
ports can't hold a path straight through the block. That path exists only in
shift mode, where it is timed at 10 ns, so the flow's constraints now leave it
out.

The real misses were arithmetic. A MAC lane's first stage (two 18 by 9
products and their difference) arrived at 1,116 ps against 839 ps required,
the product unit's second multiply at 1,101 ps, and its second rounding into
the basis registers at 947 ps against 845 ps. Each path ended in 20 to 30
alternating AOI21 and OAI21 cells, which is a ripple carry chain::

    u_mac/_35408_/Y (AOI21x1_ASAP7_75t_R)   524.5
    u_mac/_35410_/Y (NOR2x2_ASAP7_75t_L)    546.7
    u_mac/_35411_/Y (OAI21x1_ASAP7_75t_R)   568.5
    u_mac/_35519_/Y (AOI21x1_ASAP7_75t_R)   598.6
    ...
    u_mac/_36182_/Y (XOR2x2_ASAP7_75t_R)   1111.5

Yosys builds Brent-Kung carry trees, so the chains came from the mapping. We
synthesized small registered test cases alone at the slow corner, with the
flow's ABC script, and timed them in OpenSTA without wires:

.. list-table::
   :header-rows: 1

   * - Logic
     - Synthesis
     - Arrival (ps)
     - Cells
   * - 28-bit add
     - generic ABC pass in ``synth``
     - 582
     - 315
   * - 28-bit add
     - ``synth -noabc``
     - 293
     - 305
   * - 18 by 9 multiply
     - ``-booth``
     - 866
     - 2,197
   * - 18 by 9 multiply
     - ``-booth -noabc``
     - 762
     - 3,148
   * - 18 by 9 multiply
     - ``-noabc``
     - 648
     - 3,490
   * - two 18 by 9 products and their difference
     - ``-noabc``
     - 812
     - 8,377

The generic ABC pass inside ``synth`` turns the carry trees back into chains,
and Yosys's Booth multipliers end in a ripple adder of their own. Synthesis
now runs with ``SYNTH_ARGS = -noabc`` and without Booth encoding. The split
multiplies now register each of the eight 18 by 9 products in their first
stage, and the second stage adds them, so no stage holds more than one
multiply. This adds about 450 flops.
