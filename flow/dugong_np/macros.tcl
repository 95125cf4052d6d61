# dugong_np macro placement

# The flow sources this file inside a procedure, so share its settings as globals.
global dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Return the instances of a master, ordered by the numbers in their names (tile or bank index).
proc instances_by_index {master_name} {
    set keyed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set key [join [lmap number [regexp -all -inline {\d+} [$inst getName]] {format %06d $number}] .]
        lappend keyed [list $key $inst]
    }
    if {[llength [lsort -unique [lmap pair $keyed {lindex $pair 0}]]] != [llength $keyed]} {
        error "$master_name instances carry no distinct indexes"
    }
    return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "  %-36s %-4s %9.3f %9.3f" [$inst getName] $orient \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Tiles: two abutting rows of six, tile i in column i % 6 and row i / 6
set tiles [instances_by_index np_tile]
if {[llength $tiles] != 12} { error "expected 12 np_tile instances, found [llength $tiles]" }
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set spine_bottom $tile_height
set spine_top [expr {[$die yMax] - $tile_height}]

# Mirror the south row about x so that both rows face the spine with their pin edges.
puts "Tiles"
foreach tile $tiles {
    set index [lsearch $tiles $tile]
    set x [expr {($index % 6) * $tile_width}]
    if {$index < 6} {
        place_fixed $tile $x $spine_top R0
    } else {
        place_fixed $tile $x 0 MX
    }
}

# SRAMs: upright, standing on the south tile row, in the east part of each column
set vertex_banks [instances_by_index fakeram_256x64]
set index_banks [instances_by_index fakeram7_256x32]
if {[llength $vertex_banks] != 4 || [llength $index_banks] != 4} { error "expected 4 + 4 SRAMs" }

# Find how far east the tile's signal pins reach, in both rows, since MX keeps x
set pin_edge 0
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_edge [expr {max($pin_edge, [$box xMax])}]
        }
    }
}
puts [format "Tile pins end %.3f um from the west edge of their column" [expr {$pin_edge / double($dbu)}]]

# Each entry is a bank with the width of the logic lane on its pin (west) side. The tile pins take
# the west half of every column (0.4 to 24.6 um), so the banks are pushed against the east edge of
# their column and the rows under the pins stay logic, with the tile interface beside the first
# bank's lane.
# The index banks sit next to the pair intake, which reads them first, and the vertex banks under the
# centre and east columns, near the transform lane that writes them.
# Each SRAM input needs about five hold buffers: 74 inputs x 5 x 0.073 um2 = 27 um2 for a vertex
# bank in a 3 x 42 um lane, 43 x 5 x 0.073 = 16 um2 for an index bank in 2 x 42 um.
# Against the 48.384 um column, a vertex bank with its lane takes 3.0 + 0.5 + 16.72 + 0.5 = 20.72 um
# and starts 27.6 um from the column's west edge. Two index banks take 2.5 + 2 x 9.36 + 2.0 = 23.22 um
# and start 25.1 um in (25.6 um in the second column, whose first lane is 2.0 um). Every lane
# clears the 24.6 um pin edge once the banks are snapped west to the site grid.
set columns [list \
    [list [list [lindex $index_banks 0] 2.5] [list [lindex $index_banks 1] 2.0]] \
    [list [list [lindex $index_banks 2] 2.0] [list [lindex $index_banks 3] 2.0]] \
    [list [list [lindex $vertex_banks 0] 3.0]] \
    [list [list [lindex $vertex_banks 1] 3.0]] \
    [list [list [lindex $vertex_banks 2] 3.0]] \
    [list [list [lindex $vertex_banks 3] 3.0]]]

# Keep-outs around each SRAM (west, south, east, north), held as instance halos for the row cutting
# The south keep-out lifts each bank off the tile edge, since its lowest pins lie 48 nm above its
# edge, too close to the tiles' obstructions for a wire on them. It is six M4 pitches, not one
# row, so that the banks' M4 pins stay on the M4 tracks. A lift of 0.27 um put every pin 30 nm
# off its track, and detailed routing found no path to them (DRT-0255).
set keepout_west 0.5
set keepout_south 0.288
set keepout_east 0.5
set keepout_north 1.0

# Place each column's banks from its east edge westward, each R0 so that its pins face west.
puts "SRAMs"
set column 0
foreach banks $columns {
    set column_west [expr {$column * $tile_width}]
    set x [expr {$column_west + $tile_width}]
    foreach entry [lreverse $banks] {
        lassign $entry sram lane
        set x [expr {$x - [um $keepout_east] - [[$sram getMaster] getWidth]}]
        set x [expr {int(floor(double($x) / $site_width)) * $site_width}]
        place_fixed $sram $x [expr {$spine_bottom + [um $keepout_south]}] R0
        if {[$sram getOrient] ni {R0 R180 MX MY}} { error "[$sram getName] is not upright" }
        odb::dbBox_create $sram [um $keepout_west] [um $keepout_south] [um $keepout_east] [um $keepout_north]
        set x [expr {$x - [um [expr {$keepout_west + $lane}]]}]
    }
    if {$x < $column_west + $pin_edge} {
        error "column $column: the SRAM lanes reach over the tile pins"
    }
    incr column
}
