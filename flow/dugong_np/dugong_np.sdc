# dugong_np constraints (ps, fF)

# Pick the mode: func and shift for sign-off, or the flow's own, which is func with scan_en free
# so that the shift paths also get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} { error "unknown mode $mode" }

# Clocks
if {$mode eq "shift"} {
    set clk_period 10000.0
    set reg_period 10000.0
} else {
    set clk_period 937.5
    set reg_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in functional mode.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high in shift mode.
    set_case_analysis 1 [get_ports scan_en]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10% because their views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

proc budget {clock ports input output} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -min 0 $inputs
        set_input_delay {*}$clock -max $input $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -min 0 $outputs
        set_output_delay {*}$clock -max $output $outputs
    }
}

# Chains 0 to 14 shift on clk and chain 15 on reg_clk.
set core_scan [list scan_en]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

if {$mode eq "shift"} {
    budget $core [concat {pair_* kill_* fill_* verdict_*} $core_scan] 4000 4000
    budget $register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_in[15] scan_out[15]} 4000 4000
} else {
    budget $core {pair_* kill_*} 609 609
    budget $core {fill_*} 420 420
    budget $core {verdict_*} 375 375
    budget $register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} 2000 2000
    budget $core $core_scan 375 375
    budget $register {scan_in[15] scan_out[15]} 2000 2000
}

# Relax the scan enable in the flow's own mode
# The flow leaves scan_en free so that shift paths get hold repair, but the
# enable changes only around a shift and holds for many cycles, and sign-off
# times it in the shift mode at 10 ns. Ten cycles keep repair from sizing the
# four enable trees for one cycle, while hold is still checked at the same edge.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Scan data into the tiles outside shift
# Each of scan_in[0] to scan_in[11] drives only the first scan flop of a
# tile's chain, whose scan input is deselected while scan_en is low. The
# tile's timing view carries no such condition, so its scan_in arc is cut
# here in the modes that run the core clock at speed.
if {$mode ne "shift"} {
    set tiles [get_cells -filter "ref_name == np_tile" *]
    set_false_path -from [get_ports {scan_in[*]}] -to [get_pins -of_objects $tiles -filter "name == scan_in"]
}

# Asynchronous resets
# Bound rst_n to one core period because it only feeds the core's reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n to one reg_clk period because it only feeds the register port's synchronizer.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Skip hold on reg_rst_n because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# Bound paths from reg_clk to clk to one core period: the request level enters a synchronizer, and
# address, data and write are held while it is high.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Skip hold from reg_clk to clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound paths from clk to reg_clk to one core period: the acknowledge level enters a synchronizer,
# and read data is held while it is high.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Skip hold from clk to reg_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Give scan_en the same ten core cycles into the reg_clk domain in the flow's own mode
# The bound above from clk would otherwise take the enable, whose budget counts from clk, and
# leave its tree one core period to reach the reg_clk chain's flops.
if {$mode eq "flow"} {
    set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
}
