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

# Swap the clock gates to LVT, the Vt of the tree's buffers
# With the RVT gate that the wrapper names, gated branches balanced at SS ran
# about 90 ps ahead of the free ones at FF, which gave some 3,000 hold misses
# on scan and data paths out of gated registers.
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    $inst swapMaster $lvt_gate
    incr swapped
}
puts "cts: $swapped clock gates swapped to LVT"

# Estimate clock wires on M5, where the tree runs, in place of the platform's average
set_wire_rc -clock -layer M5

# Note that the tiles' clock pins count as plain sinks until the tile has a Liberty view whose
# insertion delay the tree can balance against the top's flops.
if {![llength [get_lib_cells -quiet */np_tile]]} {
    puts "cts: np_tile has no Liberty view, its clock pins are balanced as flops"
}
