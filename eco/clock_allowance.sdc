# Phase allowance between clk and aclk, in ps, read after each mode's own SDC
#
# aclk may arrive up to 65 ps before or after clk at an instance's pins: the chip's divider and the branches that
# the two clocks don't share along the row, with 5% OCV (Halfmoon-DPD specification, Clocking). The allowance is
# added to the 27 ps setup and 10 ps hold uncertainty on the paths between the two clocks only, in each direction.
# Inter-clock uncertainty takes the place of each clock's own on those paths, so the values are the sums.
set_clock_uncertainty -setup 92 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 92 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 75 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 75 -from [get_clocks aclk] -to [get_clocks clk]
