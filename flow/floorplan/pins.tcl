# Pin placement

source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports of a group, bus bits in index order
proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# ORFS sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::pin_length [ord::microns_to_dbu 0.2]
set ::used_names {}

# Places a pin of the given layer on a die edge, centred on x (north and
# south) or y (west and east).
proc place_edge_pin {block name layer edge position} {
    set die [$block getDieArea]
    set layer_width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set half [expr {$::pin_length / 2}]
    switch $edge {
        west  { set centre [list [expr {[$die xMin] + $half}] $position] }
        east  { set centre [list [expr {[$die xMax] - $half}] $position] }
        north { set centre [list $position [expr {[$die yMax] - $half}]] }
        south { set centre [list $position [expr {[$die yMin] + $half}]] }
    }
    if {$edge in {west east}} {
        set size [list $::pin_length $layer_width]
    } else {
        set size [list $layer_width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer \
        -location [lmap value $centre {ord::dbu_to_microns $value}] \
        -pin_size [lmap value $size {ord::dbu_to_microns $value}]
    lappend ::used_names $name
}

# North and south pins take every fourth M5 track that keeps a routing
# space to the M5 straps, so each pin can drop straight into the core.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set ::m5_origin $m5_origin
set ::m5_step $m5_step
set ::strap_clearance [expr {[ord::microns_to_dbu 0.036] + $m5_step / 4}]
set ::pin_stride [expr {4 * $m5_step}]
set pin_stride $::pin_stride
set ::used_x {north {} south {}}

proc free_m5_slot {block edge x direction} {
    set core [$block getCoreArea]
    set x [expr {$::m5_origin + (($x - $::m5_origin) / $::m5_step) * $::m5_step}]
    while {1} {
        if {$x < [$core xMin] || $x > [$core xMax]} {
            utl::error FLW 711 "no free M5 track left on the $edge edge"
        }
        set clear [expr {[m5_strap_distance $block $x] >= $::strap_clearance}]
        foreach taken [dict get $::used_x $edge] {
            if {abs($taken - $x) < $::pin_stride} {
                set clear 0
            }
        }
        if {$clear} {
            return $x
        }
        incr x [expr {$direction * $::m5_step}]
    }
}

# Places names along the north or south edge from x in the given direction,
# and returns the x of the last pin.
proc place_row {block edge names x direction {stride 1}} {
    foreach name $names {
        set x [free_m5_slot $block $edge $x $direction]
        place_edge_pin $block $name M5 $edge $x
        dict lappend ::used_x $edge $x
        set last $x
        incr x [expr {$direction * $stride * $::pin_stride}]
    }
    return $last
}

# Set-store span
# The macros are placed before the pins, and the AXI4-Lite pins end just
# west of the set store, above the AXI slave.
set span_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set span_west [expr {min($span_west, [[$inst getBBox] xMin])}]
    }
}
set span_margin [ord::microns_to_dbu 2.0]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Capture bus
# Each cap_in pin and its cap_out pin share one M4 track, so abutted
# instances connect straight. The bus fills a band down from the north edge
# of the core, over the set store, every fifth track.
set cap_in [concat [ports_matching $block {^cap_in_data\[}] [ports_matching $block {^cap_in_valid$}]]
set cap_out [concat [ports_matching $block {^cap_out_data\[}] [ports_matching $block {^cap_out_valid$}]]
if {[llength $cap_in] != [llength $cap_out] || [llength $cap_in] == 0} {
    utl::error FLW 712 "capture bus ports do not pair up: [llength $cap_in] in, [llength $cap_out] out"
}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set cap_stride [expr {5 * $m4_step}]
set cap_top [expr {[$core yMax] - [ord::microns_to_dbu 6.0]}]
set y [expr {$m4_origin + (($cap_top - $m4_origin) / $m4_step) * $m4_step}]
set cap_span [expr {([llength $cap_in] - 1) * $cap_stride}]
utl::info FLW 713 "capture bus: [llength $cap_in] pins a side on M4 every [ord::dbu_to_microns $cap_stride] um,\
    [ord::dbu_to_microns $cap_span] um of the [ord::dbu_to_microns [$die dy]] um edge"
if {$y - $cap_span < [$core yMin]} {
    utl::error FLW 714 "the capture bus does not fit the west edge"
}
foreach in_name [lreverse $cap_in] out_name [lreverse $cap_out] {
    place_edge_pin $block $in_name M4 west $y
    place_edge_pin $block $out_name M4 east $y
    incr y [expr {-$cap_stride}]
}

# Sample input, clocks and resets
# The sample input sits at the north-west, with the clock and reset pins
# just east of it, toward the middle of the edge. Clock and reset pins get
# twice the spacing.
set clock_pins [concat [ports_matching $block {^rst_n$}] [ports_matching $block {^aresetn$}] \
    [ports_matching $block {^aclk$}] [ports_matching $block {^clk$}]]
set clock_x [expr {[$die xMin] + [$die dx] * 2 / 5}]
set x [place_row $block north [lreverse $clock_pins] $clock_x -1 2]
set sample_in [concat [ports_matching $block {^s_axis_tready$}] [ports_matching $block {^s_axis_tvalid$}] \
    [lreverse [ports_matching $block {^s_axis_tdata\[}]]]
place_row $block north $sample_in [expr {$x - 3 * $pin_stride}] -1

# AXI4-Lite, north-east, one channel after the other, ending at the set store
set axi {}
foreach channel {aw w b ar r} {
    lappend axi {*}[ports_matching $block "^s_axi_${channel}\[a-z\]"]
}
place_row $block north [lreverse $axi] [expr {$span_west - $span_margin}] -1

# Sample output at the south centre
set sample_out [concat [ports_matching $block {^m_axis_tdata\[}] [ports_matching $block {^m_axis_tvalid$}]]
set sample_out_width [expr {[llength $sample_out] * $pin_stride}]
set west_end [expr {$centre_x - $sample_out_width / 2}]
place_row $block south $sample_out $west_end 1

# Scan
# Chain i has its input and output side by side under the middle of the
# i-th of eight equal columns, and scan_en sits west of the sample output.
place_row $block south [ports_matching $block {^scan_en$}] [expr {$west_end - 4 * $pin_stride}] -1
set scan_in [ports_matching $block {^scan_in\[}]
set scan_out [ports_matching $block {^scan_out\[}]
set column_width [expr {[$core dx] / [llength $scan_in]}]
foreach in_name $scan_in out_name $scan_out {
    regexp {\[(\d+)\]} $in_name -> i
    set x [expr {[$core xMin] + $i * $column_width + $column_width / 2}]
    place_row $block south [list $in_name $out_name] $x 1
}

# Every signal port must have been placed above.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::used_names} {
        utl::error FLW 715 "port [$bterm getName] has no place in the pin plan"
    }
}
utl::info FLW 716 "placed [llength $::used_names] pins"
