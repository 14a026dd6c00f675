# Number of SLVT standard cells on the final database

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
    set line [format "%-22s %s  %s" slvt_count $text [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::figures $line
    write_figures
    exit [expr {$ok ? 0 : 1}]
}

# Release 1.1's count, which release 1.2 must not exceed. A limit given on the command line may only be tighter.
set limit 6992
if {[info exists ::env(SLVT_COUNT_LIMIT)] && $::env(SLVT_COUNT_LIMIT) ne ""} {
    if {![string is integer -strict $::env(SLVT_COUNT_LIMIT)] || $::env(SLVT_COUNT_LIMIT) < 0
        || $::env(SLVT_COUNT_LIMIT) > $limit} {
        finish 0 "could not run: SLVT_COUNT_LIMIT = $::env(SLVT_COUNT_LIMIT) is not a count tighter than $limit"
    }
    set limit $::env(SLVT_COUNT_LIMIT)
}

# Database
set database [expr {[info exists ::env(SLVT_COUNT_CHECK_DB)] && $::env(SLVT_COUNT_CHECK_DB) ne ""
    ? $::env(SLVT_COUNT_CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $database]} {
    finish 0 "could not run: no database $database"
}
if {[catch {read_db $database} message]} {
    finish 0 "could not run: $message"
}

# Cells by threshold voltage
# Taps, fill and decaps are counted apart, as in the share check, since the filler picks their flavour by width
# alone. Macros are left out.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        incr physical
        incr physical_slvt $is_slvt
        continue
    }
    incr cells
    incr slvt $is_slvt
}
if {$cells == 0} {
    finish 0 "could not run: no standard cells in $database"
}

finish [expr {$slvt <= $limit}] [format "%d against %d (%.1f%% of %d cells; %d taps and fill apart, %d of them SLVT;\
    %s)" $slvt $limit [expr {100.0 * $slvt / $cells}] $cells $physical $physical_slvt [file tail $database]]
