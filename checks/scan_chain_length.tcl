# Scan chain length on the final database

set figures {}

proc write_figures {} {
    if {![info exists ::env(CHECK_FIGURES)] || $::env(CHECK_FIGURES) eq ""} {
        return
    }
    file mkdir [file dirname $::env(CHECK_FIGURES)]
    set channel [open $::env(CHECK_FIGURES) w]
    puts $channel [join $::figures \n]
    close $channel
}

proc finish {ok text} {
    set line [format "%-22s %s  %s" scan_chain_length $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# Release 1.1's length, which release 1.2 must not exceed. A limit given on the command line may only be tighter.
set limit 17.1
if {[info exists ::env(SCAN_LENGTH_LIMIT_MM)] && $::env(SCAN_LENGTH_LIMIT_MM) ne ""} {
    if {![string is double -strict $::env(SCAN_LENGTH_LIMIT_MM)] || $::env(SCAN_LENGTH_LIMIT_MM) < 0
        || $::env(SCAN_LENGTH_LIMIT_MM) > $limit} {
        finish 0 "could not run: SCAN_LENGTH_LIMIT_MM = $::env(SCAN_LENGTH_LIMIT_MM) is not a length tighter than $limit"
    }
    set limit $::env(SCAN_LENGTH_LIMIT_MM)
}

# Database
set database [expr {[info exists ::env(SCAN_LENGTH_CHECK_DB)] && $::env(SCAN_LENGTH_CHECK_DB) ne ""
    ? $::env(SCAN_LENGTH_CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $database]} {
    finish 0 "could not run: no database $database"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}
set block [ord::get_db_block]

# A link passes buffers, inverters and hold buffers, a lockup latch from D to Q, and at the chain's end the gate
# that holds scan_out low while scan_en is low.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc signal_pins {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [list $inputs $outputs]
}

proc passes_through {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    return [expr {[signal_pins $master] eq {1 1}}]
}

proc from_scan_en {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
            return 0
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

proc gated_by_scan_en {inst pin} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [output_net $inst] eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin && ![from_scan_en [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# Scan flops and scan outputs that a net reaches along a chain
proc successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D" || [passes_through $inst]
                      || [gated_by_scan_en $inst $pin]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

# Chains from scan_in to scan_out
# The length is measured as the tree stage's chain order measures it: the Manhattan distance between the
# placement origins of consecutive flops of a chain, lockup latches and the scan ports left out.
if {[catch {
    set chains 0
    set flops 0
    set length 0
    set chain_lengths {}
    set visited {}
    while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
        set net [$port getNet]
        set previous ""
        set chain_length 0
        while {1} {
            set next [successors $net]
            if {[llength $next] != 1} {
                error "chain $chains forks or stops after [expr {$previous eq "" ? "its scan input" : [$previous getName]}]\
                    ([llength $next] successors)"
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chains\]"} {
                    error "chain $chains ends at $item"
                }
                break
            }
            if {[dict exists $visited $item]} {
                error "[$item getName] is reached twice"
            }
            dict set visited $item 1
            incr flops
            lassign [$item getLocation] x y
            if {$previous ne ""} {
                lassign [$previous getLocation] previous_x previous_y
                incr chain_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous $item
            set net [[$item findITerm QN] getNet]
        }
        lappend chain_lengths [format %.0f [ord::dbu_to_microns $chain_length]]
        incr length $chain_length
        incr chains
    }
} message]} {
    finish 0 "could not run: $message"
}
if {$chains == 0 || $flops == 0} {
    finish 0 "could not run: no scan chain in $database"
}

set length_mm [expr {[ord::dbu_to_microns $length] / 1000.0}]
finish [expr {$length_mm <= $limit}] [format "%.3f mm against %s (%.0f um in %d chains of %d flops, um by chain %s;\
    %s)" $length_mm $limit [expr {$length_mm * 1000}] $chains $flops [join $chain_lengths " "] [file tail $database]]
