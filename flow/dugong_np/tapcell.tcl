# dugong_np rows and taps

set block [ord::get_db_block]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set spine_bottom $tile_height
set spine_top [expr {[[$block getDieArea] yMax] - $tile_height}]

# Cut the rows under every tile and SRAM. The SRAMs carry their keep-outs as instance halos.
cut_rows -halo_width_x 0 -halo_width_y 0

# Drop the spine's three outermost rows
# The straps stop 0.71 um short of the tile edges, where the tiles' M5 pins are
# reached, so the rails of these rows would reach no strap.
set edge [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom + $edge || [$box yMax] > $spine_top - $edge} {
        odb::dbRow_destroy $row
    }
}

# Place taps and end caps on what is left.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0 -halo_width_y 0
