# dugong_np after the clock tree

global sram_clocks
set block [ord::get_db_block]

# Tell whether a clock net hangs from clk through buffers alone, with no clock gate on the way
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Hang each SRAM on the leaf net of the ungated register tree whose driver is nearest its clock pin
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops && [ungated $net]} {
        lappend leaves $net {*}[$driver getLocation]
    }
}
if {![llength $leaves]} { error "cts: no leaf net of the register tree found" }
foreach {sram root} $sram_clocks {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 0
    foreach {net leaf_x leaf_y} $leaves {
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    $pin connect $best
    puts [format "cts: %s on %s, %.1f um away" [$sram getName] [$best getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Count port budgets from the built tree, then repair setup and hold
# The tree balances the tiles' insertion delay, so the top's flops are clocked
# late and the gated branches spread at FF. Most hold misses are then on scan
# links between branches. The hold buffers of the library are freed for them,
# since one does the work of three plain buffers, and repair may add buffers
# up to 40% of the instances.
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
