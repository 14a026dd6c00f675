# Hand-off views of the routed block: the LEF abstract, or the Liberty model of one corner

set views $::env(VIEWS_DIR)
file mkdir $views

# Abstract
if {[info exists ::env(VIEWS_LEF)]} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

    # The M9 straps are the block's supply pins.
    set lef_file [open $::env(VIEWS_LEF)]
    set abstract [read $lef_file]
    close $lef_file
    foreach supply {VDD VSS} {
        if {![regexp "\n *PIN $supply\n(.*?)\n *END $supply\n" $abstract -> pin]
            || ![regexp {USE (POWER|GROUND) ;} $pin]
            || ![regexp {LAYER M9 ;} $pin]} {
            utl::error FLW 951 "$::env(VIEWS_LEF) has no $supply pin on M9"
        }
    }
    utl::info FLW 952 "wrote $::env(VIEWS_LEF)"
    exit
}

# Libraries of this corner alone
# With a second corner loaded, write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set library_list [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb

# Functional constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, and at the top the chip's own tree
# drives that port.
set ::clock_tree_built 1
set sdc_file [open $::env(VIEWS_SDC)]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
    utl::error FLW 953 "$::env(VIEWS_SDC) still sets a driving cell after filtering"
}
eval $constraints
set_propagated_clock [all_clocks]

# Parasitics after the loads, which would otherwise be timed wrongly
read_spef $::env(VIEWS_SPEF)

set model $views/halfmoon_dpd_$corner.lib
write_timing_model -library_name halfmoon_dpd_$corner -cell_name halfmoon_dpd $model

# Supply pins
# write_timing_model lists the supply ports as signal inputs with no arcs. They are made pg_pins, so that the
# model's signal pins are the ports of the RTL and the netlist.
set model_file [open $model]
set text [read $model_file]
close $model_file
regexp {\n *nom_voltage *: *([\d.]+);} $text -> voltage
set voltage_maps {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![llength [$net getBTerms]]} continue
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[\\d.\]+;\n    \\}\n"
    set pg_pin "\n    pg_pin(\"$name\") {\n      pg_type : $role;\n      voltage_name : \"$name\";\n    }\n"
    if {[regsub $pin $text $pg_pin text] != 1} {
        utl::error FLW 955 "$model has no plain input pin $name to make a supply pin"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {\n *nom_voltage *: *[\d.]+;\n} $text "&$voltage_maps" text
set model_file [open $model w]
puts -nonewline $model_file $text
close $model_file
utl::info FLW 954 "wrote $model"
