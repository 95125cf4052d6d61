# dugong_np before detailed routing

# Straighten the north and south pin wires that turn over a tile
# The global router turns a few of these wires on M6 over a tile, where the
# tile's obstruction leaves no room, and detailed routing then ends in shorts
# there, in the pin's own routing cell too (scan_in[0] on run top-18). Such a
# wire gets its pin's M7 column down to its buffer's row, with the lower
# layers only around the buffer, in the spine.
source [file join [file dirname [info script]] pin_guides.tcl]
set block [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set straightened {}
foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMin] != 0 && [$pin yMax] != $die_height} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set north [expr {[$pin yMax] == $die_height}]

    # Find a guide below M7 that lies over a tile
    set turned 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M7"} continue
        set box [$guide getBox]
        if {($north && [$box yMin] > $die_height - $tile_height) || (!$north && [$box yMax] < $tile_height)} {
            set turned 1
        }
    }
    if {$turned} {
        pin_wire_guide $bterm
        lappend straightened [$bterm getName]
    }
}
puts "drt: [llength $straightened] pin wires straightened: [join $straightened { }]"
