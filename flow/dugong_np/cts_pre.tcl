# dugong_np before the clock tree

# Take the SRAMs off the clock net, so that the tree builder does not give them a macro tree of
# their own that runs ahead of the flops. cts_post.tcl hangs them on the register tree.
global sram_clocks
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back from the tree"

# Estimate clock wires on M5, where the tree runs, in place of the platform's average
set_wire_rc -clock -layer M5

# Note that the tiles' clock pins count as plain sinks until the tile has a Liberty view whose
# insertion delay the tree can balance against the top's flops.
if {![llength [get_lib_cells -quiet */np_tile]]} {
    puts "cts: np_tile has no Liberty view, its clock pins are balanced as flops"
}
