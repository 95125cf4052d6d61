# np_tile electrical ECO

# Load the routed tile
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
puts "eco: $base/6_final.odb"

# Apply the edits of the plan, cell by cell
source [file join [file dirname [info script]] .. common eco_edits.tcl]
eco_begin
remove_fillers
source $::env(RESULTS_DIR)/eco_changes.tcl
eco_check

# Guide each touched net over a box two routing cells around its pins
set tech [[ord::get_db] getTech]
set layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set die [$block getDieArea]
set cell 570
proc guide_net {net} {
    global layers die cell
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x0 [expr {max([$die xMin], $cell * (int([tcl::mathfunc::min {*}$xs] / $cell) - 2))}]
    set x1 [expr {min([$die xMax], $cell * (int([tcl::mathfunc::max {*}$xs] / $cell) + 3))}]
    set y0 [expr {max([$die yMin], $cell * (int([tcl::mathfunc::min {*}$ys] / $cell) - 2))}]
    set y1 [expr {min([$die yMax], $cell * (int([tcl::mathfunc::max {*}$ys] / $cell) + 3))}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set index 0} {$index < 6} {incr index} {
        set via [lindex $layers [expr {min($index + 1, 5)}]]
        set guide [odb::dbGuide_create $net [lindex $layers $index] $via $box 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# Route again, then fill the rows
eco_route guide_net
filler_placement $::env(FILL_CELLS)
global_connect

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
