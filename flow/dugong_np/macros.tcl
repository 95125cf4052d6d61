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

# SRAMs: upright, standing on the south tile row, in one group at the east end of the spine
# The spine west of the group is one region of logic over its full height, with the pair port at
# its west edge and the clock at the die's centre. The group holds the vertex banks next to that
# region, since their read data is the widest bus, and the index banks east of them.
set vertex_banks [instances_by_index fakeram_256x64]
set index_banks [instances_by_index fakeram7_256x32]
if {[llength $vertex_banks] != 4 || [llength $index_banks] != 4} { error "expected 4 + 4 SRAMs" }

# Keep-outs around each SRAM (west, south, east, north), held as instance halos for the row cutting
# The south keep-out lifts each bank off the tile edge, since its lowest pins lie 48 nm above its
# edge, too close to the tiles' obstructions for a wire on them. It is six M4 pitches, not one
# row, so that the banks' M4 pins stay on the M4 tracks. A lift of 0.27 um put every pin 30 nm
# off its track, and detailed routing found no path to them (DRT-0255).
set keepout_west 0.5
set keepout_south 0.288
set keepout_east 0.5
set keepout_north 1.0

# Order the group from west to east, each bank with its orientation and the lane on its pin side
# The first bank faces the logic region. The others stand in mirrored pairs whose pin edges face
# one lane, and the last bank's lane runs along the die's east edge. A lane holds the hold buffers
# of both its banks, about five for each input: 2 x 74 x 5 x 0.073 um2 = 54 um2 for two vertex
# banks in 5 x 42 um, and half that for the smaller index banks.
set group [list \
    [list [lindex $vertex_banks 0] R0 0.0] \
    [list [lindex $vertex_banks 1] MY 5.0] \
    [list [lindex $vertex_banks 2] R0 0.0] \
    [list [lindex $vertex_banks 3] MY 4.0] \
    [list [lindex $index_banks 0] R0 0.0] \
    [list [lindex $index_banks 1] MY 3.5] \
    [list [lindex $index_banks 2] R0 0.0] \
    [list [lindex $index_banks 3] MY 2.5]]

# Place the group from the die's east edge westward
puts "SRAMs"
set x [$die xMax]
foreach entry [lreverse $group] {
    lassign $entry sram orient lane
    set x [expr {$x - [um [expr {$keepout_east + $lane}]] - [[$sram getMaster] getWidth]}]
    set x [expr {int(floor(double($x) / $site_width)) * $site_width}]
    place_fixed $sram $x [expr {$spine_bottom + [um $keepout_south]}] $orient
    if {[$sram getOrient] ni {R0 R180 MX MY}} { error "[$sram getName] is not upright" }
    odb::dbBox_create $sram [um $keepout_west] [um $keepout_south] [um $keepout_east] [um $keepout_north]
    set x [expr {$x - [um $keepout_west]}]
}
set logic_width [expr {$x / double($dbu)}]
puts [format "SRAM group starts %.3f um from the west edge, which leaves a logic region %.1f um wide" \
    $logic_width $logic_width]
if {$logic_width < 0.5 * [$die xMax] / double($dbu)} {
    error "the SRAM group takes more than half the spine"
}
