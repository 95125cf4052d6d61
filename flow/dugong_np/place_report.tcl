# dugong_np placement report

# Load the placed top when run on its own; inside the flow the design is already loaded
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Connect the supplies of cells added since the grid was built
global_connect

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report $::env(REPORTS_DIR)/dugong_np_place.rpt
set out [open $report w]

# Count cells, area and the Vt mix, taps and end caps apart
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / ($dbu * $dbu)}]
}
puts $out [format "cells %d, cell area %.1f um2, spine rows %.1f um2, top-logic utilization %.1f%%, SLVT %.1f%%" \
    $cells $area $rows [expr {100 * $area / $rows}] [expr {100.0 * $slvt / $cells}]]

# Report setup at the slow corner
puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
puts $out [sta::redirect_string_end]

# Report the SRAM read and write paths on their own
proc report_through {out title pins} {
    if {![llength $pins]} {
        puts $out "$title: no pins"
        return
    }
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow {*}$pins -fields {slew cap fanout} -digits 1
    puts $out "$title\n[sta::redirect_string_end]"
}
set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == output"]
set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
report_through $out "worst SRAM read" [list -from $sram_outputs]
report_through $out "worst SRAM input" [list -to $sram_inputs]

# Note what the tree will need at the tiles' clock pins
set tile_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == np_tile"] -filter "name == clk"]
set tile_lib [get_lib_cells -quiet */np_tile]
if {[llength $tile_lib]} {
    puts $out "tile clock pins: [llength $tile_clocks], balanced with the insertion delay of the tile's Liberty view"
} else {
    puts $out "tile clock pins: [llength $tile_clocks]; the tile has no Liberty view yet, so paths to and from the tiles are not timed and the tree has no insertion delay to balance them with"
}
close $out
puts [exec head -2 $report]
