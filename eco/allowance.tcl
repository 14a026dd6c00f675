# Phase allowance between clk and aclk at one instance's pins: a model of the chip's two clock branches, timed
# at one corner in OpenSTA (eco/allowance.sh runs it at SS, TT and FF)
#
# The chip divides aclk from clk in one flip-flop and sends both clocks along the row of eight instances in
# branches that they don't share. The model has the divider, a DFFHQNx2 with QN fed back to D, clocked from the
# common point, and from there two branches of the same build to the farthest instance: 865 um of M7 (four
# instance widths of 216.27 um, from a divider at the middle of the row to the outer end) cut into five
# segments of 173 um, each driven by a BUFx16f, and at the end the load of the block's own clock pin, which is
# a BUFx16f. The chip balances the divider's clock-to-output with buffers in the clk branch; the model holds
# one clk branch for each number of BUFx2 stages from 0 to 12, so that the combining step can take the one that
# balances at TT. Every cell and wire of both branches is unshared, and takes the specification's 5% OCV:
# early 0.95 and late 1.05 on cells and wires alike.

set corner $::env(ALLOWANCE_CORNER)
set out $::env(ALLOWANCE_OUT)
set libraries [dict get {ss SS tt TT ff FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${libraries}_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${libraries}_nldm_220123.lib

# Wire of one segment, M7 as the platform gives it: kohm and fF per um
set segment_um 173.0
set segments 5
set r_per_um 1.25311e-02
set c_per_um 1.47030e-01
# Each segment is a chain of this many pi sections in the parasitics.
set sections 8
set balance_max 12

set work [file dirname $out]
file mkdir $work
set verilog_name $work/allowance_$corner.v
set spef_name $work/allowance_$corner.spef

# Netlist and parasitics, written together: every wire between two cells is one segment.
set nets {}
set cells {}
proc segment {net driver load} {
    lappend ::nets [list $net $driver $load]
}
proc cell {master name pins} {
    lappend ::cells "  $master $name ($pins);"
}

# Divider, with its output on the first aclk buffer through a short wire of no length
cell DFFHQNx2_ASAP7_75t_R u_divider ".CLK(src), .D(divider_qn), .QN(divider_qn)"
cell BUFx16f_ASAP7_75t_R a_0 ".A(divider_qn), .Y(a_net_0)"
for {set i 1} {$i < $segments} {incr i} {
    cell BUFx16f_ASAP7_75t_R a_$i ".A(a_net_[expr {$i - 1}]), .Y(a_net_$i)"
    segment a_net_[expr {$i - 1}] a_[expr {$i - 1}]:Y a_$i:A
}
cell BUFx16f_ASAP7_75t_R a_pin ".A(a_net_[expr {$segments - 1}]), .Y(a_root)"
segment a_net_[expr {$segments - 1}] a_[expr {$segments - 1}]:Y a_pin:A
cell DFFHQNx2_ASAP7_75t_R a_sink ".CLK(a_root), .D(a_sink_qn), .QN(a_sink_qn)"

# clk branches, one for each number of balance buffers
for {set n 0} {$n <= $balance_max} {incr n} {
    set previous src
    for {set b 0} {$b < $n} {incr b} {
        cell BUFx2_ASAP7_75t_R c${n}_balance_$b ".A($previous), .Y(c${n}_balance_net_$b)"
        set previous c${n}_balance_net_$b
    }
    cell BUFx16f_ASAP7_75t_R c${n}_0 ".A($previous), .Y(c${n}_net_0)"
    for {set i 1} {$i < $segments} {incr i} {
        cell BUFx16f_ASAP7_75t_R c${n}_$i ".A(c${n}_net_[expr {$i - 1}]), .Y(c${n}_net_$i)"
        segment c${n}_net_[expr {$i - 1}] c${n}_[expr {$i - 1}]:Y c${n}_$i:A
    }
    cell BUFx16f_ASAP7_75t_R c${n}_pin ".A(c${n}_net_[expr {$segments - 1}]), .Y(c${n}_root)"
    segment c${n}_net_[expr {$segments - 1}] c${n}_[expr {$segments - 1}]:Y c${n}_pin:A
    cell DFFHQNx2_ASAP7_75t_R c${n}_sink ".CLK(c${n}_root), .D(c${n}_sink_qn), .QN(c${n}_sink_qn)"
}

set wires {}
foreach cell_line $cells {
    foreach {-> pin} [regexp -all -inline {\.[A-Z]+\(([a-z0-9_]+)\)} $cell_line] {
        if {$pin ne "src" && [lsearch -exact $wires $pin] < 0} {
            lappend wires $pin
        }
    }
}
set file [open $verilog_name w]
puts $file "module allowance_model (src);\n  input src;"
foreach wire $wires {
    puts $file "  wire $wire;"
}
puts $file [join $cells \n]
puts $file endmodule
close $file

set file [open $spef_name w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"allowance_model\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $file "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
set section_um [expr {$segment_um / $sections}]
set section_r [expr {$r_per_um * $section_um}]
set section_c [expr {$c_per_um * $section_um}]
foreach net $nets {
    lassign $net name driver load
    puts $file "*D_NET $name [format %.4f [expr {$section_c * $sections}]]\n*CONN\n*I $driver O\n*I $load I\n*CAP"
    for {set s 1} {$s <= $sections} {incr s} {
        puts $file "$s $name:$s [format %.5f $section_c]"
    }
    puts $file "*RES"
    set from $driver
    for {set s 1} {$s <= $sections} {incr s} {
        puts $file "$s $from $name:$s [format %.6f $section_r]"
        set from $name:$s
    }
    puts $file "[expr {$sections + 1}] $name:$sections $load 0.0\n*END\n"
}
close $file

read_verilog $verilog_name
link_design allowance_model
create_clock -name clk -period 904 [get_ports src]
create_generated_clock -name aclk -source [get_ports src] -divide_by 2 [get_pins u_divider/QN]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
read_spef $spef_name

# The search runs on the first report.
sta::redirect_string_begin
report_checks -path_delay min_max
sta::redirect_string_end

# Rising arrivals at each branch's end, the input of the block's clock pin buffer, in ps
proc arrival {pin min_max} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        error "no $min_max arrival at $pin"
    }
    return [sta::time_sta_ui [$path arrival]]
}
set file [open $out w]
puts $file [format "divider %s %.2f %.2f" $corner [arrival a_0/A min] [arrival a_0/A max]]
puts $file [format "aclk %s %.2f %.2f" $corner [arrival a_pin/A min] [arrival a_pin/A max]]
for {set n 0} {$n <= $balance_max} {incr n} {
    puts $file [format "clk_%d %s %.2f %.2f" $n $corner [arrival c${n}_pin/A min] [arrival c${n}_pin/A max]]
}
close $file
puts "allowance $corner: wrote $out"
