# Every instance of a database with its master, area, class and, for a hold buffer, where it ends
# (adapted from runs/hold_census/buffers.tcl, which matched only top-level hold buffers and had no leaves)

foreach name {CELLS_DB CELLS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "FAIL $name is not set"
    }
}
if {![file readable $::env(CELLS_DB)]} {
    error "FAIL no database $::env(CELLS_DB)"
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "FAIL $::env(CELLS_DB) has no block"
}
set dbu [$block getDbUnitsPerMicron]

# The resizer puts a hold buffer in the hierarchy of the net that it split (u_axil_slave/hold34270), so the
# name is matched after the last slash.
proc is_hold {inst} {
    return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc is_register {master} {
    return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]
        || [string match DHL* $master]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return [$iterm getNet] }
    }
    return NULL
}

# Clock network: everything reached from the clock ports that is not a register or an SRAM
set clock_cells {}
set pending {}
foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "FAIL no port $port"
    }
    lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register [$master getName]]} continue
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set clock_cells [$inst getName] 1
        lappend pending [output_net $inst]
    }
}

# Loads reached from a hold buffer through further hold buffers
proc reach {inst} {
    set loads {}
    set net [output_net $inst]
    if {$net eq "NULL"} { return unconnected }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[is_hold $other]} {
            lappend loads {*}[reach $other]
            continue
        }
        set master [[$other getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[is_register $master]} {
            lappend loads [list flop_$pin $other]
        } elseif {[[$other getMaster] isBlock]} {
            lappend loads [list sram_$pin $other]
        } else {
            lappend loads [list logic $other]
        }
    }
    if {[llength [$net getBTerms]]} { lappend loads [list port {}] }
    return $loads
}

# First element before a hold chain: the instance that drives it, or "port"
proc chain_start {inst} {
    while {[is_hold $inst]} {
        set net [input_net $inst]
        if {$net eq "NULL"} { return NULL }
        if {[llength [$net getBTerms]]} { return port }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
    }
    return $inst
}

proc leaf {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return NULL }
    set driver [[$clock getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] getName]}]
}

# One line for each instance
set out [open $::env(CELLS_OUT) w]
puts $out "instance\tmaster\tarea_um2\tclock_network\tends\tstart\tleaf"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set ends -
    set start -
    set relation -
    if {[is_hold $inst]} {
        set loads [reach $inst]
        set ends [join [lsort -unique [lmap item $loads {lindex $item 0}]] +]
        set first [chain_start $inst]
        set start [expr {$first in {NULL port} ? $first : [[$first getMaster] getName]}]
        set captures [lmap item $loads {expr {[lindex $item 0] eq "flop_SI" ? [lindex $item 1] : [continue]}}]
        if {[llength $captures] && $first ni {NULL port} && [is_register [[$first getMaster] getName]]} {
            set relation same
            foreach flop $captures {
                if {[leaf $flop] eq "NULL" || [leaf $flop] ne [leaf $first]} { set relation other }
            }
        }
    }
    set name [string map {\\ {}} [$inst getName]]
    puts $out [join [list $name [$master getName] [format %.6f $area] [dict exists $clock_cells [$inst getName]] \
        $ends $start $relation] \t]
    incr count
}
close $out
if {$count == 0} {
    error "FAIL no instances in $::env(CELLS_DB)"
}
puts "cells: $count instances, [dict size $clock_cells] on the clock network, written to $::env(CELLS_OUT)"
