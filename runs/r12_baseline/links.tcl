# Hold slack at FF of every scan link (QN of one scan flop to SI of the next, through hold buffers)

foreach name {LINKS_DB LINKS_SDC LINKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "FAIL $name is not set"
    }
}
set inputs [list $::env(RESULTS_DIR)/$::env(LINKS_DB) $::env(RESULTS_DIR)/$::env(LINKS_SDC)]

# Placement parasitics unless LINKS_SPEF names the database's extraction
set spef ""
if {[info exists ::env(LINKS_SPEF)] && $::env(LINKS_SPEF) ne ""} {
    set spef $::env(RESULTS_DIR)/$::env(LINKS_SPEF)
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        error "FAIL no input $file"
    }
}
set remove [expr {[info exists ::env(LINKS_REMOVE)] && $::env(LINKS_REMOVE) eq "1"}]
if {$remove && $spef ne ""} {
    error "FAIL buffers can be taken out only with placement parasitics"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LINKS_DB) $::env(LINKS_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_hold {inst} {
    return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return [$iterm getNet] }
    }
    return NULL
}

proc leaf {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] getName]}]
}

# Links: back from each scan flop's SI through hold buffers to the driver
set links {}
array set others {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set chain {}
    set start ""
    while {$start eq ""} {
        if {$net eq "NULL"} { set start unconnected; break }
        if {[llength [$net getBTerms]]} { set start port; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set start undriven; break }
        set source [$driver getInst]
        if {[is_hold $source]} {
            set chain [linsert $chain 0 [$source getName]]
            set net [input_net $source]
            continue
        }
        set start $source
    }
    if {$start in {port unconnected undriven} || ![string match SDFH* [[$start getMaster] getName]]
        || [[$driver getMTerm] getName] ne "QN"} {
        set kind [expr {$start in {port unconnected undriven} ? $start : [[$start getMaster] getName]}]
        incr others($kind)
        continue
    }
    set relation [expr {[leaf $start] eq [leaf $inst] ? "same" : "other"}]
    lappend links [list [$inst getName] [$start getName] $relation $chain]
}
foreach kind [lsort [array names others]] {
    utl::info FLW 970 "scan inputs driven from $kind: $others($kind)"
}
utl::info FLW 971 "scan links between two flops: [llength $links]"
if {[llength $links] == 0} {
    error "FAIL no scan links in $::env(LINKS_DB)"
}

# Worst hold path to each SI at FF: slack, and the arrival at each pin of the path
proc time_links {links} {
    set pins [lmap link $links {get_pins [lindex $link 0]/SI}]
    set ends [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1000000 \
        -endpoint_path_count 1]
    set result {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set arrivals {}
        foreach point [get_property $end points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        dict set result $endpoint [list [get_property $end slack] $arrivals]
    }
    return $result
}

set timed [time_links $links]
set rows {}
set missing 0
foreach link $links {
    lassign $link flop start relation chain
    set key [get_full_name [get_pins $flop/SI]]
    if {![dict exists $timed $key]} {
        incr missing
        continue
    }
    lassign [dict get $timed $key] slack arrivals
    # Chain: from the first buffer's input to SI. Cells: the buffers' own delays, without the wires between them.
    set chain_delay 0
    set cell_delay 0
    foreach buffer $chain {
        set input [get_full_name [get_pins $buffer/A]]
        set output [get_full_name [get_pins $buffer/Y]]
        if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
            error "FAIL the worst hold path to $key does not pass $buffer"
        }
        set cell_delay [expr {$cell_delay + [dict get $arrivals $output] - [dict get $arrivals $input]}]
    }
    if {[llength $chain]} {
        set first [get_full_name [get_pins [lindex $chain 0]/A]]
        set chain_delay [expr {[dict get $arrivals $key] - [dict get $arrivals $first]}]
    }
    lappend rows [list $key $start $relation [llength $chain] $slack $chain_delay $cell_delay]
}
if {$missing} {
    error "FAIL $missing scan links have no hold path"
}

# Take the buffers out and time again
set removed {}
if {$remove} {
    set names [concat {*}[lmap link $links {lindex $link 3}]]
    remove_buffers {*}$names
    estimate_parasitics -placement
    set timed [time_links $links]
    foreach row $rows {
        set key [lindex $row 0]
        if {![dict exists $timed $key]} {
            error "FAIL $key has no hold path once its buffers are out"
        }
        dict set removed $key [lindex [dict get $timed $key] 0]
    }
    utl::info FLW 972 "hold buffers taken out of scan links: [llength $names]"
}

set out [open $::env(LINKS_OUT) w]
puts $out "si\tstart\tleaf\tbuffers\tslack_ps\tchain_ps\tcells_ps\tremoved_slack_ps"
foreach row $rows {
    set key [lindex $row 0]
    puts $out [join [concat $row [expr {[dict exists $removed $key] ? [dict get $removed $key] : "-"}]] \t]
}
close $out
utl::info FLW 973 "scan links timed: [llength $rows], written to $::env(LINKS_OUT)"
