=====================
Units and their links
=====================

The block is one flat level, ``halfmoon_dpd``, with these modules, one per
file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``halfmoon_dpd``
     - both
     - top, reset registers beside the pins, unit wiring
   * - ``dpd_slot_sequencer``
     - ``clk``
     - frame counter, history index, decode of both table copies (levels,
       product order, line assignment and line cycles), phase issue, sample
       tags
   * - ``dpd_basis_regs``
     - ``clk``
     - input sample register, six sample contexts of ``SLOTS`` bases loaded
       through enables
   * - ``dpd_product_unit``
     - ``clk``
     - operand select, two complex multiplies with rounding and saturation,
       seven stages that load on every clock
   * - ``dpd_delay_history``
     - ``clk``
     - three banks of four lines, prefetch registers, fill masking
   * - ``dpd_coef_mac``
     - ``clk``
     - staging register, ``SLOTS``/4 time-shared complex multiply lanes
       (rounded up) and exact accumulator, all loading on every clock, and
       output rounding into an output register with an enable
   * - ``dpd_set_store``
     - ``clk``
     - two banks, read-modify-write AXI access to the idle bank, loader and
       checker, two table copies
   * - ``dpd_axil_slave``
     - ``aclk``
     - AXI4-Lite slave and the ``INFO``, ``ACTIVATE`` and ``STATUS`` registers
   * - ``dpd_capture_pipe``
     - ``clk``
     - two register stages of 129 bits, no reset
   * - ``dpd_history_ram``
     - ``clk``
     - wrapper of ``fakeregfile_128x64``
   * - ``dpd_set_ram``
     - ``clk``
     - wrapper of ``fakeram_256x128``
   * - ``dpd_clock_gate``
     - ``clk``
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``, for the
       table-copy rows, the sequencer's decode tables and the history line
       registers only

Reset registers
===============

``halfmoon_dpd`` registers each reset input once beside its pin
(``core_rst_n`` on ``clk`` from ``rst_n``, ``axi_rst_n`` on ``aclk`` from
``aresetn``) and distributes only the registered copy. Both are active low and
synchronous. Every unit takes its reset from these.

Table copies
============

``dpd_set_store`` holds two table copies, numbered 0 and 1, and the core reads
them directly. Slot r (0-based, slot 0 is entry 1) of copy c sits at bits
``[r*W +: W]`` of each bus.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from the store)
     - Width
     - Meaning
   * - ``copy0_coef_re``, ``copy1_coef_re``
     - out
     - ``SLOTS*18``
     - coefficient real parts
   * - ``copy0_coef_im``, ``copy1_coef_im``
     - out
     - ``SLOTS*18``
     - coefficient imaginary parts
   * - ``copy0_index``, ``copy1_index``
     - out
     - ``SLOTS*15``
     - ``{f1, f2, f3}`` of each slot, f3 in the low bits; slot 0 is all zero
   * - ``switch_req``
     - out
     - 1
     - a loaded and checked copy waits to become current; held until
       ``switch_done``
   * - ``switch_copy``
     - out
     - 1
     - the copy that ``switch_req`` offers
   * - ``switch_restart``
     - out
     - 1
     - that copy's index fields differ from the current copy's
   * - ``switch_done``
     - in
     - 1
     - one-cycle pulse: the next accepted sample uses ``switch_copy``
   * - ``copy_busy``
     - in
     - 2
     - copy c is current, or a sample tagged c has not yet passed cycle 34

A copy is only written while its ``copy_busy`` bit is low and it is not
offered. Both copies are all zero after the core reset. After the reset copy 0
is current.

The sequencer decodes a copy (levels, product order, line numbers and line
cycles) between ``switch_req`` and ``switch_done``, into decode registers of
its own for that copy, and raises ``switch_done`` at a frame boundary once the
decode is complete. The bank roles in the store change on ``switch_done``.

AXI to core
===========

``dpd_axil_slave`` and ``dpd_set_store`` talk over timed ``aclk`` to ``clk``
paths with no synchronizers, because the two clocks are synchronous. A signal
from ``aclk`` is stable for two ``clk`` cycles. A signal from ``clk`` to
``aclk`` must be a level that is held until the other side answers, because an
``aclk`` edge sees only every other ``clk`` cycle. Requests and answers are
therefore toggles or held levels, never one-cycle pulses. The core reset flag
is set by the core while ``core_rst_n`` is low and cleared by the AXI side
once it has acted on it. ``halfmoon_dpd`` passes that clear to the store only
while ``axi_rst_n`` is high, because from the edge at which ``aresetn`` is
sampled low the AXI side's record of the notice is about to be reset.

A set-store word write reads its row, merges the word under its strobes and
writes the row back, and the store toggles its acknowledge at the row write,
so the write response follows the SRAM write. Nothing is held between two
accesses. ``axi_in_reset`` tells the store that the AXI side is in reset, so
that it drops requests and reports no refusal. ``store_busy`` is high while
an activation or a set-store access is under way, and after ``aresetn`` the
AXI side keeps its READY outputs low until it has seen ``store_busy`` low.
