# Utilization of the core at the floorplan
# The requirements fix the outline at the RTL freeze, sized for 54% utilization from the netlist of that time. The
# check derives that outline again from the freeze's figures in flow/floorplan.mk, holds the database's die and
# core to it, and holds the freeze's utilization in that core to the specification's 54% within a point. The
# present netlist's utilization is reported beside it and not judged, since logic added to reach a size is out of
# scope.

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
set target 54.0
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

# The freeze's figures and the outline
foreach name {OUTLINE_FREEZE_CELL_AREA OUTLINE_MACRO_AREA OUTLINE_HEIGHT OUTLINE_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) < 0} {
        finish 0 "could not run: $name is not set to a figure"
    }
    set [string tolower $name] $::env($name)
}

# The outline that the freeze's netlist gives, as flow/floorplan.mk derives it: the smallest die height in whole
# pairs of rows, 0.54 um, whose core of 1.5 times the height by the height, less the margin on each side, holds
# the freeze's cells and the macros at 54%
set needed [expr {($outline_freeze_cell_area + $outline_macro_area) / ($target / 100.0)}]
set pairs 1
while {(1.5 * 0.54 * $pairs - 2 * $outline_margin) * (0.54 * $pairs - 2 * $outline_margin) < $needed} {
    incr pairs
}
set sized_height [expr {0.54 * $pairs}]
if {abs($sized_height - $outline_height) > 1e-6} {
    finish 0 [format "OUTLINE_HEIGHT is %.2f um, and the freeze's netlist of %.1f um2 with %.1f um2 of macros\
        sizes the die %.2f um high for 54%%" $outline_height $outline_freeze_cell_area $outline_macro_area \
        $sized_height]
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
set die [$block getDieArea]
set outline [list 0.0 0.0 [expr {1.5 * $outline_height}] $outline_height]
set core_outline [list $outline_margin $outline_margin [expr {1.5 * $outline_height - $outline_margin}] \
    [expr {$outline_height - $outline_margin}]]
foreach {what box expected} [list die $die $outline core $core $core_outline] {
    set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
    foreach have $corners want $expected {
        if {abs($have - $want) > 0.0005} {
            finish 0 "the $what of [file tail $database] is [join $corners {, }] um, not the outline's [join\
                [lmap value $expected {format %.3f $value}] {, }] um"
        }
    }
}
if {abs($macro_area * $um2 - $outline_macro_area) > 0.5} {
    finish 0 [format "the macros of %s take %.2f um2, not the %.1f um2 that the outline was sized with" \
        [file tail $database] [expr {$macro_area * $um2}] $outline_macro_area]
}

set frozen [expr {100.0 * ($outline_freeze_cell_area + $outline_macro_area) / ($core_area * $um2)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
finish [expr {$frozen >= $lowest && $frozen <= $highest}] [format "%.2f%% at the freeze within %s to %s\
    (%.1f um2 of cells and %.1f um2 of macros over the outline's core of %.1f um2, die %.2f x %.2f um); present\
    netlist %.2f%%, not judged (%.1f um2 in %d cells and %.1f um2 in %d macros; %.2f%% with taps; %s)" \
    $frozen $lowest $highest $outline_freeze_cell_area $outline_macro_area [expr {$core_area * $um2}] \
    [expr {1.5 * $outline_height}] $outline_height $utilization [expr {$cell_area * $um2}] $cells \
    [expr {$macro_area * $um2}] $macros [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] \
    [file tail $database]]
