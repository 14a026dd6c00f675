========================================
Clock tree with wide leaves, ``6a48255``
========================================

The tree of ``a9bd445`` missed the 350 ps insertion delay target by 69 ps on
``clk`` and 49 ps on ``aclk``. The same placement was rebuilt on a new machine
at ``d37e47b`` (same RTL and flow) and gave exactly the same tree, so the trials
below all start from that ``3_place.odb``.

Cause
=====

The builder clustered the 4,831 registers of the main tree in groups of ten
within 50 um, which left 459 leaves and an H-tree of six levels above them.
Every buffer was a BUFx12 or BUFx8. Traced from the port to the latest sink, at
the slow corner with estimated parasitics::

  clk worst sink u_history/bank[1].u_ram/u_ram/rclk 400.6
    clkbuf_leaf_83_clk_regs/Y   BUFx12   fanout 32  at (103.7, 102.1)  arr 381.1
    clkbuf_4_6_0_clk_regs/Y     BUFx8    fanout 15  at (88.2, 119.5)   arr 304.7
    clkbuf_2_1_0_clk_regs/Y     BUFx8    fanout  4  at (64.6, 105.3)   arr 242.5
    clkbuf_1_0_0_clk_regs/Y     BUFx8    fanout  2  at (73.4, 73.6)    arr 200.2
    clkbuf_0_clk_regs/Y         BUFx12   fanout  2  at (106.0, 71.1)   arr 162.1
    clkbuf_regs_0_clk/Y         BUFx12   fanout  1  at (107.9, 71.0)   arr 130.7
    clk_root_buffer/Y           BUFx16f  fanout  2  at (86.5, 144.1)   arr 72.1

(this is trial 1 below, with clusters of 30). The BUFx8 stages with long
branches cost 40 to 60 ps each, and the SRAM read clock, hung on a leaf that
already drove 31 register clock pins, came 20 ps after the leaf's registers.

Trials
======

Each trial rebuilt the tree on the same placement with the post-tree script of
the flow, stopped before timing repair, and was measured by
``checks/clock_tree.tcl`` (slow corner, 5% derate, the port's driving cell
included). "SRAM buffers" means each SRAM clock pin on a BUFx12 of its own, fed
from the net one level above the nearest leaf.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers (root and tree, leaves)
     - Leaves (size, diameter)
     - SRAM buffers
     - clk max / mean / min (ps)
     - clk skew (ps)
     - aclk max (ps)
   * - as built
     - BUFx12, BUFx12
     - tool's choice (10, 50 um)
     - no
     - 419.1 / 384.1 / 343.7
     - 75.4
     - 398.6
   * - 1
     - BUFx12, BUFx12
     - 30, 50 um
     - no
     - 400.7 / 356.3 / 330.8
     - 69.9
     - 370.5
   * - 2
     - BUFx12, BUFx12
     - 20, 40 um
     - no
     - 407.6 / 373.6 / 352.6
     - 55.0
     - 370.5
   * - 3
     - BUFx16f, BUFx12
     - 30, 50 um
     - no
     - 356.8 / 319.2 / 301.2
     - 55.5
     - 317.6
   * - 4
     - BUFx12, BUFx16f
     - 30, 50 um
     - no
     - 403.1 / 360.3 / 324.1
     - 79.0
     - 370.5
   * - 5
     - BUFx16f, BUFx16f
     - 30, 50 um
     - yes
     - 344.0 / 319.4 / 300.7
     - 43.4
     - 317.6
   * - 6 (taken)
     - BUFx16f, BUFx12
     - 40, 60 um
     - yes
     - 343.4 / 320.3 / 303.5
     - 40.0
     - 317.6
   * - 7
     - BUFx16f, BUFx12
     - 30, 50 um
     - yes
     - 343.4 / 319.4 / 301.2
     - 42.2
     - 317.6

Two more trials moved every clock gate to the centre of its registers before
the tree. They gave exactly the figures of trials 5 and 6, since placement had
already put each gate there, so the move was dropped. A BUFx12 or BUFx24 in
place of the BUFx16f root buffer at the pin, on trial 6, gave 349.8 and 349.0 ps.

``aclk`` follows ``clk`` because its root is padded to the mean arrival of
``clk``.

Result
======

Trial 6 went into the flow at ``6a48255`` (``CTS_ARGS`` in ``flow/config.mk``
and the SRAM buffers in ``flow/cts_repair.tcl``). Its latest sink is now a
register of a set-store table copy behind its row clock gate::

  clk worst sink u_set_store/copies[1].rows[0].entries[0].coef_im[1]/CLK 343.4
    clkbuf_3_1__f_..rows[0].row_clock/Y  BUFx16f fanout  8  at (179.5, 120.1)  arr 318.9
    clkbuf_2_0_0_..rows[0].row_clock/Y   BUFx16f fanout  2  at (179.5, 109.1)  arr 294.3
    clkbuf_0_..rows[0].row_clock/Y       BUFx16f fanout  4  at (179.5, 79.6)   arr 260.4
    ..rows[0].u_gate/u_icg/GCLK          ICGx1   fanout  1  at (177.6, 79.4)   arr 228.2
    clkbuf_leaf_4_clk/Y                  BUFx12  fanout  4  at (179.5, 79.8)   arr 199.3
    clkbuf_1_1__f_clk/Y                  BUFx16f fanout  3  at (154.1, 103.3)  arr 159.7
    clkbuf_0_clk/Y                       BUFx16f fanout  2  at (133.8, 104.6)  arr 130.5
    clk_root_buffer/Y                    BUFx16f fanout  2  at (86.5, 144.1)   arr 72.1

A row's 102 registers spread over about 40 um, so the tree under each row gate
has three levels. The margin of 6.6 ps is small against the difference between
estimated and routed clock wires, so the figure after routing decides the
target (see ``runs.rst``).

Not checked here: timing after the tree's repair and any routed figure, which
belong to the full run of ``6a48255``.
