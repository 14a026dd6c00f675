# Hold buffers on paths between clk and aclk at the tree stage: each hold buffer (hold* after the last slash) on
# the worst hold path to any endpoint captured by one clock and launched by the other, counted once.
# Run as an ORFS run step with STAGE_DB and STAGE_SDC set; prints FLW-0993 lines.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach {from to} {clk aclk aclk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1]
    set seen [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[string match hold* [lindex [split [$inst getName] /] end]]} {
                dict set seen [$inst getName] 1
            }
        }
    }
    utl::info FLW 993 "$from to $to: [llength $ends] hold endpoints, [dict size $seen] hold buffers on their worst paths"
}
