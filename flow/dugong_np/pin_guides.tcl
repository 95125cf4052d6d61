# dugong_np guides of the north and south pin wires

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

# Guide a north or south pin's wire down its M7 column to its buffer's row of
# routing cells, with every lower layer only in the spine, over the cells
# between the pin's column and the buffer's and one more on each side
proc pin_wire_guide {bterm} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set north [expr {[$pin yMax] == [$die yMax]}]

    set pin_column [gcell_span $grid_x [expr {([$pin xMin] + [$pin xMax]) / 2}] [$die xMax]]
    lassign [[lindex [$net getITerms] 0] getAvgXY] found buffer_x buffer_y
    set buffer_column [gcell_span $grid_x $buffer_x [$die xMax]]
    lassign [gcell_span $grid_y $buffer_y [$die yMax]] row_low row_high
    lassign $pin_column x0 x1
    set height [expr {$row_high - $row_low}]
    if {$north} {
        set column [odb::new_Rect $x0 $row_low $x1 [$die yMax]]
        set cell_low [expr {$row_low - $height}]
        set cell_high $row_high
    } else {
        set column [odb::new_Rect $x0 0 $x1 $row_high]
        set cell_low $row_low
        set cell_high [expr {$row_high + $height}]
    }
    set width [expr {$x1 - $x0}]
    set cell_west [expr {min($x0, [lindex $buffer_column 0]) - $width}]
    set cell_east [expr {max($x1, [lindex $buffer_column 1]) + $width}]
    set cell [odb::new_Rect $cell_west $cell_low $cell_east $cell_high]

    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
    set top [odb::dbGuide_create $net [lindex $layers 6] [lindex $layers 6] $column 0]
    $top setIsConnectedToTerm 1
    for {set index 5} {$index >= 0} {incr index -1} {
        set guide [odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $cell 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
}
