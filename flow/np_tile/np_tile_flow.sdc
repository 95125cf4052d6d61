# np_tile flow constraints

source $::env(FLOW_DIR)/np_tile/np_tile.sdc

# Relax the scan enable while the flow leaves it free
# Scan enable changes only around a shift and holds for many cycles, and
# sign-off times it in the shift mode at 10 ns. Ten cycles here keep repair
# from sizing its 5,000-load tree for one cycle, while hold is still checked
# at the same edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Widen the hold margin at the input registers
# The top times its paths into these registers from the tile's timing views,
# whose arcs come from the max analysis and read hold a few ps optimistic.
# The flow's own hold margin covers the internal paths, and this uncertainty
# brings the registers behind the data inputs up to the boundary margin.
if {[info exists ::env(HOLD_BOUNDARY_MARGIN)] && [info exists ::env(HOLD_SLACK_MARGIN)]} {
    set boundary_extra [expr {$::env(HOLD_BOUNDARY_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
    set boundary_pins {}
    foreach port [get_ports {rst load_* issue_* cancel_*}] {
        set frontier [get_nets -quiet [get_full_name $port]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin [get_pins -quiet -of_objects $frontier -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[string match *DF* [get_property $cell ref_name]]} {
                    lappend boundary_pins [get_pins -of_objects $cell -filter "name == CLK"]
                    continue
                }
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
            set frontier $next
        }
    }
    if {[llength $boundary_pins] && $boundary_extra > 0} {
        set_clock_uncertainty -hold [expr {8 + $boundary_extra}] [lsort -unique $boundary_pins]
    }
}
