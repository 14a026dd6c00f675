# Hold ECO on the routed block, after the threshold swaps (release 1.2)
#
# The tree stage repairs scan links within a clock leaf only to 0 ps and links between leaves to 15 ps
# (flow/cts_repair.tcl), where release 1.1 gave every link 20 ps; the few links that lose more than that by the
# routed block are repaired here, where their slack is known from the extraction. Any other path under the margin
# is repaired too. The round is the one of the clock allowance ECO of release 1.1 (eco/eco.tcl):
#   1. the swapped database, its extracted parasitics at both corners, and the flow's constraints, whose allowance
#      on the paths between clk and aclk is read after the functional ones;
#   2. fillers out, incremental global routing started, a buffer on each net over its slew limit, hold repair
#      with the flow's own cells;
#   3. every other cell LOCKED, so that detailed placement moves only the new cells, then back to its status;
#   4. the wires of every net with a new pin destroyed, global routing ended, detailed routing, fillers back;
#   5. the database, with the constraints, for the final stage.
# Each figure of the round is printed as an FLW-97x line for the run record.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# 1. Database, parasitics and constraints
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
# Each corner reads the SPEF on its own, since one read_spef serves only the first corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
# Routing layers as global routing had them: the platform's, with clock nets on M4 to M7
source $::env(FASTROUTE_TCL)
source flow/global_route_layers.tcl
set block [ord::get_db_block]

proc crossing_slack {from to min_max} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
proc report_state {label} {
    set figures {}
    foreach {from to} {aclk clk clk aclk} {
        foreach min_max {max min} {
            lappend figures "$from to $to [dict get {max setup min hold} $min_max] [crossing_slack $from $to $min_max]"
        }
    }
    utl::info FLW 971 "$label: crossings [join $figures {, }] ps"
    utl::info FLW 972 [format "%s: block setup WNS %.2f ps, hold WNS %.2f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_state "routed block after the swaps"

# Cells and placement before the ECO, without the fillers
set fill_masters {}
foreach master $::env(FILL_CELLS) {
    lappend fill_masters $master
}
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
utl::info FLW 973 "[dict size $start_status] cells before the ECO, without fillers"

# 2. Slew and hold repair
# The resizer times the nets that its buffers create from global-routing estimates, and the extraction after
# detailed routing found up to 4.1 ps less hold slack on them in the clock allowance ECO of release 1.1
# (runs/eco_clock_allowance.rst), so the repair aims 5 ps above every path's requirement. On the paths between
# the two clocks it aims 8 ps higher still (eco/hold_repair_target.sdc), as that ECO did; the allowance alone is
# read again afterwards. Setup is kept to no worse than 0 ps.
global_route -start_incremental

# Slew
# The threshold swaps can make a driver only faster. In the release run of d76a705 an AOI221x1 drove an inverter
# 77 um away and read 336 ps at SS against the 320 ps limit after them. The resizer sees only estimated wires,
# which the extracted block no longer has, so each net with a pin over its limit in the extraction gets a
# BUFx4 halfway between its driver and the middle of its loads, legalized and routed with the hold buffers.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_pins [slew_violators]
utl::info FLW 979 "[llength $slew_pins] pins over their slew limit on the routed block: [join $slew_pins {, }]"
set slew_nets {}
foreach name $slew_pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    if {[lsearch -exact $slew_nets $net] < 0 && [$net getSigType] ne "CLOCK"} {
        lappend slew_nets $net
    }
}
set slew_buffer_count 0
foreach net $slew_nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr load_x $x
            incr load_y $y
            incr loads
        }
    }
    set x [expr {($driver_x + $load_x / $loads) / 2}]
    set y [expr {($driver_y + $load_y / $loads) / 2}]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name slew_buffer_$slew_buffer_count \
        -net_name slew_net_$slew_buffer_count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    utl::info FLW 980 [format "net %s: BUFx4 slew_buffer_%d at (%.1f, %.1f) um" [$net getName] $slew_buffer_count \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr slew_buffer_count
}
source $::env(ECO_HOLD_TARGET_SDC)
report_state "before repair, against the repair target"
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
report_state "after repair, against the repair target"
source $::env(ECO_ALLOWANCE_SDC)

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        lappend new_cells $inst
    }
}
foreach name [dict keys $start_status] {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 974 "a repair removed $name, which this ECO does not allow"
    }
}
utl::info FLW 975 "[llength $new_cells] cells added by the slew and hold repairs"

# 3. Placement of the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [dict get $start_status [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_placement

# 4. Routing of the nets with new pins
# The new cells change only the nets on their own pins.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 976 "[dict size $touched] nets with new pins, their wires destroyed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 977 "the ECO left unrouted nets"
}
filler_placement $fill_masters
check_placement
global_connect

# 5. Database and constraints for the final stage
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 978 "wrote $::env(RESULTS_DIR)/5_route.odb"
