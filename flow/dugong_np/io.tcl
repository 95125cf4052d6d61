# dugong_np pin placement

# The flow sources this file inside a procedure, so share its settings as globals.
global straps die_width die_height
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set tile_height [expr {[[[ord::get_db] findMaster np_tile] getHeight] / double($dbu)}]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]

# Return the ports that match a pattern, bus bits in ascending order.
proc ports {pattern} {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list [regsub {\[\d+\]$} $name {}] $bit $name]
    }
    if {![llength $keyed]} { error "no port matches $pattern" }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Spread pins evenly over a stretch of the west or east edge, alternating the layers.
proc place_side {side names from to layers} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set y [expr {$from + ($index + 0.5) * $step}]
        # Draw an M4 pin at the wire width, since M4 allows no even multiple of it.
        set height [expr {$layer eq "M4" ? 0.024 : 0.048}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.3 $height] -force_to_die_boundary
        incr index
    }
}

# Place pins on M7 along the north or south edge from a start point, eastward, on every fourth
# track, skipping the tracks within a routing cell of an M7 strap. The global router counts no
# M7 room in a cell that a strap crosses, so a pin wire there overflows the whole way over a tile.
proc place_top_bottom {side names from} {
    set strap [dict get $::straps M7]
    set half [expr {[dict get $strap pitch] / 2.0}]
    set clearance [expr {[dict get $strap width] / 2.0 + 0.65}]
    set y [expr {$side eq "south" ? 0.0 : $::die_height}]
    set x [expr {0.016 + 0.064 * ceil(($from - 0.016) / 0.064)}]
    foreach name $names {
        while {abs(fmod($x - [dict get $strap offset] + $half / 2.0, $half) - $half / 2.0) < $clearance} {
            set x [expr {$x + 0.256}]
        }
        # Draw the pin at the wire width, since M7 takes rectangles only.
        place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.3} -force_to_die_boundary
        set x [expr {$x + 0.256}]
    }
    return $x
}

# West edge of the spine: pair stream and kill
set west [concat [ports pair_valid] [ports pair_ready] [ports pair_data*] [ports kill_valid] [ports kill_query*]]
place_side west $west [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}] {M4 M6}

# East edge of the spine: verdict
set east [concat [ports verdict_valid] [ports verdict_ready] [ports verdict_data*]]
place_side east $east [expr {$spine_bottom + 8.0}] [expr {$spine_top - 8.0}] {M4 M6}

# North edge, west of the die's centre over the logic region: fill
# The SRAMs stand in the east part of the spine, so every north and south pin
# lands west of the centre, where its port buffer can stand under it.
set centre [expr {$die_width / 2.0}]
set north [concat [ports fill_valid] [ports fill_ready] [ports fill_data*]]
place_top_bottom north $north [expr {$centre - 2.0 - 0.5 * [llength $north]}]

# South edge: clock and reset at the centre, scan to the west of them, the register port west of scan
set scan [concat [ports scan_en] [ports scan_in*] [ports scan_out*]]
set register [concat [ports reg_clk] [ports reg_rst_n] [ports reg_req] [ports reg_write] \
    [ports reg_addr*] [ports reg_wdata*] [ports reg_ack] [ports reg_rdata*]]
place_top_bottom south [concat [ports clk] [ports rst_n]] [expr {$centre - 0.3}]
set scan_start [expr {$centre - 2.0 - 0.5 * [llength $scan]}]
set scan_end [place_top_bottom south $scan $scan_start]
if {$scan_end > $centre - 0.3} { error "scan pins reach the clock pin" }
set register_start [expr {$scan_start - 2.0 - 0.5 * [llength $register]}]
set register_end [place_top_bottom south $register $register_start]
if {$register_end > $scan_start} { error "register port pins reach the scan pins" }
