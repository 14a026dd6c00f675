# Paths from scan_en in shift mode at one corner: every scan flop's SE pin, every clock gate's test enable and
# every chain output timed for setup and hold, with no negative slack

set script_dir [file dirname [file normalize [info script]]]
set corner [expr {[info exists ::env(SCAN_ENABLE_CHECK_CORNER)] ? $::env(SCAN_ENABLE_CHECK_CORNER) : "ss"}]
set key scan_enable_[string tolower $corner]
set figures {}
set failures 0

proc record {ok text} {
    if {!$ok} {
        incr ::failures
    }
    set line [format "%-22s %s  %s" $::key $text [expr {$ok ? "PASS" : "FAIL"}]]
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

# Database, Liberty of the one corner, shift mode's constraints and parasitics
# The parasitics are read before the constraints, whose port budgets count from the extracted clock arrivals.
if {[catch {
    set results $::env(RESULTS_DIR)
    set database [expr {[info exists ::env(SCAN_ENABLE_CHECK_DB)] ? $::env(SCAN_ENABLE_CHECK_DB) : "$results/6_final.odb"}]
    set spef [expr {[info exists ::env(SCAN_ENABLE_CHECK_SPEF)] ? $::env(SCAN_ENABLE_CHECK_SPEF) : "$results/6_final.spef"}]
    set sdc_files [expr {[info exists ::env(SCAN_ENABLE_CHECK_SDC)] ? $::env(SCAN_ENABLE_CHECK_SDC)
        : "$script_dir/../constraints/halfmoon_dpd_shift.sdc $script_dir/../eco/clock_allowance.sdc"}]
    set library_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
    foreach file [concat [list $database] $sdc_files] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    foreach library [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_db $database
    if {$spef eq ""} {
        source $::env(LAYER_PARASITICS_FILE)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    } else {
        read_spef $spef
        set parasitics "extracted, [file tail $spef]"
    }
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        source $sdc
    }
    set_propagated_clock [all_clocks]
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
} message]} {
    record 0 "could not run: $message"
    write_figures
    exit 1
}
puts "[file tail $database] at [string toupper $corner], parasitics $parasitics, constraints $sdc_files"

# Endpoints of scan_en
# Each endpoint must have a path from scan_en for both checks. Under case analysis it has none.
if {[catch {
    set endpoints {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master]} {
            lappend endpoints [string map {\\ ""} [$inst getName]]/SE
        }
    }
    foreach port [get_ports {scan_out[*]}] {
        lappend endpoints [string map {\\ ""} [get_full_name $port]]
    }
    if {![llength $endpoints]} {
        error "the database has no scan flop, clock gate or chain output"
    }
    set untimed {}
    set worst [dict create max {1e30 ""} min {1e30 ""}]
    foreach side {max min} {
        set reached [dict create]
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set name [string map {\\ ""} [get_full_name [$path pin]]]
            set slack [sta::time_sta_ui [$path slack]]
            dict set reached $name $slack
            if {$slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $name]
            }
        }
        foreach name $endpoints {
            if {![dict exists $reached $name]} {
                lappend untimed "$name ($side)"
            }
        }
    }
} message]} {
    record 0 "could not run: $message"
    write_figures
    exit 1
}

# The worst path of each kind, for the log
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1

set count [llength $endpoints]
record [expr {[llength $untimed] == 0}] [format "%d of %d endpoints timed for setup and hold%s" \
    [expr {$count - [llength [lsort -unique [regsub -all { \((max|min)\)} $untimed ""]]]}] $count \
    [expr {[llength $untimed] ? ", untimed: [join [lrange $untimed 0 4] {, }][expr {[llength $untimed] > 5 ? " ..." : ""}]" : ""}]]
foreach {side label} {max setup min hold} {
    lassign [dict get $worst $side] slack name
    if {$name eq ""} {
        record 0 "$label: no timed path from scan_en"
    } else {
        record [expr {$slack >= 0}] [format "%s: worst slack %.1f ps at %s" $label $slack $name]
    }
}
write_figures
exit [expr {$failures > 0}]
