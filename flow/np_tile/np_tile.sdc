# np_tile constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and runs
# func with scan_en free, so that the shift paths also get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 937.5
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the scan enable in sign-off
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    # Scan enable is low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Scan enable is high for the whole shift, so only the chain is timed.
    set_case_analysis 1 [get_ports scan_en]
}

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget the registered ports
# Every input enters a flop and every output leaves one, so the tile takes
# 40% of the period on each side and leaves 60% to the top.
source /opt/signoff/sdc.tcl
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
