# Flow constraints, in ps and fF: functional mode with scan_en left free

source constraints/halfmoon_dpd_func.sdc

# The flow leaves scan_en free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]
