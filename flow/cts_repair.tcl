# SRAM clocks, aclk padding and timing repair after the tree

set ::clock_tree_built 1
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

# Scan chains by leaf, before hold repair sees the links
source flow/scan_restitch.tcl

# SRAM clocks onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the net one level above the leaf whose
# driver is nearest, among the leaves that the pin's own clock net feeds through buffers to flip-flops. Nets
# that feed clock gates lie early in the tree and are passed over. A leaf already drives about 30 clock pins,
# and hanging the macro on it made the SRAM the latest sink of the tree (357 ps against a register mean of
# 319 ps), while its own buffer clocks it close to the registers around it.
# Where the pin has a clock gate of its own (flow/cts_prepare.tcl), the gate drives the buffer and stands beside
# it, and the gate's clock pin takes the buffer's place on the tree. The gate adds its own delay, so a gated pin
# that ends later than the registers' mean is moved one level up the tree where that brings it nearer the mean.
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_buffer_count 0
set sram_gated {}
foreach {iterm root sram_pin} $::sram_clock_pins {
    set pending [list $root]
    set best ""
    set best_distance 0
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set master [[$load getInst] getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]

    # The buffer stands just outside the macro's pin edge, and the legalizer finds it a site. A clock gate
    # stands just beyond the buffer.
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffer_count]
    set buffered [odb::dbNet_create $block sram_clock_$sram_buffer_count]
    $buffered setSigType CLOCK
    set gated [expr {$iterm ne $sram_pin}]
    if {$gated} {
        set gate [$iterm getInst]
        set gate_net [$sram_pin getNet]
        $sram_pin disconnect
        [$buffer findITerm A] connect $gate_net
        $iterm connect $parent
    } else {
        [$buffer findITerm A] connect $parent
    }
    [$buffer findITerm Y] connect $buffered
    $sram_pin connect $buffered
    set macro_box [[$sram_pin getInst] getBBox]
    set gap [ord::microns_to_dbu 3.0]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    if {$west} {
        set buffer_x [expr {[$macro_box xMin] - $gap - [$sram_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    if {$gated} {
        set gate_width [[$gate getMaster] getWidth]
        if {$west} {
            set gate_x [expr {$buffer_x - $gap - $gate_width}]
        } else {
            set gate_x [expr {$buffer_x + [$sram_buffer_master getWidth] + $gap}]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
        lappend sram_gated $iterm $sram_pin $parent
    }
    incr sram_buffer_count
    utl::info FLW 922 "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName] on a buffer from [$parent getName][expr {$gated ? " through its clock gate [[$iterm getInst] getName]" : ""}]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the slow corner of one SRAM clock pin, in ps
proc sram_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
        utl::error FLW 926 "no clk arrival at the slow corner on [sta::get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}
foreach {gate_pin sram_pin parent} $sram_gated {
    set mean [mean_clock_arrival clk slow]
    set arrival [sram_arrival $sram_pin]
    set above [[[$parent getFirstOutput] getInst] findITerm A]
    set moved 0
    if {$arrival > $mean && $above ne "NULL" && [$above getNet] ne "NULL"} {
        $gate_pin disconnect
        $gate_pin connect [$above getNet]
        estimate_parasitics -placement
        set higher [sram_arrival $sram_pin]
        if {abs($higher - $mean) < abs($arrival - $mean)} {
            set moved 1
        } else {
            $gate_pin disconnect
            $gate_pin connect $parent
            estimate_parasitics -placement
            set higher [sram_arrival $sram_pin]
        }
    }
    utl::info FLW 924 [format "%s/%s at %.1f ps against a register mean of %.1f ps%s" \
        [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] [sram_arrival $sram_pin] $mean \
        [expr {$moved ? [format ", its gate moved one level up from %.1f ps" $arrival] : ""}]]
}


# Root buffer of clk
# The port's driving cell would otherwise drive the wire from the north edge to the tree's first buffer, which
# costs about 60 ps of insertion delay. A strong buffer at the pin takes that wire.
set clk_root [[$block findBTerm clk] getNet]
lassign [[lindex [$clk_root getBTerms] 0] getFirstPinLocation] found port_x port_y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$clk_root getName] -buffer_name clk_root_buffer \
    -net_name clk_root -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
estimate_parasitics -placement

# aclk root padding
# aclk has few registers, so its tree is far shorter than the one of clk. Buffers at its root bring its mean
# arrival up to that of clk, because the two clocks time paths against each other.
set aclk_root [[$block findBTerm aclk] getNet]
lassign [[lindex [$aclk_root getBTerms] 0] getFirstPinLocation] found port_x port_y
for {set i 0} {$i < 40} {incr i} {
    set clk_mean [mean_clock_arrival clk slow]
    set aclk_mean [mean_clock_arrival aclk slow]
    if {$aclk_mean > $clk_mean - 10} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$aclk_root getName] \
        -buffer_name aclk_pad_$i -net_name aclk_pad_$i \
        -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
    estimate_parasitics -placement
}
utl::info FLW 923 [format "mean clock arrival at slow: clk %.1f ps, aclk %.1f ps, after %d pad buffers" \
    [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow] $i]

# Port budgets against the tree
source $::env(HALFMOON_SDC)
estimate_parasitics -placement

# Slew and capacitance with room for routing
# On 6a48255, 39 data pins were over the 0.32 ns Liberty slew limit at SS once routed, with 0.362 ns the worst,
# although placement estimates had met it: routed wires are longer than the estimate. Repair after the tree
# keeps 20% in hand.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper

# scan_en root padding
# scan_en reaches every scan flop and clock gate within a short tree, and with the port budget counted from the
# register mean, hold at FF reached -5.9 ps at the SE pins of the latest registers after the tree of 8c1dc7d.
# Setup has over 3 ns to spare, so buffers at the port delay the whole tree at once, where hold repair would
# add a buffer at each late pin.
proc scan_enable_hold {} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 928 "no hold path from scan_en"
    }
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
lassign [[lindex [$scan_enable_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set scan_enable_before [scan_enable_hold]
for {set i 0} {$i < 10} {incr i} {
    if {[scan_enable_hold] >= $::env(HOLD_SLACK_MARGIN)} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm scan_en] getNet] getName] \
        -buffer_name scan_enable_pad_$i -net_name scan_enable_pad_$i \
        -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
    estimate_parasitics -placement
}
utl::info FLW 929 [format "hold from scan_en %.1f ps before, %.1f ps after %d pad buffers" \
    $scan_enable_before [scan_enable_hold] $i]

# Setup with room for routing
# The same run met setup here with no margin, read -77 ps at global routing and -31.3 ps once routed and
# extracted. Repair keeps 25 ps in hand; the threshold-swap ECO on the routed database takes the rest.
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper -setup

# Hold, with the margin that each kind of path needs
# A scan link runs from one scan flop's QN to the next one's SI. On release 1.0 the hold slack at FF of a link
# within one clock leaf fell by up to 14.7 ps from this stage to the final block, 7.0 ps at the 1% point, and of
# a link between two leaves by up to 23.5 ps, 15.3 ps at the 1% point; other paths need the flow's margin
# (runs/hold_buffers.rst). Links within a leaf are repaired to 0 ps here, links between leaves to 15 ps, and every
# other path to the flow's HOLD_SLACK_MARGIN. The few links that still lose more than that are repaired on the
# routed block, where their slack is known (flow/hold_eco.tcl). The passes run from the widest margin down, each
# with the paths of the narrower ones set aside.
set same_leaf {}
set other_leaf {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$si_net eq "NULL" ? "NULL" : [$si_net getFirstOutput]}]
    set name "[$inst getName]/SI"
    if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]
            && [[[$driver getInst] findITerm CLK] getNet] eq $clock_net} {
        lappend same_leaf [sta::find_pin $name]
    } else {
        lappend other_leaf [sta::find_pin $name]
    }
}
set scan_hold_margin_same_leaf 0
set scan_hold_margin_other_leaf 15
utl::info FLW 925 "scan inputs: [llength $same_leaf] on links within a leaf, [llength $other_leaf] on others"
proc report_hold {label} {
    utl::info FLW 927 [format "%s: hold WNS %.1f ps TNS %.1f ps, setup WNS %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
report_hold "before hold repair"
set_false_path -hold -to [concat $same_leaf $other_leaf]
repair_timing_helper -hold
unset_path_exceptions -hold -to [concat $same_leaf $other_leaf]
set_false_path -hold -to $same_leaf
set ::env(HOLD_SLACK_MARGIN) $scan_hold_margin_other_leaf
repair_timing_helper -hold
unset_path_exceptions -hold -to $same_leaf
set ::env(HOLD_SLACK_MARGIN) $scan_hold_margin_same_leaf
repair_timing_helper -hold
report_hold "after hold repair"
detailed_placement
check_placement -verbose
