# Flow constraints, in ps and fF: functional mode with scan_en left free

source constraints/halfmoon_dpd_func.sdc

# The flow leaves scan_en free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]

# scan_en is held low in functional mode and changes only in test, where the shift mode times it at 10 ns with
# 3.0 ns port budgets. Here its paths get as many cycles of clk, counted at the launch, as keep their requirement
# within the shift mode's: eight to registers and clock gates of both clocks (7,232 ps less the 452 ps input
# budget, against 7,000 ps) and five to the chain outputs (4,520 ps less both 452 ps budgets, against 4,000 ps).
# Hold stays at the launch edge, as in shift mode.
set_multicycle_path -setup -start 8 -from [get_ports scan_en]
set_multicycle_path -hold -start 7 -from [get_ports scan_en]
set_multicycle_path -setup -start 5 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -start 4 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Phase allowance between clk and aclk (Halfmoon-DPD specification, Clocking), read after the mode's own
# constraints, so that every stage repairs the paths between the two clocks against it.
source eco/clock_allowance.sdc
