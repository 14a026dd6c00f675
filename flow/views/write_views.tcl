# Hand-off views of the routed block: the LEF abstract, or the Liberty model of one corner

set views $::env(VIEWS_DIR)
file mkdir $views

# Abstract
if {[info exists ::env(VIEWS_LEF)]} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

    # The M9 straps are the block's supply pins.
    set lef_file [open $::env(VIEWS_LEF)]
    set abstract [read $lef_file]
    close $lef_file
    foreach supply {VDD VSS} {
        if {![regexp "\n *PIN $supply\n(.*?)\n *END $supply\n" $abstract -> pin]
            || ![regexp {USE (POWER|GROUND) ;} $pin]
            || ![regexp {LAYER M9 ;} $pin]} {
            utl::error FLW 951 "$::env(VIEWS_LEF) has no $supply pin on M9"
        }
    }
    utl::info FLW 952 "wrote $::env(VIEWS_LEF)"
    exit
}

# Clock arrivals and hand-off constraints
# The project's SDC counts the port budgets from the register nearest the mean clock arrival, found by a proc of
# the sign-off install, which sign-off runs with one corner loaded. Its register differs by corner, and at the
# fast corner the slow corner's register is 3 ps from the mean. A session at each corner keeps every register's
# arrival, and each mode's hand-off session, at SS, gives each clock the register nearest the mean at all three.
# The arrivals are taken in functional mode, whose tree is the same. In shift mode, with the kit's views of the
# ICG cells, OpenSTA leaves 1446 scan inputs behind the clock gates unconstrained.
# The parasitics are read before the SDC, so that the arrivals are those of the extracted layout, and again
# after it, since the SDC's loads are timed wrongly until then.
if {[info exists ::env(VIEWS_ARRIVALS)] || [info exists ::env(VIEWS_HANDOFF_SDC)]} {
    set corner [expr {[info exists ::env(VIEWS_ARRIVALS)] ? $::env(VIEW_CORNER) : "ss"}]
    set library_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
    source $::env(PLATFORM_TCL)
    foreach library [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $::env(VIEWS_SPEF)

    set ::clock_tree_built 1
    # A mode's constraints may come as a list: the mode's SDC and, from release 1.1, the clock allowance.
    foreach sdc $::env(VIEWS_SDC) {
        source $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)

    # Arrival of each register's rising clock edge, midway between early and late, in ps
    if {[info exists ::env(VIEWS_ARRIVALS)]} {
        set arrivals {}
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set clock [lindex [split $key ,] 0]
            lassign [::clock_arrival::measure $clock] name pins means
            dict set arrivals $clock mean [sta::time_sta_ui [lindex [dict values $means] 0]]
            dict for {pin corners} $pins {
                set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $rising $clock]} continue
                dict set arrivals $clock pins [sta::get_full_name $pin] \
                    [sta::time_sta_ui [lindex [dict values [dict get $rising $clock]] 0]]
            }
        }
        if {[lsort [dict keys $arrivals]] ne {aclk clk}} {
            utl::error FLW 964 "$::env(VIEWS_SDC) took reference pins for [dict keys $arrivals], not aclk and clk"
        }
        set arrivals_file [open $::env(VIEWS_ARRIVALS) w]
        puts $arrivals_file [list set arrivals $arrivals]
        close $arrivals_file
        utl::info FLW 965 "wrote $::env(VIEWS_ARRIVALS)"
        exit
    }

    # Reference pin of each clock
    set referenced [lsort [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
    if {$referenced ne {aclk clk}} {
        utl::error FLW 969 "$::env(VIEWS_SDC) took reference pins for $referenced, not aclk and clk"
    }
    set corner_arrivals {}
    foreach other {ss tt ff} {
        source $::env(VIEWS_DIR)/arrivals/halfmoon_dpd_$other.tcl
        dict set corner_arrivals $other $arrivals
    }
    write_sdc -no_timestamp -digits 6 $::env(VIEWS_HANDOFF_SDC)
    set sdc_file [open $::env(VIEWS_HANDOFF_SDC)]
    set constraints [read $sdc_file]
    close $sdc_file
    set header [list "Hand-off constraints of halfmoon_dpd, $::env(VIEWS_HANDOFF_MODE) mode, in ps and fF" \
        "Written by write_sdc from [join [lmap sdc $::env(VIEWS_SDC) {file tail $sdc}] { and }] on the routed database" \
        "[file tail [file dirname $::env(RESULTS_DIR)]]/[file tail $::env(RESULTS_DIR)]/6_final.odb," \
        "with the parasitics of [file tail $::env(VIEWS_SPEF)]." \
        "Port budgets count from the clock arrival at a reference pin, the register nearest the mean arrival" \
        "at SS, TT and FF in functional mode. Mean arrival at the registers and arrival at the reference pin," \
        "midway between early and late:"]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock session_pin
        set best ""
        dict for {pin arrival} [dict get $corner_arrivals ss $clock pins] {
            set off 0.0
            foreach other {ss tt ff} {
                if {![dict exists $corner_arrivals $other $clock pins $pin]} {
                    set off Inf
                    break
                }
                set off [expr {max($off, abs([dict get $corner_arrivals $other $clock pins $pin]
                    - [dict get $corner_arrivals $other $clock mean]))}]
            }
            if {$best eq "" || $off < $best_off || ($off == $best_off && [string compare $pin $best] < 0)} {
                set best $pin
                set best_off $off
            }
        }
        set figures [lmap other {ss tt ff} {
            format "%s %.2f / %.2f" $other [dict get $corner_arrivals $other $clock mean] \
                [dict get $corner_arrivals $other $clock pins $best]
        }]
        lappend header "  $clock: $best, [join $figures {, }]"
        set old "-reference_pin \[get_pins {$session_pin}\]"
        set count [expr {([string length $constraints]
            - [string length [string map [list $old {}] $constraints]]) / [string length $old]}]
        if {$count == 0} {
            utl::error FLW 966 "write_sdc gave no port delay of $clock with reference pin $session_pin"
        }
        set constraints [string map [list $old "-reference_pin \[get_pins {$best}\]"] $constraints]
        lappend header "  ($count port delays)"
    }
    if {![string match "*set_operating_conditions*" $constraints]} {
        append constraints "set_operating_conditions -analysis_type on_chip_variation\n"
    }
    foreach sdc $::env(VIEWS_SDC) {
        if {[string match "*$sdc*" $constraints]} {
            utl::error FLW 967 "write_sdc left the path $sdc in $::env(VIEWS_HANDOFF_SDC)"
        }
    }
    if {[string match "*/opt/*" $constraints]} {
        utl::error FLW 967 "write_sdc left a path in $::env(VIEWS_HANDOFF_SDC)"
    }
    set sdc_file [open $::env(VIEWS_HANDOFF_SDC) w]
    puts $sdc_file [join [lmap line $header {string cat "# " $line}] \n]
    puts -nonewline $sdc_file $constraints
    close $sdc_file
    utl::info FLW 968 "wrote $::env(VIEWS_HANDOFF_SDC)"
    exit
}

# Libraries of this corner alone
# With a second corner loaded, write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set library_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
set libraries [concat $::env($library_list) $::env(ADDITIONAL_LIBS)]
set timing [expr {[info exists ::env(VIEW_TIMING)] ? $::env(VIEW_TIMING) : "late"}]
set early_model $views/early_arcs/halfmoon_dpd_$corner.lib

# Clock-to-output groups of a model, as a dict from output pin to a list of {related pin, timing type, first and
# last character of the group}
proc clocked_arcs {text} {
    set closing {}
    set stack {}
    foreach brace [regexp -all -inline -indices {[{}]} $text] {
        set position [lindex $brace 0]
        if {[string index $text $position] eq "\{"} {
            lappend stack $position
        } else {
            dict set closing [lindex $stack end] $position
            set stack [lrange $stack 0 end-1]
        }
    }
    set arcs {}
    foreach {match pin} [regexp -all -inline -indices {\mpin\("([^"]+)"\) \{} $text] {
        set pin_name [string range $text {*}$pin]
        set pin_end [dict get $closing [lindex $match 1]]
        set start [lindex $match 1]
        while {[regexp -start $start -indices {\n[ \t]*timing\(\) \{} $text timing]
               && [lindex $timing 1] < $pin_end} {
            set group_start [lindex $timing 0]
            set group_end [dict get $closing [lindex $timing 1]]
            set start $group_end
            set group [string range $text $group_start $group_end]
            if {![regexp {timing_type : (rising_edge|falling_edge);} $group -> type]
                || ![regexp {related_pin : "([^"]+)";} $group -> related]} continue
            dict lappend arcs $pin_name [list $related $type $group_start $group_end]
        }
    }
    return $arcs
}

# Early session
# write_timing_model gives a registered output one arc, from its latest arrival. In early analysis the timer
# loads every net with the low end of each cell pin's capacitance range, so the block's earliest clock-to-output
# is about 20 ps less. This session reads copies of the libraries with every range closed at its low end, so
# that its late analysis is the block's early analysis. Only the clock-to-output arcs of its model are used.
if {$timing eq "early"} {
    set early_libraries $::env(OBJECTS_DIR)/early_libraries_$corner
    file mkdir $early_libraries
    foreach library $libraries {
        set library_file [open $library rb]
        set text [read $library_file]
        close $library_file
        if {[string match *.gz $library]} {
            set text [zlib gunzip $text]
        }
        regsub -all {(rise|fall)_capacitance_range \(\s*([^,\s]+)\s*,\s*[^)\s]+\s*\)} $text \
            {\1_capacitance_range (\2, \2)} text
        set copy $early_libraries/[regsub {\.gz$} [file tail $library] {}]
        set library_file [open $copy wb]
        puts -nonewline $library_file $text
        close $library_file
        read_liberty $copy
        file delete $copy
    }
} elseif {$timing eq "late"} {
    if {![file exists $early_model]} {
        utl::error FLW 956 "$early_model is missing, so the model would have no early arcs"
    }
    foreach library $libraries {
        read_liberty $library
    }
} else {
    utl::error FLW 957 "VIEW_TIMING is $timing, not early or late"
}

read_db $::env(RESULTS_DIR)/6_final.odb

# Functional constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, and at the top the chip's own tree
# drives that port.
set ::clock_tree_built 1
set sdc_file [open $::env(VIEWS_SDC)]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
    utl::error FLW 953 "$::env(VIEWS_SDC) still sets a driving cell after filtering"
}
eval $constraints
set_propagated_clock [all_clocks]

# Parasitics after the loads, which would otherwise be timed wrongly
read_spef $::env(VIEWS_SPEF)

if {$timing eq "early"} {
    file mkdir [file dirname $early_model]
    write_timing_model -library_name halfmoon_dpd_$corner -cell_name halfmoon_dpd $early_model

    # Earliest arrivals
    # write_timing_model takes an output's latest arrival after each clock edge over all the registers that reach
    # it. Where more than one register reaches an output (s_axis_tready: the sequencer's ready register and the
    # core reset register), that is the slowest register's path, while early analysis needs the fastest's. Each
    # early delay table is moved by the earliest arrival less the latest, both timed as write_timing_model times
    # them, with the derates and port loads set aside. The rest of a table is the output driver's own load
    # dependence, so the moved table is the one that write_timing_model would write from the earliest arrival.
    # Port delays stay, since no input reaches an output; that is checked here, as the figures would then mix
    # input paths in.
    unset_timing_derate
    set_load -pin_load 0 [all_outputs]
    set_load -wire_load 0 [all_outputs]
    foreach port [all_outputs] {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[$start is_top_level_port] && [get_full_name $start] ne [get_full_name $port]} {
                utl::error FLW 983 "input [get_full_name $start] reaches output [get_full_name $port], so the\
                    early arcs can't be taken from the output's arrivals"
            }
        }
    }
    find_timing_paths -to [all_outputs] -path_delay min_max
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach data_edge {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $data_edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[string match "* unclocked*" [$path tag]]} continue
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]
                        || [sta::find_clock $clock] eq "NULL"} {
                        utl::error FLW 984 "unparsed path tag at $name: [$path tag]"
                    }
                    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set delay [sta::time_sta_ui [expr {[$path arrival]
                        - [[sta::find_clock $clock] time $clock_edge]}]]
                    set key [list $name [get_full_name [lindex [[sta::find_clock $clock] sources] 0]] \
                        [dict get {rise rising_edge fall falling_edge} $clock_edge] $data_edge $side]
                    if {[dict exists $arrivals $key]} {
                        set delay [tcl::mathfunc::$side $delay [dict get $arrivals $key]]
                    }
                    dict set arrivals $key $delay
                }
                $paths finish
            }
        }
    }

    set model_file [open $early_model]
    set text [read $model_file]
    close $model_file
    set replacements {}
    set moved 0
    set largest 0.0
    set largest_arc ""
    dict for {pin arcs} [clocked_arcs $text] {
        foreach arc $arcs {
            lassign $arc related type first last
            set group [string range $text $first $last]
            foreach data_edge {rise fall} {
                foreach side {max min} {
                    if {![dict exists $arrivals [list $pin $related $type $data_edge $side]]} {
                        utl::error FLW 985 "$pin has a $type arc from $related in $early_model, and no $side\
                            $data_edge arrival after that edge"
                    }
                }
                set shift [expr {[dict get $arrivals [list $pin $related $type $data_edge min]]
                    - [dict get $arrivals [list $pin $related $type $data_edge max]]}]
                set table [format {\n\s*cell_%s\([^)]*\) \{[^\}]*values\("([^"]*)"\);} $data_edge]
                if {![regexp -indices $table $group -> values]} {
                    utl::error FLW 986 "the $type arc from $related to $pin in $early_model has no cell_$data_edge\
                        values"
                }
                set numbers [lmap value [split [string range $group {*}$values] ,] {
                    format %.5f [expr {[string trim $value] + $shift}]
                }]
                set group [string replace $group {*}$values [join $numbers ,]]
                if {abs($shift) > abs($largest)} {
                    set largest $shift
                    set largest_arc "$pin $data_edge"
                }
                if {abs($shift) > 1.0} {
                    utl::info FLW 987 [format "early %s arc of %s after the %s of %s moved by %.1f ps" \
                        $data_edge $pin $type $related $shift]
                    incr moved
                }
            }
            lappend replacements [list $first $last $group]
        }
    }
    foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
        lassign $replacement first last group
        set text [string replace $text $first $last $group]
    }
    set model_file [open $early_model w]
    puts -nonewline $model_file $text
    close $model_file
    utl::info FLW 958 [format "wrote %s, %d clock-to-output tables of %d moved by more than 1 ps, the most %.1f ps\
        (%s)" $early_model $moved [expr {2 * [llength $replacements]}] $largest $largest_arc]
    exit
}

set model $views/halfmoon_dpd_$corner.lib
write_timing_model -library_name halfmoon_dpd_$corner -cell_name halfmoon_dpd $model

# Supply pins
# write_timing_model lists the supply ports as signal inputs with no arcs. They are made pg_pins, so that the
# model's signal pins are the ports of the RTL and the netlist.
set model_file [open $model]
set text [read $model_file]
close $model_file
regexp {\n *nom_voltage *: *([\d.]+);} $text -> voltage
set voltage_maps {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![llength [$net getBTerms]]} continue
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[\\d.\]+;\n    \\}\n"
    set pg_pin "\n    pg_pin(\"$name\") {\n      pg_type : $role;\n      voltage_name : \"$name\";\n    }\n"
    if {[regsub $pin $text $pg_pin text] != 1} {
        utl::error FLW 955 "$model has no plain input pin $name to make a supply pin"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {\n *nom_voltage *: *[\d.]+;\n} $text "&$voltage_maps" text
set model_file [open $model w]
puts -nonewline $model_file $text
close $model_file
utl::info FLW 954 "wrote $model"

# Early model
# A Liberty arc has one delay table, so the early clock-to-output goes into a second library for early analysis
# (read_liberty -min). It is this model with the early session's clock-to-output groups, and its checks and
# clock tree arcs are this model's own.
set model_file [open $early_model]
set early_text [read $model_file]
close $model_file
set early_arcs [clocked_arcs $early_text]
set late_arcs [clocked_arcs $text]
set pins [lsort [dict keys $late_arcs]]
if {$pins ne [lsort [dict keys $early_arcs]]} {
    utl::error FLW 959 "$early_model and $model have clock-to-output arcs on different pins"
}
set replacements {}
foreach pin $pins {
    set early_groups {}
    foreach arc [dict get $early_arcs $pin] {
        lassign $arc related type first last
        dict set early_groups [list $related $type] [string range $early_text $first $last]
    }
    foreach arc [dict get $late_arcs $pin] {
        lassign $arc related type first last
        if {![dict exists $early_groups [list $related $type]]} {
            utl::error FLW 960 "$early_model has no $type arc from $related to $pin"
        }
        lappend replacements [list $first $last [dict get $early_groups [list $related $type]]]
    }
}
if {[llength $replacements] != [llength [concat {*}[dict values $early_arcs]]]} {
    utl::error FLW 961 "$early_model and $model differ in their number of clock-to-output arcs"
}
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
    lassign $replacement first last group
    set text [string replace $text $first $last $group]
}
set header "library (halfmoon_dpd_$corner) \{"
if {[string first $header $text] != 0} {
    utl::error FLW 962 "$model does not open with $header"
}
set text [string replace $text 0 [string length $header]-1 "library (halfmoon_dpd_${corner}_early) \{"]
set model_file [open $views/halfmoon_dpd_${corner}_early.lib w]
puts -nonewline $model_file $text
close $model_file
utl::info FLW 963 "wrote $views/halfmoon_dpd_${corner}_early.lib with the early arcs of [llength $pins] outputs"
