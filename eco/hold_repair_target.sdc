# Hold repair target of the ECO on the paths between clk and aclk, in ps, read by eco/eco.tcl during repair only
#
# The resizer times the nets that its buffers create from global-routing estimates, and the extraction after
# detailed routing found up to 4.1 ps less hold slack on them: the first ECO round, repaired to 2 ps, left 5
# endpoints at -2.144 ps at FF (runs/eco_clock_allowance.rst). The repair therefore aims 8 ps above the allowance
# on these paths, with the 2 ps margin of every other path on top, so that 10 ps are estimated and about 6 ps
# are expected after extraction. The allowance itself (eco/clock_allowance.sdc) is read again after the repair,
# and only it is written with the database and handed off.
set_clock_uncertainty -hold 83 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 83 -from [get_clocks aclk] -to [get_clocks clk]
