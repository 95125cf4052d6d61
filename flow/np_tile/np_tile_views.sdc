# np_tile constraints for its timing views

# Clock
# The views carry the tile's own arcs only. The top adds its own drivers,
# loads, uncertainty and derates, and a driving cell here would be counted
# into every arc of the model as well.
create_clock -name clk -period 937.5 [get_ports clk]

# Input slew
# The model's setup and hold at each input are single values taken at the
# slew given here, and the first cell behind many inputs is a small hold
# buffer whose delay grows fast with slew (24 ps with no slew, 81 ps at
# 320 ps, at SS). Setup is taken at the kit's 320 ps limit, which the view
# also carries, and hold with no slew, so that both hold for any slew the top
# may deliver within the limit.
set_input_transition -max 320 [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
