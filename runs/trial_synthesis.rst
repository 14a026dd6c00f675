======================
Trial synthesis, SLOTS
======================

The block was synthesized at full size from the first run, with scan flops
swapped in after synthesis, on the slow corner at the specification's clock
of 904 ps. The plan expected about 3,400 cells a slot and about 50,000 placed
cells at ``SLOTS`` = 8.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``SLOTS``
     - Cells
     - Standard-cell area (um2)
     - Largest units
   * - one three-multiply MAC lane per slot
     - 12
     - about 175,000
     - not kept
     - MAC
   * - one three-multiply MAC lane per slot
     - 8
     - 116,739
     - 14,262.6
     - MAC 69,400, product unit 23,400
   * - two time-shared MAC lanes (``b5b9252``)
     - 8
     - 71,411
     - 9,198.8
     - MAC 24,081, product unit 23,381, delay history 7,747, sequencer 6,003
   * - every 18 by 9 product registered, no Booth encoding, no generic ABC
       pass (``9cfe858``)
     - 8
     - 100,885
     - 11,989.8
     - MAC 41,732, product unit 35,131, delay history 7,804, sequencer 6,185

The logs of the first two netlists were on a build machine that was
replaced, so only the figures above, which were read from them at the time,
are left. The last two are ``make synth`` at the commits named.

``SLOTS`` = 12 was over the synthesis ceiling of 150,000 cells (1.5 times the
specification's 100,000), and 8 is the least value allowed, so ``SLOTS`` is 8.
Eight slots leave seven entries after the input, and the specification lists
the tables that no longer fit.

The per-slot MAC was far larger than planned, because a complex 18 by 18
multiply with its sums takes about 8,700 cells in this library, against the
plan's 3,000. Its lanes were also idle five cycles in six. The MAC now loads a
sample's bases and coefficients into a staging register at cycle 31 and runs
two lanes over four cycles. Each lane splits the coefficient into nine-bit
halves as the product unit does, so no multiply has to close in one cycle
without a register in the middle. This took 45,000 cells out, removed both
multicycle exceptions, and cost two clocks of latency (39 of the 44 allowed).

The old netlist's worst path at synthesis was 375 ps over, from the context
select through a 19-bit pre-add into the lane operands. That path is gone.

The time-shared netlist then missed placement by 277 ps in its multiplies,
because the mapping left ripple adders in them (see the placement record of
``b5b9252``). Registering each product and mapping without Booth encoding and
without the generic ABC pass brought the multiplies within the clock, at the
cost of 29,500 cells and 2,800 um2. The 100,885 cells are twice the plan's
50,000 and within the synthesis ceiling of 150,000. The product unit already
serves all four product phases of every sample, and the MAC lanes are busy
four cycles in six, so neither can be shared further at this rate.
