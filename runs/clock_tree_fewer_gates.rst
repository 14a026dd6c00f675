=================================================
Clock tree at a9bd445: 32 gates and one main tree
=================================================

The flow at ``a9bd445`` (clock gates only on the table copies, the decode
tables and the history line registers, ``scan_en`` left out of the flow's
constraints, SRAM clocks on register leaves, a root buffer at the ``clk``
pin) ran ``make floorplan place cts`` on the outline of 216.27 by 144.18 um.

Placement ended at -101.3 ps with 365 failing endpoints, against -92.5 ps and
1,667 at ``9cfe858``. The worst paths were still the second MAC lane's
products, fed from the staging register through four levels of buffers.

The tree builder put the 32 gates on one tree and 4,831 registers on the
other, and no longer needed delay buffers at the root of either. The repair
step reported::

    [INFO FLW-0923] mean clock arrival at slow: clk 360.4 ps, aclk 366.9 ps, after 9 pad buffers

Setup repair started from 1,480 failing endpoints at -84 ps and ended at
+0.05 ps with none, after resizing 1,470 cells (1,391 of them to another
threshold voltage) and inserting 90 buffers. Hold repair at 20 ps of margin
then inserted 3,647 buffers (4.1% of the area), against 11,852 before. Read
again with propagated clocks and the written constraints, the database has a
worst setup slack of -9.1 ps at the slow corner, on 121 endpoints, and a worst
hold slack of -9.4 ps at the fast corner on a few set-store address registers.

The own clock check (``make check-clock-tree``, slow corner, estimated
parasitics)::

    clock_insertion_clk    419.1 ps against 350 (max; mean 384.1, min 343.7)   FAIL
    clock_skew_clk          75.4 ps against 80                                  PASS
    clock_insertion_aclk   398.6 ps against 350 (max; mean 391.8, min 389.3)   FAIL
    clock_skew_aclk          9.3 ps against 80                                  PASS

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - ``9cfe858``, 91 gates
     - ``a9bd445``, 32 gates
   * - clk insertion, max / mean (ps)
     - 502.8 / 437.6
     - 419.1 / 384.1
   * - clk skew (ps)
     - 131.7
     - 75.4
   * - setup WNS after repair (ps)
     - -85.2
     - +0.05
   * - hold buffers
     - 11,852
     - 3,647

Skew now meets its target. Insertion delay is still 69 ps over at its worst.
The tree has six levels of LVT buffers under the root on ``clk``, and the
port's driving cell from the constraints (``BUFx2_ASAP7_75t_L``) adds about
50 ps before the root buffer. ``aclk`` is padded to the mean of ``clk``, so it
misses by the same amount. Left for the next run: a flatter tree (larger
clusters and BUFx16f leaves), and the clock pins moved to the middle of the
north edge, nearer the centre of the sinks.

Global routing of this database ran without overflow (21.3% of the resources,
M7 at 0.16%). Its timing repair over all 1,751 failing endpoints moved the
worst slack from -43 to -41 ps in 20 minutes, and over the worst tenth of them
not at all in five, so routing now starts from the clock tree's database
without that repair. The picture ``placement_a9bd445.png`` shows this
placement: the MAC spreads over the whole south and east, which is why its
staging register reaches the second lane's multiplies through long wires.
