# One mode's hand-off SDC on the routed netlist at one corner, against the sign-off run's slacks, in OpenSTA

set mode $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set sdc $views/halfmoon_dpd_$mode.sdc
set tolerance 1.0
set label "handoff_constraints $mode [string toupper $corner]"

proc fail {message} {
    puts "$::label: FAIL, $message"
    exit 1
}

# Commands of the file
# The file is read in an interpreter that holds only the SDC commands below, so a variable, a proc, a source or
# any other command stops it.
set commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
    set_output_delay set_case_analysis set_timing_derate set_driving_cell set_load set_operating_conditions}
set queries {get_ports get_pins get_clocks get_lib_cells}
if {![file exists $sdc]} {
    fail "$sdc is missing"
}
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    $reader hide $command
}
set ::used {}
proc record {command args} {
    dict incr ::used $command
}
foreach command $commands {
    $reader alias $command record $command
}
foreach query $queries {
    $reader alias $query list $query
}
if {[catch {$reader invokehidden source $sdc} message]} {
    fail "$sdc has a line that is not one of its SDC commands: $message"
}
interp delete $reader
foreach command {create_clock set_input_delay set_output_delay set_timing_derate set_load set_driving_cell} {
    if {![dict exists $::used $command]} {
        fail "$sdc has no $command"
    }
}

# SRAM derates
# The SRAMs' own 10% must be in the file, since their views are typical only.
set sdc_file [open $sdc]
set text [read $sdc_file]
close $sdc_file
foreach sram {fakeram_256x128 fakeregfile_128x64} {
    foreach {side value} {early 0.9 late 1.1} {
        set pattern "\nset_timing_derate -cell_delay -$side (\[0-9.\]+) \\\[get_lib_cells \{$sram/$sram\}\\\]\n"
        if {![regexp $pattern $text -> derate] || abs($derate - $value) > 1e-6} {
            fail "$sdc has no $side derate of $value on $sram"
        }
    }
}

# Clock allowance
# From release 1.1 the paths between clk and aclk carry the allowance of the specification (Clocking) as
# inter-clock uncertainty. Each such value of the allowance's file must be in the hand-off file, in each direction.
proc inter_clock_uncertainty {text} {
    # Keys are "EDGE FROM to EDGE TO CHECK". -from and -to stand for both edges, as write_sdc spells them out.
    set result {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_clock_uncertainty\s} $line] || ![regexp -- {-(rise_|fall_)?from\s} $line]} {
            continue
        }
        set words [lsearch -all -inline -not -exact [regexp -all -inline {[^][{}\s]+} $line] get_clocks]
        set from ""
        set to ""
        set sides {}
        set value ""
        for {set i 1} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            if {[regexp {^-(rise_|fall_)?(from|to)$} $word -> edge end]} {
                set edges [expr {$edge eq "" ? {rise fall} : [string trimright $edge _]}]
                set $end [list $edges [lindex $words [incr i]]]
                continue
            }
            switch -- $word {
                -setup { lappend sides setup }
                -hold { lappend sides hold }
                default {
                    if {![string is double -strict $word] || $value ne ""} {
                        error "unparsed inter-clock uncertainty: $line"
                    }
                    set value $word
                }
            }
        }
        if {$from eq "" || $to eq "" || $value eq ""} {
            error "unparsed inter-clock uncertainty: $line"
        }
        if {$sides eq ""} {
            set sides {setup hold}
        }
        foreach from_edge [lindex $from 0] {
            foreach to_edge [lindex $to 0] {
                foreach side $sides {
                    dict set result "$from_edge [lindex $from 1] to $to_edge [lindex $to 1] $side" $value
                }
            }
        }
    }
    return $result
}
if {[info exists ::env(HANDOFF_ALLOWANCE)] && $::env(HANDOFF_ALLOWANCE) ne ""} {
    set allowance_file [open $::env(HANDOFF_ALLOWANCE)]
    set allowance_text [read $allowance_file]
    close $allowance_file
    if {[catch {inter_clock_uncertainty $allowance_text} wanted] || [dict size $wanted] != 16} {
        fail "$::env(HANDOFF_ALLOWANCE) does not give setup and hold uncertainty in both directions ($wanted)"
    }
    if {[catch {inter_clock_uncertainty $text} given]} {
        fail "$sdc: $given"
    }
    dict for {key value} $wanted {
        if {![dict exists $given $key] || abs([dict get $given $key] - $value) > 1e-3} {
            fail "$sdc lacks the allowance's inter-clock uncertainty $key $value\
                ([expr {[dict exists $given $key] ? [dict get $given $key] : "none"}])"
        }
    }
    puts "$label: allowance found on [dict size $wanted] edge and check pairs,\
        [join [lsort -unique [lmap {key value} $wanted {string cat [lrange $key 1 1] " to " [lrange $key 4 5] " " $value}]] {, }] ps"
}

# Block
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {read_corner_libraries $::env(VIEW_LIBS) [file join $views handoff_constraints]} message]} {
    fail $message
}
puts "$label: libraries read"
read_verilog $views/halfmoon_dpd.v
link_design halfmoon_dpd
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc stopped: $message"
}
read_spef $views/halfmoon_dpd.spef

# Checks that sign-off adds to the SDC's own
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set failures {}
if {$setup_report ne ""} {
    puts $setup_report
    lappend failures "check_setup is not clean"
}

# Worst slacks against sign-off
set results {}
foreach {side check} {max setup min hold} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set key ${check}_slack_${mode}_[string toupper $corner]_ns
    if {![dict exists $::env(SIGNOFF_FIGURES) $key]} {
        lappend failures "the sign-off run has no $key"
        lappend results [format "%s %.3f ps, sign-off missing" $check $slack]
        continue
    }
    set signed [expr {[dict get $::env(SIGNOFF_FIGURES) $key] * 1e3}]
    set difference [expr {$slack - $signed}]
    lappend results [format "%s %.3f ps, sign-off %.3f ps, difference %+.3f ps" $check $slack $signed $difference]
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s slack differs from sign-off by %.3f ps" $check $difference]
    }
}
puts "$label: [join $results {; }]"
if {[llength $failures]} {
    fail [join $failures {, }]
}
puts "$label: PASS"
