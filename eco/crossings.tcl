# Paths between clk and aclk at one corner in one mode, in plain OpenSTA: every endpoint of each direction with
# its worst setup and hold slack, the kind of crossing it belongs to, and the worst paths in full
#
# Kinds, by the names of the registers at each end:
#   reset: the core reset's flag and its register, the AXI reset's register and the AXI slave's reset state;
#   axi_to_set_store (aclk to clk): the AXI slave's requests, address, data and strobes into the set store;
#   set_store_to_read_data (clk to aclk): the set store's answers, read data and state into the AXI slave;
#   scan_link: a scan chain link between the two clocks, through its lockup latch (shift mode);
#   port: a port of one clock into a register of the other, or a register into a port of the other.
# An endpoint that fits none stops the report, so a kind is never guessed.

set mode $::env(CROSSING_MODE)
set corner $::env(CROSSING_CORNER)
set out $::env(CROSSING_OUT)
source [file join [file dirname [info script]] .. checks corner_libraries.tcl]
read_corner_libraries $::env(CROSSING_LIBS) [file dirname $out]
read_verilog $::env(CROSSING_NETLIST)
link_design halfmoon_dpd
read_spef $::env(CROSSING_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CROSSING_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)
sta::set_recovery_removal_checks_enabled 1

set reset_names {core_reset_flag core_reset_clear axi_in_reset axi_rst_n core_rst_n reset_seen write_reset_hit
    read_reset_hit}
proc is_reset {name} {
    foreach reset $::reset_names {
        if {[string match *${reset}* $name]} {
            return 1
        }
    }
    return 0
}

# Startpoint of a path: the launching register's clock pin, or the input port
proc start_pin {path_end} {
    set pins [[$path_end path] pins]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return [lindex $pins end]
}

proc kind {from start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {[string match *scan_lockup* $start_name] || [string match *scan_lockup* $end_name]} {
        return scan_link
    }
    if {[is_reset $start_name]} {
        return reset
    }
    if {$from eq "aclk" && [string match u_axil_slave/* $start_name] && [string match u_set_store/* $end_name]} {
        return axi_to_set_store
    }
    if {$from eq "clk" && [string match u_set_store/* $start_name] && [string match u_axil_slave/* $end_name]} {
        return set_store_to_read_data
    }
    error "$start_name to $end_name fits no kind of crossing"
}

set file [open $out w]
set failed 0
foreach {from to} {aclk clk clk aclk} {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        set rows {}
        foreach path_end $ends {
            set end [[$path_end vertex] pin]
            set start [start_pin $path_end]
            lappend rows [list [kind $from $start $end] \
                [format %.2f [sta::time_sta_ui [$path_end slack]]] [get_full_name $start] [get_full_name $end]]
        }
        foreach row $rows {
            puts $file "endpoint $mode $corner ${from}_to_$to $check [join $row { }]"
        }
        if {[llength $ends] == 0} {
            puts $file "none $mode $corner ${from}_to_$to $check"
        }
    }
}

# Worst setup and hold path of each direction, in full
foreach {from to} {aclk clk clk aclk} {
    foreach side {max min} {
        puts $file "path $mode $corner ${from}_to_$to $side"
        sta::redirect_string_begin
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full_clock_expanded \
            -fields {slew cap} -digits 2
        puts $file [sta::redirect_string_end]
    }
}
close $file
puts "crossings $mode $corner: wrote $out"
