# Slew and capacitance repair on global-route parasitics
# The placement estimate runs short of the routed wires: after the tree's repair with 20% slew margin found two
# nets over, global routing of 47242be read 25 pins over the Liberty limit at SS, and the routed block of
# 6a48255 had 39. Repair here sees the routes. Setup is left to the threshold-swap ECO on the routed database,
# since repair_timing at this stage took 20 minutes for 2 ps at a9bd445.

utl::info FLW 930 "slew violations at global routing before repair: [sta::max_slew_violation_count]"
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Legalize the new buffers and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 931 "slew violations at global routing after repair: [sta::max_slew_violation_count]"

# Leaf clock nets on the clock layers
# The global router keeps the clock layers (M4 to M7, flow/global_route_layers.tcl) only for clock nets without
# register clock pins; a leaf net gets the signal layers, and M2 and M3 (46 and 36 ohm per um) are the cheapest
# for it. On the release run of c4099ed the gated trees' leaves ran 30 to 70 um there and reached 79.6 ps of
# clock slew at TT against 60 (runs/clock_eco.rst). The leaves are routed again here with the signal layers
# narrowed to M4 to M7 for that pass alone. The incremental router takes up only a net whose pins changed, so
# each leaf gets a temporary pin, an input of a cell placed at its driver, for the pass; the cells go again
# before the database is written, and the pin adds no wire, since it lies in the driver's own routing cell.
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend leaf_nets $net
            break
        }
    }
}
set marker_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set markers {}
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    set marker [odb::dbInst_create $block $marker_master leaf_route_marker_[llength $markers]]
    $marker setLocation {*}[$driver getLocation]
    $marker setPlacementStatus PLACED
    [$marker findITerm A] connect $net
    lappend markers $marker
}
global_route -end_incremental
foreach marker $markers {
    [$marker findITerm A] disconnect
    odb::dbInst_destroy $marker
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
utl::info FLW 932 "[llength $leaf_nets] leaf clock nets routed again on M4 to $::env(MAX_ROUTING_LAYER)"
