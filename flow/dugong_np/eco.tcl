# dugong_np timing ECO

# Load the routed top
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
puts "eco: $base/6_final.odb"

# Apply the edits of the plan, cell by cell
# The power grid is left as the flow built it. Built again from the strap
# plan on run top-17, it came out shape for shape the same.
source [file join [file dirname [info script]] .. common eco_edits.tcl]
eco_begin
remove_fillers
source $::env(RESULTS_DIR)/eco_changes.tcl
eco_check

# Guide each touched net: a north or south pin's wire down its M7 column to
# its buffer, any other over the spine, two routing cells around its pins
source [file join [file dirname [info script]] pin_guides.tcl]
set tech [[ord::get_db] getTech]
set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set die [$block getDieArea]
set cell 570
set spine_low [expr {$cell * int($tile_height / $cell)}]
set spine_high [expr {$cell * int(([$die yMax] - $tile_height) / $cell) + $cell}]
proc guide_net {net} {
    global layers die cell spine_low spine_high
    set edge_pins [lmap bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] != 0 && [$box yMax] != [$die yMax]} continue
        set bterm
    }]
    if {[llength $edge_pins]} {
        pin_wire_guide [lindex $edge_pins 0]
        return
    }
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
    set x0 [expr {max([$die xMin], $cell * (int([tcl::mathfunc::min {*}$xs] / $cell) - 2))}]
    set x1 [expr {min([$die xMax], $cell * (int([tcl::mathfunc::max {*}$xs] / $cell) + 3))}]
    set y0 [expr {max($spine_low, $cell * (int([tcl::mathfunc::min {*}$ys] / $cell) - 2))}]
    set y1 [expr {min($spine_high, $cell * (int([tcl::mathfunc::max {*}$ys] / $cell) + 3))}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set index 0} {$index < 7} {incr index} {
        set via [lindex $layers [expr {min($index + 1, 6)}]]
        set guide [odb::dbGuide_create $net [lindex $layers $index] $via $box 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# Straighten the pin wires that turn over a tile, as before the flow's route
source [file join [file dirname [info script]] drt_pre.tcl]

# Route again, then fill the rows
eco_route guide_net
filler_placement $::env(FILL_CELLS)
global_connect

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
