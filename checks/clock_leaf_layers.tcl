# Routing layers of the leaf clock nets
# Global routing routes the leaf clock nets (those that reach register or SRAM clock pins) a second time with the
# signal layers narrowed to M4 to M7 (flow/global_route_repair.tcl), since on M2 and M3 they reached 79.6 ps of
# clock slew at TT against 60 (runs/clock_eco.rst). That pass relies on the incremental router taking the nets up,
# and it reports nothing when the router leaves them as they were. This check reads the routed wire of every leaf
# net and fails when M2 and M3 carry more than half of it. On c4099ed, before the pass, they carried 81%; at
# 558b5c7 21%, most of it the stacks down to the register pins (runs/leaf_clock_layers.rst).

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
    set line [format "%-22s %s  %s" clock_leaf_layers $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# A limit given on the command line may only be tighter.
set limit 50
if {[info exists ::env(LEAF_LOW_LAYER_LIMIT_PCT)] && $::env(LEAF_LOW_LAYER_LIMIT_PCT) ne ""} {
    if {![string is double -strict $::env(LEAF_LOW_LAYER_LIMIT_PCT)] || $::env(LEAF_LOW_LAYER_LIMIT_PCT) > $limit} {
        finish 0 "could not run: LEAF_LOW_LAYER_LIMIT_PCT = $::env(LEAF_LOW_LAYER_LIMIT_PCT) is not a limit tighter\
            than $limit"
    }
    set limit $::env(LEAF_LOW_LAYER_LIMIT_PCT)
}

# Database: the final one, or the routed one while the flow runs
if {[info exists ::env(CLOCK_LEAF_CHECK_DB)] && $::env(CLOCK_LEAF_CHECK_DB) ne ""} {
    set database $::env(CLOCK_LEAF_CHECK_DB)
} else {
    set database ""
    foreach stage {6_final 5_route 5_2_route} {
        if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
            set database $::env(RESULTS_DIR)/$stage.odb
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    finish 0 "could not run: no routed database [expr {$database eq "" ? "" : $database}]"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}

# Leaf clock nets, by the rule of flow/global_route_repair.tcl: a clock net with a register (not a clock gate) or
# a macro among its sinks
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend leaf_nets $net
            break
        }
    }
}
if {[llength $leaf_nets] == 0} {
    finish 0 "could not run: no leaf clock nets in $database"
}

# Routed wire by layer, vias left out
set by_layer [dict create]
set unrouted {}
set total 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $leaf_nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        lappend unrouted [$net getName]
        continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set length [$shape getLength]
            dict incr by_layer [[$shape getTechLayer] getName] $length
            incr total $length
        }
    }
}
if {[llength $unrouted] > 0} {
    finish 0 "could not run: [llength $unrouted] of [llength $leaf_nets] leaf clock nets have no routed wire in\
        [file tail $database] (first [lindex $unrouted 0])"
}
if {$total == 0} {
    finish 0 "could not run: the leaf clock nets have no wire in [file tail $database]"
}

set low 0
set layers {}
foreach layer [lsort -dictionary [dict keys $by_layer]] {
    set length [dict get $by_layer $layer]
    if {$layer in {M1 M2 M3}} {
        incr low $length
    }
    lappend layers [format "%s %.0f" $layer [ord::dbu_to_microns $length]]
}
set share [expr {100.0 * $low / $total}]
finish [expr {$share <= $limit}] [format "%.1f%% of leaf clock wire on M1 to M3 against %s (%d leaf nets, %.0f um;\
    um by layer: %s; %s)" $share $limit [llength $leaf_nets] [ord::dbu_to_microns $total] [join $layers ", "] \
    [file tail $database]]
