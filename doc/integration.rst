========================
Halfmoon-DPD integration
========================

Halfmoon-DPD is hardened as one flat ASAP7 macro, and the chip places eight
instances side by side in a row, one per transmit path. Samples come in at
the north edge from crest-factor reduction and leave at the south edge toward
the DAC interface. The capture bus enters each instance at its west edge and
leaves at its east edge on the same tracks, so abutted instances connect with
no routing between them. The ports and registers are specified in
*Halfmoon-DPD ports and registers*.

The clock tree figures, the models' clock arcs, the abutment margins and the
power are from the release run of 1.2 at ``dfbc06e``
(``runs/release_dfbc06e.rst``), whose views and checks ran again at
``4da6474`` on the same database and signed off
(``runs/release_dfbc06e_views.rst``); the models' figures are from those
views. The figures of the clock allowance
are from the release run of 1.1 at ``10bf9dd`` (the ECO's database,
written into the views by ``make views``); the build of ``62d8229`` gave the
same figures. The others are from the
release run of 1.0 at ``47d7294`` (``make signoff`` from an empty build
folder, which ended in SIGNOFF PASS), read from its LEF, Liberty models,
constraints, own checks and sign-off output, unless another run is named;
the ECO keeps the outline, pins, pin order, clock tree and placement of 1.0
(sign-off's ``frozen`` check). The views stand in ``build/views`` after ``make views``. The
LEF is the authority on sizes and pin positions.

From release 1.1 to 1.2
=======================

Release 1.2 is the block rebuilt from synthesis for power and area, with the
function, pins, pin order, outline, supply pins and clock allowance of 1.1.
Its RTL differs from 1.1's in the SRAM clock gates (specification,
Clocking, SRAM clock gating), which change no port and no register value,
and in three mends that change what the ports show: ``s_axis_tready`` is low
from L + 1 of a core reset, ``CORE_RESET`` is kept through a power-up in
either order and across ``aresetn`` (*Halfmoon-DPD ports and registers*,
Resets), and the MAC keeps the latency of 39 at every ``SLOTS`` (the block is
built at 8). The shift mode's hand-off SDC now times ``scan_en``.
Sign-off's ``frozen`` check compares the pins, the pin order and the outline
of 1.2's final database with a DEF of 1.1's final database
(``flow/frozen_start/halfmoon_dpd_1.1.def``).

A chip team that moves from 1.1 to 1.2 takes every view again: the GDS, the
netlist and the SPEF are new, and so are the six Liberty models, whose port
timing and clock arcs follow the new placement and clock tree (Clocks, Timing
models), and the hand-off SDC of each mode, whose port budgets name registers
of the new netlist. With them the chip's timing, its power and IR budget for
the row (Power), its LVS and DRC merge, and its scan patterns, whose chain
order is that of the new ``scan_chains.txt`` (Scan), are run again. The row's
floorplan, the pin connections, the capture bus abutment, the supply grid's
landing on the M9 straps and the clock allowance stay as they were for 1.1.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline (LEF ``SIZE``), width by height
     - 216.27 by 144.18 um, origin at the south-west corner
   * - Core
     - 1.08 um inside the outline on every side, 214.11 by 142.02 um
   * - Utilization at the floorplan
     - 53.59% of the core for the netlist at the RTL freeze, from which the
       outline was sized; 52.64% for the netlist of 1.2
       (``make check-utilization``)
   * - Row of eight, abutted
     - 1,730.16 by 144.18 um, instance pitch 216.27 um
   * - Signal layers used
     - M2 to M7, nothing above M7 (``signoff`` routing)
   * - Power layers
     - M1 and M2 rails, straps on M5, M6, M8 and M9, supply pins on M9

Each signal pin is a stub 0.2 um long from the outline and one track wide
(0.024 um). North and south pins are on M5, west and east pins on M4.
Positions below are pin centres in the block's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 55

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``cap_in_data[127:0]``, ``cap_in_valid``
     - west
     - M4
     - x = 0, ``cap_in_data[i]`` at y = 106.38 + 0.24 i (106.38 to 136.86),
       ``cap_in_valid`` at y = 137.10
   * - ``cap_out_data[127:0]``, ``cap_out_valid``
     - east
     - M4
     - x = 216.27, each at exactly the y of its ``cap_in`` twin
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - north
     - M5
     - x = 77.48 (``tdata[0]``) to 84.16 (``tdata[31]``), then 84.35 and 84.54
   * - ``rst_n``, ``aresetn``, ``aclk``, ``clk``
     - north
     - M5
     - x = 85.36, 85.74, 86.12 and 86.51
   * - ``s_axi_*``
     - north
     - M5
     - x = 136.91 to 160.76, channels AW, W, B, AR and R from west to east
   * - ``scan_en``
     - south
     - M5
     - x = 103.98
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``
     - south
     - M5
     - x = 104.94 (``tdata[0]``) to 111.71 (``tdata[31]``), then 112.04
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - pairs at x = 14.46 and 14.84, 41.20 and 41.39, 67.98 and 68.17, 94.72
       and 94.91, 121.50 and 121.69, 148.33 and 148.52, 175.02 and 175.21,
       201.76 and 201.95 for i = 0 to 7
   * - ``VDD``, ``VSS``
     - whole area
     - M9
     - see Power

With the instances at a pitch of 216.27 um, the east stub of each
``cap_out`` pin meets the west stub of its neighbour's ``cap_in`` pin on the
shared edge, on the same M4 track. The first instance's ``cap_in`` pins face
the capture subsystem and the last instance's ``cap_out`` pins face the
adaptation engine. The bus passes two register stages in each instance, so it
takes 16 ``clk`` cycles across the row.

Blockages
=========

The LEF has one obstruction per layer, each the whole outline (0, 0 to
216.27, 144.18 um), on M1 to M9 and on the six threshold implant layers
(``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN``, ``SLVTP``). It is
written by ``write_abstract_lef -bloat_occupied_layers``. The chip therefore
routes nothing over the row on M1 to M9 and reaches each signal pin from
outside the outline on the pin's own layer.

Power
=====

The supply pins are the block's M9 straps. They run north to south, 1.6 um
wide, from y = 1.071 to y = 143.109, so they stop 1.07 um short of the north
and south edges.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Net
     - Straps
     - West edge of strap k (um)
   * - ``VDD``
     - 20
     - x = 2.276 + 10.88 k, k = 0 to 19 (the last at 208.996)
   * - ``VSS``
     - 19
     - x = 7.716 + 10.88 k, k = 0 to 18 (5.44 um east of each ``VDD``
       strap)

The pitch is 10.88 um. The block has no supply pin on any other layer, and
M9 is blocked over the outline outside these pins, so the chip's grid must
land on the straps from the layer above M9 (``Pad``, through ``V9``).
The instance pitch of 216.27 um is not a multiple of 10.88 um, so the straps
of neighbouring instances are not on one continuous pitch. Instance n of the
row has its straps at n x 216.27 um plus the offsets above. A chip grid whose
straps cross the row east to west meets every strap of every instance
wherever it lies.

The block's static IR drop, with 3 mW in each of its five SRAMs, reads 0.58%
on ``VDD`` and 0.32% on ``VSS`` from its M9 pins in release 1.2 (``signoff``
ir), against
2% per rail. The drop of the chip's grid up to those pins adds to it, so the
chip's budget for the row must leave 2% for the block and hold its own drop
within the rest. The block draws 53.6 mW at TT in the sustained workload in
release 1.2, against 75.8 mW in 1.1 (``signoff`` power, ``runs/r12_compare.rst``).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk``
     - 1105.92 MHz
     - 904 ps
     - chip clock tree
   * - ``aclk``
     - 552.96 MHz
     - 1808 ps
     - ``clk`` divided by two outside the block, its rising edges on rising
       edges of ``clk``

In scan shift both clocks run at 100 MHz with their rising edges together,
so ``aclk`` is not divided in that mode.

The block's own trees are held to an insertion delay of 350 ps and a skew of
80 ps. ``make check-clock-tree`` and ``make check-clock-tree-fast`` measure
them on the final database with its extracted parasitics, from the clock
pin to every register and SRAM clock pin, with the functional constraints'
derates and their ``BUFx2_ASAP7_75t_L`` driver on the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 12 12 12 26

   * - Clock
     - Corner
     - Insertion, latest (ps)
     - Mean (ps)
     - Earliest (ps)
     - Skew (ps)
     - Sinks, tree buffers
   * - ``clk``
     - SS
     - 332.5
     - 298.3
     - 274.8
     - 57.7
     - 6,157 (8 SRAM pins), 479
   * - ``aclk``
     - SS
     - 331.3
     - 323.6
     - 320.8
     - 10.5
     - 170, 34
   * - ``clk``
     - FF
     - 215.5
     - 193.3
     - 178.1
     - 37.4
     - 6,157 (8 SRAM pins), 479
   * - ``aclk``
     - FF
     - 190.7
     - 184.1
     - 181.0
     - 9.8
     - 170, 34

These are the figures of the final database in the release run of 1.2 at
``dfbc06e``. Release 1.1 read 331.3 ps of insertion delay and 40.0 ps of skew
for ``clk`` at SS. The skew of 1.2 is wider because the SRAM clock pins, each
now behind its clock gate, arrive off the registers' mean (at ``8c1dc7d``, 7
to 14 ps before it for the set store and history banks 0 and 1 and 17 ps
after it for history bank 2, at SS), where 1.1's came within about 5 ps
(``runs/r12_attempts.rst``).

The chip's timing sees the insertion delay through the Liberty models, whose
clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
They are written without the driver on the clock pin, since the chip's own
tree drives it, and they read lower than the check above. The rest of the
difference was not traced. The table gives the arcs of the models of the
release run of 1.2 at ``dfbc06e``, as ``checks/clock_tree_arcs.py`` reads
them from the models (``python3 checks/clock_tree_arcs.py build/views
OUT.rst`` writes this table). They differ from 1.1's, so a chip that
balanced its tree on 1.1's models balances it again on these.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Model
     - Clock
     - Min, rise (ps)
     - Max, rise (ps)
     - Min, fall (ps)
     - Max, fall (ps)
   * - SS
     - ``clk``
     - 201.3
     - 266.3
     - 217.6
     - 288.2
   * - SS
     - ``aclk``
     - 248.9
     - 268.9
     - 282.1
     - 301.8
   * - TT
     - ``clk``
     - 161.2
     - 205.2
     - 170.4
     - 217.6
   * - TT
     - ``aclk``
     - 184.2
     - 200.7
     - 197.7
     - 214.2
   * - FF
     - ``clk``
     - 138.3
     - 182.7
     - 143.4
     - 192.7
   * - FF
     - ``aclk``
     - 146.9
     - 161.1
     - 152.3
     - 167.2

Every instance is the same layout and brings the same insertion delay, so the
chip balances the row by delivering ``clk`` to all eight ``clk`` pins at one
arrival time, with no tuning per instance. The chip's tree must give each
instance the following.

* Neighbouring ``clk`` pins within the margins of the abutment check below.
  It times the two instances with their clock pins on one net, so skew
  between them comes out of its slack. The east instance's ``clk`` may be at
  most 94.6 ps later than the west one's (hold at FF) and at most 321.3 ps
  earlier (setup at SS).
* ``aclk`` within 65 ps of ``clk`` at the pins of each instance, before or
  after it: the allowance of release 1.1, derived in the specification
  (Clocking) for a divider outside the block and branches of the two clocks
  that are not shared along the row. The constraints of both modes, and the
  hand-off SDC of each mode, carry it as inter-clock uncertainty on the paths
  between the two clocks only: 92 ps for setup and 75 ps for hold, the
  allowance on top of the block's own 27 ps and 10 ps. The chip times those
  paths with these values and its own arrivals at the two pins. Release 1.0
  asked for the two pins within 3 ps instead.

  With the allowance, the worst slacks of the paths between the two clocks on
  the release run of 1.1 at ``10bf9dd`` (``make crossings``, each path's own slack, not
  the block's worst) are:

  .. list-table::
     :header-rows: 1
     :widths: 22 20 20 20 18

     * - Direction
       - Setup at SS (ps)
       - Hold at SS (ps)
       - Hold at FF (ps)
       - Setup at FF (ps)
     * - ``aclk`` to ``clk``
       - 82.1
       - 132.8
       - 6.1
       - 460.7
     * - ``clk`` to ``aclk``
       - 155.9
       - 76.5
       - 12.1
       - 254.9

  They are the functional mode's; shift mode has the same hold figures.
  ``runs/eco_clock_allowance.rst`` gives them by kind of path, before and
  after the ECO that mended the 163 hold misses of 1.0.

Port budgets
============

Delays count from the mean clock arrival at the block's registers. An input
budget is the latest arrival after the clock edge that the block accepts,
and an output budget is the time that the outside needs before the next
edge. Every minimum is 0 ps. The functional constraints put a
``BUFx2_ASAP7_75t_L`` driver on every input.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 14 12 12

   * - Ports
     - Mode
     - Clock
     - Input (ps)
     - Output (ps)
     - Load (fF)
     - Edge
   * - ``s_axis_*``
     - func
     - ``clk``
     - 360
     - 360
     - 4
     - north
   * - ``m_axis_*``
     - func
     - ``clk``
     -
     - 410
     - 4
     - south
   * - ``cap_in_*``
     - func
     - ``clk``
     - 452
     -
     - 4
     - west
   * - ``cap_out_*``
     - func
     - ``clk``
     -
     - 452
     - 4
     - east
   * - ``s_axi_*``
     - func
     - ``aclk``
     - 990
     - 990
     - 10
     - north
   * - ``rst_n``
     - func
     - ``clk``
     - 452
     -
     - 10
     - north
   * - ``aresetn``
     - func
     - ``aclk``
     - 990
     -
     - 10
     - north
   * - ``scan_*``
     - func
     - ``clk``
     - 452
     - 452
     - 10
     - south
   * - every port
     - shift
     - either
     - 3000
     - 3000
     - 10
     -

The capture bus gets 452 ps on each side, which adds up to the 904 ps period,
so a path from one instance's ``cap_out`` register to its neighbour's
``cap_in`` register closes with no channel between them. The ``scan_*``
budgets in functional mode only keep the scan inputs timed, since
``scan_en`` is low.

Hand-off views
==============

``make views`` writes the views into ``build/views`` from the final
database, running the flow up to it where needed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``halfmoon_dpd.gds``
     - layout of the routed block
   * - ``halfmoon_dpd.lef``
     - abstract with the M9 supply pins and the obstructions above
   * - ``halfmoon_dpd_ss.lib``, ``halfmoon_dpd_tt.lib``,
       ``halfmoon_dpd_ff.lib``
     - timing models for late analysis, with ``VDD`` and ``VSS`` as
       ``pg_pin``
   * - ``halfmoon_dpd_ss_early.lib``, ``halfmoon_dpd_tt_early.lib``,
       ``halfmoon_dpd_ff_early.lib``
     - their companions for early analysis
   * - ``halfmoon_dpd.v``
     - netlist of the routed block
   * - ``halfmoon_dpd.spef``
     - parasitics, one file for every corner because the kit has one set of
       extraction rules
   * - ``halfmoon_dpd_func.sdc``, ``halfmoon_dpd_shift.sdc``
     - constraints of the functional and scan shift modes

Both SRAM cells (``fakeregfile_128x64`` and ``fakeram_256x128``) are empty in
the GDS, because the kit has no layout for either. The flow's merge allows
them by name, and the chip's GDS merge must do the same.

Timing models
=============

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Corner
     - Conditions
     - Late analysis
     - Early analysis
   * - SS
     - 0.63 V, 100 C
     - ``halfmoon_dpd_ss.lib``
     - ``halfmoon_dpd_ss_early.lib``
   * - TT
     - 0.70 V, 25 C
     - ``halfmoon_dpd_tt.lib``
     - ``halfmoon_dpd_tt_early.lib``
   * - FF
     - 0.77 V, 0 C
     - ``halfmoon_dpd_ff.lib``
     - ``halfmoon_dpd_ff_early.lib``

``flow/views/write_views.tcl`` writes each model from the final database and
its SPEF with the functional constraints, less their driving cells, and only
its own corner loaded. A Liberty arc has one delay table, and the model
writer fills a clock-to-output arc from the latest arrival. The block's
earliest clock-to-output is lower, by 16.4 to 25.9 ps at SS, 11.6 to 18.7 ps
at TT and 8.4 to 14.5 ps at FF on the views of ``b205290`` (the run record on
early clock-to-output in the Liberty models), because in early analysis the
timer loads every net with the low end of each cell pin's capacitance range.
The early companion is the same model with the clock-to-output arcs of an
early session in their place. Where more than one register reaches an output,
the latest arrival is the slowest register's, so the early session moves
each of its clock-to-output tables by the earliest arrival less the latest.
In this block that is ``s_axis_tready`` alone, reached by the sequencer's
ready register and the core reset register, whose early arcs move by 163.5
and 170.0 ps at SS, 125.2 and 129.5 ps at TT and 103.3 and 105.0 ps at FF
(rise and fall); every other table moves by less than 1 ps. Its library is named
``halfmoon_dpd_<corner>_early`` and its cell ``halfmoon_dpd``, and every
other arc is the same.

The chip's timing must read the model for late analysis and the companion for
early analysis of the same corner. In OpenSTA::

  read_liberty -max build/views/halfmoon_dpd_ff.lib
  read_liberty -min build/views/halfmoon_dpd_ff_early.lib

Read alone, the model makes every hold check behind a registered output of
the block optimistic by that much. ``make check-models`` holds all 874 port
arcs of each pair to within 10 ps of the routed block's own timing. On the
views of 1.2 the worst arc is 1.6 ps off at SS and 1.5 ps at TT and FF
(``s_axi_bresp[1]``, clock-to-output), and the early clock-to-output of
``s_axis_tready`` 1.4 ps at SS.

Hand-off constraints
====================

``build/views`` holds one constraint file per mode, ``halfmoon_dpd_func.sdc``
and ``halfmoon_dpd_shift.sdc``, in ps and fF. ``make views`` writes them with
OpenSTA's ``write_sdc`` from the block's own constraints on the routed
database, so they source nothing and use no variables. Each creates both
clocks on their pins and sets the uncertainty (27 ps setup, 10 ps hold), the
5% derates, the 10% derate on the SRAMs, the drivers and loads and the port
budgets above. ``scan_en`` is held at 0 in the functional mode. In the shift
mode it is timed as an input with the scan budgets of 3.0 ns, to every scan
flop's ``SE`` pin, every clock gate's test enable and the gate at each chain
output, since a tester changes it between the last shift edge and the capture
edge.

The port budgets count from the clock arrival at one register's clock pin
(``-reference_pin``), the register nearest the mean clock arrival at SS, TT
and FF together. Each file's header names the two pins and the arrivals they
were chosen from. The budgets therefore move with the tree of the routed
block, and a new layout needs new files.

We read a file with the hand-off netlist and SPEF and one corner's libraries
(``read_verilog``, ``link_design``, ``read_sdc``, ``read_spef``), with
recovery, removal and clock-gating checks enabled. The kit's clock gates make
their falling output edge conditional on ``ENA`` or ``SE``, and with ``SE`` or
``ENA`` held at 1 by case analysis OpenSTA passes no clock through them. No
mode holds them at 1 now, but the check still reads the sequential libraries
from copies with the condition ``(ENA) + (!ENA * SE)`` removed from the gate's
``combinational_fall`` arc, which every mode of the block meets. ``checks/handoff_constraints.sh``
(``make check-handoff-constraints``, the last step of ``make signoff``) does
exactly this in a plain OpenSTA session that reads nothing outside
``build/views`` and the kit. It fails on any command other than plain SDC, on
any object that matches nothing, on an unconstrained endpoint, and when a
worst setup or hold slack of a mode and corner differs from the sign-off
run's by more than 1 ps.

Abutment check
==============

``make check-abutment`` builds a two-instance top from the SS and then the FF
model pair. The west instance's ``cap_out`` pins drive the east instance's
``cap_in`` pins directly, and both clock pins sit on one net, so each
instance brings only the insertion delay of its model. The check times setup
and hold into each of the 129 capture bits with the block's period,
uncertainty and derates, and fails on any negative slack or on a bit with no
path from the west instance.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - SS
     - 321.3 (``east/cap_in_data[38]``)
     - 213.4 (``east/cap_in_data[1]``)
   * - FF
     - 570.0 (``east/cap_in_data[83]``)
     - 94.6 (``east/cap_in_data[1]``)

Both corners pass over all 129 bits.

Resets
======

``rst_n`` resets the core side and ``aresetn`` the AXI4-Lite side. Both are
active low and synchronous to their own clock, and each is registered once
next to its pin. They are timed as ordinary inputs with the budgets above, so
there is no recovery or removal check, and both the assertion and the release
must meet the budget against their own clock. Either reset may be asserted
alone at any time, and the other side keeps running. The capture bus has no
reset, so a reset of one instance never cuts the row.

At power-up both resets must be low for at least two edges of their own
clocks with both clocks running, because the reset registers must first load
the low level. ``aresetn`` must also be sampled low no later than the edge at
which ``rst_n`` is first sampled high, or the AXI side, not yet reset, may
take the notice of the core reset. They may be released in either order.
After scan shift every register holds scan data, so both resets must be
applied before functional use.

A reset of ``rst_n`` alone must end on the sample cadence of the instance's
source. If the source presents samples at ``clk`` edges S + 6k, ``rst_n`` must
end so that H + 2 = S + 6k, with H the first edge at which the instance
samples ``rst_n`` high. A source keeps ``s_axis_tvalid`` high through a reset
of one instance, as AXI4-Stream requires, and the instance accepts the held
sample at H + 2, where frame 0 starts. Only if H + 2 falls on the source's
cadence is every later sample accepted in the first cycle of its
``s_axis_tvalid`` and out 39 clocks later, as on the other seven instances. A
release at any other phase delays every later sample by a fixed w = (H + 2 -
S) mod 6 clocks until the next core reset. The reset control therefore needs
each instance's source phase (a count modulo 6 on ``clk``) and must time the
release in the ``clk`` domain, within the ``rst_n`` input budget. Results in
flight at the reset are lost. ``s_axis_tready`` is low from L + 1, the edge
after ``rst_n`` is first sampled low, so the source keeps a sample that it
presents there. The bench run ``reset_held_stream`` holds the rule
(*Halfmoon-DPD ports and registers*, Sample stream).

Scan
====

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high at 100 MHz on both clocks.
``scan_out`` is gated by ``scan_en``, so it is low in functional mode. The
chains are stitched by location after global placement, and once the clock
tree is built each chain visits the flops of one clock leaf in a row, which
keeps the skew off nearly every scan link. In the release run
they hold 789 or 790 flops each (6,315 in all), and the scan shift
simulation passed 256 bits through each chain of the final netlist. Chains
0 to 3 and 7 hold only ``clk`` flops. Chains 4, 5 and 6 end with the 170
``aclk`` flops (1, 120 and 49 of them), after a lockup latch in each chain.
The chains are
listed in ``scan_chains.txt`` beside the placed database. While ``scan_en``
is high the SRAM enables are held off, so their contents survive a shift,
and every output port, the capture bus included, carries scan data.

Estimates
=========

Both SRAMs have only a typical timing view in the kit. Every SRAM arc carries
a 10% derate at every corner instead, so these figures are estimates:

* the setup and hold slack of every path into or out of an SRAM, at every
  corner, in the block's sign-off and in the models' arcs that such a path
  sets,
* the clock arrival at the eight SRAM clock pins, which load the tree with the
  typical view's pin capacitance,
* the block's power of 75.8 mW, which takes the SRAMs' figures from that view.

The IR drop assumes 3 mW in each SRAM, as the specification does, rather than
a figure from the SRAM view.
