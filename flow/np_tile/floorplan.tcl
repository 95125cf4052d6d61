# np_tile outline

source $::env(FLOW_DIR)/np_tile/grid.tcl

# Sum the cell area with every plain flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core for the starting utilization
set core_area [expr {$cell_area / $::env(NP_TILE_UTILIZATION)}]

# Shape the tile for the top's outline
# The top is 1.6 times as tall as wide and holds two rows of six tiles with
# a spine of 50.2 um between them (42 um of SRAM with its keep-outs and edge
# rows): 2h + s = 1.6 * 6w. With A = w * h this gives 9.6 w^2 - s w - 2 A = 0.
set spine_height 50.22
set width [expr {($spine_height + sqrt($spine_height ** 2 + 4 * 9.6 * 2 * $core_area)) / (2 * 9.6)}]

# Snap the width down to the tile grid and take the height from the aspect
# ratio. Rounding the width down keeps the die within its area, and the
# tile's core then sits a little above the starting utilization.
set die_width [expr {floor(($width + 2 * $::tile_margin_x) / $::tile_grid_x) * $::tile_grid_x}]
set height [expr {(9.6 * $die_width - $spine_height) / 2}]
set die_height [expr {round($height / $::tile_grid_y) * $::tile_grid_y}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::tile_margin_x $::tile_margin_y \
    [expr {$die_width - $::tile_margin_x}] [expr {$die_height - $::tile_margin_y}]]

# Report the sizing
set core_used [expr {($die_width - 2 * $::tile_margin_x) * ($die_height - 2 * $::tile_margin_y)}]
puts [format "np_tile: cells %.1f um2 with %d scan flops, core target %.1f um2" $cell_area $flops $core_area]
puts [format "np_tile: solved %.2f x %.2f um, die %s x %s um, utilization %.1f%%" \
    $width $height $die_width $die_height [expr {100.0 * $cell_area / $core_used}]]
