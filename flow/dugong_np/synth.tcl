# dugong_np synthesis

source $::env(SCRIPTS_DIR)/synth.tcl

# Drop the parameter on the tile instances and write the netlist again. OpenSTA's netlist reader
# takes no parameter on a cell instance, and every tile runs at the RTL default.
setparam -unset MULTS t:np_tile
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
