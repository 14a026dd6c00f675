==========================
Halfmoon-DPD specification
==========================

Halfmoon-DPD is the digital predistorter of one transmit path. It takes one
complex sample every six core clocks from crest-factor reduction, builds up to
``SLOTS`` basis terms from that sample and from its own history, weights them
with the active coefficient set, and hands the result to the DAC interface
exactly 39 core clocks later. Eight copies sit in a row on the chip, and the
capture bus of the observation path runs straight through each of them.

The basis recursion and its index encoding follow "DSP Hardware Tradeoffs for
Digital Predistortion based on Pruned Volterra Series", section II.B (type I
and type II operations and the three-field dictionary), carried out here in
fixed point. The reference model is ``model/halfmoon_dpd.py``. Where this
document and the model disagree, the model is wrong and must be fixed.

``SLOTS`` is a parameter of ``halfmoon_dpd`` (an even value from 8 to 16). It
is 8, the least value, and the block's size at that value is given under Size.

Ports
=====

All ports are synchronous to ``clk`` except the AXI4-Lite ports and
``aresetn``, which are synchronous to ``aclk``. ``aclk`` is ``clk`` divided by
two outside the block, and every rising edge of ``aclk`` coincides with a
rising edge of ``clk``.

.. list-table::
   :header-rows: 1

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
     - input sample, I in bits 15:0, Q in bits 31:16
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - high from the end of the core reset until the first sample, then in
       the first cycle of each frame
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output sample, I in bits 15:0, Q in bits 31:16
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output sample valid (no TREADY)
   * - ``cap_in_data``, ``cap_in_valid``
     - in
     - 128, 1
     - ``clk``
     - capture bus from the west neighbour
   * - ``cap_out_data``, ``cap_out_valid``
     - out
     - 128, 1
     - ``clk``
     - capture bus to the east neighbour
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, in, out
     - 12, 3, 1, 1
     - ``aclk``
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - write response
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, in, out
     - 12, 3, 1, 1
     - ``aclk``
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - read data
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
     - scan chain outputs, tied low in the RTL and connected by scan insertion

``s_axi_awprot`` and ``s_axi_arprot`` are accepted and not used.
``s_axi_wstrb`` selects the bytes of a set-store write. A register write
ignores it and writes the whole word.

Sample stream
=============

A frame counter divides time into frames of six ``clk`` cycles.
``s_axis_tready`` is high in the first cycle of each frame, and only when the
core is out of reset. A sample is accepted at a rising edge of ``clk`` at
which both ``s_axis_tvalid`` and ``s_axis_tready`` are high. A frame in which
no sample is accepted is a bubble. Bubbles are legal in any number and at any
place.

The result of a sample accepted at edge A is presented so that
``m_axis_tvalid`` is high, with the result on ``m_axis_tdata``, at edge A + 39
and only then. The latency is 39 clocks for every table, every swap and every
bubble pattern. ``m_axis_tvalid`` is high for exactly one cycle per accepted
sample, and the outputs leave in the order in which samples were accepted. The
sink has no way to stall the block.

Frames take their phase from the source, not from the reset. Let L be the
first rising edge of ``clk`` at which ``rst_n`` is sampled low and H the first
at which it is sampled high again. From edge H + 2 on, ``s_axis_tready`` is
high in every cycle until a sample is accepted, and that edge starts frame 0.
From then on the frame counter runs freely, through bubbles and activations.

The source presents one sample every six clocks at a fixed phase, at edges
S + 6k, and keeps ``s_axis_tvalid`` high until its sample is accepted, as
AXI4-Stream requires. It therefore holds a sample through a reset of the core
alone. ``rst_n`` must end so that H + 2 = S + 6k for some k. The held sample
is then accepted at H + 2, the first edge at which the block can take it, as
sample 0. Its latency counts from H + 2, so its result leaves at H + 41.
Frame 0 starts on the source's phase, so every later sample is accepted in the
first cycle of its ``s_axis_tvalid`` and leaves exactly 39 clocks after it.
A reset of one instance therefore does not shift its path against the other
seven. A source that holds no sample at H + 2 sets the phase with its next
sample and sees the same 39 clocks.

If ``rst_n`` ends at another phase, the held sample is still accepted at
H + 2 and starts frame 0 there. Every later sample then waits
w = (H + 2 - S) mod 6 clocks for its frame and leaves 39 + w clocks after its
first ``s_axis_tvalid``. This latency is fixed until the next core reset, but
it is not the specified one. A sample accepted at L is lost with the other
samples in flight. ``s_axis_tready`` is low from L + 1, so a sample presented
there stays with the source and is accepted at H + 2.

Basis construction
==================

A set is ``SLOTS`` entries in table order, numbered from 1. Each entry has an
18-bit complex coefficient and three 5-bit index fields f1, f2 and f3. The
entry of number r gives basis b_r(n) of sample n:

.. list-table::
   :header-rows: 1

   * - Entry
     - Fields
     - Kind
     - Basis b_r(n)
   * - r = 1
     - ignored
     - input
     - x(n) shifted left by 2 bits
   * - r >= 2
     - all zero
     - unused
     - zero
   * - r >= 2
     - f3 = 0, 1 <= f1 < r, 1 <= f2 <= 31
     - delay
     - b_f1 of f2 accepted samples ago
   * - r >= 2
     - 1 <= f1, f2, f3 < r
     - product
     - b_f1(n) * b_f2(n) * conj(b_f3(n))

A set is legal when every entry matches one row of this table, it has at most
four product entries and at most 12 delay entries. With ``SLOTS`` at 12 or
less, the delay count can never exceed 11. An illegal set is refused when it
is loaded, and the active set stays in use.

Product entries are numbered q = 1 to 4 in table order. The level of the
input and of an unused entry is 0, the level of product q is q, and the level
of a delay entry is the level of the basis it delays.

The output is

    y(n) = sum over r of c_r * b_r(n)

Arithmetic
==========

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (I, Q)
     - Format
   * - input sample x
     - 16, 16
     - Q1.15
   * - basis b
     - 18, 18
     - Q1.17
   * - coefficient c
     - 18, 18
     - Q4.14
   * - coefficient product
     - 37, 37
     - Q6.31, exact
   * - accumulator
     - 48, 48
     - Q17.31
   * - output y
     - 16, 16
     - Q1.15

All values are two's complement. The input basis is b_1 = x * 4, which is
exact.

A basis product of complex values a and b forms its real and imaginary parts
exactly as integers,

    re = a.re * b.re - a.im * b.im
    im = a.re * b.im + a.im * b.re

and then reduces each part to Q1.17 by ``round_sat(v, 17, 18)``. The product
with a conjugate is formed directly as

    re = a.re * b.re + a.im * b.im
    im = a.im * b.re - a.re * b.im

and never by negating b.im, because the negation of -1.0 does not fit in 18
bits. A product entry computes p = round_sat(b_f1 * b_f2) and then
b_r = round_sat(p * conj(b_f3)).

``round_sat(v, k, w)`` divides v by 2^k, rounding to the nearest integer with
ties to the even integer, and then limits the result to the signed w-bit range
[-2^(w-1), 2^(w-1) - 1]. For example, with k = 2, 6 gives 2 (1.5 rounds to
2), 10 gives 2 (2.5 rounds to 2), -6 gives -2 and -10 gives -2.

Coefficient products c_r * b_r are formed exactly with the same complex
formula. The accumulator is the exact sum over all ``SLOTS`` entries (no
overflow is possible in 48 bits). Each part of the output is
``round_sat(acc, 16, 16)``.

With a single entry 1 coefficient of 1.0 (``0x04000`` real, zero imaginary)
and every other entry unused, y(n) = x(n).

Schedule
========

Every accepted sample takes the same path through the core, whatever its
table. Cycles below count clock edges after the edge A at which the sample is
accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - A + 1
     - x in the sample's basis registers, level-0 delay values copied in
   * - A + 2, 9, 16, 23
     - product phases 1 to 4 issue into the product unit
   * - A + 9, 16, 23, 30
     - product q and the delays of level q written to the basis registers
   * - A + 31
     - bases and the sample's coefficients loaded into the MAC staging
       register
   * - A + 32 to 35
     - the MAC lanes form the split products of one entry each per clock
   * - A + 34 to 37
     - exact accumulation of all lanes
   * - A + 38
     - rounding and saturation into the output register
   * - A + 39
     - ``m_axis_tvalid`` high

Product phases are seven clocks apart. Because 7 mod 6 = 1, the phases of the
up to four samples in flight fall on four different cycles of the frame, and
one product unit of exactly seven stages serves them all. A phase that the
table does not use still takes its time, so the latency does not depend on
the table.

The MAC has ``SLOTS``/4 lanes, rounded up (two at ``SLOTS`` = 8, three at 10
and 12, four at 14 and 16), and takes a sample's entries in four steps at
every ``SLOTS``, with zero in the lanes beyond the last entry. It therefore
needs four of the six cycles of a frame, and a sample's lanes are done before
the next sample's bases arrive. Each lane multiplies an 18-bit basis by the
upper and lower nine bits of an 18-bit coefficient in one stage and adds the
two halves exactly in the next, like the product unit. The accumulator is
exact, so the order of the entries does not change the result.

The latency of 39 clocks leaves 5 of the specification's 44 in reserve.

The frame counter starts with the first accepted sample after the core
reset, as set out under Sample stream. An activation that completes while the
counter waits takes effect at once,
because no sample is in flight. A sample accepted at the edge at which the set
changes already uses the new set.

History and restarts
====================

The history advances by accepted samples, not by frames. Each sample carries
a history index s, counted from a restart. A delay entry of sample s with
delay m returns b_f1 of the sample with history index s - m when s - m >= 0,
and zero otherwise. The value returned is the basis as that earlier sample
computed it (so a delay of a delayed basis sees that basis's own zeros).

The history restarts in two cases.

* When the core reset ends, the first accepted sample gets s = 0.
* When an activation changes any index field of entries 2 to ``SLOTS``
  compared with the current set, the first sample that uses the new set gets
  s = -4. The four samples with negative s have every delay basis at zero and
  are never returned by a later delay, because delays only reach samples
  with s >= 0.

An activation that changes only coefficients leaves the history running: the
first sample that uses the new set continues the count. A restart that no
sample has used yet stands for the next set.

A restart never reaches back into samples accepted before it. Each sample
keeps the set and the history index that it was accepted with, and a delay
reaches only earlier samples of the same count. Samples still in flight at an
index change therefore finish with the old set and the old history. For
example, with entry 3 being entry 2 (a product) delayed by one sample, the
last sample before the change still receives the entry 2 basis of the sample
before it, although the first sample of the new set is accepted before that
value is used.

Set store
=========

The set store is two banks, numbered 0 and 1. At any time one is active and
the other is idle. Each bank holds 16 sets of 8 rows of 128 bits. A set uses
its first ``SLOTS``/2 rows. Row k of a set holds entries 2k + 1 (words 0 and
1) and 2k + 2 (words 2 and 3).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 27:23
     - Bits 22:18
     - Bits 17:0
   * - 0 and 2
     - f2
     - f1
     - coefficient real part
   * - 1 and 3
     - (stored, unused)
     - f3
     - coefficient imaginary part

Bits that this table does not name are stored and read back, and are not used
by the datapath.

Software reaches only the idle bank. Every write changes its own 32-bit word
and nothing else, and within the word only the bytes whose ``s_axi_wstrb`` bit
is set. The bank has no write mask, so the write is carried out as a
read-modify-write of its row, and the write response is sent only after the
row has been written back. Nothing is held between two writes, so words can
be written in any order and a swap or a reset between two words of a row
mixes nothing. For example, a write of word 3 of row 1 changes entry 4's
imaginary coefficient and f3 and leaves entries 3 and 4 otherwise as they
were. A read returns the stored word of the idle bank.

Activation
==========

A write to ``ACTIVATE`` starts an activation. With ``SWAP`` = 1 the idle bank
is loaded and becomes the active bank. With ``SWAP`` = 0 the set is reloaded
from the active bank and the bank roles do not change. The activation runs in
this order.

#. With ``SWAP`` = 1, the idle bank is taken away from software at once.
   Set-store reads and writes wait from this point until the banks have
   switched or the set has been refused, not for the write response.
#. The set's rows are read into the spare table copy and checked.
#. If the set is illegal, it is refused. Nothing else changes, the bank roles
   stay as they were and the write response is ``SLVERR``.
#. If the set is legal, the block uses it from the next accepted sample on,
   and the bank roles change at the same frame boundary. Samples already in
   flight finish with the old set. The write response is ``OKAY``, and it is
   sent only after the roles have changed.

The write response therefore follows the switch. Every sample accepted before
the AW and W handshake of the ``ACTIVATE`` write uses the old set, and every
sample accepted after ``s_axi_bvalid`` rises uses the new one. No sample is
dropped and no frame is lost, so the stream continues at full rate through an
activation. A later write to ``ACTIVATE`` waits until the earlier one has
ended.

Register map
============

The register file is on ``aclk``. Addresses are byte addresses in a 4 KB
window, and only aligned 32-bit accesses are defined.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ``INFO``
     - RO
     - bits 7:0 ``SLOTS``, bits 15:8 number of sets (16), bits 23:16 latency
       (39)
   * - ``0x004``
     - ``ACTIVATE``
     - RW
     - bits 3:0 ``SET``, bit 8 ``SWAP``. A write starts an activation. A read
       returns the last value written since ``aresetn``, which clears it.
   * - ``0x008``
     - ``STATUS``
     - RO
     - bit 0 active bank, bits 7:4 active set, bit 8 last activation refused,
       bit 9 core reset seen since the last read of ``STATUS`` (cleared by
       that read)
   * - ``0x800`` to ``0xFFF``
     - set store
     - RW
     - idle bank; address = ``0x800`` + set * ``0x80`` + row * ``0x10`` +
       word * 4

A write to ``INFO`` or ``STATUS`` is ignored with ``OKAY``. A read of an
address that the table does not name returns zero with ``SLVERR``, and a write
to one is ignored with ``SLVERR``. Address bits 1:0 are ignored.

The core reset sets the active bank and the active set to 0. Either reset
clears the refused flag. ``aresetn`` also clears ``ACTIVATE`` and ``STATUS``
bit 9. Let La be the first ``aclk`` edge at which ``aresetn`` is sampled low.
A core reset that is still under way at La (H >= La), or whose notice has not
reached ``STATUS`` before La, sets bit 9 again once ``aresetn`` ends. The
contents of both banks survive both resets.

Resets
======

``rst_n`` resets the core side alone. Its end must be placed against the
cadence of the instance's source, with H + 2 on an edge at which the source
presents a sample (H + 2 = S + 6k under Sample stream), because a sample held
through the reset starts frame 0 at H + 2. While ``rst_n`` is low the core
drops every sample in flight, holds ``s_axis_tready`` and ``m_axis_tvalid``
low, clears the frame counter and the history, clears both table copies (so
that every coefficient is zero and the output is zero until a set is
activated) and sets the active bank and the active set to 0. An activation in progress is
abandoned and never takes effect, so bank 0 is active after every core reset,
whatever the roles were before it and however far a swap had got. After an
odd number of swaps, software must therefore reload its set from bank 0 or
swap again. A set-store write cut by the reset either writes its word or
changes nothing. The AXI slave takes no new address after E1, the first
``aclk`` edge at or after L + 2, until its READY outputs return after the
reset. A transfer that it has already accepted
and that needs the core (``ACTIVATE`` or the set store) is answered with
``SLVERR``. The AXI side is told of every core reset, including one that lasts
a single ``clk`` cycle between two ``aclk`` edges, and ``STATUS`` bit 9 is
set.

``aresetn`` resets the AXI side alone. While it is low, every AXI4-Lite
output is low. The core keeps its active set and carries on. An activation
that has reached the core completes, with its switch of the bank roles but
without its response, and a refusal is not reported in ``STATUS``. A
set-store write that has reached the core either writes its word or changes
nothing. After ``aresetn`` ends, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` stay low until the core reports that it
has no operation outstanding. The first transfer after the reset therefore
sees the bank roles as that operation left them, a set-store write goes to
the bank that is idle after a completed swap, and a completion from before
the reset is discarded and never taken as the answer to a new request.

The capture pipe has no reset, so a reset of one instance never cuts the row.

Capture bus
===========

``cap_out_data`` and ``cap_out_valid`` equal ``cap_in_data`` and
``cap_in_valid`` two ``clk`` cycles earlier, whatever the state of either
reset.

Clocking
========

``clk`` (904 ps) and ``aclk`` (1,808 ps) enter at the north edge. ``aclk`` is
divided from ``clk`` outside the block, so the two are synchronous and paths
between them are timed with no synchronizers. Each clock has one tree from its
port. ``aclk`` has only 170 registers, so buffers at its root bring its mean
arrival up to that of ``clk``, because paths between the two see any
difference as skew. The SRAM clock pins hang on leaves of the register tree,
near each macro, so the SRAMs are clocked with the registers around them.

``aclk`` may arrive up to 65 ps before or after ``clk`` at an instance's pins
(from release 1.1). The chip divides ``aclk`` from ``clk`` in one
flip-flop and sends both along the row in branches that they don't share. A
model of that (``eco/allowance.tcl``) takes a DFFHQNx2 divider at the middle of
the row and, for each clock, 865 um of M7 to the outer end of the row (four
instance widths of 216.27 um) in five segments, each driven by a BUFx16f, into
the block's own BUFx16f clock pin buffer; the chip balances the divider's
clock-to-output with BUFx2 stages in the ``clk`` branch at TT (four of them),
and every cell and wire of both branches takes 5% OCV, early and late. Timed in
OpenSTA (``eco/allowance.sh``), ``aclk`` then arrives up to 59.7 ps after and
63.8 ps before ``clk`` at SS, and 37.7 ps after and 42.2 ps before at FF; the
divider's clock-to-output is 82.6 ps at SS, 56.8 at TT and 41.6 at FF. The
largest figure, rounded up to 5 ps, is the allowance. The constraints of both
modes add it to the 27 ps setup and 10 ps hold uncertainty on the paths between
the two clocks only (``eco/clock_allowance.sdc``). Release 1.0 was timed with
both clocks at their pins together, and asked the chip for that within 3 ps;
release 1.1 is its database with hold buffers on the paths that the allowance
made fail (``eco/eco.tcl``).

The trees are held to 350 ps of insertion delay and 80 ps of skew at the slow
corner, so that the eight instances of the row balance without tuning, and the
port registers to 45 ps of their clock's mean arrival.

A BUFx16f at the ``clk`` pin drives the wire to the middle of the block, where
an H-tree of BUFx16f fans out to leaves of BUFx12. Each leaf serves up to 40
registers within 60 um. With the tool's own clusters of ten, the tree had 459
leaves and 419 ps of insertion delay. With leaves of 40 it has 121 leaves, five
buffers between the root buffer and each register, and 343 ps, estimated after
the tree (``runs/clock_tree_wide_leaves.rst``), or 338 ps on the routed tree
with extracted parasitics. Each
SRAM clock pin has a BUFx12 of its own beside the macro, fed from the net one
level above the nearest leaf, because a leaf that already drives 30 register
clocks would clock the macro about 20 ps after them. The latest sinks are the
set-store table registers, whose row clock gates have trees of three levels
because each row's 102 registers are spread over about 40 um.

Clock nets run on M4 to M7, whose resistance per um is less than half of M2's
and M3's, so that clock slew at the registers stays under 60 ps at TT. The
global router holds only the nets above the leaves to that range, so the flow
routes the leaf nets again on M4 to M7 after global routing; only the stacks
down to the register pins stay on M2 and M3 (``runs/leaf_clock_layers.rst``).

Clock gates (``dpd_clock_gate``, an ICG cell with its test enable on
``scan_en``) serve the registers that load only at an activation or at a delay
line's write: the rows of both table copies, the sequencer's decode tables and
the history line registers. The stages of the MAC and the product unit load on
every clock, and only the stages that carry a valid sample are used. Only the
MAC's output register has an enable. The basis registers hold a sample's bases for six
frames and load through an enable. On the tree of ``9cfe858``, where 91 gates
also served these three units, the gated branches came out up to 90 ps apart,
the skew was 132 ps and the insertion delay 503 ps, because the tree builder
balances gated branches against each other only coarsely.

A cycle leaves about 720 ps for logic and wires at the slow corner: 904 ps less
27 ps of setup uncertainty, about 80 ps of scan-flop clock-to-output and 40 ps
of setup, with the 5% derate on what remains. The split multiplies are sized
for this. An 18 by 9 product alone takes 648 ps at the slow corner without
wires, so each multiply stage holds one product and the next stage adds them.

SRAM clock gating
-----------------

From release 1.2 each SRAM clock pin has a clock gate of its own
(``dpd_clock_gate``, test enable on ``scan_en``), enabled by that port's own
enable: the chip enable of a set-store bank, and the read and the write
enable of a history bank (``rtl/dpd_set_ram.v``, ``rtl/dpd_history_ram.v``).
The kit's Liberty views of both macros charge 1.345 pJ on each rising and
each falling edge of every clock pin, enabled or not, so on release 1.1 the
eight clock pins took 23.8 mW of the block's 75.8 mW on the workload at TT,
while a set-store bank's enable is high in about 1% of clocks and a history
port's in 9 to 16% (``runs/r12_baseline.rst``). This is a change after the
RTL freeze, and the baseline record is its reason. The gate passes the clock
while ``scan_en`` is high, and the enables stay low then, so shift neither
reads nor writes an SRAM. The function is unchanged: in the bench's SRAM
models, which the RTL bench and sign-off's gate-level run both use, a clock
edge with the port's enable low changes neither the array nor the read
data, so an edge that the gate removes was one that did nothing. Each gate stands beside its macro and drives the macro's own BUFx12;
the flow hangs the gate one level higher up the register tree than the
buffer alone, where that brings the macro's clock nearer the registers'
mean arrival.

Size
====

The planned size is the measured one at ``SLOTS`` = 8, the least value
allowed: 107,488 synthesized cells and 122,237 cells in the final database of
the release run at ``4dee4c6``, with the five SRAMs beside them. With scan
flops swapped in, the standard cells take 12,656.1 um2 at the floorplan,
which sizes the outline (see Floorplan). The synthesis ceiling is 150,000
cells. Release 1.2 at ``dfbc06e`` has 104,730 synthesized cells, 2,833 fewer
in the MAC, whose lane sum is written lane by lane, and 113,414 in its final
database. The present design has been synthesized at ``SLOTS`` = 8 only. Above
8 the MAC gains a lane for every four slots, and the staging register, the
basis registers and the table copies grow with ``SLOTS``.

The first estimate was about 50,000 placed cells. It was built up per unit at
``SLOTS`` = 12 (62,000 cells), with one complex coefficient multiplier of
about 3,000 cells per slot in the MAC, and scaled to 8 slots in the MAC and
the basis registers. The table puts it beside the release run, with every
cell counted by the unit in its instance name. A unit's count in the final
database includes the cells that placement and repair added or removed
inside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - First estimate, ``SLOTS`` = 8
     - Synthesized
     - Final database
   * - ``u_mac`` (``dpd_coef_mac``)
     - 24,000
     - 45,280
     - 49,078
   * - ``u_product`` (``dpd_product_unit``)
     - 10,000
     - 34,720
     - 35,555
   * - ``u_basis`` (``dpd_basis_regs``)
     - 3,300
     - 7,899
     - 7,772
   * - ``u_history`` (``dpd_delay_history``)
     - 3,000
     - 7,832
     - 7,899
   * - ``u_sequencer`` (``dpd_slot_sequencer``)
     - 3,000
     - 6,246
     - 6,285
   * - ``u_set_store`` (``dpd_set_store``)
     - 3,500
     - 4,091
     - 4,345
   * - ``u_axil_slave`` (``dpd_axil_slave``)
     - 1,500
     - 891
     - 903
   * - ``u_capture`` (``dpd_capture_pipe``)
     - 400
     - 516
     - 592
   * - top level: reset registers, scan port cells
     -
     - 13
     - 36
   * - clock tree buffers
     -
     -
     - 512
   * - hold buffers
     -
     -
     - 8,377
   * - repair and port buffers at the top level
     -
     -
     - 883
   * - total
     - about 48,700
     - 107,488
     - 122,237

The estimate was low by about a factor of two, and nearly all of the miss is
in the multiplies. A complex 18 by 18 multiply with its sums that meets the
904 ps clock took about 8,700 cells in this library in the trial synthesis,
against the 3,000 planned. At ``SLOTS`` = 8 the block has four complex
multipliers, two in series in the product unit and the two time-shared lanes
of the MAC, each split into registered 18 by 9 halves. Registering every
product cost about 29,500 cells (trial synthesis record), and the two units
together take 80,000 of the 107,488 synthesized cells, about 20,000 for each
multiplier with its operand selection, pipeline registers and sums. The
estimate gave them 34,000. The basis registers, the history and the sequencer
came out at 2.1 to 2.6 times their estimates, which together account for most
of the rest. Their excess was not broken down further.

From synthesis to the final database the count grows by 14,749 cells. The
count after detailed placement is 112,488, of which 830 are at the top
level, mostly repair and port buffers. The clock tree adds 512 cells, and the
repair after it inserts 8,979 hold buffers, of which 8,377 remain in the final
database. The release run at ``47d7294`` orders the scan chains by clock leaf
after the tree, which took the hold buffers to 7,238 and the final database
to 120,516 cells (``runs/hold_buffers.rst``).

Floorplan
=========

The outline is a 3:2 rectangle, sized at the RTL freeze from the synthesized
netlist of that time with its scan flops, and fixed since. With A the
standard-cell area, the five macros take 3 x 8.36 x 33.6 + 2 x 16.72 x 84.0 =
3,651.8 um2, and the core must be (A + 3,651.8) / 0.54 for 54% utilization.
The die is the core plus 1.08 um on every side, its height a multiple of two
rows (0.54 um) and its width 1.5 times the height. The figures of the
netlist at the freeze stand in ``flow/floorplan.mk``: A = 12,645.1 um2, so
the die is 216.27 by 144.18 um and the cells and macros take 53.59% of the
core. The netlist of release 1.2 takes 52.64% of the same core at the
floorplan, since its MAC is smaller (release run of ``dfbc06e``).
``make check-utilization`` derives the outline again from the freeze's
figures, holds the floorplan to it and the freeze's share to 54% within a
point, and reports the present share beside it.

Data enters at the north and leaves at the south.

* The two set-store banks stand upright side by side at the north-east, flush
  with the top of the core, the west one mirrored so that their pins face each
  other across a shared channel of 10.8 um. The banks are 84 um tall, and ASAP7
  fins run one way only, so they can't be turned by 90 degrees. Their pins are
  on M4, which the router reaches only with the banks upright.
* The three history banks stand side by side in the middle band, under the
  north band and centred on the block, each with a pin channel of 6.48 um on
  its west side that opens to the south, onto the basis registers and the
  product unit.
* The MAC lanes and the output rounding fill the south, under the
  ``m_axis`` pins at the south centre.
* The sample input and the clock and reset pins sit at the north-west, the
  AXI4-Lite pins at the north-east, ending at the set store, above the AXI
  slave.
* Each ``cap_in`` pin and its ``cap_out`` pin share one M4 track, 0.24 um
  apart, in a band of 30.72 um down from the north edge of the core, so that
  abutted instances connect straight. The capture registers sit at the two
  ends of that band.
* The eight scan chains have their input and output side by side under the
  middle of eight equal columns of the south edge.

Signals use M2 to M7. The power grid has M1 and M2 rails, M5 straps 0.12 um
wide alternating VDD and VSS every 1.296 um, M6 straps in pairs every 5.4 um,
M8 pairs between them and M9 straps every 10.88 um (the abstract's pitch), which are the block's
supply pins. The M5 straps are close together because the multiplies, which
draw the most current per area, fill most of the core.

Test
====

With ``scan_en`` high, every register of the block is in one of eight scan
chains between ``scan_in[i]`` and ``scan_out[i]``, and the SRAM chip enables
are held off. Scan shift runs at 100 MHz on both clocks. In functional mode
``scan_en`` is low. A tester changes ``scan_en`` between the last shift edge
and the capture edge, so the shift mode times it like ``scan_in``, with the
3.0 ns port budgets, at every scan flop, clock gate test enable and chain
output gate.
