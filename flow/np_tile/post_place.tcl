# np_tile after detailed placement

# Connect the supplies of cells added since the grid was built
global_connect

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/np_tile_place.rpt
set out [open $report w]

# Count cells, area and the Vt mix
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts $out [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $cells $area $core_area [expr {100 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]

# Report setup at the slow corner
puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
puts $out [sta::redirect_string_end]

# Report the register-file read on its own
# The one-hot read select is registered, the AND-OR read multiplexer runs to
# the read data flops, the differences of the read vertices go to the vector
# registers, and each lane loads its multiplier operand flops from those.
proc report_stage {out title args} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow {*}$args -fields {slew cap fanout} -digits 1
    set paths [sta::redirect_string_end]
    if {![string match *slack* $paths]} {
        error "np_tile report: no path for $title"
    }
    puts $out "$title\n$paths"
}
report_stage $out "register-file read: index select to read data" \
    -from [get_pins u_regfile.read_select*/CLK] -to [get_pins u_regfile.read_data*/D]
report_stage $out "read data onwards" \
    -from [get_pins u_regfile.read_data*/CLK]
report_stage $out "worst path into a lane operand flop" \
    -to [get_pins *u_lane.operand_*/D]
close $out
puts [exec head -2 $report]

# Write the abstract for the top
write_abstract_lef -bloat_occupied_layers $::env(NP_TILE_LEF)
puts "np_tile abstract: $::env(NP_TILE_LEF)"
