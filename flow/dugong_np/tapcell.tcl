# dugong_np rows and taps

set block [ord::get_db_block]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set spine_bottom $tile_height
set spine_top [expr {[[$block getDieArea] yMax] - $tile_height}]

# Cut the rows under every tile and SRAM. The SRAMs carry their keep-outs as instance halos.
cut_rows -halo_width_x 0 -halo_width_y 0

# Drop the spine's outermost rows, so that its outer rails keep clear of the tiles' obstructions
# and reach the straps.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $spine_bottom || [$box yMax] == $spine_top} {
        odb::dbRow_destroy $row
    }
}

# Place taps and end caps on what is left.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0 -halo_width_y 0
