# dugong_np port buffers of the north and south pins

# Put each north or south pin's buffer at the spine edge straight below or
# above its pin. The pin's wire then crosses the tile on M7 alone, and the
# global router does not have to find its horizontal part in the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [[$block getDieArea] yMax]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set row [[lindex [$block getRows] 0] getSite]
set site_width [$row getWidth]
set row_height [$row getHeight]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height - $row_height}]
set moved 0
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] != 0 && [$box yMax] != $die_height} continue
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set buffers [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set inst
    }]
    if {[llength $buffers] != 1} continue
    set inst [lindex $buffers 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$site_width * round(($pin_x - $width / 2.0) / double($site_width))}]
    set y [expr {$pin_y == 0 ? $spine_bottom : $spine_top}]
    $inst setLocation $x $y
    incr moved
}
puts "port buffers: $moved placed at the spine edge under their pins"
