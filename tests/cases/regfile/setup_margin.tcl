# Setup margin for the register-file read check

# Take 500 ps of the 937.5 ps period as setup uncertainty, so that the read paths miss setup.
set_clock_uncertainty -setup 500 [get_clocks clk]
