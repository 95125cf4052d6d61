# Bad floorplan for the floorplan check

# The check must fail on each of these: an SRAM turned by 90 degrees, a fill
# pin moved to the west edge, a north tile pulled off its column, and a scan
# chain that ends on a synchronizer stage.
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

# Add a reg_clk chain that ends on a synchronizer's first stage and that the
# netlist does not carry, beside the scan definitions already given.
set first_stage ""
foreach inst [$block getInsts] {
    if {[string match u_reg_reset.stage1* [$inst getName]]} { set first_stage [$inst getName] }
}
set bad_scandef [file join [file dirname $::env(CHECK_ODB)] .. floorplan_bad.scandef]
set out [open $bad_scandef w]
puts $out "SCANCHAINS 1 ;"
puts $out "  - chain15"
puts $out "    + START PIN scan_in\[15\]"
puts $out "    + ORDERED"
puts $out "      $first_stage ( IN SI ) ( OUT QN )"
puts $out "    + STOP PIN scan_out\[15\] ;"
puts $out "END SCANCHAINS"
close $out
set ::env(CHECK_SCANDEF) [concat $::env(CHECK_SCANDEF) [list $bad_scandef]]
