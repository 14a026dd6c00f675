# Timing ECO on the routed and filled block, by threshold swaps alone
#
# Every threshold flavour of an ASAP7 cell has the same outline and the same pins, so a swap keeps every routed
# wire, and nothing is placed or routed again. The swaps are made here with odb's swapMaster and timed by the
# extracted parasitics, which the swap leaves in place. The resizer is not used: its swaps on the routed
# database of 6a48255 went through the global router's incremental mode, and the wires of 1,786 nets on the
# swapped cells were gone (runs/eco_routed.rst).
#
# Five passes, each until nothing is left to do or nothing can be swapped:
#   clock: while the latest clk sink at the slow corner is later than the insertion target and one of the tree
#          builder's delay buffers (delaybuf_*) stands above it, the clock buffers and clock gates from the
#          nearest such buffer down go to SLVT, so only the sinks below it come earlier;
#   setup: every cell on a path under the setup margin goes one flavour faster (RVT to LVT, LVT to SLVT),
#          unless a pin of the cell has less hold slack than the hold guard;
#   hold:  cells on a path under the hold margin go one flavour slower, where their setup slack allows;
#   recovery: SLVT cells with ample setup slack on every pin go back to LVT (from release 1.2);
#   slew:  the driver of each data pin over its slew limit goes one flavour faster, where hold allows.
# Outside the clock pass, cells that drive clock nets, clock gates and SRAMs are left alone, so the tree's
# arrivals don't move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics of the routed database, from flow/eco_timing.tcl, read for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# Margins in ps. The flow's extraction read the same worst setup slack as sign-off's on 6a48255 (-31.3 ps).
set setup_margin 5.0
set hold_margin 3.0
# A cell whose pins have less hold slack than this isn't made faster.
set hold_guard 8.0
# A cell whose outputs have less setup slack than the first, or any pin less than the second, isn't made
# slower. A register's setup time grows by a few ps from LVT to RVT, its clock-to-output by more.
set setup_guard 30.0
set setup_guard_input 10.0

proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    utl::info FLW 941 [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $label $setup $setup_tns $hold $hold_tns]
    return [list $setup $hold]
}

# Threshold flavours, slowest first
set flavours {R L SL}

proc flavour_neighbour {master step} {
    global flavours db
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} {
        return NULL
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return NULL
    }
    return [$db findMaster ${base}_ASAP7_75t_[lindex $flavours $index]]
}

# Clock tree buffers and inverters, clock gates and the SRAMs stay as they are: a cell that drives a clock net
# isn't swapped. Registers may be.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Worst slack over the pins of a cell, in ps, at either corner; direction "output" takes its outputs alone.
proc cell_slack {inst min_max {direction any}} {
    set worst 1e9
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        if {$direction eq "output" && [get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The timer's cell of a database instance
set sta_cells [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set sta_cells [$inst getName] $cell
    }
}
proc sta_cell {inst} {
    global sta_cells
    return [dict get $sta_cells [$inst getName]]
}

# Cells on the data part of a path, each once. The path's pins run from the endpoint back to the clock source;
# the walk stops at the launching register's clock pin, so the clock tree is left out.
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
        if {[get_property $pin is_register_clock]} break
    }
    return $cells
}

# Cells of a list of paths, each once, collected before anything else is asked of the timer: a slack query
# updates the timing and frees the paths that find_timing_paths returned.
proc path_candidates {path_ends} {
    set cells {}
    set seen [dict create]
    foreach path_end $path_ends {
        foreach inst [path_cells $path_end] {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend cells $inst
        }
    }
    return $cells
}

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [$inst getMaster]
}
lassign [report_state routed] setup hold

# Clock insertion delay
# On the release run of c4099ed every clk sink over 340 ps at SS (up to 363.5 ps, against 350) sat below
# delaybuf_3_clk, which the tree builder added to balance the history banks' gated branches against the
# register tree (runs/clock_eco.rst). The clock buffers and gates below such a buffer going to SLVT bring those
# sinks about 26 ps earlier and leave every other sink where it was.
set insertion_target 340.0

# Late arrival in ps of every register and SRAM clock pin on clk, at the slow corner (the later of the two).
# The pins come from the timer, since database names hold escaped brackets that a timer pattern reads again.
proc clk_sinks {} {
    set candidates {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend candidates $pin
        }
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend masters [[$inst getMaster] getName]
        }
    }
    foreach master [lsort -unique $masters] {
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend candidates $pin
            }
        }
    }
    set sinks {}
    foreach pin $candidates {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "clk"} {
                lappend sinks [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
                break
            }
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 950 "no clock pin on clk"
    }
    return $sinks
}

proc latest_clk_sink {} {
    set latest {}
    foreach sink [clk_sinks] {
        if {$latest eq "" || [lindex $sink 1] > [lindex $latest 1]} {
            set latest $sink
        }
    }
    return $latest
}

# The nearest delay buffer of the tree builder above a clock pin that the pass has not yet taken, or NULL
proc delay_buffer_above {iterm taken} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && [lsearch -exact $taken [$inst getName]] < 0} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# Clock buffers, inverters and clock gates from a cell down
proc clock_cells_below {top} {
    set cells [list $top]
    set pending [list [[$top findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

set taken {}
set swapped_clock 0
for {set round 1} {$round <= 3} {incr round} {
    lassign [latest_clk_sink] iterm arrival
    utl::info FLW 951 [format "latest clk sink %s/%s at %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $arrival]
    if {$arrival <= $insertion_target} break
    set buffer [delay_buffer_above $iterm $taken]
    if {$buffer eq "NULL"} {
        utl::warn FLW 952 [format "no delay buffer above the latest clk sink, which stays at %.1f ps" $arrival]
        break
    }
    lappend taken [$buffer getName]
    set count 0
    foreach inst [clock_cells_below $buffer] {
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
        set fastest [$db findMaster ${base}_ASAP7_75t_SL]
        if {$fastest eq "NULL"} continue
        $inst swapMaster $fastest
        incr count
    }
    incr swapped_clock $count
    lassign [report_state "clock round $round, $count clock cells from [$buffer getName] down in SLVT"] setup hold
}

# Setup
set swapped_setup 0
for {set round 1} {$round <= 8} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    if {![llength $path_ends]} break
    set candidates [path_candidates $path_ends]
    set chosen [dict create]
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $chosen $name] || ![swappable $inst]} continue
        set faster [flavour_neighbour [$inst getMaster] 1]
        if {$faster eq "NULL"} continue
        if {[cell_slack $inst min] < $hold_guard} continue
        dict set chosen $name [list $inst $faster]
    }
    if {![dict size $chosen]} break
    dict for {name choice} $chosen {
        lassign $choice inst faster
        $inst swapMaster $faster
    }
    incr swapped_setup [dict size $chosen]
    lassign [report_state "setup round $round, [dict size $chosen] cells faster on [llength $path_ends] endpoints"] \
        setup hold
}

# Hold
set swapped_hold 0
for {set round 1} {$round <= 6} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    if {![llength $path_ends]} break
    set candidates [path_candidates $path_ends]
    set chosen [dict create]
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $chosen $name] || ![swappable $inst]} continue
        set slower [flavour_neighbour [$inst getMaster] -1]
        if {$slower eq "NULL"} continue
        if {[cell_slack $inst max output] < $setup_guard || [cell_slack $inst max] < $setup_guard_input} continue
        dict set chosen $name [list $inst $slower]
    }
    if {![dict size $chosen]} break
    dict for {name choice} $chosen {
        lassign $choice inst slower
        $inst swapMaster $slower
    }
    incr swapped_hold [dict size $chosen]
    lassign [report_state "hold round $round, [dict size $chosen] cells slower on [llength $path_ends] endpoints"] \
        setup hold
}

# Recovery
# SLVT cells that their slack doesn't need go back to LVT: every pin of the cell has at least recover_guard of
# setup slack. A cell slows by a few ps at SS, and a path may hold several such cells, so after each round every
# cell of the round on a path under the setup margin goes back to SLVT, until no such path is left. Slower cells
# only gain hold.
set recover_guard 60.0
set recovered 0
for {set round 1} {$round <= 2} {incr round} {
    set chosen [dict create]
    foreach inst [$block getInsts] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || ![swappable $inst]} continue
        if {[cell_slack $inst max] < $recover_guard} continue
        dict set chosen [$inst getName] [list $inst [$inst getMaster] [flavour_neighbour [$inst getMaster] -1]]
    }
    if {![dict size $chosen]} break
    dict for {name choice} $chosen {
        lassign $choice inst fast slow
        $inst swapMaster $slow
    }
    set kept [dict size $chosen]
    for {set undo 1} {$undo <= 6} {incr undo} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_margin]
        if {![llength $path_ends]} break
        set back 0
        foreach inst [path_candidates $path_ends] {
            set name [$inst getName]
            if {![dict exists $chosen $name]} continue
            lassign [dict get $chosen $name] inst fast slow
            if {[$inst getMaster] ne $slow} continue
            $inst swapMaster $fast
            incr back
        }
        incr kept -$back
        if {!$back} break
    }
    incr recovered $kept
    lassign [report_state "recovery round $round, $kept of [dict size $chosen] SLVT cells to LVT"] setup hold
    if {$kept < 100} break
}

# Slew
# The driver of each net with a pin over its limit at either corner goes one flavour faster.
set swapped_slew 0
for {set round 1} {$round <= 3} {incr round} {
    set chosen [dict create]
    set over 0
    set report_file $::env(REPORTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -violators > $report_file
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        incr over
        set pins [get_pins -quiet [regsub -all {[][]} $pin_name {\\&}]]
        if {[llength $pins] != 1} {
            utl::error FLW 944 "slew report names $pin_name, which matches [llength $pins] pins"
        }
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $chosen $name] || ![swappable $inst]} continue
        set faster [flavour_neighbour [$inst getMaster] 1]
        if {$faster eq "NULL"} continue
        if {[cell_slack $inst min] < $hold_guard} continue
        dict set chosen $name [list $inst $faster]
    }
    close $report
    utl::info FLW 943 "slew round $round: $over pins over their limit"
    if {![dict size $chosen]} break
    dict for {name choice} $chosen {
        lassign $choice inst faster
        $inst swapMaster $faster
    }
    incr swapped_slew [dict size $chosen]
    lassign [report_state "slew round $round, [dict size $chosen] drivers faster"] setup hold
}

# Only threshold flavours may have changed: same outline, same pins, same place.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        utl::error FLW 947 "the ECO added $name"
    }
    set old [dict get $original $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    set old_base [regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {}]
    set new_base [regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {}]
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        utl::error FLW 948 "$name changed from [$old getName] to [$new getName]"
    }
    incr swapped
}
if {[dict size $original] != [llength [$block getInsts]]} {
    utl::error FLW 949 "the ECO removed cells"
}
utl::info FLW 942 [format "%d cells in another threshold flavour (%d clock cells, %d moves for setup, %d for hold, %d SLVT cells recovered, %d for slew)" \
    $swapped $swapped_clock $swapped_setup $swapped_hold $recovered $swapped_slew]
report_state final

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
