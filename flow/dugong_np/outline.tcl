# dugong_np outline

# Print the die as "x0 y0 x1 y1" in um, from the tile abstract and the kit's SRAM views.
# Usage: tclsh outline.tcl TILE_LEF SRAM_LEF
#
# The die is six tiles wide and two tiles plus the spine high. With the 48.384 x 207.36 um tile:
#   width  = 6 x 48.384                 = 290.304 um
#   spine  = (156 + 4 + 10) rows x 0.27 = 45.9 um (SRAM 42 um, keep-out 1 um, logic strip)
#   height = 2 x 207.36 + 45.9          = 460.62 um, 1.59:1
# The spine is 290.304 x 45.9 = 13,325 um2. The eight SRAMs with their keep-outs take
# 4 x 17.72 x 43 + 4 x 9.36 x 43 = 4,658 um2, and the rows beside the tiles another 127 um2,
# which leaves 8,495 um2 of rows. The synthesized top holds 4,129 um2 of cells, about 4,640 um2 with
# scan flops and placement repair, so the top logic sits at 55% against the 53% target.

proc lef_size {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE in $path"
    }
    return [list $width $height]
}

lassign $argv tile_lef sram_lef strip_rows
lassign [lef_size $tile_lef] tile_width tile_height
lassign [lef_size $sram_lef] sram_width sram_height

# Stack the spine from the bottom: SRAMs stand on the south tile row, a 1 um keep-out above them,
# then a strip of logic rows that run the full width for the north tiles' pins and the east-west wires.
set row 0.27
set keepout 1.0
set spine_rows [expr {int(ceil(($sram_height + $keepout) / $row - 1e-9)) + $strip_rows}]

# Keep an even row count so that the north tiles see the same rail order as the south ones.
if {$spine_rows % 2} { incr spine_rows }
set spine_height [expr {$spine_rows * $row}]

set width [expr {6 * $tile_width}]
set height [expr {2 * $tile_height + $spine_height}]
puts [format "0 0 %.3f %.3f" $width $height]
