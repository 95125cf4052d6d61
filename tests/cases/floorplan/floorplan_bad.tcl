# Bad floorplan for the floorplan check

# The check must fail on each of these: an SRAM turned by 90 degrees, a fill
# pin moved to the west edge, and a north tile pulled off its column.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

place_pin -pin_name fill_valid -layer M4 -location {0 230} -pin_size {0.3 0.048} -force_to_die_boundary

foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] eq "np_tile" && $x > 0 && $y > 0} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 12 * $units}] $y
        break
    }
}
