# Cells of a database by runs/r12_baseline/cells.tcl, then the driver chain of every SRAM clock pin

source [file join [file dirname [info script]] .. r12_baseline cells.tcl]

if {![info exists ::env(CHAINS_OUT)] || $::env(CHAINS_OUT) eq ""} {
    error "FAIL CHAINS_OUT is not set"
}

# Walk up from the pin through buffers, inverters and clock gates to a clock port
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} { return [list $chain unconnected] }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list $chain [[lindex $ports 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list $chain undriven] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain "[string map {\\ {}} [$inst getName]]:$master"
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
        } else {
            return [list $chain "stops at $master"]
        }
        if {$input eq "NULL"} { return [list $chain "no input on $master"] }
        set net [$input getNet]
    }
    return [list $chain "over 100 levels"]
}

set out [open $::env(CHAINS_OUT) w]
puts $out "instance\tmaster\tpin\tchain\troot"
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        lassign [clock_chain $iterm] chain root
        puts $out [join [list [string map {\\ {}} [$inst getName]] [$master getName] $pin [join $chain " "] $root] \t]
        incr pins
    }
}
close $out
if {$pins == 0} {
    error "FAIL no SRAM clock pins in $::env(CELLS_DB)"
}
puts "chains: $pins SRAM clock pins, written to $::env(CHAINS_OUT)"
