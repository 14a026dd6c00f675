# Hold buffers ending at scan inputs on the final database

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
    set line [format "%-22s %s  %s" scan_hold_buffers $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# Release 1.2's target. A limit given on the command line may only be tighter.
set limit 1500
if {[info exists ::env(SCAN_HOLD_LIMIT)] && $::env(SCAN_HOLD_LIMIT) ne ""} {
    if {![string is integer -strict $::env(SCAN_HOLD_LIMIT)] || $::env(SCAN_HOLD_LIMIT) < 0
        || $::env(SCAN_HOLD_LIMIT) > $limit} {
        finish 0 "could not run: SCAN_HOLD_LIMIT = $::env(SCAN_HOLD_LIMIT) is not a count tighter than $limit"
    }
    set limit $::env(SCAN_HOLD_LIMIT)
}

# Database
set database [expr {[info exists ::env(SCAN_HOLD_CHECK_DB)] && $::env(SCAN_HOLD_CHECK_DB) ne ""
    ? $::env(SCAN_HOLD_CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $database]} {
    finish 0 "could not run: no database $database"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}
set block [ord::get_db_block]

# The resizer names its hold buffers hold<N>, inside the hierarchy of the net that it split when the net has one
# (u_set_store/hold31892), so the name is matched after the last slash. The kit's delay cells (HB*) count as
# buffers, although the flow doesn't use them.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc is_hold_buffer {inst} {
    return [expr {[is_buffer $inst] && [string match hold* [lindex [split [$inst getName] /] end]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Pins reached from a buffer's output through further buffers, as {kind instance}
proc endpoints {inst} {
    set found {}
    set pending [list [output_net $inst]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            lappend found [list port {}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $load]} {
                lappend pending [output_net $load]
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list scan $load]
            } elseif {[string match SDFH* $master] && $pin eq "D"} {
                lappend found [list data $load]
            } else {
                lappend found [list other $load]
            }
        }
    }
    return $found
}

# Clock net of the element that launches into a buffer, back through buffers: empty for a port, NULL for logic
proc launch_leaf {inst} {
    set net [input_net $inst]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set source [$driver getInst]
        if {![is_buffer $source]} {
            set clock [$source findITerm CLK]
            return [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
        }
        set net [input_net $source]
    }
    return NULL
}

# Census
# A buffer that reaches a scan input counts there even when the same net also feeds logic, and one that reaches
# a register's data input and no scan input counts as data.
if {[catch {
    set hold_buffers 0
    set within 0
    set across 0
    set from_port 0
    set data 0
    set elsewhere 0
    foreach inst [$block getInsts] {
        if {![is_hold_buffer $inst]} continue
        incr hold_buffers
        set reached [endpoints $inst]
        set captures [lmap item $reached {expr {[lindex $item 0] eq "scan" ? [lindex $item 1] : [continue]}}]
        if {[llength $captures] == 0} {
            if {[lsearch -exact -index 0 $reached data] >= 0} {
                incr data
            } else {
                incr elsewhere
            }
            continue
        }
        set leaf [launch_leaf $inst]
        if {$leaf eq ""} {
            incr from_port
            continue
        }
        set same 1
        foreach flop $captures {
            if {$leaf eq "NULL" || [[$flop findITerm CLK] getNet] ne $leaf} {
                set same 0
            }
        }
        incr [expr {$same ? "within" : "across"}]
    }
} message]} {
    finish 0 "could not run: $message"
}
if {$hold_buffers == 0} {
    finish 0 "could not run: no hold buffer in $database"
}

set scan [expr {$within + $across + $from_port}]
finish [expr {$scan <= $limit}] [format "%d against %d (%d within a leaf, %d across leaves, %d from a scan port;\
    %d at data inputs, %d elsewhere; %d hold buffers; %s)" $scan $limit $within $across $from_port $data $elsewhere \
    $hold_buffers [file tail $database]]
