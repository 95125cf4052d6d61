# np_tile constraints for its timing views

# Clock
# The views carry the tile's own arcs only. The top adds its own drivers,
# loads, uncertainty and derates, and a driving cell here would be counted
# into every arc of the model as well.
create_clock -name clk -period 937.5 [get_ports clk]
