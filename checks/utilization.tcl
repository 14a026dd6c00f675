# Utilization of the core at the floorplan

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
    set line [format "%-22s %s  %s" utilization $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# The specification's 54%, held to within a point. A range given on the command line may only be narrower.
set lowest 53.0
set highest 55.0
if {[info exists ::env(UTILIZATION_RANGE_PCT)] && $::env(UTILIZATION_RANGE_PCT) ne ""} {
    lassign $::env(UTILIZATION_RANGE_PCT) low high
    if {![string is double -strict $low] || ![string is double -strict $high] || $low < $lowest || $high > $highest
        || $low > $high} {
        finish 0 "could not run: UTILIZATION_RANGE_PCT = $::env(UTILIZATION_RANGE_PCT) is not a range inside $lowest to $highest"
    }
    set lowest $low
    set highest $high
}

# Database
set database [expr {[info exists ::env(UTILIZATION_CHECK_DB)] && $::env(UTILIZATION_CHECK_DB) ne ""
    ? $::env(UTILIZATION_CHECK_DB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
if {![file exists $database]} {
    finish 0 "could not run: no database $database"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}
set block [ord::get_db_block]

# Areas
# The netlist's cells with scan flops, and the macros. Taps come with the floorplan, not the netlist, so they
# are given apart.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $cells == 0 || $macros == 0} {
    finish 0 "could not run: $database has a core of [ord::dbu_to_microns [$core dx]] by\
        [ord::dbu_to_microns [$core dy]] um, $cells cells and $macros macros"
}

set um2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
finish [expr {$utilization >= $lowest && $utilization <= $highest}] [format "%.2f%% within %s to %s\
    (%.1f um2 in %d cells and %.1f um2 in %d macros over a core of %.1f um2; %.2f%% with taps; %s)" \
    $utilization $lowest $highest [expr {$cell_area * $um2}] $cells [expr {$macro_area * $um2}] $macros \
    [expr {$core_area * $um2}] [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
    [file tail $database]]
