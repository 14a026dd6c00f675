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

# Leaf clock drivers for the clock slew limit
# The limit is 60 ps at the register clock pins at TT. Sign-off read 66.9 ps at 8c1dc7d on the pins of one leaf
# that spans 56 um, whose worst pin read 85.1 ps at SS here; with a BUFx24 as its driver it fell below 41 ps. A
# leaf whose worst clock pin reads over 60 ps at SS on the global routes gets a BUFx24 in place of its driver.
# Every other cell stays put, so legalizing moves only the new driver, and only its two nets are routed again,
# on the clock layers.
proc clock_pin_slew {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}
proc worst_leaf_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
    }
    return $worst
}
sta::set_cmd_scene [sta::find_scene slow]
sta::worst_slack_cmd max
set leaf_slew_threshold 60
set leaf_driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized {}
set worst_before 0
foreach net $leaf_nets {
    set slew [worst_leaf_slew $net]
    set worst_before [expr {max($worst_before, $slew)}]
    set driver [[$net getFirstOutput] getInst]
    if {$slew > $leaf_slew_threshold && [[$driver getMaster] getName] in {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} {
        lappend upsized $driver $net $slew
    }
}
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach {driver net slew} $upsized {
    $driver swapMaster $leaf_driver_master
    $driver setPlacementStatus PLACED
    utl::info FLW 933 [format "leaf %s: %.1f ps at SS, driver %s now BUFx24" [$net getName] $slew [$driver getName]]
}
detailed_placement
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set worst_after 0
foreach net $leaf_nets {
    set worst_after [expr {max($worst_after, [worst_leaf_slew $net])}]
}
utl::info FLW 934 [format "%d leaf drivers now BUFx24; worst clock pin slew at SS %.1f ps before, %.1f ps after" \
    [expr {[llength $upsized] / 3}] $worst_before $worst_after]
