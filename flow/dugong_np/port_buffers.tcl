# dugong_np port buffers of the north and south pins

# Put each north or south pin's buffer in the spine's edge rows, with the pin
# of the buffer that meets the port straight below or above the port's M7
# track. The wire then runs down its track over the tile and turns only in the
# spine. A buffer left even a routing cell to the side makes the router turn the
# wire on M6 over the tile, where the tile's obstruction leaves no room.
# The buffers stay fixed, and the flow places them again after each repair that
# may resize them.
set block [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find each pin's buffer, in pin order along the edge
set ports {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] != 0 && [$box yMax] != $die_height} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![llength [$net getITerms]]} continue
    set buffer_pins [lmap iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $buffer_pins] != 1 || [llength [$net getITerms]] != 1} {
        error "port buffers: [$bterm getName] does not drive or take exactly one buffer"
    }
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
        [expr {[$box yMin] == 0 ? "south" : "north"}] $net [lindex $buffer_pins 0]]
}

# Collect the spine's rows and the fixed cells in them
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $tile_height || [$box yMax] > $die_height - $tile_height} continue
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]
set port_buffers [lmap port $ports {[lindex $port 4] getInst}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $inst in $port_buffers} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Tell whether a buffer fits at x in the row at y
proc buffer_fits {x y buffer_width} {
    upvar segments segments taken taken
    set inside 0
    foreach span [dict get $segments $y] {
        lassign $span low high
        if {$x >= $low && $x + $buffer_width <= $high} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $taken $y]} {
        return $inside
    }
    foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $x + $buffer_width > $low} {
            return 0
        }
    }
    return 1
}

# Place each buffer in the nearest of the six edge rows where it fits under its
# track, and where an SRAM stands under the track, at the nearest site beside it
set rows_used {}
set shifts {}
foreach port [lsort -integer -index 0 $ports] {
    lassign $port pin_x name side net iterm
    set inst [$iterm getInst]
    if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] && $drive < 4} {
        $inst swapMaster $buffer_master
    }
    set buffer_width [[$inst getMaster] getWidth]
    set pin_box [[$iterm getMTerm] getBBox]
    set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set track_x [expr {$site_width * round(($pin_x - $offset) / double($site_width))}]
    set rows [lrange [expr {$side eq "south" ? $row_ys : [lreverse $row_ys]}] 0 5]
    set placed 0
    for {set step 0} {$step <= 400 && !$placed} {incr step} {
        foreach x [lsort -unique [list [expr {$track_x - $step * $site_width}] [expr {$track_x + $step * $site_width}]]] {
            foreach y $rows {
                if {[buffer_fits $x $y $buffer_width]} {
                    set placed 1
                    break
                }
            }
            if {$placed} break
        }
    }
    if {!$placed} {
        error "port buffers: no room near $name at x [expr {$track_x / 1000.0}] um"
    }
    set orient [dict get $orients $y]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $buffer_width}]]

    # Keep repair from buffering the pin's wire
    $net setDoNotTouch 1
    lappend rows_used [lsearch $rows $y]
    lappend shifts [expr {abs($x - $track_x) / 1000.0}]
}
puts "port buffers: [llength $ports] placed up to [tcl::mathfunc::max {*}$rows_used] rows in from the tile edge"
puts "port buffers: [llength [lsearch -all -not $shifts 0.0]] moved off their track, up to [tcl::mathfunc::max {*}$shifts] um"
