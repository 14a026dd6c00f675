===================================================
Baseline of release 1.1 for power and area recovery
===================================================

Release 1.2 sets out to take power and area out of the block while keeping
the function, pins, outline and allowance of 1.1. This record measures where
the power and the cells of 1.1 are, so that every change of 1.2 has a figure
to be judged against. Everything here was measured on the build of the 1.1
release run at ``10bf9dd`` (the record "Release 1.1: run from an empty build
folder, 10bf9dd"): the ECO's final database ``eco1/6_final.odb`` with its
``6_final.spef``, the stages of 1.0 under ``base/`` for the scan links, and
that run's sign-off run of ``halfmoon_dpd_eco1`` for power. Nothing was built
again.

The scripts are in ``runs/r12_baseline``:

* ``cells.tcl`` lists every instance of a database with its master, area,
  whether it is on the clock network (traced from ``clk`` and ``aclk``
  through buffers, inverters and clock gates), and for each hold buffer the
  pins it ends at, the element that starts its chain and whether the chain's
  two flops share a clock leaf. It is adapted from
  ``runs/hold_census/buffers.tcl``, which matched hold buffers by their whole
  name and so missed those that the resizer put inside a unit's hierarchy.
* ``classes.py`` sorts the sign-off run's power table and ``cells.tcl``'s
  list into classes and units, and computes the SRAM clock pins' share from
  the macros' Liberty views and the pins' toggle rates.
* ``links.tcl`` finds every scan link and times it at FF, with its hold
  buffers in and, at the tree stage, with them taken out. ``links.py`` makes
  the tables and the loss of each link between stages.
* ``run.sh BUILD OUT`` runs all of it in order, one OpenROAD session at a
  time. It took 13 min here, the four timing sessions about 3 min each at
  3.3 GB.

Each of them stops with a FAIL line and a non-zero exit when an input is
missing or short. That was seen once for each: ``run.sh`` without a build,
``cells.tcl`` without its database, ``links.tcl`` without its SPEF,
``classes.py`` on a power table cut to 999 rows, and ``links.py`` on a link
table cut to 99.

Where the power is
==================

The activity is the one that ``signoff`` made for its ``power`` check. It
wrote the final database's netlist with the testbench's own SRAM models and a
clock gate model (``activity/flat.sv``, ``models.sv``), compiled it with the
testbench of ``10bf9dd`` in Verilator 5.046 without cell delays, and ran the
``workload`` case at the 0.904 ns period (3,122 samples, 11 table
activations, 19,112 ``clk`` cycles in 17,277.7 ns, ``BENCH PASS``). A counter
on every net gave each pin's toggle rate and the share of time it was high,
and ``activity/activity.tcl`` set those on every pin with
``set_power_pin_activity`` before ``power/power.tcl`` wrote the power of every
instance at TT with ``signoff``'s own extraction of the final database
(``annotated: 100 % (at least 95), of 396333 pins``). Glitch power is left
out, as the check notes.

The instance table adds up to 60.845 mW. The other 15.0 mW of ``power_mw`` is
the 3 mW that the limits give each SRAM under ``power.macro_mw`` for the IR
drop check, which ``signoff`` adds to the Liberty's figure, so it stays the
same whatever the SRAMs do (``classes.py``, mW at TT)::

    class                                        cells  internal switching  leakage    total
    SRAM clock pins (Liberty, 1.345 pJ/edge)              23.805     0.000    0.000   23.805
    SRAM, other                                      5     0.027     0.008    0.644    0.680
    SRAM, power.macro_mw share                             0.000     0.000    0.000   15.000
    clock gates (ICG)                               32     0.020     0.001    0.000    0.022
    clock tree buffers                             512     1.337     2.471    0.008    3.816
    fill and decap                              128362     0.000     0.000    0.000    0.000
    hold, SRAM input                               256     0.006     0.020    0.000    0.026
    hold, between the two clocks (ECO)             435     0.001     0.001    0.000    0.002
    hold, data input                               346     0.076     0.029    0.000    0.105
    hold, data input through logic                 458     0.010     0.006    0.000    0.016
    hold, from an input port                       542     0.109     0.051    0.000    0.160
    hold, scan input across leaves                 678     0.019     0.010    0.000    0.029
    hold, scan input from a port or buffer           9     0.000     0.000    0.000    0.000
    hold, scan input within a leaf                4949     0.295     0.125    0.000    0.420
    other logic                                  97717     6.588    10.735    0.093   17.415
    registers and lockup latches                  6318     7.883     0.681    0.020    8.584
    repair buffers, global placement              8406     1.607     4.016    0.020    5.642
    repair buffers, other                          293     0.061     0.059    0.001    0.121
    tap                                           4839     0.000     0.000    0.000    0.000
    total                                       254157    41.845    18.214    0.786   75.845
    report.json: power_mw 75.845, macro_power_mw 39.485, clock_power_mw 3.839, sequential_power_mw 8.584, combinational_power_mw 23.938
    power table 60.845 mW, with 15.0 mW of power.macro_mw 75.845 mW, against power_mw 75.845 (-0.0000)

The classes agree with the report's own groups: clock tree and clock gates
3.838 mW against ``clock_power_mw`` 3.839, registers 8.584 mW against
``sequential_power_mw``, the three SRAM lines 39.485 mW against
``macro_power_mw``, and hold buffers, repair buffers and other logic 23.936 mW
against ``combinational_power_mw`` 23.938. The 8,406 repair buffers of
global placement (named ``place*``) are the ones that its second
timing-driven repair kept, whose table in ``3_3_place_gp.log`` ends with
8,406 inserted buffers. They draw 5.64 mW, 7% of the block. The other repair
buffers are the tree stage's setup repair (``rebuffer*``, ``RSZ-0040``) and
the slew and long-wire repairs. All hold buffers together draw 0.76 mW.

Leakage is 0.79 mW, and 0.64 mW of it is in the SRAMs. By threshold flavour
of the standard cells::

    LVT     54255 cells   0.0658 mW
    RVT     59704 cells   0.0051 mW
    SLVT     6992 cells   0.0709 mW
    SRAM        5 macros  0.6445 mW

By unit, the first level of the instance name, with each SRAM's Liberty
power in its unit and the ``power.macro_mw`` share left out. Clock tree
buffers, hold buffers, repair buffers of the top level and the scan and port
buffers are at the top level::

    unit               cells  internal switching  leakage    total
    u_history           7964    18.151     0.439    0.394   18.983
    u_mac              49084     6.684     7.666    0.058   14.409
    u_product          35553     4.728     5.661    0.047   10.437
    u_set_store         4575     6.400     0.008    0.262    6.670
    (top level)         8072     2.008     3.127    0.010    5.145
    u_basis             7773     2.414     0.458    0.007    2.880
    u_capture            590     0.634     0.562    0.001    1.197
    u_sequencer         6287     0.708     0.290    0.006    1.004
    u_axil_slave        1058     0.116     0.003    0.001    0.120

SRAM clock pins and their enables
=================================

The kit's views (``fakeram_256x128.lib``, ``fakeregfile_128x64.lib``) give
each clock pin (``clk``, and ``rclk`` and ``wclk``) a ``rise_power`` and a
``fall_power`` of 1.345 at both slews, in pJ since the views' units are 1 pF
and 1 V. The charge is the same whether the port is enabled or not. Each of
the eight pins toggles 2.212e9 times a second on the workload, which is
2.976 mW a pin and 23.805 mW in all, 31% of the block. The views put no
``when`` condition on these tables. It matches the
instance table's internal power of each macro to within the 0.013 pJ that the
views charge on the edges of the other inputs.

``activity.tcl`` holds each pin's share of time high, so the enables' duty
comes from the same run. For the history ports the pulses per clock (half the
toggle rate over the clock rate) equal the duty, so each pulse is one clock
long. A set store bank's ``ce_in`` is sometimes held for more than one
clock::

    instance                             pin    pJ/edge    edges/s  clock mW enable   duty % pulses %  gated mW
    u_history/bank[0].u_ram/u_ram        rclk     1.345  2.212e+09     2.976 ren_in     9.18     9.18     0.273
    u_history/bank[0].u_ram/u_ram        wclk     1.345  2.212e+09     2.976 wen_in    16.25    16.25     0.484
    u_history/bank[1].u_ram/u_ram        rclk     1.345  2.212e+09     2.976 ren_in    16.24    16.24     0.483
    u_history/bank[1].u_ram/u_ram        wclk     1.345  2.212e+09     2.976 wen_in    16.24    16.24     0.483
    u_history/bank[2].u_ram/u_ram        rclk     1.345  2.212e+09     2.976 ren_in    16.25    16.25     0.483
    u_history/bank[2].u_ram/u_ram        wclk     1.345  2.212e+09     2.976 wen_in    16.25    16.25     0.483
    u_set_store/banks[0].u_ram/u_ram     clk      1.345  2.212e+09     2.976 ce_in      0.94     0.86     0.028
    u_set_store/banks[1].u_ram/u_ram     clk      1.345  2.212e+09     2.976 ce_in      1.13     1.04     0.034
    SRAM clock pins 23.805 mW, 2.752 mW if each were gated by its enable

The history ports are enabled in about one clock for each accepted sample
(3,122 samples in 19,112 clocks is 16.3%), and bank 0's read port in fewer,
9.2%, on this workload's tables. The set store banks are enabled in about 1%
of the clocks, for table loads and AXI writes.

If each clock pin is gated by its own port's enable, the pin sees two edges
in each enabled clock and none in the others, and its power falls to its
duty times 2.976 mW, which leaves 2.75 mW of the 23.81 mW. That estimate
assumes that the views go on charging 1.345 pJ per edge at the gated pin and
nothing per clock in which the pin stays still, that the gated design sees
the same workload activity, and that each gate costs what the block's
present ``ICGx1`` gates cost (0.42 to 1.70 uW each in the same table, so
eight add at most 0.014 mW). The buffer that now drives each macro clock pin
(``sram_clock_buffer``, 0.020 mW each) is counted at its present power. The
15 mW of ``power.macro_mw`` does not change. The estimate is therefore
21.0 mW less, or about 54.8 mW for the block on this database.

Cells and area
==============

``cells.tcl`` on ``eco1/6_final.odb`` and ``classes.py``::

    class                                        cells  area um2
    SRAM                                             5    3651.6
    clock gates (ICG)                               32       8.4
    clock tree buffers                             512     123.9
    fill and decap                              128362   11578.1
    hold, SRAM input                               256      18.7
    hold, between the two clocks (ECO)             435      31.7
    hold, data input                               346      25.2
    hold, data input through logic                 458      33.4
    hold, from an input port                       542      39.5
    hold, scan input across leaves                 678      49.4
    hold, scan input from a port or buffer           9       0.7
    hold, scan input within a leaf                4949     360.8
    other logic                                  97717    9911.4
    registers and lockup latches                  6318    2302.5
    repair buffers, global placement              8406     730.9
    repair buffers, other                          293      28.9
    tap                                           4839     141.1
    placed cells without fill, taps and SRAMs 120951, area 13665.3 um2 (with taps 13806.4); report placed_cells 120951, cell_area_um2 13665.3, macro_area_um2 3651.6

So ``placed_cells`` and ``cell_area_um2`` of the report are the cells without
fill, taps and SRAMs, exactly. A hold buffer is sorted by the pins that its
chain of hold buffers ends at, the first match in this order: a cell that the
ECO added (the 435 cells of the ECO's final database that its start, 1.0's
final database, does not hold, all of them hold buffers), a scan input (within
a leaf when the flop that starts the chain and every flop at its end hang on
the same clock buffer), a flop's data input, an SRAM input, and otherwise
logic, split by whether the chain starts at an input port.

The final database holds 7,673 hold buffers, 559.4 um2. The clock tree
stage's database ``base/4_cts.odb`` holds 7,238, the same classes and counts
less the ECO's 435, and the resizer's count at that stage was the same
(``[INFO RSZ-0032] Inserted 7238 hold buffers.``). 1.0's final database has
the same 7,238 names, so no stage after the tree added or removed one before
the ECO. 5,636 of them end at scan inputs, 410.9 um2 and 0.45 mW: 4,949 on
links within one leaf, 678 across leaves, and 9 on chains that start at a
buffer (a scan input port's or a repair buffer) rather than a flop. The
record "Hold buffers: where they went and what caused them" gave 6,533 hold
cells at this stage of ``47d7294`` with the same 5,636 at scan inputs. Its
script matched whole names and left out the 705 buffers inside the units'
hierarchy, none of which ends at a scan input.

Scan links without their hold buffers
=====================================

A scan link is traced back from each scan flop's ``SI`` through buffers
named ``hold*`` to a scan flop's ``QN``. Every database has 6,210 of them,
5,770 within one leaf and 440 across leaves. The other 105 scan inputs are
driven by a lockup latch (3), a scan input port's buffer (8) or a repair
buffer that placement put on a long link (94), and are left out.

``links.tcl`` times the worst hold path to every link's ``SI`` with
``find_timing_paths`` at the flow's fast corner (FF), with the flow's
constraints of each database. The tree stage uses placement parasitics
as ``runs/hold_census/paths.tcl`` does, and the routed databases their SPEF.
At the tree stage it then takes the link buffers out with ``remove_buffers``
(``[INFO RSZ-0026] Removed 5627 buffers.``), estimates the parasitics again
and times each link once more. Extracted parasitics can't be had for the
joined nets, so on the routed databases the slack without buffers is the
slack with them less the buffers' own delays on the path (from each buffer's
``A`` to its ``Y``), keeping the wires. Against the removal at the tree stage
that estimate is low, by a median of 1.1 ps and 6.5 ps at the 1% point,
because the flop's ``QN`` and the link's ``SI`` see other loads and slews
without the buffer::

    buffer delays subtracted, less the slack with the buffers taken out, 5141 buffered links at the tree stage: min -15.74 1% -6.47 median -1.10 99% -0.16 max 0.88 ps

So the final block's figures are given both ways: as estimated, and with
each link's estimate corrected by its own error at the tree stage. Slack in
ps at FF after the 10 ps hold uncertainty::

    tree stage, buffers in
      leaf        links     <0     <5    <10  median   worst
      same leaf    5770      0      0      0    27.7    18.5
      other leaf    440      0      0      0    26.6    20.0
    tree stage, buffers taken out
      leaf        links     <0     <5    <10  median   worst
      same leaf    5770      0      0      0    15.7    10.5
      other leaf    440    106    164    253     7.7   -25.2
    final block, buffers in
      leaf        links     <0     <5    <10  median   worst
      same leaf    5770      0      0      0    27.5    11.0
      other leaf    440      0      0      3    26.8     8.1
    final block, buffer delays subtracted
      leaf        links     <0     <5    <10  median   worst
      same leaf    5770      1      5    130    13.7    -0.1
      other leaf    440    130    205    297     5.9   -36.7
    final block, buffer delays subtracted and corrected by the tree stage's error
      leaf        links     <0     <5    <10  median   worst
      same leaf    5770      0      1     19    15.3     1.3
      other leaf    440    101    169    264     7.4   -29.0

1,069 links have no hold buffer, 4,794 one, 221 two, 97 three and 29 four.
The final block has 16 buffers more on links than the tree stage. They are
cells that the ECO added for paths between the two clocks on nets that also
carry a scan link, and their delay is subtracted like the others'.

The loss of each link, the change of its slack without buffers (buffer delays
subtracted at both stages, so that most of the estimate's error cancels)::

    loss, tree stage to final block
      leaf        links   worst    0.1%      1%  median
      same leaf    5770   -16.8   -12.1    -7.2    -0.2
      other leaf    440   -18.7   -18.7   -13.8    -0.4
    loss, threshold-swap ECO
      leaf        links   worst    0.1%      1%  median
      same leaf    5770    -9.3    -7.6    -5.8     0.0
      other leaf    440    -8.7    -8.7    -7.0     0.0
    loss, tree stage to routed block before the ECO
      leaf        links   worst    0.1%      1%  median
      same leaf    5770   -16.7   -10.4    -3.9    -0.2
      other leaf    440   -20.6   -20.6   -15.1    -0.4

The ECO of 1.0 on this build put 1,096 cells in another flavour
(``[INFO FLW-0942] 1096 cells in another threshold flavour (79 clock cells,
1013 moves for setup, 2 for hold, 2 for slew)``), 122 of them scan flops.
Sorting its loss by which flop of the link was swapped shows where the loss
comes from: a launch flop in SLVT has a shorter clock-to-output::

    loss in the threshold-swap ECO, by flop
      cause                   links   worst      1%  median  < -3 ps
      both flops swapped         26    -9.3    -9.3    -6.2       25
      capture flop swapped       94    -8.3    -8.3    -0.8        4
      launch flop swapped        95    -7.7    -7.7    -5.6       94
      neither flop swapped     5995    -7.0    -0.0     0.0       30

The 30 links that lost more than 3 ps with neither flop swapped must owe it
to the 79 clock cells that the ECO put in SLVT or to a swapped hold buffer on
the link. That was not traced further.

A link within one leaf has at least 10.5 ps at the tree stage with its
buffers out, and 99% of them lose less than 7.2 ps on the way to the final
block. On the final block none of them is under 0 and one is under 5 ps
when corrected, and one is under 0 (by 0.1 ps) as estimated. So nearly all of
the 4,949 buffers on such links are there for the tree stage's 20 ps margin
alone. The links across leaves are the ones that need repair. About a
quarter of them are under 0 at the tree stage already, and they lose up to
18.7 ps more on the way to the final block.

What 1.2 can recover
====================

The figures of this database, for the changes that release 1.2 plans. Each
rests on 1.1's placement, tree and activity, and a rebuild from synthesis
will move them.

.. list-table::
   :header-rows: 1

   * - Change
     - Power (mW)
     - Cells
     - Area (um2)
     - From
   * - Gate each SRAM clock pin by its port's enable
     - -21.0 (23.81 to 2.75, and about 0.01 for 8 gates)
     - +8
     - +2.1
     - enable duty on the workload and the views' 1.345 pJ per edge
   * - Hold buffers on scan links only where the final block needs them
     - about -0.43
     - about -5,400 (5,636 at scan inputs now, and the final block needs
       116 to 153 buffers for 0 ps and 200 to 247 for 5 ps, at the median
       14.8 ps of a link's only buffer)
     - about -393
     - slack without buffers on the final block, corrected and as estimated
   * - Buffers kept from timing-driven global placement, if they can go
     - up to -5.64
     - up to -8,406
     - up to -730.9
     - ``place`` buffers on the final block, not tried, so it is not known
       how many the block needs
   * - Faster flavours that slack does not need
     - leakage of all SLVT cells is 0.071
     - SLVT count 6,992
     - none (same outline)
     - not analysed cell by cell

Against 1.2's goals (68.0 mW, 117,000 placed cells, 13,400 um2), the SRAM
clock gates alone would bring this database to about 54.8 mW, and the
scan-link buffers alone to about 115,550 cells and 13,272 um2. Neither hold
buffers nor flavours are a power target: all hold buffers draw 0.76 mW and
all standard-cell leakage is 0.14 mW.

What was not run
================

* No RTL or gate-level simulation was run here. The enables' duty comes from
  ``signoff``'s gate-level run of the workload on the final netlist, the one
  that its power figure rests on. The RTL bench on the RTL of ``10bf9dd`` was
  not run, since the activity already holds each pin's time high.
* The power after gating is an estimate from the duties. No gated netlist was
  timed or simulated, and the enables' timing to a gate was not looked at.
* The slack without buffers on the routed databases is an estimate (buffer
  delays subtracted), with the error measured at the tree stage. Only the
  tree stage was timed with the buffers really removed, and on placement
  parasitics.
* The repair buffers and the flavours were counted, not tried. SRAM power is
  the kit's abstract Liberty view plus the limits' 3 mW each, so every SRAM
  figure here is an estimate.
* The OpenROAD sessions read the flow's settings from the working tree at the
  time (``flow/config.mk``, ``flow/layer_rc.tcl``), which match ``10bf9dd``
  for what they read.
