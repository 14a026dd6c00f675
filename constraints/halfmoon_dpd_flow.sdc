# Flow constraints, in ps and fF: functional mode with scan_en left free

source constraints/halfmoon_dpd_func.sdc

# The flow leaves scan_en free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]

# With scan_en free, the gate at each chain output makes a path from scan_en straight to scan_out, which the
# functional budgets on both ports can't hold. The path exists only in shift mode, whose own constraints time it
# at 10 ns, so the flow leaves it out.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
