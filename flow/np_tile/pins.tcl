# np_tile pins

source $::env(FLOW_DIR)/np_tile/grid.tcl

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# Collect the signal ports in the spine's order, west to east
# The top's spine meets the pin edge in this order, and the clock sits in the
# middle so that both halves of the tree are alike.
set groups {^load_ ^issue_ ^cancel_ ^result_ ^scan_ ^clk$ ^rst$}
set ports {}
foreach pattern $groups {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "np_tile pins: no port matches $pattern"
    }
    dict set ports $pattern [lsort -dictionary $names]
}
set placed 0
dict for {pattern names} $ports {
    incr placed [llength $names]
}
if {$placed != [llength [$block getBTerms]]} {
    error "np_tile pins: [expr {[llength [$block getBTerms]] - $placed}] ports belong to no group"
}

# List the M5 tracks that keep clear of the power straps
set clear [expr {$::m5_strap_width / 2 + 0.048}]
set straps [m5_strap_centres $die_width]
set tracks {}
for {set x 0.012} {$x < $die_width} {set x [expr {$x + 0.048}]} {
    if {$x < $::tile_margin_x || $x > $die_width - $::tile_margin_x} continue
    set free 1
    foreach strap $straps {
        if {abs($x - $strap) < $clear} {
            set free 0
        }
    }
    if {$free} {
        lappend tracks [format %.3f $x]
    }
}

# Put the clock on the free track nearest the middle
set middle [expr {$die_width / 2}]
set clock_index 0
foreach x $tracks {
    if {abs($x - $middle) < abs([lindex $tracks $clock_index] - $middle)} {
        set clock_index [lsearch -exact $tracks $x]
    }
}

# Spread the groups ahead of the clock over the western tracks
set west {}
foreach pattern [lrange $groups 0 end-2] {
    lappend west {*}[dict get $ports $pattern]
}
set room [expr {$clock_index - 2}]
set step [expr {double($room) / ([llength $west] - 1)}]
if {$step < 2.0} {
    error "np_tile pins: [llength $west] pins need [expr {2 * [llength $west]}] free tracks west of the clock, found $room"
}

# Place every pin on M5 at the south edge
proc place_south {name x} {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
        -force_to_die_boundary
}
set index 0
foreach name $west {
    place_south $name [lindex $tracks [expr {round($index * $step)}]]
    incr index
}
set stride [expr {max(2, round($step))}]
place_south clk [lindex $tracks $clock_index]
place_south rst [lindex $tracks [expr {$clock_index + $stride}]]
puts [format "np_tile pins: %d on M5 at the south edge, one every %.1f free tracks, clk at x = %s" \
    [llength [$block getBTerms]] $step [lindex $tracks $clock_index]]
