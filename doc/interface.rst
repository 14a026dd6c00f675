================================
Halfmoon-DPD ports and registers
================================

Halfmoon-DPD takes one complex sample per six-clock frame on an AXI4-Stream
slave, hands the predistorted sample to an AXI4-Stream master a fixed 39
clocks later, and is configured over an AXI4-Lite slave. A 128-bit capture bus
passes straight through it. This document is the reference for what is seen
at those ports and in the registers. The arithmetic, the basis construction
and the table rules are in the specification.

The core side runs on ``clk`` and is reset by ``rst_n``. The AXI4-Lite side
runs on ``aclk``, which is ``clk`` divided by two outside the block, and is
reset by ``aresetn``. Every rising edge of ``aclk`` is also a rising edge of
``clk``. We count time in rising edges of ``clk``. "At edge n" means the value
sampled at edge n, so a register loaded at edge n is seen at edge n + 1.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 552.96 MHz
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI4-Lite reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input sample, I in bits 15:0, Q in bits 31:16, Q1.15 each
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input sample ready
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output sample, I in bits 15:0, Q in bits 31:16, Q1.15 each
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output sample valid, no TREADY
   * - ``cap_in_data``
     - in
     - 128
     - ``clk``
     - capture bus from the west neighbour
   * - ``cap_in_valid``
     - in
     - 1
     - ``clk``
     - capture bus valid from the west neighbour
   * - ``cap_out_data``
     - out
     - 128
     - ``clk``
     - capture bus to the east neighbour
   * - ``cap_out_valid``
     - out
     - 1
     - ``clk``
     - capture bus valid to the east neighbour
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - write address, byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``aclk``
     - not used
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes, used by set-store writes only
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - write response, ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - read address, byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``aclk``
     - not used
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data, zero with ``SLVERR``
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - read response, ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - either
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - either
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - either
     - scan chain outputs, low while ``scan_en`` is low

Sample stream
=============

A sample is accepted at an edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Its result is at ``m_axis_tdata`` with
``m_axis_tvalid`` high at exactly 39 edges later, for every table, every
activation and every pattern of bubbles. ``m_axis_tvalid`` is high for one
cycle per accepted sample, results leave in the order of acceptance, and
``m_axis_tdata`` is defined only while ``m_axis_tvalid`` is high. The output
has no TREADY, so the sink must take every result.

After ``rst_n``, ``s_axis_tready`` is high in every cycle until the first
sample is accepted. That acceptance, at edge A0, starts frame 0. From then on
``s_axis_tready`` is high at edges A0 + 6k (k = 1, 2, ...) and low at every
other edge, until the next ``rst_n``. A frame in which no sample is accepted
is a bubble. Bubbles are legal in any number, and the history advances only
by accepted samples.

A source that presents one sample every six clocks at a fixed phase therefore
has each sample accepted in the first cycle of its ``s_axis_tvalid``, and sees
a fixed latency of 39 clocks from that cycle to ``m_axis_tvalid``. For
example, if ``s_axis_tvalid`` is first high at edge 100 after a core reset,
samples are accepted at edges 100, 106, 112 and so on, and results appear at
edges 139, 145, 151. A sample presented at any other phase
waits for the next frame start, up to five clocks.

A source at edges S + 6k that keeps ``s_axis_tvalid`` high until its sample
is accepted holds a sample through a reset of ``rst_n`` alone. ``rst_n`` must
end so that H + 2 = S + 6k for some k (L and H are defined under Resets). The
held sample is accepted at H + 2, the first edge at which the block can take
it, as sample 0, and its result appears at H + 41, so its latency counts from
H + 2. Frame 0 then starts on the source's phase, and every later sample is
accepted in the first cycle of its ``s_axis_tvalid`` and leaves 39 clocks
after it. If ``rst_n`` ends at another phase, every later sample waits
w = (H + 2 - S) mod 6 clocks for its frame and leaves 39 + w clocks after its
first ``s_axis_tvalid``, a latency that stays fixed until the next core reset
but is not the specified one.

For example, take a source at edges 4 + 6k that holds a sample through a core
reset sampled high from edge 140. The held sample is accepted at 142 and its
result appears at 181. The next sample, presented at 148, is accepted at 148,
and its result appears at 187. Had ``rst_n`` been sampled high from edge 141
instead, the held sample would be accepted at 143, and the sample presented at
148 would wait until 149 (w = 1) and appear at 188, 40 clocks after its first
``s_axis_tvalid``.

Capture bus
===========

``cap_out_data`` and ``cap_out_valid`` at edge n + 2 equal ``cap_in_data``
and ``cap_in_valid`` at edge n. This holds through either reset, because the
two stages have no reset. After power-up the outputs are unknown until two
edges have passed. While ``scan_en`` is high the stages are part of the scan
chains and the outputs carry scan data.

Register map
============

Addresses are byte addresses in a 4 KB window. Address bits 1:0 are ignored,
so every access is to one aligned 32-bit word. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored. Writes to ``INFO``, ``ACTIVATE`` and ``STATUS``
take the whole word whatever ``s_axi_wstrb`` says.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Response
   * - ``0x000``
     - ``INFO``
     - RO
     - read ``OKAY``, write ignored with ``OKAY``
   * - ``0x004``
     - ``ACTIVATE``
     - RW
     - read ``OKAY``, write starts an activation
   * - ``0x008``
     - ``STATUS``
     - RO
     - read ``OKAY``, write ignored with ``OKAY``
   * - ``0x00C`` to ``0x7FF``
     - none
     -
     - read returns zero with ``SLVERR``, write ignored with ``SLVERR``
   * - ``0x800`` to ``0xFFF``
     - set store
     - RW
     - ``OKAY``, or ``SLVERR`` when cut by a core reset

.. list-table:: Register fields
   :header-rows: 1
   :widths: 14 10 14 20 42

   * - Register
     - Bits
     - Field
     - Reset
     - Contents
   * - ``INFO``
     - 7:0
     - ``SLOTS``
     - constant, the parameter ``SLOTS``
     - entries per set
   * - ``INFO``
     - 15:8
     - ``SETS``
     - constant 16
     - sets per bank
   * - ``INFO``
     - 23:16
     - ``LATENCY``
     - constant 39
     - clocks from acceptance to ``m_axis_tvalid``
   * - ``ACTIVATE``
     - 3:0
     - ``SET``
     - 0 by ``aresetn``
     - set to activate
   * - ``ACTIVATE``
     - 8
     - ``SWAP``
     - 0 by ``aresetn``
     - 1 loads from the idle bank and swaps, 0 reloads from the active bank
   * - ``STATUS``
     - 0
     - ``BANK``
     - 0 by ``rst_n``
     - active bank
   * - ``STATUS``
     - 7:4
     - ``ACTIVE_SET``
     - 0 by ``rst_n``
     - active set
   * - ``STATUS``
     - 8
     - ``REFUSED``
     - 0 by either reset
     - the last activation was refused
   * - ``STATUS``
     - 9
     - ``CORE_RESET``
     - see below
     - a core reset happened since the last read of ``STATUS``

Bits that the table does not name read as zero. ``INFO`` reads
``0x00271000`` plus ``SLOTS``, which is ``0x00271008`` at ``SLOTS`` = 8. A
read of ``ACTIVATE`` returns ``SET`` and ``SWAP`` of the last write to it,
including a write answered with ``SLVERR``. ``REFUSED`` is set by a refused
activation and cleared by an accepted one. ``CORE_RESET`` is set by every
``rst_n``, however short, and cleared by a read of ``STATUS`` (the read that
clears it returns 1). ``aresetn`` clears ``CORE_RESET``. A core reset that is
still under way at La (H >= La), or whose notice has not reached ``STATUS``
before La, sets it again once ``aresetn`` ends.

Set store
=========

The set store has two banks, 0 and 1. One is active and feeds the core. The
other is idle, and it is the only one that software reaches. Each bank holds
16 sets of 8 rows of 128 bits, and each row is four 32-bit words. The word
of set s, row k and word w is at

    address = ``0x800`` + s * ``0x80`` + k * ``0x10`` + w * 4

Row k holds entries 2k + 1 (words 0 and 1) and 2k + 2 (words 2 and 3). A set
uses rows 0 to ``SLOTS``/2 - 1, which are rows 0 to 3 at ``SLOTS`` = 8. The
other rows are stored and read back but never loaded. For example, entry 5
of set 3 is at ``0x9A0`` (word 0) and ``0x9A4`` (word 1).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:28
     - Bits 27:23
     - Bits 22:18
     - Bits 17:0
   * - 0 and 2
     - stored, unused
     - f2
     - f1
     - coefficient real part, Q4.14
   * - 1 and 3
     - stored, unused
     - stored, unused
     - f3
     - coefficient imaginary part, Q4.14

A write to the window changes only its own word, and within it only the bytes
whose ``s_axi_wstrb`` bit is set. It is carried out as a read-modify-write of
its row in the idle bank, and the write response is sent after the SRAM write,
so a read accepted after the response returns the new bytes. Words may be
written in any order. A write with ``s_axi_wstrb`` zero changes nothing and is
answered ``OKAY``. A read returns the word from the idle bank. The contents of
both banks survive both resets, and are undefined after power-up, so every
word of the rows that a set uses must be written before the set is
activated.

Activation
==========

A write to ``ACTIVATE`` starts an activation of set ``SET``. With ``SWAP`` = 1
the set is loaded from the idle bank, and if it is accepted that bank becomes
the active one. With ``SWAP`` = 0 it is reloaded from the active bank and the
roles stay. The set is checked as it is loaded. An illegal set is refused with
``SLVERR``, ``REFUSED`` is set, and nothing else changes. A legal set is
accepted with ``OKAY``. ``STATUS`` shows the new bank and set, or ``REFUSED``,
before the write response is raised.

Let W be the ``aclk`` edge at which the later of the AW and W handshakes of
the ``ACTIVATE`` write happens, and B the ``aclk`` edge just before the first
one at which ``s_axi_bvalid`` is high. Every sample accepted before W uses
the old set and every sample accepted after B uses the new one. A sample
accepted from W to B uses either, and once one sample has used the new set
every later one does. No sample is dropped and the stream keeps its full
rate. If the new set changes any index field of entries 2 to ``SLOTS``
against the old one, the first sample that uses it restarts the history, as
the specification describes.

Transfers
=========

The AXI4-Lite slave holds one write and one read at a time. The AW and W
handshakes of a write may come in either order. ``s_axi_awready`` and
``s_axi_wready`` stay low after their handshake until the write's B handshake,
and ``s_axi_arready`` stays low after its handshake until the R handshake.
Reads and writes run independently, so a register read can complete while an
``ACTIVATE`` write waits for its response. Set-store transfers reach the
banks one at a time, in the order in which their handshakes completed (for a
write, the later of AW and W). Of a read and a write completed at the same
edge, the write goes first.

Every response, and the return of the READY outputs after ``aresetn``, comes
within the times below. They count ``clk`` edges from the edge named to the
first edge at which the signal is high (La and Ha as under Resets), and hold
for any traffic. A core reset only brings a response sooner. The figures are
for ``SLOTS`` = 8 and 10. At 12 and 14 every figure but the set-store
write's is 6 clocks longer, and at 16 it is 12 clocks longer, because the
loader reads ``SLOTS``/2 rows and the sequencer decodes ``SLOTS`` - 1 entries
before the switch, which waits for a frame boundary.

.. list-table:: Response times
   :header-rows: 1
   :widths: 20 18 10 52

   * - From
     - To
     - At most
     - Case that sets it
   * - W of an ``ACTIVATE`` write
     - ``s_axi_bvalid``
     - 54
     - a sample accepted in every frame, and the write taken as the READY
       outputs return after an ``aresetn`` that discarded the response of
       the activation before it. The loader waits until the last sample of
       the earlier set has passed cycle 34, and then loads, checks and
       decodes the set. A write taken after a B handshake comes two clocks
       later, and its figure is 52.
   * - AR of a set-store read
     - ``s_axi_rvalid``
     - 58
     - a read handshaken at W of such an ``ACTIVATE`` write with ``SWAP`` =
       1, which waits until the banks have switched
   * - later of AW and W of a set-store write
     - ``s_axi_bvalid``
     - 14
     - a write taken while a set-store read is under way
   * - Ha of an ``aresetn`` alone
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 50
     - ``aresetn`` sampled low at one ``aclk`` edge, La = W + 2, behind such
       an ``ACTIVATE`` write, whose activation completes before the READY
       outputs return

Resets
======

Each reset is registered once at its pin, so it acts one edge of its own clock
after it is sampled. Let L be the first edge at which ``rst_n`` is sampled low
and H the first edge at which it is sampled high again, and E1 the first
``aclk`` edge at or after L + 2. For ``aresetn``, La and Ha are the
corresponding ``aclk`` edges.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1
   :widths: 24 38 38

   * - Port or register
     - During
     - After
   * - ``s_axis_tready``
     - low at edges L + 1 to H + 1, so a sample presented from L + 1 on stays
       with the source
     - high at every edge from H + 2 until the first acceptance, then once per
       frame. A sample held through the reset is accepted at H + 2, so
       ``rst_n`` must end with H + 2 on the source's phase (see Sample
       stream).
   * - ``m_axis_tvalid``
     - results due at edges up to L + 1 are delivered. Low from L + 2, and the
       results of samples in flight are lost.
     - low until 39 edges after the first acceptance
   * - ``m_axis_tdata``
     - undefined
     - zero for every sample until an activation is accepted, because both
       table copies are cleared
   * - capture bus
     - unaffected
     - unaffected
   * - ``s_axi_awready``, ``s_axi_arready``
     - an address can still be taken at E1, and none after it
     - high again from H + 4 or H + 5, whichever is an ``aclk`` edge. After
       a reset sampled low at one edge only, H + 6 when H is an ``aclk``
       edge.
   * - ``s_axi_wready``
     - may take one data beat. A write whose AW handshake comes after the
       reset then completes as usual.
     - as usual
   * - accepted ``ACTIVATE`` write, set-store read or write
     - answered ``SLVERR`` (read data zero). A response first seen at an
       ``aclk`` edge up to L + 3 may be ``OKAY``. An ``ACTIVATE`` or set-store
       write whose AW handshake comes at or before E1 and whose W handshake
       comes after E1 is answered ``SLVERR``, starts no activation and writes
       no word.
     - as usual
   * - ``INFO``, ``STATUS``, ``ACTIVATE`` reads, undefined addresses
     - an accepted one completes as usual
     - as usual
   * - ``STATUS``
     - ``BANK``, ``ACTIVE_SET`` and ``REFUSED`` become 0, ``CORE_RESET``
       becomes 1. The first ``STATUS`` read whose AR handshake comes at or
       after E1 returns ``CORE_RESET`` 1.
     - as during
   * - ``ACTIVATE``
     - kept
     - kept

The core reset also clears the frame counter, the history and both table
copies. An activation in progress is abandoned. It is answered ``SLVERR``,
it never takes effect later, and the active bank is 0 after the reset, as it
is after power-up. A set-store write cut by the reset either writes its word
or changes nothing.

.. list-table:: AXI reset (``aresetn``) alone
   :header-rows: 1
   :widths: 24 38 38

   * - Port or register
     - During
     - After
   * - every AXI4-Lite output
     - low at every ``aclk`` edge from La + 4 to Ha + 2. An address or data
       handshake at La + 2 is discarded.
     - low until the slave takes a new transfer
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - low
     - high from ``aclk`` edge Ha + 4 at the earliest, and only once the core
       has no operation outstanding
   * - sample stream, capture bus
     - unaffected
     - unaffected
   * - ``ACTIVATE``
     - 0
     - 0
   * - ``STATUS``
     - ``REFUSED`` and ``CORE_RESET`` become 0, ``BANK`` and ``ACTIVE_SET``
       kept unless an activation that reached the core switches them
     - ``CORE_RESET`` becomes 1 again after a core reset that was still
       under way at La or whose notice had not reached ``STATUS`` before La
       (Register fields)

An ``ACTIVATE`` write whose handshakes both completed before La has reached
the core and completes, with its switch of the bank roles and its ``BANK``
and ``ACTIVE_SET`` update, but its response is discarded and a refusal does
not set ``REFUSED``. One handshaken at La or later is discarded. A set-store
write that has reached the core either writes its word or changes nothing,
and which is free. After the reset the slave holds ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` low until the core has no operation
outstanding, so no completion from before the reset can answer a later
request. Software learns the outcome from ``STATUS``.

Where the two resets overlap, a transfer whose address handshake comes at or
before E1 counts as taken in the core reset. The READY outputs return from
Ha + 4 at the earliest, once the core has no operation outstanding, and
``s_axi_awready`` and ``s_axi_arready`` also wait until the core reset has
ended, as after a core reset alone.

At power-up both resets must be low for at least two edges of their own
clocks with both clocks running, and ``aresetn`` must be sampled low at an
``aclk`` edge no later than H. They may be released in either order. Once
both are released ``STATUS`` reads ``0x200``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write and read of ``ACTIVATE`` handshaken at the same ``aclk`` edge
     - the read returns the value before the write
   * - Write and read of ``INFO`` or ``STATUS`` at the same edge
     - the write is ignored, the read returns the register
   * - ``STATUS`` read in the cycle in which a core reset reaches the AXI
       side
     - the read may return ``CORE_RESET`` 0 or 1, and the bit stays set for
       the next read
   * - Set-store write and read handshaken at the same edge
     - the write goes first, so a read of the same word returns the new word
   * - AW and AR at the same edge
     - both are taken, and the cases above decide any conflict
   * - Two writes to different words of one row
     - each is a read-modify-write that starts after the previous one has
       been written back, so both words change
   * - Set-store read while an activation with ``SWAP`` = 1 runs
     - a read handshaken before W reads the old idle bank. A read handshaken
       after W waits until the activation has switched the banks or refused
       the set, not for the B handshake, and reads the idle bank as it is
       then. A read at W may do either, and returns the word of one bank.
   * - Set-store read while an activation with ``SWAP`` = 0 runs
     - runs at once on the idle bank
   * - Set-store write during an activation
     - cannot happen, since the next write is taken only after the
       ``ACTIVATE`` response
   * - Second ``ACTIVATE`` write while one is pending
     - waits on the bus until the first response has been taken, then runs
       as a new activation
   * - Sample accepted at the edge of an activation
     - see Activation: before W old set, after B new set, between either
   * - Any transfer while the core is in reset
     - see the core reset table: no new address after E1, ``SLVERR`` for an
       accepted transfer that needs the core
   * - Transfer in the first cycle after ``rst_n`` ends
     - waits for ``s_axi_awready`` or ``s_axi_arready`` (see the core reset
       table) and then completes as usual
   * - Sample in the first cycle after ``rst_n`` ends
     - accepted at H + 2, as sample 0 with history index 0
   * - Sample held through ``rst_n`` by a source at edges S + 6k
     - accepted at H + 2 as sample 0, with its latency counted from H + 2.
       Later samples leave 39 clocks after their first ``s_axis_tvalid`` when
       H + 2 = S + 6k, and 39 + ((H + 2 - S) mod 6) clocks after it otherwise.
   * - Sample presented at L or L + 1
     - one accepted at L is in flight at the reset and is lost. At L + 1
       ``s_axis_tready`` is low, so the source keeps its sample, and it is
       accepted at H + 2 as sample 0.
   * - Transfer in the first cycle after ``aresetn`` ends
     - waits for its ready, at Ha + 4 at the earliest and after any core
       operation from before the reset, and then completes as usual
   * - Activation during ``aresetn``
     - completes if it reached the core before La, as above
   * - ``aresetn`` near a core reset
     - ``aresetn`` clears ``CORE_RESET``. A core reset that is still under
       way at La (H >= La), or whose notice has not reached ``STATUS`` before
       La, sets it again once ``aresetn`` ends.
   * - ``rst_n`` during an activation
     - abandoned, ``SLVERR``, bank 0 and set 0
   * - Activation before the first sample after ``rst_n``
     - completes without waiting for a sample. Samples accepted after B use
       the new set. A set with any delay or product entry changes the index
       fields against the cleared table, so the history restarts and the
       first four samples have history indexes -4 to -1.

As an example of the last case, take a set whose entry 2 is entry 1 delayed
by one sample, activated before any sample. Samples 0 to 4 see entry 2 as
zero, and sample 5 sees the input of sample 4.

Scan
====

In functional mode ``scan_en`` is low, ``scan_in`` is ignored and
``scan_out`` is low. With ``scan_en`` high every register is in one of eight
chains from ``scan_in[i]`` to ``scan_out[i]``, the SRAM enables are held off
and the clock gates are open. Shift runs at 100 MHz with ``clk`` and ``aclk``
rising together (``aclk`` is not divided in this mode). Each chain passes its
input through unchanged after as many shift clocks as it has flops. The chain
lengths come from the chain report that scan stitching writes beside the
placed netlist. Within a chain the ``clk`` flops come first, and a lockup
latch sits where the chain passes to ``aclk`` flops. The SRAM contents
survive a shift, but every register is overwritten, so both resets must be
applied before functional use.
