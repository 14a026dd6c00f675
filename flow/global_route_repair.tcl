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

# Leaf clock nets for the clock slew limit
# The limit is 60 ps at the register clock pins at TT. Sign-off read 66.9 ps at 8c1dc7d on one leaf whose 40
# registers span 56 um, and whose worst pin read 85.1 ps at SS here; a BUFx24 in place of its BUFx12 took it only
# to 73.1 ps, since most of that slew is the wire's. The gated trees of the set store have leaves whose BUFx16f
# stands 20 um or more beyond the end of its registers. A leaf whose worst clock pin reads over 60 ps at SS on
# the global routes is therefore split in two along its longer side where its registers span more than 40 um,
# with a second driver of the same kind on the same parent net and each driver at the middle of its half.
# Otherwise its driver moves to the middle of its registers, and a BUFx12 becomes a BUFx24. The SRAM clock
# buffers stand where the tree stage put them. Every other cell stays put, so legalizing moves only these
# drivers, and only their nets are routed again, on the clock layers.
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
proc centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
sta::set_cmd_scene [sta::find_scene slow]
sta::worst_slack_cmd max
set leaf_slew_threshold 60
set leaf_split_span [ord::microns_to_dbu 40]
set leaf_driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set over {}
set worst_before 0
foreach net $leaf_nets {
    set slew [worst_leaf_slew $net]
    set worst_before [expr {max($worst_before, $slew)}]
    set driver [[$net getFirstOutput] getInst]
    set macro 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$slew > $leaf_slew_threshold && !$macro
            && [[$driver getMaster] getName] in {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} {
        lappend over $driver $net $slew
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
set split_count 0
set upsized_count 0
set moved_count 0
foreach {driver net slew} $over {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) > $leaf_split_span && [llength $sinks] >= 4} {
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
        set half [expr {[llength $sorted] / 2}]
        set first [lrange $sorted 0 [expr {$half - 1}]]
        set second [lrange $sorted $half end]
        set buffer [odb::dbInst_create $block [$driver getMaster] leaf_split_buffer_$split_count]
        set split_net [odb::dbNet_create $block leaf_split_$split_count]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach sink $second {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $split_net
        }
        $driver setPlacementStatus PLACED
        $driver setLocation {*}[centre $first]
        $buffer setLocation {*}[centre $second]
        $buffer setPlacementStatus PLACED
        lappend leaf_nets $split_net
        utl::info FLW 933 [format "leaf %s: %.1f ps at SS over %.1f by %.1f um, split in two with %s" \
            [$net getName] $slew [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [$buffer getName]]
        incr split_count
    } else {
        set from [[$driver getMaster] getName]
        if {$from eq "BUFx12_ASAP7_75t_L"} {
            $driver swapMaster $leaf_driver_master
            incr upsized_count
        }
        $driver setPlacementStatus PLACED
        $driver setLocation {*}[centre $sinks]
        utl::info FLW 933 [format "leaf %s: %.1f ps at SS over %.1f by %.1f um, driver %s (%s) moved to the middle%s" \
            [$net getName] $slew [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [$driver getName] $from \
            [expr {$from eq "BUFx12_ASAP7_75t_L" ? " as a BUFx24" : ""}]]
        incr moved_count
    }
}
detailed_placement
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set leaf_slews {}
foreach net $leaf_nets {
    lappend leaf_slews [list [worst_leaf_slew $net] [$net getName] [[[$net getFirstOutput] getInst] getName] \
        [[[[$net getFirstOutput] getInst] getMaster] getName]]
}
set leaf_slews [lsort -real -decreasing -index 0 $leaf_slews]
foreach leaf [lrange $leaf_slews 0 4] {
    utl::info FLW 935 [format "leaf %s: %.1f ps at SS after, driver %s (%s)" [lindex $leaf 1] [lindex $leaf 0] \
        [lindex $leaf 2] [lindex $leaf 3]]
}
utl::info FLW 934 [format "%d leaves split, %d drivers moved, %d of them now BUFx24; worst clock pin slew at SS %.1f ps before, %.1f ps after" \
    $split_count $moved_count $upsized_count $worst_before [lindex $leaf_slews 0 0]]
