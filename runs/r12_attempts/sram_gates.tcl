# The SRAM clock gates on the final database: each gate's enable setup and hold slack, and the clock arrival at
# its macro pin against the registers' mean, at the slow and the fast corner, with extracted parasitics.
# Run as an ORFS run step (RESULTS_DIR of the flow variant); prints FLW-0994 and FLW-0995 lines.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
sta::worst_slack_cmd max
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # The macro pin's BUFx12, and the clock gate that drives it
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 996 "[$inst getName]/$name is not driven through a clock gate"
        }
        set enable [sta::find_pin "[$gate getName]/ENA"]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        set pin [sta::find_pin "[$inst getName]/$name"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set arrivals {}
        foreach corner {slow fast} {
            lappend arrivals [format "%s %.1f ps (mean %.1f)" $corner \
                [sta::time_sta_ui [dict get $times clk $corner]] [mean_clock_arrival clk $corner]]
        }
        utl::info FLW 994 [format "%s/%s: gate %s, enable setup slack %.1f ps, hold slack %.1f ps; clock %s" \
            [$inst getName] $name [$gate getName] $setup $hold [join $arrivals ", "]]
        incr count
    }
}
if {$count != 8} {
    utl::error FLW 997 "$count SRAM clock pins found, not 8"
}
utl::info FLW 995 "$count SRAM clock pins, each behind its own clock gate"
