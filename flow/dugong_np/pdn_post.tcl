# dugong_np after the power grid

# Pull the spine's straps back from the tile edges
# A tile's pins lie on M5 at its spine edge under its own obstructions, so
# each is reached by an M5 wire from the spine alone. A strap end beside such
# a wire breaks the M5 end-of-line rules, so no M5 or M6 strap comes closer
# than the band below to a tile edge. The rows in the band are dropped before
# the taps, so no rail there needs the straps.
set band [expr {round(0.71 * 1000)}]
set block [ord::get_db_block]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set spine_bottom $tile_height
set spine_top [expr {[[$block getDieArea] yMax] - $tile_height}]
set low [expr {$spine_bottom + $band}]
set high [expr {$spine_top - $band}]

# Tell whether a y range reaches into either band
proc in_band {y0 y1} {
    upvar low low high high spine_bottom spine_bottom spine_top spine_top
    return [expr {($y0 < $low && $y1 > $spine_bottom) || ($y1 > $high && $y0 < $spine_top)}]
}

set trimmed 0
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_band [$box yMin] [$box yMax]]} continue

            # Remove the vias and via pads in the band
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$bottom in {M2 M3 M4 M5 M6} && (($y > $high && $y < $spine_top) || ($y < $low && $y > $spine_bottom))} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
                continue
            }

            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name in {M3 M4 M6}} {
                odb::dbSBox_destroy $box
                incr removed
            } elseif {$name eq "M5"} {
                set y0 [expr {max([$box yMin], $low)}]
                set y1 [expr {min([$box yMax], $high)}]
                set shape [$box getWireShapeType]
                set x0 [$box xMin]
                set x1 [$box xMax]
                odb::dbSBox_destroy $box
                if {$y1 > $y0} {
                    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
                }
                incr trimmed
            }
        }
    }
}

# Drop the power pins of the removed straps at the die edge
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in {M5 M6} && [in_band [$box yMin] [$box yMax]]} {
                    odb::dbBPin_destroy $bpin
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $trimmed M5 straps trimmed and $removed M6 straps, pads, vias and pins removed within [expr {$band / 1000.0}] um of the tile edges"
