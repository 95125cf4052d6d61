# dugong_np constraints for its timing views

# Clocks
# The views carry the top's own arcs only. The chip adds its own drivers,
# loads, uncertainty and derates, so none is set here.
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

# Register port crossings
# The request and acknowledge levels enter synchronizers, and the fields they
# qualify are held while the level is high.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
