# Timing at global routing: setup and hold with global-route parasitics, and hold endpoints under 0 and 5 ps by kind
# Run as an ORFS run step with STAGE_DB and STAGE_SDC set (RESULTS_DIR relative names).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_PLACEMENT)]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
utl::info FLW 991 [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $::env(STAGE_DB) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
# Scan inputs by link kind, as flow/cts_repair.tcl sorts them (through hold buffers to the launching flop)
set block [ord::get_db_block]
proc launch_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return NULL
}
set counts [dict create]
foreach kind {same other data} {
    foreach bound {0 5} { dict set counts $kind,$bound 0 }
}
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5]
foreach end $ends {
    set pin [$end pin]
    set slack [sta::time_sta_ui [$end slack]]
    set iterm [sta::sta_to_db_pin $pin]
    set kind data
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set launch [launch_of $iterm]
        set kind other
        if {$launch ne "NULL" && [string match SDFH* [[$launch getMaster] getName]]
                && [[[$launch findITerm CLK] getNet] eq [[[$iterm getInst] findITerm CLK] getNet]]} {
            set kind same
        }
    }
    if {$slack < 0} { dict incr counts $kind,0 }
    dict incr counts $kind,5
}
utl::info FLW 992 [format "hold endpoints under 0 / 5 ps at FF: scan links within a leaf %d / %d, between leaves %d / %d, other %d / %d" \
    [dict get $counts same,0] [dict get $counts same,5] [dict get $counts other,0] [dict get $counts other,5] \
    [dict get $counts data,0] [dict get $counts data,5]]
