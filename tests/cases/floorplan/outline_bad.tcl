# Outline of run top-16 for the floorplan check

# The check must fail on the 290.304 x 453.60 um die of run top-16, whose
# aspect ratio (1.563) and area (131,682 um2) both miss their targets.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set outline [odb::Rect]
$outline init 0 0 [expr {round(290.304 * $units)}] [expr {round(453.60 * $units)}]
$block setDieArea $outline
set die [$block getDieArea]
