# dugong_np before detailed routing

# Straighten the north and south pin wires that turn over a tile
# The global router turns a few of these wires on M6 over a tile, where the
# tile's obstruction leaves no room, and detailed routing then ends in shorts
# there. Such a wire's buffer stands under its pin, so its guide is set to the
# pin's M7 column down to the buffer's row of routing cells, with every lower
# layer in the cells around the buffer, in the spine.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_height [[$block getDieArea] yMax]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Return the routing cell that holds a coordinate, as its low and high edges
proc gcell_span {edges value limit} {
    set low [lindex $edges 0]
    set high $limit
    foreach edge $edges {
        if {$edge <= $value} {
            set low $edge
        } else {
            set high $edge
            break
        }
    }
    return [list $low $high]
}

set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set die_width [[$block getDieArea] xMax]
set straightened {}
foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMin] != 0 && [$pin yMax] != $die_height} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set north [expr {[$pin yMax] == $die_height}]

    # Find a guide below M7 that lies over a tile, away from the pin's own cell
    set turned 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M7"} continue
        set box [$guide getBox]
        if {($north && [$box yMin] > $spine_top && [$box yMax] < [lindex $grid_y end]) ||
            (!$north && [$box yMax] < $spine_bottom && [$box yMin] > 0)} {
            set turned 1
        }
    }
    if {!$turned} continue

    set pin_column [gcell_span $grid_x [expr {([$pin xMin] + [$pin xMax]) / 2}] $die_width]
    set iterm [lindex [$net getITerms] 0]
    lassign [$iterm getAvgXY] found buffer_x buffer_y
    set buffer_column [gcell_span $grid_x $buffer_x $die_width]
    set buffer_row [gcell_span $grid_y $buffer_y $die_height]
    if {abs($buffer_x - ([$pin xMin] + [$pin xMax]) / 2) > 1000} {
        puts "drt: [$bterm getName] keeps its guide, since its buffer is not under the pin"
        continue
    }

    # Replace the guide: the M7 column, then every layer around the buffer
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    lassign $pin_column x0 x1
    lassign $buffer_row row_low row_high
    if {$north} {
        set column [odb::new_Rect $x0 $row_low $x1 $die_height]
        set cell_low [expr {$row_low - ($row_high - $row_low)}]
        set cell_high $row_high
    } else {
        set column [odb::new_Rect $x0 0 $x1 $row_high]
        set cell_low $row_low
        set cell_high [expr {$row_high + ($row_high - $row_low)}]
    }
    set top [odb::dbGuide_create $net [lindex $layers 6] [lindex $layers 6] $column 0]
    $top setIsConnectedToTerm 1
    set width [expr {$x1 - $x0}]
    set cell_west [expr {min($x0, [lindex $buffer_column 0]) - $width}]
    set cell_east [expr {max($x1, [lindex $buffer_column 1]) + $width}]
    set cell [odb::new_Rect $cell_west $cell_low $cell_east $cell_high]
    for {set index 5} {$index >= 0} {incr index -1} {
        set guide [odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $cell 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
    lappend straightened [$bterm getName]
}
puts "drt: [llength $straightened] pin wires straightened: [join $straightened { }]"
