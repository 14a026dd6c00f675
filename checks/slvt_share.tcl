# Share of SLVT standard cells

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
    set line [format "%-22s %s  %s" slvt_share $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# A limit given on the command line may only be tighter than the specification's.
set limit 32
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
    if {![string is double -strict $::env(SLVT_LIMIT_PCT)] || $::env(SLVT_LIMIT_PCT) > $limit} {
        finish 0 "could not run: SLVT_LIMIT_PCT = $::env(SLVT_LIMIT_PCT) is not a limit tighter than $limit"
    }
    set limit $::env(SLVT_LIMIT_PCT)
}

# Database
# The routed database, or the latest one before it while the flow runs
if {[info exists ::env(SLVT_CHECK_DB)] && $::env(SLVT_CHECK_DB) ne ""} {
    set database $::env(SLVT_CHECK_DB)
} else {
    set database ""
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
            set database $::env(RESULTS_DIR)/$stage.odb
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    finish 0 "could not run: no database [expr {$database eq "" ? "from placement on" : $database}]"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}

# Cells by threshold voltage
# Taps, fill and decaps carry no logic, and the filler picks their flavour by width alone, so they are counted
# apart. Macros are left out.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        incr physical
        incr physical_slvt $is_slvt
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$is_slvt} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cells == 0} {
    finish 0 "could not run: no standard cells in $database"
}

set share [expr {100.0 * $slvt / $cells}]
finish [expr {$share <= $limit}] [format "%.1f%% against %s (%d of %d cells, %.1f%% of their area;\
    %d taps and fill apart, %d of them SLVT; %s)" $share $limit $slvt $cells [expr {100.0 * $slvt_area / $cell_area}] \
    $physical $physical_slvt [file tail $database]]
