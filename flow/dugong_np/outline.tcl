# dugong_np outline

# Print the die as "x0 y0 x1 y1" in um, from the tile abstract and the kit's SRAM views.
# Usage: tclsh outline.tcl TILE_LEF SRAM_LEF
#
# The die is six tiles wide and two tiles plus the spine high, 1.6 times as tall as it is wide.
# With the 46.656 x 198.72 um tile:
#   width  = 6 x 46.656                      = 279.936 um
#   height = 1.6 x 279.936                   = 447.90 um, less two tiles leaves 50.46 um
#   spine  = 186 rows x 0.27                 = 50.22 um, the nearest even row count
#   die    = 279.936 x 447.66 um             = 125,316 um2, 1.599 : 1
# The spine holds the SRAMs (42 um with a 0.288 um keep-out below and 1 um above) and 22 rows of
# logic above them, and logic over its full height west of the SRAMs.

proc lef_size {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE in $path"
    }
    return [list $width $height]
}

lassign $argv tile_lef sram_lef
lassign [lef_size $tile_lef] tile_width tile_height
lassign [lef_size $sram_lef] sram_width sram_height

# Take the spine from the aspect ratio, as an even row count
# An even count gives the north tiles the same rail order as the south ones.
set row 0.27
set width [expr {6 * $tile_width}]
set spine_rows [expr {2 * round((1.6 * $width - 2 * $tile_height) / (2 * $row))}]
set spine_height [expr {$spine_rows * $row}]

# Check that the SRAMs, their keep-outs and the edge rows fit with room for logic above them
set needed [expr {$sram_height + 0.288 + 1.0 + 2 * 3 * $row + 10 * $row}]
if {$spine_height < $needed} {
    error [format "spine of %.2f um is lower than the %.2f um that the SRAMs need" $spine_height $needed]
}

set height [expr {2 * $tile_height + $spine_height}]
puts [format "0 0 %.3f %.3f" $width $height]
