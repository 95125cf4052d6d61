# np_tile flow constraints

source $::env(FLOW_DIR)/np_tile/np_tile.sdc

# Relax the scan enable while the flow leaves it free
# Scan enable changes only around a shift and holds for many cycles, and
# sign-off times it in the shift mode at 10 ns. Ten cycles here keep repair
# from sizing its 5,000-load tree for one cycle, while hold is still checked
# at the same edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
