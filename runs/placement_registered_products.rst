======================================================
Placement at 9cfe858: registered products, new outline
======================================================

The netlist with every 18 by 9 product registered and Booth encoding and the
generic ABC pass left out has 100,885 cells and 11,989.8 um2 of standard
cells with scan flops. At the old outline of 191.97 by 127.98 um that is 65%
of the core, so the outline was derived again from this netlist: 211.41 by
140.94 um at 53.9%. The run was ``make floorplan place`` at ``9cfe858`` with
that outline.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - ``b5b9252``
     - ``9cfe858``
   * - WNS after ``repair_design`` (ps)
     - -423.1
     - -88.6
   * - TNS after ``repair_design`` (ps)
     - -133,256
     - -22,424
   * - WNS after detailed placement (ps)
     - not reached
     - -92.5
   * - failing endpoints after ``repair_design``
     - 1,830
     - 1,667
   * - design area after ``repair_design`` (um2)
     - 13,918 (58%)
     - 16,153 (56%)

The worst path is now a MAC lane product. The staging register bit drives 40
gate inputs of four multiplies through four levels of buffers, which take
260 ps of the 941 ps, one of them 132 ps on a long wire::

    u_mac/staging[74]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)           81.3
    u_mac/place24476/Y (BUFx6f_ASAP7_75t_L)                    115.9
    u_mac/place24475/Y (BUFx6f_ASAP7_75t_L)                    151.6
    u_mac/place24470/Y (BUFx6f_ASAP7_75t_L)                    283.4
    u_mac/place24468/Y (BUFx3_ASAP7_75t_L)                     339.8
    ...
    u_mac/lane[1].partial_ri_lower[15]$_DFF_P_/D               941.1
    slack (VIOLATED)                                           -92.5

The product unit's first multiply misses by 53 ps, from an operand flop of the
smallest size driving 15 fF with a 191 ps slew, and its rounding into the
basis registers by 22 ps. Many of the other failing endpoints are paths from
``scan_en``, which the flow leaves free for hold repair of the shift paths and
which functional sign-off holds at 0.

Placed timing is 47 ps short of the target of -45 ps. The run went on to the
clock tree, whose repair sizes drivers and may use SLVT cells.
