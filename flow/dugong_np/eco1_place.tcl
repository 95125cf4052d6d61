# dugong_np counter ECO placement

# Load the edited top
set results $::env(ECO1_EDIT_RESULTS)
read_db $results/eco1_edit.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "eco1 place: $results/eco1_edit.odb"

# Read 1.1's cells and the new ones
set base {}
set file [open $results/eco1_base_cells.txt]
while {[gets $file line] >= 0} {
    dict set base [lindex $line 0] [lrange $line 1 end]
}
close $file
set new_cells {}
set file [open $results/eco1_new_cells.txt]
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "eco1 place: new cell [lindex $line 0] is missing"
    }
    lappend new_cells $inst
}
close $file

# Remove the fill, which the ECO's route puts back
remove_fillers

# Lock every cell of 1.1 and release the new ones at their starting places
# Each new cell keeps two sites from its neighbours, as the ECO plans'
# legalization does, so that no scan flop's SE pin loses its access point.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set starts {}
foreach inst $new_cells {
    dict set starts $inst [$inst getLocation]
    $inst setPlacementStatus PLACED
}
puts "eco1 place: [llength $locked] cells of 1.1 locked, [llength $new_cells] new cells to place"
set_placement_padding -global -left 2 -right 2
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Report how far the new cells moved from their starts
set total 0.0
set worst 0.0
set worst_name ""
foreach inst $new_cells {
    lassign [dict get $starts $inst] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set total [expr {$total + $moved}]
    if {$moved > $worst} {
        set worst $moved
        set worst_name [$inst getName]
    }
}
puts [format "eco1 place: new cells moved %.2f um on average from their starts, at most %.2f um (%s)" \
    [expr {$total / [llength $new_cells]}] $worst $worst_name]

# Check that no cell of 1.1 moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} continue
    lassign [dict get $base $name] master x y orient status
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        if {$moved < 10} {
            puts "eco1 place: $name moved from $x $y $orient $status to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        }
        incr moved
    }
}
if {$moved} {
    error "eco1 place: $moved cells of 1.1 moved"
}
puts "eco1 place: no cell of 1.1 moved"

write_db $::env(ECO1_PLACED)/6_final.odb
puts "eco1 place: $::env(ECO1_PLACED)/6_final.odb"
