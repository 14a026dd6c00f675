# Flow constraints, in ps and fF: functional mode with scan_en left free

source constraints/halfmoon_dpd_func.sdc

# The flow leaves scan_en free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, whose own constraints time it at 10 ns. With it free here, its paths to
# every scan flop and clock gate and through the gate at each chain output would take the functional budget of
# 452 ps and draw repair that no mode needs, so the flow leaves them out.
set_false_path -from [get_ports scan_en]

# Phase allowance between clk and aclk (Halfmoon-DPD specification, Clocking), read after the mode's own
# constraints, so that every stage repairs the paths between the two clocks against it.
source eco/clock_allowance.sdc
