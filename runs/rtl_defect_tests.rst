=======================================================================
Tests of the MAC above SLOTS = 8, s_axis_tready at L + 1 and CORE_RESET
=======================================================================

Three RTL defects were found by simulating the top level against the
specification: the MAC kept two lanes at every ``SLOTS``, ``s_axis_tready``
was high at L + 1 when L + 1 started a frame, and a core reset notice could be
cleared by an AXI side whose own reset was sampled or had not yet acted. Each
got a test in the bench or in the four-state run, and each test was run on
the RTL before its mend and after it. Before a mend means ``rtl/`` with that
mend's file taken from the last commit and the other two files mended. Times count rising edges
of ``clk``, with L, H and La as in *Halfmoon-DPD ports and registers*,
Resets, and A the edge at which a sample is accepted.

Cases
=====

**MAC at SLOTS = 12 and 16.** ``test=tables`` now begins with the identity
set: set 1 written with word ``0x880`` = ``0x00004000`` and every other word of
its eight rows zero, ``ACTIVATE`` = ``0x101``, then TVALID once every 12
clocks for 24 samples and held high for 48. The task reads ``INFO`` as a
whole word (``0x0027100C`` at 12, ``0x00271010`` at 16) and checks the spacing of the accepted samples, and the bench's
stream monitor checks each result at A + 39, for one cycle, one per sample.
Sign-off builds the bench only at the design's default, so
``checks/bench_slots.sh`` (``make test-slots``, in ``TESTS``) builds it with
``HALFMOON_DPD_SLOTS`` at 12 and at 16, which sets the package's ``SLOTS`` and
the one override of ``dut``. It runs every test except ``model``, whose
vectors are made for ``SLOTS`` = 8, and ``lines``, whose 230 and 460 tables
at 12 and 16 overrun the bench's activation and transfer records and its
watchdog.

**s_axis_tready at L + 1.** The stream monitor now fails on
``s_axis_tready`` high at L + 1 of every core reset after power-up, in every
test. ``test=reset_held_stream`` gains five rounds in which ``rst_n`` is low
for one to five edges from L, with L + 1 the start of a frame and TVALID
held there. The held sample must be accepted at H + 2 and its result and every
later one must come on time. The old closing check, that some handshake at
L + 1 was discarded, asserted the old behaviour and is now the opposite:
no handshake at L + 1.

**CORE_RESET after aresetn in operation.** ``test=axi_reset`` ends with 84
cases: L from La - 5 to La, H from L + 1 to La + 1, and ``aresetn`` low for
one to four ``aclk`` edges from La, each followed by a ``STATUS`` read. The
notice reaches the AXI side at the first ``aclk`` edge from L + 2.
``CORE_RESET`` must read 1 if that edge is La or later, or if H >= La, and 0
otherwise. The bench's check that every AXI4-Lite output is low during
``aresetn`` started at Ha even when Ha = La + 2, before the slave has acted on
a reset of one edge. It now starts at La + 4, as the AXI reset table gives, so
it judges exactly what it did before for every reset of two edges or more.

**CORE_RESET at power-up.** ``tb/four_state_tb.v`` takes
``+power_up=core_first`` or ``+power_up=axi_first``. Both start with the
core's reset register low and the AXI side's high, with ``aclk`` rising at
odd ``clk`` edges and ``aresetn`` sampled low at ``aclk`` edges 1 and 3. With
``core_first``, ``rst_n`` is sampled low at edges 0 and 1; with
``axi_first``, at edges 0 to 7. The first ``STATUS`` read must give
``0x00000200`` and ``OKAY``. ``checks/four_state.sh`` runs the long reset as
before and then both orders.

Commands
========

::

    checks/bench_slots.sh BEFORE/*.v      # BENCH_SLOTS_WORK set outside build/
    checks/bench_slots.sh
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module halfmoon_dpd_tb \
        tb/models/*.v BEFORE/*.v tb/halfmoon_dpd_tb.sv
    obj/bench +verilator+seed+1 +test=NAME +period_ns=0.904
    checks/four_state.sh BEFORE/*.v       # FOUR_STATE_WORK set outside build/
    checks/four_state.sh
    signoff run signoff/halfmoon_dpd_r12.toml --only design,bench --out ...
    signoff run signoff/halfmoon_dpd_r12.toml --only coverage --out ...
    signoff run signoff/halfmoon_dpd_r12.toml --only mutants --out ...

Before the mends, the identity set in ``test=tables`` at ``SLOTS`` = 12::

    ERROR cycle 507: no output for sample 0 accepted at cycle 468
    ERROR cycle 509: m_axis_tvalid with no sample due

at ``SLOTS`` = 16::

    ERROR cycle 513: no output for sample 0 accepted at cycle 474
    ERROR cycle 517: m_axis_tvalid with no sample due

and at 16 in the other nine tests::

    %Error: dpd_coef_mac.v:110: Assertion failed in halfmoon_dpd_tb.dut.u_mac: 'assert' failed.

``s_axis_tready`` at L + 1 (``test=reset_held_stream``, round 12, one edge)::

    ERROR cycle 2200: s_axis_tready high at cycle 2200, L + 1 of the core reset sampled low at cycle 2199
    ERROR cycle 2245: output of sample 204 came 39 clocks after TVALID first rose at cycle 2206, expected 41
    ERROR cycle 2291: round 12: 0 samples held through rst_n, expected 1

The same line is the first error of ``model``, ``core_reset``, ``axi_reset``
and ``reset_phase``, at resets that came while the core waited for its first
sample with ``s_axis_tready`` high. ``CORE_RESET`` in operation (``test=axi_reset``)::

    L = La - 5, H = La, aresetn low from La = cycle 7264 for 1 aclk edges: STATUS 00000000, CORE_RESET expected 1
    ERROR cycle 7276: STATUS 00000000: expected core reset flag 1

and at power-up (``core_first``)::

    four-state: 18080 ps read 0x008 = 0x00000000, response 00
    four-state: FAIL STATUS after power-up 0x00000000 with response 00, expected 0x00000200 and OKAY

After the mends every run passes. ``test=tables`` at 12 and 16 prints
``identity set: 72 outputs checked, 24 of them measured from the first cycle
of TVALID``, ``test=workload`` prints ``FIGURE latency_cycles 39`` and
``FIGURE cycles_per_sample 6.000`` at both, and ``test=reset_held_stream``
prints ``181 outputs checked from the first cycle of TVALID, 17 samples held
through rst_n, 6 of them presented at a frame start at L + 1``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Before
     - After
   * - ``SLOTS`` = 12, identity set, one sample in 12 clocks
     - result at A + 41
     - A + 39, 10 of 10 runs pass
   * - ``SLOTS`` = 16, the same
     - A + 43, assertion at full rate
     - A + 39, 10 of 10 runs pass
   * - ``rst_n`` low 1 to 5 edges, frame start at L + 1
     - handshake at L + 1, sample lost
     - accepted at H + 2 in 5 of 5
   * - ``CORE_RESET``, L = La - 5 or La - 4, H = La or La + 1
     - 0 in 16 of 16
     - 1 in 16
   * - ``CORE_RESET``, L = La - 3 or La - 2, every H
     - 0 in 28 of 28
     - 1 in 28
   * - ``CORE_RESET``, L = La - 1 or La
     - 1 in 12 of 12
     - 1 in 12
   * - ``CORE_RESET``, L up to La - 4, H up to La - 1
     - 0 in 28 of 28
     - 0 in 28
   * - Power-up, ``rst_n`` released first
     - ``STATUS`` 0x0
     - 0x200
   * - Power-up, ``aresetn`` released first
     - 0x200
     - 0x200

Of the three offsets that the defect report gives with H = La + 1, only
L = La - 2 read 0 before the mend. L = La - 1 and L = La read 1 before and
after, because the notice first reaches the AXI side after La. Power-up
with ``aresetn`` released first passes before the mend as well.

Sign-off on the mended RTL: ``design`` passed 14 of 14 (no parameter
override, since the default build leaves ``dut`` as it was), ``bench`` 12 of
12 runs in 1.18 s of simulation, ``coverage`` 99.52% of lines and 99.32% of
branches, and ``mutants`` caught 29 of 30 and 19 of 20 in control logic. The
survivors were ``prefetch_clear`` stuck at 0 in ``rtl/dpd_delay_history.v``
line 130 and ``decode_copy`` stuck at 1 in ``rtl/dpd_slot_sequencer.v`` line
303. ``checks/bench_slots.sh`` took 3 min 12 s on four cores: builds of 72 s
at 12 and 104 s at 16, without C++ optimization, and runs of 5 s and 9 s.

Not run
=======

* ``SLOTS`` = 10 and 14, and the ``model`` and ``lines`` tests at 12 and 16.
* Gate-level runs. The netlists of release 1.2 come from the RTL before
  these mends, so they fail the new cases until the block is built again.
* Power-up with other start values of the two reset registers.
