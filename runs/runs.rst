====
Runs
====

Every figure is from the flow's own reports at the slow corner (setup) unless
the column says otherwise. WNS and TNS are in ps. Area is the flow's design
area, standard cells and macros, with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``80a0062``
     - synthesis
     - -375 (synthesis estimate)
     - not kept
     - not run
     - not run
     - not run
     - 14,262.6 standard cells
     - ``trial_synthesis.rst``
   * - ``b5b9252``
     - placement (``repair_design``)
     - -423.1
     - -133,256
     - not run
     - not run
     - not run
     - 13,918 (58%)
     - ``placement_ripple_adders.rst``
   * - ``9cfe858``
     - detailed placement
     - -92.5
     - -21,670
     - not run
     - not run
     - not run
     - 16,153 (56%)
     - ``placement_registered_products.rst``
   * - ``9cfe858``
     - clock tree (repair), global route started and stopped
     - -85.2
     - -21,335
     - +20 (after 11,852 hold buffers, estimated)
     - 0 (global route)
     - not run
     - about 17,000 (+5.6% in repair)
     - ``clock_tree_gated_branches.rst``
   * - ``a9bd445``
     - detailed placement
     - -101.3
     - -7,724
     - not run
     - not run
     - not run
     - see the record
     - ``clock_tree_fewer_gates.rst``
   * - ``a9bd445``
     - clock tree (repair)
     - -9.1 (propagated, estimated)
     - not kept
     - -9.4 at FF (estimated)
     - not run
     - not run
     - +4.2% in repair
     - ``clock_tree_fewer_gates.rst``
   * - ``a9bd445``
     - global route, repair stopped
     - -41 to -43 (global route)
     - -21,940
     - not read
     - 0
     - not run
     - not read
     - this table (repair over all endpoints, 20 minutes)
   * - ``a9bd445``, route as at ``e698a3f``
     - detailed routing, first pass, not finished
     - not read
     - not read
     - not read
     - 0
     - 23,567 after the first pass (about 35 minutes), second pass running
     - not read
     - this table
   * - ``d37e47b`` (RTL and flow of ``a9bd445``), new machine
     - clock tree (repair), global route, detailed route stopped
     - -61.2 (global route)
     - -37,308 (global route)
     - +1.9 (global route)
     - 0
     - 2,521 in the router's third pass when the run was killed
     - 17,680.6 (58.1%) at global route
     - ``routing_memory.rst``
   * - ``6a48255``
     - clock tree (repair), global route
     - -77.3 (global route)
     - -34,278 (global route)
     - -4.4 (global route)
     - 0
     - see the record
     - 17,540.9 (57.7%) at global route
     - ``clock_tree_wide_leaves.rst``, ``routing_memory.rst``
   * - ``6a48255``, routed, before the ECO
     - detailed route, fill, GDS, whole ``signoff run``
     - -31.3 (extracted)
     - -2,796 (extracted)
     - -1.1 at FF (extracted)
     - 0
     - 0 router violations; 0 DRC beyond the stock markers
     - 13,748.1 cells and 3,651.6 macros (57.7%)
     - ``routed_6a48255.rst``
   * - ``b205290`` ECO on the routed database of ``6a48255``
     - threshold-swap ECO, fill, GDS, ``signoff run`` stopped after slack, parasitics and LVS
     - -7.9 (sign-off, on a database with open nets)
     - -38
     - -12.1 at FF
     - 0
     - 1,786 nets open in LVS; not used
     - unchanged
     - ``eco_routed.rst``
   * - ``d1c45ed`` ECO on the routed database of ``6a48255``
     - threshold-swap ECO (4,583 swaps, no cell moved), fill, GDS, whole ``signoff run``
     - +5.2 (sign-off)
     - 0
     - +3.1 at FF (sign-off)
     - 0
     - 0 beyond the stock markers; LVS passes
     - unchanged
     - ``eco_threshold_swaps.rst``
   * - ``47242be``
     - clock tree (repair), global route; detailed route stopped when the machine was replaced
     - -66.2 (global route)
     - -14,291 (global route)
     - 11 endpoints under 0 (global route)
     - 0
     - not run
     - not read
     - this table
   * - ``c4099ed``, release run from an empty build folder
     - GDS, views, own checks, whole ``signoff run --record``
     - +5.3 (sign-off); -39.7 before the ECO (extracted)
     - 0
     - +3.1 at FF (sign-off)
     - 0
     - 0 router violations; DRC passes in sign-off
     - 12,656.1 cells and 3,651.6 macros at the floorplan (53.63%); 13,757.4 cells after routing (sign-off)
     - ``routed_c4099ed.rst``
   * - ``d05f901`` clock ECO on the routed database of ``c4099ed``
     - ``delaybuf_3_clk`` taken out, 32 leaf clock nets widened, detailed route again; stopped with DRT-1231 in its third pass
     - not read
     - not read
     - not read
     - not run (no global route)
     - 9,773, then 6,416 after two passes
     - unchanged
     - ``clock_eco.rst``; not used
   * - ``d48a1ad`` timing ECO with a clock pass, on the release build of ``c4099ed``
     - ECO (79 clock cells and 1,362 data cells in another threshold flavour), GDS, views, own checks, whole ``signoff run --record``
     - +5.3 (sign-off)
     - 0
     - +3.1 at FF (sign-off)
     - 0
     - 0 router violations; DRC passes in sign-off
     - 13,757.4 cells after routing (sign-off)
     - ``clock_eco.rst``; ``clk`` insertion 337.7 ps (was 363.5)
   * - tree step with a rule of double width on the 277 leaf clock nets (a branch, not merged), on the release build of ``c4099ed``
     - clock tree (repair), global route; detailed route stopped
     - not read
     - not read
     - not read
     - 0 (global route, 673,114 um)
     - not run
     - not read
     - ``leaf_clock_layers.rst``; TT clock slew estimate 177.0 ps at global routing; dropped
   * - ``558b5c7`` leaf clock nets routed again on M4 to M7, on the release build of ``c4099ed``
     - global and detailed route, ECO (1,147 cells in another threshold flavour), GDS, views, own checks, whole ``signoff run --record``
     - +5.2 (sign-off); -25.6 before the ECO (extracted)
     - 0
     - +4.0 at FF (sign-off)
     - 0 (global route, 664,273 um)
     - 0 router violations; DRC passes in sign-off
     - 13,757 cells after routing (sign-off)
     - ``leaf_clock_layers.rst``; TT clock slew 57.8 ps (was 79.6)
   * - ``4dee4c6``, release run from an empty build folder
     - ``make signoff``: GDS, views, own checks, scan shift, mutant proofs, model and abutment checks, whole ``signoff run --record``
     - +5.2 (sign-off); -25.6 before the ECO (extracted)
     - 0
     - +4.0 at FF (sign-off)
     - 0 (global route)
     - 0 router violations; DRC passes in sign-off
     - 13,757 cells after routing (sign-off)
     - ``release_4dee4c6.rst``; SIGNOFF PASS, 28 passed; same figures as ``558b5c7``
   * - detailed route of the release build of ``4dee4c6`` at 4 and 14 threads
     - detailed route (at four threads the first pass only)
     - unchanged (same routed database at 14 threads)
     - unchanged
     - unchanged
     - 0 (global route of the release run)
     - 22,504 after the first pass at 4, 8 and 14 threads; 0 at the end at 14
     - unchanged
     - ``routing_threads.rst``; 94.2 min at 14 threads against 138.8 at eight
   * - ``6a48255`` rebuilt on this machine, for the routing time
     - global route; detailed route of three passes at eight threads
     - -77.3 (global route, as on the earlier machine)
     - -34,278 (global route)
     - not read
     - 0
     - 23,269, 3,395 and 2,545 after the three passes
     - not read
     - ``routing_threads.rst``; 93.8 min for three passes, against 76 min for the whole route on the earlier machine
   * - release build of ``4dee4c6``, hold census and drift
     - probes on the tree, global-route, routed and final databases
     - unchanged
     - unchanged
     - -38.1 with the hold buffers taken out; +4.0 final
     - unchanged
     - unchanged
     - unchanged
     - ``hold_buffers.rst``; 89% of the hold buffers on scan links
   * - scan order by leaf, first order (``x1``), on the placement of ``4dee4c6``
     - clock tree stage
     - +7.6 after repair (margin 25)
     - not read
     - 7,067 hold buffers
     - not run
     - not run
     - not read
     - ``hold_buffers.rst``; chains 21.5 mm
   * - tree without latency balancing (``-no_insertion_delay``), same placement
     - tree only; a whole tree stage stopped in setup repair
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``clock_tree_delay_buffers.rst``; latest clk sink 454.8 ps, spread 186.3 ps (349.6 and 49.3 stock); dropped
   * - M2 0.5 and M3 0.4 global-route adjustments, on the tree of ``4dee4c6``
     - global route with repair and the leaf pass
     - -51.3 (global route)
     - -10,362 (global route)
     - -13.6 (global route)
     - 0
     - not run
     - unchanged
     - ``routing_convergence.rst``; M2 demand -23%, dropped for hold
   * - ``47d7294``, release 1.0
     - sign-off, from an empty build folder
     - +5.6 (sign-off); -24.4 routed before the ECO
     - 0
     - +3.0 at FF (sign-off); 7,238 hold buffers at the tree
     - 0
     - 22,110 after the first pass, 3,269 after the second, 0 at the end (89.6 min at 14 threads, 36.9 GB)
     - 13,634 cells after routing (sign-off)
     - ``release_47d7294.rst``; SIGNOFF PASS, 27 passed
   * - ``f753495`` files on the rebuilt 1.0 database, clock allowance ECO round one
     - ECO of 1.1 to its final stage
     - +5.6 (sign-off)
     - 0
     - -2.14 at FF, 5 endpoints between the clocks (sign-off); 277 hold buffers by the resizer's count
     - 0
     - 858, 196, 188, 0 (ECO session 21 min at 14 threads)
     - 369 cells added by the script's count
     - ``eco_clock_allowance.rst``; SIGNOFF FAIL on slack, frozen passed
   * - ``62d8229``, release 1.1 build, clock allowance ECO round two
     - 1.0 from an empty build folder, the ECO, views and own checks; sign-off of the ECO outside the run
     - +5.565 (sign-off)
     - 0
     - +6.05 at FF with the 65 ps allowance (sign-off); 435 cells added, 841 nets rerouted
     - 0
     - 1.0: 70.0 min at 14 threads, 36.2 GB; ECO: 954, 234, 195, 0 (session 40 min)
     - 13,665 (sign-off)
     - ``release_62d8229.rst``, ``eco_clock_allowance.rst``; ECO SIGNOFF PASS, 30 passed with --release; release run stopped before its sign-off runs
   * - ``10bf9dd``, release 1.1
     - ``make signoff`` from an empty build folder: 1.0, the ECO, views, own checks, both sign-off runs
     - +5.565 (sign-off)
     - 0
     - +6.05 at FF with the 65 ps allowance (sign-off); 435 cells added, 841 nets rerouted
     - 0
     - 1.0: 64.2 min at 14 threads, 36.5 GB; ECO: 954, 234, 195, 0 (session 37.6 min)
     - 13,665 (sign-off)
     - ``release_10bf9dd.rst``; SIGNOFF PASS on both configurations, ``make`` exit 0; ECO 30 passed with --release
   * - ``8c1dc7d``, release 1.2 run
     - ``make signoff`` from an empty build folder: 1.2 from synthesis, swap and hold ECOs, views, own checks, sign-off
     - +5.272 (sign-off)
     - 0
     - +6.31 at FF with the allowance (sign-off); hold ECO added 0 cells
     - 0
     - 68.4 min at 14 threads, 36.0 GB; 22,566, 3,554, 2,765, 72, 4, 4, 0
     - 13,373 (sign-off), 116,865 cells
     - ``release_8c1dc7d.rst``, ``r12_attempts.rst``, ``r12_compare.rst``; SIGNOFF FAIL on clock slew at TT (66.9 ps against 60), every other check passed
   * - ``b80fe3c`` to ``dfbc06e``, release 1.2 run
     - ``make signoff`` from an empty build folder, the clone moved forward between stages (restarts from global
       routing and from the hold ECO): 1.2 with the RTL mends, ``scan_en`` timed, the leaf clock pass and the slew
       buffer
     - +6.07 (sign-off)
     - 0
     - +4.52 at FF with the allowance (sign-off); hold ECO added 8 hold buffers and 1 slew buffer
     - 0
     - 34.8 min at 14 threads, 35.2 GB; 21,768, 3,271, 2,324, 71, 4, 4, 0
     - 13,019 (sign-off), 113,414 cells
     - ``release_dfbc06e.rst``, ``scan_enable_and_leaf_slew.rst``; every sign-off check passed with ``--release``
       once the record row was committed; ``make`` exit 2 on the utilization and model own checks
   * - ``4da6474``, release 1.2 views and checks
     - ``make signoff`` on the release build of ``dfbc06e``, the clone moved to ``4da6474``: no stage ran, the views
       were written again with the early model mend, and every check ran, the new utilization check included
     - +6.07 (sign-off)
     - 0
     - +4.52 at FF with the allowance (sign-off)
     - 0
     - no routing
     - 13,019 (sign-off), 113,414 cells
     - ``release_dfbc06e_views.rst``; ``make`` exit 0 in 46.5 min, SIGNOFF PASS 28 passed with ``--record``; models
       within 1.6 ps at every corner
