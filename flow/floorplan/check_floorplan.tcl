# Floorplan and scan check of a placed halfmoon_dpd database (FLOORPLAN_CHECK_DB, an .odb or a .def)

set failures 0
set checks 0

proc report {name ok detail} {
    incr ::checks
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# A check that stops with an error has failed.
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        report $name 0 "could not run: $message"
    }
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc width {box} {
    return [expr {[$box xMax] - [$box xMin]}]
}

proc height {box} {
    return [expr {[$box yMax] - [$box yMin]}]
}

proc overlap {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc centre {box axis} {
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "$name is not a metal layer"
    }
    return $number
}

# Database and limits
set script_dir [file dirname [file normalize [info script]]]
set limits_file [file join $script_dir .. .. signoff halfmoon_dpd.limits.toml]
set loaded [expr {![catch {
    set database [setting FLOORPLAN_CHECK_DB]
    if {[file extension $database] eq ".def"} {
        foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
} message]}]
if {!$loaded} {
    report database 0 "could not run: $message"
    exit 1
}
puts "Checking [setting FLOORPLAN_CHECK_DB]"

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Side of the instance box on which all its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            lappend sides west
        } elseif {[$pin xMax] == [$box xMax]} {
            lappend sides east
        } elseif {[$pin yMin] == [$box yMin]} {
            lappend sides south
        } elseif {[$pin yMax] == [$box yMax]} {
            lappend sides north
        } else {
            lappend sides inside
        }
    }
    set sides [lsort -unique $sides]
    return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

# Outline
run_check outline {
    set die_width [width $die]
    set die_height [height $die]
    set ratio [expr {double($die_width) / $die_height}]
    set die_setting [lmap value [setting DIE_AREA] {ord::microns_to_dbu $value}]
    set core_setting [lmap value [setting CORE_AREA] {ord::microns_to_dbu $value}]
    set die_actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set core_actual [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    report outline [expr {abs($ratio - 1.5) < 0.002 && $die_setting eq $die_actual && $core_setting eq $core_actual}] \
        "die [um $die_width] x [um $die_height] um, width/height [format %.4f $ratio] (3:2), DIE_AREA and CORE_AREA\
        [expr {$die_setting eq $die_actual && $core_setting eq $core_actual ? "match" : "differ from"}] the database"
}

# Utilization
# Standard cells (taps included) and macros over the core, as at sign-off.
# The outline was sized for 54% with scan flops, and global placement adds
# only taps and ties, so the placed design must still be close to it.
run_check utilization {
    set target [setting CORE_UTILIZATION_TARGET]
    set tolerance 3.0
    set area 0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / (double([width $core]) * [height $core])}]
    report utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% of the core, target %s%% within %.1f points, %d cells and %d macros" \
        $utilization $target $tolerance [llength $cells] [llength $macros]]
}

# Macros
run_check macro_count {
    set set_banks [macros_of fakeram_256x128]
    set history_banks [macros_of fakeregfile_128x64]
    report macro_count [expr {[llength $set_banks] == 2 && [llength $history_banks] == 3 && [llength $macros] == 5}] \
        "[llength $set_banks] fakeram_256x128, [llength $history_banks] fakeregfile_128x64, [llength $macros] macros in all"
}

run_check macro_legality {
    set problems {}
    set grid [$tech getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] leaves the core"
        }
        # Fins and gates run one way only, so an SRAM may be mirrored or turned
        # by 180 degrees but never by 90.
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend problems "[$inst getName] is turned to [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other ne $inst && [overlap $box [$other getBBox]]} {
                lappend problems "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    report macro_legality [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "fixed, upright or mirrored, inside the core, on the grid, no overlap"}]
}

# The set-store banks stand side by side at the north-east, flush with the
# top of the core, with their pins facing each other across one channel.
run_check set_store {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of fakeram_256x128]] west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [expr {[$east_box xMin] - [$west_box xMax]}]
    set below_top [expr {[$core yMax] - [$west_box yMax]}]
    set ok [expr {[height $west_box] > [width $west_box] && [height $east_box] > [width $east_box]
        && [pin_side $west] eq "east" && [pin_side $east] eq "west"
        && [$west_box yMin] == [$east_box yMin] && $channel >= [ord::microns_to_dbu 5.0]
        && [centre $west_box x] > [centre $core x] && $below_top <= [ord::microns_to_dbu 2.2]}]
    report set_store $ok "[$west getName] [$west getOrient] pins [pin_side $west],\
        [$east getName] [$east getOrient] pins [pin_side $east], shared channel [um $channel] um,\
        [um $below_top] um below the core top, from x [um [$west_box xMin]] to [um [$east_box xMax]]"
}

# Every macro pin on M4 lies on an M4 track, where the router reaches it.
run_check macro_pin_tracks {
    set m4 [$tech findLayer M4]
    lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
    set checked 0
    set problems {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            incr checked
            if {([centre [$iterm getBBox] y] - $origin) % $step} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    report macro_pin_tracks [expr {$checked > 0 && [llength $problems] == 0}] \
        "$checked macro pins, [llength $problems] off the M4 tracks[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# The history banks stand side by side in the middle band, under the 45 um
# north band and centred on the block, each with a pin channel of at least
# 5 um in front of its pins.
run_check history {
    set problems {}
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of fakeregfile_128x64]]
    set band_bottom [expr {[$core yMax] - [ord::microns_to_dbu 45.0]}]
    set comb_centre [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax]) / 2}]
    if {abs($comb_centre - [centre $core x]) > [ord::microns_to_dbu 10.0]} {
        lappend problems "the banks are [um [expr {$comb_centre - [centre $core x]}]] um off the centre"
    }
    set minimum [ord::microns_to_dbu 5.0]
    set channels {}
    foreach bank $banks {
        set box [$bank getBBox]
        set side [pin_side $bank]
        if {[height $box] <= [width $box]} {
            lappend problems "[$bank getName] is not upright"
        }
        if {[$box yMin] != [[[lindex $banks 0] getBBox] yMin]} {
            lappend problems "[$bank getName] is not level with the others"
        }
        if {[$box yMax] > $band_bottom} {
            lappend problems "[$bank getName] reaches into the north band"
        }
        if {$side ni {west east}} {
            lappend problems "[$bank getName] has its pins on the $side side"
            continue
        }
        # Free width in front of the pins, up to the next macro or the core edge
        set free [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $bank || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
                set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
            }
            if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
                set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
            }
        }
        lappend channels "[$bank getName] [$bank getOrient] pins $side [um $free] um"
        if {$free < $minimum} {
            lappend problems "[$bank getName] has a pin channel of [um $free] um"
        }
    }
    report history [expr {[llength $problems] == 0}] \
        "[join $channels ", "][expr {[llength $problems] ? "; [join $problems "; "]" : ""}]"
}

# Keep-outs
# No standard cell within the row halo of a macro, and a soft blockage over
# each history pin channel with little logic in it.
run_check macro_halo {
    set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
    set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
    set rows_inside 0
    set cells_inside 0
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set y0 [expr {[$box yMin] - $halo_y}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y1 [expr {[$box yMax] + $halo_y}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
                incr rows_inside
            }
        }
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
                incr cells_inside
            }
        }
    }
    # Rows are what keeps legalized cells out, so they are judged. Cells of
    # a global placement may still lie in a halo until legalization.
    report macro_halo [expr {$rows_inside == 0}] \
        "halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um, $rows_inside rows inside, $cells_inside cells inside"
}

run_check pin_channels {
    set channel_width [ord::microns_to_dbu 5.0]
    set limit 50.0
    set problems {}
    set figures {}
    foreach bank [macros_of fakeregfile_128x64] {
        set box [$bank getBBox]
        if {[pin_side $bank] eq "west"} {
            set x0 [expr {[$box xMin] - $channel_width}]
            set x1 [$box xMin]
        } else {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $channel_width}]
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        set covered 0
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {[$blockage isSoft] && [$blocked xMin] <= $x0 && [$blocked xMax] >= $x1
                && [$blocked yMin] <= $y0 && [$blocked yMax] >= $y1} {
                set covered 1
            }
        }
        set cell_area 0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            set dx [expr {min([$cell_box xMax], $x1) - max([$cell_box xMin], $x0)}]
            set dy [expr {min([$cell_box yMax], $y1) - max([$cell_box yMin], $y0)}]
            if {$dx > 0 && $dy > 0} {
                set cell_area [expr {$cell_area + double($dx) * $dy}]
            }
        }
        set density [expr {100.0 * $cell_area / (double($x1 - $x0) * ($y1 - $y0))}]
        lappend figures [format "%s %s, %.1f%% cells" [$bank getName] [expr {$covered ? "soft blockage" : "no blockage"}] $density]
        if {!$covered || $density > $limit} {
            lappend problems [$bank getName]
        }
    }
    report pin_channels [expr {[llength $problems] == 0}] "[join $figures ", "] (limit $limit%)"
}

# Pins
proc bterm_side {bterm} {
    set box [$bterm getBBox]
    if {[$box xMin] == [$::die xMin]} { return west }
    if {[$box xMax] == [$::die xMax]} { return east }
    if {[$box yMax] == [$::die yMax]} { return north }
    if {[$box yMin] == [$::die yMin]} { return south }
    return inside
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

run_check pins_placed {
    set top [layer_number [lindex [regexp -inline {\ntop_layer\s*=\s*"(M\d+)"} $limits] 1]]
    set problems {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend problems "[$bterm getName] has no single placed pin"
            continue
        }
        foreach box [[lindex $bpins 0] getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top} {
                lappend problems "[$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
        if {[bterm_side $bterm] eq "inside"} {
            lappend problems "[$bterm getName] is off the die edge"
        }
    }
    report pins_placed [expr {$count > 0 && [llength $problems] == 0}] \
        "$count signal pins on the die edge within M1 to M$top[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# Planned edge of each group: port pattern, expected count, edge
set pin_plan {
    {^cap_in_(data\[|valid$)}   129 west
    {^cap_out_(data\[|valid$)}  129 east
    {^s_axis_}                  34  north
    {^s_axi_}                   112 north
    {^(clk|rst_n|aclk|aresetn)$} 4  north
    {^m_axis_}                  33  south
    {^scan_}                    17  south
}
run_check pin_sides {
    set problems {}
    set figures {}
    foreach {pattern expected edge} $pin_plan {
        set group [ports_matching $pattern]
        set wrong {}
        foreach bterm $group {
            if {[bterm_side $bterm] ne $edge} {
                lappend wrong [$bterm getName]
            }
        }
        lappend figures "[llength $group] [string trim $pattern ^$] $edge"
        if {[llength $group] != $expected || [llength $wrong]} {
            lappend problems "[string trim $pattern ^$]: [llength $group] of $expected, off the $edge edge: [lrange $wrong 0 4]"
        }
    }
    report pin_sides [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : [join $figures ", "]}]
}

# Each cap_in pin and its cap_out pin on one M4 track at the same y, in the
# north band
run_check capture_tracks {
    set m4 [$tech findLayer M4]
    lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
    set band_bottom [expr {[$core yMax] - [ord::microns_to_dbu 45.0]}]
    set pairs 0
    set problems {}
    foreach in_bterm [ports_matching {^cap_in_}] {
        set out_name [string map {cap_in_ cap_out_} [$in_bterm getName]]
        set out_bterm [$block findBTerm $out_name]
        if {$out_bterm eq "NULL"} {
            lappend problems "no $out_name"
            continue
        }
        set in_box [lindex [[lindex [$in_bterm getBPins] 0] getBoxes] 0]
        set out_box [lindex [[lindex [$out_bterm getBPins] 0] getBoxes] 0]
        set y [centre $in_box y]
        incr pairs
        if {$y != [centre $out_box y] || [$in_box getTechLayer] ne [$out_box getTechLayer]} {
            lappend problems "[$in_bterm getName] and $out_name differ"
        } elseif {[$in_box getTechLayer] ne $m4 || ($y - $origin) % $step} {
            lappend problems "[$in_bterm getName] is off the M4 tracks"
        } elseif {$y < $band_bottom} {
            lappend problems "[$in_bterm getName] is below the north band"
        }
    }
    report capture_tracks [expr {$pairs == 129 && [llength $problems] == 0}] \
        "$pairs pairs, [llength $problems] not at one y on an M4 track above [um $band_bottom] um[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# North and south pins lie on M5 tracks that run into the core clear of the
# M5 straps, so each can drop straight down to its logic.
run_check pin_tracks {
    set m5 [$tech findLayer M5]
    lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count step
    set clearance [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m5 && [height $box] > [ord::microns_to_dbu 10.0]} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set checked 0
    set problems {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [bterm_side $bterm] ni {north south}} continue
        incr checked
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [centre $box x]
        if {[$box getTechLayer] ne $m5 || ($x - $origin) % $step} {
            lappend problems "[$bterm getName] off the M5 tracks"
            continue
        }
        foreach strap $straps {
            lassign $strap x0 x1
            if {$x > $x0 - $clearance && $x < $x1 + $clearance} {
                lappend problems "[$bterm getName] in line with an M5 strap"
                break
            }
        }
    }
    report pin_tracks [expr {$checked > 0 && [llength $straps] > 0 && [llength $problems] == 0}] \
        "$checked north and south pins against [llength $straps] M5 straps[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# Along the north edge: sample input at the north-west, the clocks and
# resets right beside it, AXI4-Lite at the north-east, and no clock or reset
# pin over the set store. The sample output sits at the south centre.
run_check pin_order {
    set span_west [lindex [lsort -integer [lmap inst [macros_of fakeram_256x128] {[$inst getBBox] xMin}]] 0]
    set span_east [lindex [lsort -integer -decreasing [lmap inst [macros_of fakeram_256x128] {[$inst getBBox] xMax}]] 0]
    set sample_x [lmap bterm [ports_matching {^s_axis_}] {centre [$bterm getBBox] x}]
    set clock_x [lmap bterm [ports_matching {^(clk|rst_n|aclk|aresetn)$}] {centre [$bterm getBBox] x}]
    set axi_x [lmap bterm [ports_matching {^s_axi_}] {centre [$bterm getBBox] x}]
    set output_x [lmap bterm [ports_matching {^m_axis_}] {centre [$bterm getBBox] x}]
    set sample_east [tcl::mathfunc::max {*}$sample_x]
    set sample_centre [expr {([tcl::mathfunc::min {*}$sample_x] + $sample_east) / 2}]
    set clock_west [tcl::mathfunc::min {*}$clock_x]
    set clock_east [tcl::mathfunc::max {*}$clock_x]
    set axi_centre [expr {([tcl::mathfunc::min {*}$axi_x] + [tcl::mathfunc::max {*}$axi_x]) / 2}]
    set output_centre [expr {([tcl::mathfunc::min {*}$output_x] + [tcl::mathfunc::max {*}$output_x]) / 2}]
    set output_offset [expr {abs($output_centre - [centre $die x])}]
    set clocks_off_span [expr {$clock_east < $span_west || $clock_west > $span_east}]
    set ok [expr {$sample_centre < [centre $die x] && $axi_centre > [centre $die x]
        && $sample_east < $clock_west && $clock_west - $sample_east <= [ord::microns_to_dbu 5.0]
        && $clocks_off_span && $output_offset <= [width $die] / 50}]
    report pin_order $ok "s_axis centre [um $sample_centre], clocks [um $clock_west] to [um $clock_east],\
        s_axi centre [um $axi_centre], set store [um $span_west] to [um $span_east],\
        m_axis centre [um $output_offset] um off the middle"
}

# Routing layers
run_check routing_layers {
    set top_layer [lindex [regexp -inline {\ntop_layer\s*=\s*"(M\d+)"} $limits] 1]
    set supply_layer [lindex [regexp -inline {\ntop_supply_layer\s*=\s*"(M\d+)"} $limits] 1]
    set top [layer_number $top_layer]
    set problems {}
    if {[layer_number [setting MAX_ROUTING_LAYER]] != $top} {
        lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
    }
    if {[layer_number [setting MIN_ROUTING_LAYER]] < 1} {
        lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
    }
    foreach name {IO_PLACER_H IO_PLACER_V} {
        foreach layer [setting $name] {
            if {[layer_number $layer] > $top} {
                lappend problems "$name has $layer"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getSWires]]} {
            lappend problems "[$net getName] has special wiring"
        }
    }
    report routing_layers [expr {$top_layer ne "" && [llength $problems] == 0}] \
        "signals M[layer_number [setting MIN_ROUTING_LAYER]] to $top_layer by the limits and the flow settings,\
        supply pins on $supply_layer[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# Supply pins on the top supply layer, and power on M1, M2, M5, M6, M8 and
# M9 only (M3, M4 and M7 carry only the landings of stacked vias)
run_check supply {
    set supply_layer [lindex [regexp -inline {\ntop_supply_layer\s*=\s*"(M\d+)"} $limits] 1]
    set problems {}
    set figures {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend problems "no $net_name net"
            continue
        }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $supply_layer} {
                        incr pins
                    } else {
                        lappend problems "$net_name pin on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M1 M2 M5 M6 M8 M9}} {
                    # Landing pads of stacked vias are short.
                    if {max([width $box], [height $box]) > [ord::microns_to_dbu 2.0]} {
                        lappend problems "$net_name strap on $layer"
                    }
                    continue
                }
                dict set layers $layer 1
            }
        }
        lappend figures "$net_name $pins pins, straps on [lsort [dict keys $layers]]"
        if {$pins == 0 || [lsort [dict keys $layers]] ne {M1 M2 M5 M6 M8 M9}} {
            lappend problems "$net_name grid incomplete"
        }
    }
    report supply [expr {[llength $problems] == 0}] \
        "[join $figures ", "] ($supply_layer)[expr {[llength $problems] ? ": [lrange [lsort -unique $problems] 0 4]" : ""}]"
}

# Scan
# A cell with one signal input and one output passes a chain through
# (buffers, inverters, delay cells), and so does a lockup latch.
proc passes_through {inst} {
    set master [$inst getMaster]
    if {[string match DLL* [$master getName]]} {
        return 1
    }
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Whether a net is driven from the scan_en port through buffers alone
proc from_scan_en {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
            return 0
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# A gate passes a chain through where all its other inputs are the scan
# enable, as at a chain output held low in functional mode.
proc gated_by_scan_en {inst pin} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [output_net $inst] eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin && ![from_scan_en [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# Scan flop inputs and scan outputs reached from a net along a chain
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set is_latch [string match DLL* [[$inst getMaster] getName]]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$is_latch && $pin eq "D" || !$is_latch && [passes_through $inst]
                      || [gated_by_scan_en $inst $pin]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

run_check scan_chains {
    set chain_count [expr {[llength [ports_matching {^scan_in\[}]]}]
    set scan_flops {}
    set plain_flops {}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} {
            dict set scan_flops $inst 0
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![string match DLL* $name]} {
            lappend plain_flops [$inst getName]
        }
    }
    set lengths {}
    set problems {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set net [[$block findBTerm "scan_in\[$i\]"] getNet]
        set length 0
        while {1} {
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                lappend problems "chain $i forks or stops after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$i\]"} {
                    lappend problems "chain $i ends at $item"
                }
                break
            }
            if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
                lappend problems "chain $i reaches [$item getName] twice"
                break
            }
            dict set scan_flops $item 1
            incr length
            set net [[$item findITerm QN] getNet]
        }
        lappend lengths $length
    }
    set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set mean [expr {double([dict size $scan_flops]) / max(1, $chain_count)}]
    set ok [expr {$chain_count == 8 && [llength $problems] == 0 && $unchained == 0 && [llength $plain_flops] == 0
        && [dict size $scan_flops] > 0 && $longest - $shortest <= max(2, 0.05 * $mean)}]
    report scan_chains $ok "$chain_count chains of $lengths flops, [dict size $scan_flops] scan flops,\
        $unchained outside a chain, [llength $plain_flops] without scan[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

# Every scan enable is driven from scan_en through buffers alone.
run_check scan_enable {
    set problems 0
    set checked 0
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        incr checked
        if {![from_scan_en [[$inst findITerm SE] getNet]]} {
            incr problems
        }
    }
    report scan_enable [expr {$checked > 0 && $problems == 0}] "$checked scan enables, $problems not driven from scan_en"
}

puts "$checks checks, $failures failed"
if {$failures || $checks == 0} {
    exit 1
}
