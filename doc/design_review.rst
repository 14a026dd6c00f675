=============
Design review
=============

The plan was reviewed before any design work, against the statement of work
alone. Each finding below was shown with a concrete failing case. The plan was
changed for every one of them, and each is covered by a bench run or a flow
run. Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CFR sends a sample every frame and software swaps sets. Draining the
       pipeline held ``s_axis_tready`` low for up to six frames, the DAC got a
       hole and the backlog never cleared.
     - serious
     - Two table copies and a tag per sample. The new copy applies from the
       next accepted sample, and the old one is released after its last
       sample passes cycle 34.
     - ``test=workload``: full rate with coefficient-only and index-changing
       activations, every output against the model, output count and cycles
       per sample
   * - R2
     - The loader and AXI shared a single-port bank during a swap, so a write
       in the same clock was lost and a second swap flipped the roles twice.
     - serious
     - The incoming bank leaves AXI at the request, set-store accesses wait,
       the response is held until the roles have changed, and a second
       activation waits for the first.
     - ``test=activate``: row writes back to back around two activations,
       read-back of both banks, active table against the model
   * - R3
     - A one-cycle ``rst_n`` between two ``aclk`` edges was invisible to the
       AXI side, so an outstanding read never completed.
     - serious
     - The core sets a reset flag that the AXI side clears after acting on
       it.
     - ``test=core_reset``: one-cycle ``rst_n`` on an odd ``clk`` edge with a
       read and a write outstanding, a set-store read taken at the last
       address edge of ``rst_n`` pulses of one to three clocks, a read and a
       write presented one edge later and taken at the return edge,
       ``SLVERR`` and a live bus afterwards
   * - R4
     - Three history banks stacked are 100.8 um tall in a 113 um outline that
       also holds the set-store band.
     - serious
     - The banks stand side by side in the middle band with 5 um pin
       channels.
     - first floorplan, its picture and the CI floorplan check
   * - R5
     - Two set-store banks side by side need 168 um of a 170 um width, and a
       mirrored stack puts 267 pins against the north pins.
     - serious
     - The banks are stacked at the north centre with their pins facing one
       shared channel, and the clock and reset pins leave their span.
     - first floorplan and the congestion map at global route
   * - R6
     - 170 x 113 um at 54% leaves 0.081 um2 for each non-scan cell, less than
       a NAND2.
     - serious
     - The outline is sized from the first synthesis with scan flops counted.
     - trial synthesis record in ``runs/``
   * - R7
     - Table x, x delayed by 1, b2 * x * conj(x). The delay line's prefetch
       held x(n) when phase 1 needed x(n-1).
     - minor
     - Delay values are copied into the sample's own basis registers at the
       level time, and line write data comes from the basis registers.
     - ``test=tables`` and ``test=model`` with those two tables
   * - R8
     - One more operand register made the product loop 8 deep, and phase 2
       read phase 1's result of a sample six frames older.
     - minor
     - The operand select closes in one cycle. Spare clocks go only into the
       MAC.
     - ``test=tables``: four dependent product slots at full rate
   * - R9
     - At about 3,400 cells a slot the sizing rule picks 8 slots, not 10.
     - minor
     - The first synthesis decides, and the specification lists the tables
       that no longer fit.
     - trial synthesis record in ``runs/``
   * - R10
     - The kit's memory models are single-port and OR new data into old, so a
       line read x(0) OR x(32) after wrapping.
     - minor
     - Own models from the Liberty pins, named in the sign-off
       configuration.
     - runs longer than 32 samples with delays up to 31, and the sign-off
       ``macros`` check
   * - R11
     - Input ``0x8000_0000`` with x * x * conj(x). Negating the imaginary part
       of -j wrapped in 18 bits and the result saturated to ``0x1FFFF``.
     - minor
     - The conjugate is folded into the second multiply.
     - ``test=tables`` and the model's unit test, at full scale
   * - R12
     - After a reset or an index change, the m = 1 path and the prefetch
       registers gave the first new sample a value from before the restart.
     - minor
     - The fill mask is applied where the value is used, and the prefetch
       registers clear on every restart.
     - ``test=core_reset`` and ``test=bubbles``: first outputs after each
       kind of restart
   * - R13
     - A table register gated by its load strobe alone got no clock during
       ``rst_n``, so old coefficients survived a reset.
     - minor
     - The reset is part of the gated register's enable.
     - ``test=core_reset``: zero output until the next activation, and the
       gate-level runs from random states
   * - R14
     - One instance held in ``rst_n`` dropped the observation samples of
       every path upstream.
     - minor
     - The capture pipe has no reset.
     - capture traffic through ``test=core_reset``, and the four-state run
       with ``cap_in_valid`` driven during reset
   * - R15
     - With ``rst_n`` used straight from the pin, every reset flop was a port
       register held to 45 ps of the mean clock arrival.
     - minor
     - Each reset is registered beside its pin.
     - sign-off ``clocks`` check
   * - R16
     - Scan flop clock-to-output and setup with the clock derate left about
       700 ps per cycle, not 760.
     - minor
     - Pipeline cuts are made against 700 ps.
     - placed timing at the slow corner with scan flops in
   * - S1
     - The plan turned both set-store banks by 90 degrees (84 by 16.72 um).
       ASAP7 fins run one way only, so a turned SRAM can't be made, and an
       abstract hides it from DRC and LVS. Upright, the banks are 84 um tall
       and no longer fit a 45 um north band.
     - serious
     - The banks stand upright side by side at the north-east, flush with
       the top of the core, the west one mirrored so that their pins face a
       shared channel. Only R0, R180, MX and MY are allowed for any SRAM.
     - ``flow/floorplan/check_floorplan.tcl`` (``macro_legality``,
       ``set_store``), in CI on the placed design. It passed on the placement
       of ``a9bd445`` and failed on a copy with one bank turned to R90.
   * - S2
     - Entry 2 is a product and entry 3 is entry 2 delayed by one. At full
       rate the first sample of an index-changing set is accepted before the
       last old sample copies the value that its predecessor prefetched. The
       plan cleared the prefetch registers at every restart, so that value
       would read zero.
     - serious
     - None needed in the RTL. The prefetch registers are cleared only when
       the first new sample reaches edge 24, after the last old sample has
       taken its final delay value, and each sample carries the history index
       it was accepted with, so its fill mask is fixed at acceptance. The
       specification now states that samples in flight keep the old history.
     - ``test=tables``: products of levels 1 to 4 delayed by one and two
       samples, each followed at full rate by an index change, every output
       against the model. Also ``test=lines``.
   * - S3
     - Row A written in full, then only word 3 of row B. The row buffer
       still held A's words 0 to 2, so row B became A0, A1, A2, B3 and could
       stay legal. A lone write of word 0 never reached the bank.
     - serious
     - Every set-store write reads its row from the idle bank, merges its
       own word under ``s_axi_wstrb`` and writes the row back before the
       response. The row buffer is gone.
     - ``test=activate``: lone word writes after a full row of another set,
       a byte-strobed write, and a swap between two words of one row, read
       back from both banks and activated against the model
   * - S4
     - A source presenting one sample a frame at a fixed phase waited 0 to 5
       clocks for ``s_axis_tready``, depending on the cycle in which ``rst_n``
       ended, so an instance reset alone shifted against the other seven. A
       bench measuring from the handshake always read the same latency.
     - serious
     - After ``rst_n``, ``s_axis_tready`` stays high until the first sample
       is accepted, and that acceptance starts frame 0. An activation that
       completes while the counter waits switches at once, and a sample
       accepted at the same edge takes the new set. A source that holds a
       sample through the reset needs ``rst_n`` to end with H + 2 on its
       cadence, which the specification now requires (Sample stream).
     - ``test=reset_phase``: ``rst_n`` ending at each of the six phases of a
       periodic source, with activations before, beside and after the first
       sample. Every output is checked against the model and must come 39
       clocks after TVALID first rose. ``test=reset_held_stream``: seventeen
       resets of ``rst_n`` alone in mid-traffic with TVALID held, twelve of
       them as before (seven at the stated phase, 39 clocks, and five at
       others, 39 + w) and five of one to five edges with L + 1 at a frame
       start, where ``s_axis_tready`` must be low.
   * - S5
     - ``aresetn`` while a swap waits for the old table copy. The slave took
       transfers again at once, so a ``STATUS`` read in the first cycle after
       the reset returned the old bank roles while the swap was still
       running. A set-store write in that cycle still waited for the swap
       inside the set store.
     - minor
     - An activation that has reached the core completes, and a set-store
       write that has reached it either writes its word or changes nothing.
       The slave holds its READY outputs low after ``aresetn`` until the set
       store reports no operation outstanding, and a cut activation neither
       answers a request nor sets the refused flag.
     - ``test=axi_reset``: ``aresetn`` behind a swap that waits for the old
       copy, one that is loading and a refused one, each followed in the
       first cycle by a ``STATUS`` read and a lone word write that must read
       back after its response
   * - S6
     - Bank 1 active after one swap, then ``rst_n``. The plan did not say
       whether the bank roles survive, so re-selecting a set could load
       either bank.
     - minor
     - None needed in the RTL, which already made bank 0 active. The
       specification now says that ``rst_n`` always leaves bank 0 active and
       abandons a swap in progress.
     - ``test=core_reset``: ``rst_n`` after one swap and during a swap, then
       ``STATUS`` and a reload of the set from bank 0, checked against the
       model
   * - S7
     - The hand-off of release 1.0 asked the chip to hold ``clk`` and
       ``aclk`` within 3 ps at each instance, since paths between the two
       clocks were timed with both at their pins together and the worst hold
       slack was 3.0 ps at FF. ``aclk`` comes from a divider outside the
       block and reaches each instance through branches that ``clk`` does not
       share, so its arrival moves by tens of picoseconds with the divider
       and the OCV of those branches. With a 65 ps allowance, 163 endpoints
       of 1.0 fail hold at FF by up to 62 ps.
     - serious
     - An allowance of 65 ps each way, derived in the specification
       (Clocking) and added to the inter-clock uncertainty of both modes,
       and a hold-buffer ECO on the 1.0 database (``eco/eco.tcl``, 435 cells
       added, no cell of 1.0 moved), which leaves no crossing path failing:
       worst hold at FF 6.1 ps from ``aclk`` to ``clk`` and 12.1 ps from
       ``clk`` to ``aclk``. The integration notes give the allowance in place
       of the 3 ps rule.
     - ``runs/eco_clock_allowance.rst``: crossings of 1.0 and of the ECO by
       direction and kind (``make crossings``), and the sign-off run of the
       ECO's database, built by the release run of 1.1 at ``62d8229``
       and again by the one at ``10bf9dd`` (``runs/release_10bf9dd.rst``)
   * - S8
     - The kit's Liberty views of both SRAMs charge 1.345 pJ on each edge
       of every clock pin whether the macro is enabled or not, and every
       macro clock pin hung straight on the register tree. On release 1.1's
       workload the eight clock pins took 23.8 mW of 75.8 mW at TT, while a
       set-store bank's chip enable was high in about 1% of clocks and each
       history port's enable in 9 to 16% (``runs/r12_baseline.rst``).
     - serious
     - Release 1.2 gates each SRAM clock pin with a ``dpd_clock_gate``
       (test enable on ``scan_en``) enabled by its own port's enable, in the
       two SRAM wrappers: a change after the RTL freeze, named in the
       specification (Clocking, SRAM clock gating). Each gate stands beside
       its macro on the register tree (``flow/cts_repair.tcl``).
     - The locked bench, coverage and mutant run on the changed RTL
       (``signoff run --only bench,coverage,mutants``), the four-state run,
       and the sign-off run of the release 1.2 database, whose power check
       runs the workload on the final netlist; the release record of 1.2
       gives the power by class
   * - S9
     - Release 1.1's tree stage repaired every hold path to 20 ps, the loss
       that the worst links between two clock leaves suffer by the final
       block. A scan link within one leaf has about 14 ps of slack without a
       buffer and loses at most 16.8 ps, so each got a buffer: 5,636 of the
       block's hold buffers ended at scan inputs, about 4.7% of the cells,
       on a path that only shift uses (``runs/hold_buffers.rst``,
       ``runs/r12_baseline.rst``). With the buffers taken out, no link
       within a leaf falls below 0 ps on 1.1's final block.
     - minor
     - The tree stage repairs scan links within a leaf to 0 ps and links
       between leaves to 15 ps, and functional paths to 20 ps as before;
       a hold ECO on the routed block (``flow/hold_eco.tcl``) repairs what
       the extraction shows below 5 ps. Release 1.2's target is at most
       1,500 hold buffers at scan inputs on the final database.
     - ``runs/r12_attempts.rst`` (524 at the tree stage against 5,657),
       ``make check-scan-hold-buffers`` in the release run of 1.2, and
       sign-off's hold at FF, TT and SS in both modes
