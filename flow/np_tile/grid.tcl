# np_tile grid

# Snap the outline so that abutted tiles stay on every shared grid
# Across the tile (x) these are the site (0.054), the M1 and M3 pitch (0.036),
# the M5 pitch (0.048) and the M7 pitch (0.064), whose least common multiple
# is 1.728 um. Along it (y) they are an even number of rows (0.540), the M4
# pitch (0.048) and the M6 pitch (0.064), whose least common multiple is
# 8.640 um. An even row count puts the same rail on both edges, so a tile
# mirrored about x keeps its rails where the top expects them.
set ::tile_grid_x 1.728
set ::tile_grid_y 8.640

# Keep the rows a little inside the outline
# Both margins sit on the site and M5 grids (x) and the row grid (y), so rows
# and straps stay aligned from tile to tile.
set ::tile_margin_x 0.432
set ::tile_margin_y 0.270

# M5 strap pairs on M5 tracks, a whole number of them per tile
# A pitch that divides the tile width repeats the straps across abutted tiles
# at one pitch. The pitch nearest 5.4 um is taken among those that keep it a
# whole number of M5 tracks.
proc m5_strap_pitch {width} {
    set tracks [expr {round($width / 0.048)}]
    set best 0
    for {set count 1} {$count <= $tracks} {incr count} {
        if {$tracks % $count} continue
        set pitch [expr {$tracks / $count * 0.048}]
        if {!$best || abs($pitch - 5.4) < abs($best - 5.4)} {
            set best $pitch
        }
    }
    return $best
}

# M5 strap pairs, each centred in its pitch
set ::m5_strap_width 0.120
set ::m5_strap_spacing 0.072

# M6 straps: one pair every 8.64 um, the grid pitch along the tile
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 8.640

# Centres of both M5 straps of every pair across a tile of this width
proc m5_strap_centres {width} {
    set pitch [m5_strap_pitch $width]
    set pair [expr {$::m5_strap_width + $::m5_strap_spacing}]
    set centres {}
    for {set left 0.0} {$left < $width - 0.001} {set left [expr {$left + $pitch}]} {
        set first [expr {0.012 + 0.048 * round(($left + ($pitch - $pair) / 2 - 0.012) / 0.048)}]
        lappend centres $first [expr {$first + $pair}]
    }
    return $centres
}
