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

# SRAMs: upright, standing on the south tile row, in the west part of each column
set vertex_banks [instances_by_index fakeram_256x64]
set index_banks [instances_by_index fakeram7_256x32]
if {[llength $vertex_banks] != 4 || [llength $index_banks] != 4} { error "expected 4 + 4 SRAMs" }

# Each entry is a bank with the width of the logic lane on its pin (west) side. The index banks sit
# next to the pair intake, which reads them first, and the vertex banks under the centre and east
# columns, near the transform lane that writes them. The first lane also holds the pair port flops.
# Each SRAM input needs about five hold buffers: 74 inputs x 5 x 0.073 um2 = 27 um2 for a vertex
# bank in a 3 x 42 um lane, 43 x 5 x 0.073 = 16 um2 for an index bank in 2 x 42 um.
set columns [list \
    [list [list [lindex $index_banks 0] 2.5] [list [lindex $index_banks 1] 2.0]] \
    [list [list [lindex $index_banks 2] 2.0] [list [lindex $index_banks 3] 2.0]] \
    [list [list [lindex $vertex_banks 0] 3.0]] \
    [list [list [lindex $vertex_banks 1] 3.0]] \
    [list [list [lindex $vertex_banks 2] 3.0]] \
    [list [list [lindex $vertex_banks 3] 3.0]]]

# Keep-outs around each SRAM (west, south, east, north), held as instance halos for the row cutting.
set keepout_west 0.5
set keepout_south 0.0
set keepout_east 0.5
set keepout_north 1.0

puts "SRAMs"
set column 0
foreach banks $columns {
    set x [expr {$column * $tile_width}]
    foreach entry $banks {
        lassign $entry sram lane
        set x [expr {$x + [um [expr {$lane + $keepout_west}]]}]
        set x [expr {int(ceil(double($x) / $site_width)) * $site_width}]
        place_fixed $sram $x [expr {$spine_bottom + [um $keepout_south]}] R0
        if {[$sram getOrient] ni {R0 R180 MX MY}} { error "[$sram getName] is not upright" }
        odb::dbBox_create $sram [um $keepout_west] [um $keepout_south] [um $keepout_east] [um $keepout_north]
        set x [expr {$x + [[$sram getMaster] getWidth] + [um $keepout_east]}]
    }
    if {$x > ($column + 1) * $tile_width} { error "column $column overflows its tile width" }
    incr column
}
