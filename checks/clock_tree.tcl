# Clock insertion delay and skew of clk and aclk at one corner

set script_dir [file dirname [file normalize [info script]]]
set corner [expr {[info exists ::env(CLOCK_CHECK_CORNER)] ? $::env(CLOCK_CHECK_CORNER) : "slow"}]
set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
set figures {}
set failures 0

# Each line goes to the log, and to CHECK_FIGURES when that is set.
proc record {key ok text} {
    if {!$ok} {
        incr ::failures
    }
    set line [format "%-22s %s  %s" $key $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
}

proc write_figures {} {
    if {![info exists ::env(CHECK_FIGURES)] || $::env(CHECK_FIGURES) eq ""} {
        return
    }
    file mkdir [file dirname $::env(CHECK_FIGURES)]
    set channel [open $::env(CHECK_FIGURES) w]
    puts $channel [join $::figures \n]
    close $channel
}

# A limit given on the command line may only be tighter than the specification's.
proc limit {name specified} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $specified
    }
    if {![string is double -strict $::env($name)] || $::env($name) > $specified} {
        error "$name = $::env($name) is not a limit tighter than $specified"
    }
    return $::env($name)
}

# Specification limits in ps
if {[catch {
    set insertion_limit [limit CLOCK_INSERTION_LIMIT_PS 350]
    set skew_limit [limit CLOCK_SKEW_LIMIT_PS 80]
} message]} {
    record clock_tree$suffix 0 "could not run: $message"
    write_figures
    exit 1
}

# Database, Liberty, constraints and parasitics
# Only the one corner is loaded, since with several in one session the clock arrivals mix them.
if {[catch {
    set results $::env(RESULTS_DIR)
    if {[info exists ::env(CLOCK_CHECK_DB)] && $::env(CLOCK_CHECK_DB) ne ""} {
        set database $::env(CLOCK_CHECK_DB)
        set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
    } elseif {[file exists $results/6_final.odb]} {
        set database $results/6_final.odb
        set spef $results/6_final.spef
    } else {
        set database $results/4_cts.odb
        set spef ""
    }
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database

    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }

    read_sdc $script_dir/../constraints/halfmoon_dpd_func.sdc
    set_propagated_clock [all_clocks]

    if {$spef ne "" && [file exists $spef]} {
        read_spef $spef
        set parasitics "extracted from [file tail $spef]"
    } else {
        source $::env(LAYER_PARASITICS_FILE)
        # The tree step estimates clock nets on M5, where the tree is routed.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} message]} {
    record clock_tree$suffix 0 "could not run: $message"
    write_figures
    exit 1
}
puts "[file tail $database] at the $corner corner, parasitics $parasitics"

# Buffers and inverters between the port and the sinks, so a database without a tree fails. Clock gates are
# passed through but not counted, since the RTL has them before the tree is built.
proc tree_buffers {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $port_name"
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    set count 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            if {![string match ICG* [$master getName]]} {
                incr count
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $count
}

# Clock pins of registers and SRAMs that the clock reaches, clock gates aside
if {[catch {
    set sram_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_masters [[$inst getMaster] getName]
        }
    }
    set sram_masters [lsort -unique $sram_masters]
    set candidates [all_registers -clock_pins]
    foreach master $sram_masters {
        lappend candidates {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *]]
    }
    set candidates [lsort -unique $candidates]
} message]} {
    record clock_tree$suffix 0 "could not run: $message"
    write_figures
    exit 1
}

# The register file's write clock has no clock-to-output arc, so the timer doesn't take it for a register clock.
# SRAM pins count by the clock that reaches them.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin $::candidates {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $::sram_masters} {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
        } elseif {![get_property $pin is_register_clock] || [string match ICG* $cell]} {
            continue
        }
        foreach arriving [get_property $pin clocks] {
            if {[get_name $arriving] eq $clock} {
                lappend sinks $pin
                break
            }
        }
    }
    return $sinks
}

# Insertion delay and skew
# Late rising arrivals at the corner, with the SDC's derates, counted from the clock's edge. The SDC's driving
# cell at the port counts in, as in every other timing of the block. Port registers near the mean arrival are
# left to sign-off's clocks check.
report_clock_latency > /dev/null
foreach clock {clk aclk} {
    if {[catch {
        set buffers [tree_buffers $clock]
        set sinks [clock_sinks $clock]
        if {[llength $sinks] == 0} {
            error "no register or SRAM clock pin on $clock"
        }
        set arrivals {}
        set macro_pins 0
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "[get_full_name $pin] has no arrival of $clock"
            }
            lappend arrivals $arrival
            if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
                incr macro_pins
            }
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]
    } message]} {
        record clock_insertion_$clock$suffix 0 "could not run: $message"
        continue
    }
    record clock_insertion_$clock$suffix [expr {$buffers > 0 && $latest <= $insertion_limit}] \
        [format "%.1f ps against %s (max; mean %.1f, min %.1f; %d sinks, %d of them SRAM pins; %s)" \
        $latest $insertion_limit $mean $earliest [llength $sinks] $macro_pins \
        [expr {$buffers ? "$buffers tree buffers" : "no tree built"}]]
    record clock_skew_$clock$suffix [expr {$buffers > 0 && $skew <= $skew_limit}] \
        [format "%.1f ps against %s (max - min arrival)" $skew $skew_limit]
}

write_figures
if {$failures} {
    exit 1
}
