# Functional mode, in ps and fF

# Clocks
create_clock -name clk -period 904 [get_ports clk]

# aclk is clk divided by two outside the block. Its rising edges fall on rising edges of clk, so both clocks are
# timed together from their own ports.
create_clock -name aclk -period 1808 -waveform {0 904} [get_ports aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable
# scan_en is low throughout functional mode, and the scan chain outputs are gated by it.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {s_axis_* m_axis_* cap_in_* cap_out_*}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Sample in, north
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 360 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Sample out, south
set sample_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max 410 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# Capture bus, west in and east out
set capture_inputs [get_ports {cap_in_data[*] cap_in_valid}]
set_input_delay {*}$core_clock -max 452 $capture_inputs
set_input_delay {*}$core_clock -min 0 $capture_inputs
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid}]
set_output_delay {*}$core_clock -max 452 $capture_outputs
set_output_delay {*}$core_clock -min 0 $capture_outputs

# Core reset
set_input_delay {*}$core_clock -max 452 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan ports
# They carry nothing in this mode, since scan_en is low and gates the chain outputs. The timer still checks the
# scan flops' SI inputs, so the scan inputs take the core reset's budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 452 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 452 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite, north, on aclk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_clock -max 990 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_clock -max 990 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# AXI reset
set_input_delay {*}$axi_clock -max 990 [get_ports aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports aresetn]
