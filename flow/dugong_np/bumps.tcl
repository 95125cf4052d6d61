# dugong_np bump points

# Print power.sources for signoff/dugong_np.toml: every VDD and VSS bump is a 16 um pad, each
# rail's pads 50 um apart with the two rails staggered by 25 um, and a pad feeds the M9 straps of
# its net that pass under it at three points each. A pad whose centre lies on the die feeds it,
# even where the pad reaches past the die's edge, since the chip's bump array does not stop at
# the block's outline.
# Usage: openroad -no_init -exit bumps.tcl, with BUMPS_ODB set to a database that has the grid.

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set pad 16.0
set pitch 50.0

foreach {net offset} {VDD 25.0 VSS 50.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    set points {}
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $pad / 2} continue
                foreach step {-6.0 0.0 6.0} {
                    set point_y [expr {$y + $step}]
                    if {$point_y > $bottom && $point_y < $top} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
        }
    }
    puts "sources.$net = \["
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        puts "    [join [lrange $points $index [expr {$index + 3}]] {, }],"
    }
    puts "\]"
}
