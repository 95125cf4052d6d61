# dugong_np after the clock tree

global sram_clocks
set block [ord::get_db_block]

# Split the wide leaf nets of every clock
# A leaf net up to 57 um across reads about 85 ps of clock-pin slew at TT.
# Cut each leaf net wider than 20 um in two across its longer side, with a
# copy of its buffer for the second half, and put every leaf buffer at the
# centre of its loads. A leaf net here is one whose buffer drives sinks
# alone (flops, clock gates or macros). A net that also feeds the next buffer
# of a delay chain is left whole: split, its copies' long wires put tile 8's
# clock pin 140 ps after the other tiles' (run top-21).
proc move_to_centre {inst sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc leaf_driver {net} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            return ""
        } else {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    return $driver
}

set splits 0
set queue {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [leaf_driver $net] ne ""} {
        lappend queue $net
    }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= 20000 || [llength $sinks] < 2} {
        move_to_centre $driver $sinks
        continue
    }

    # Move the half of the sinks beyond the median to a copy of the driver
    incr splits
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$splits"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$splits"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $half {
        [lindex $sink 2] connect $copy_net
    }
    $copy setPlacementStatus PLACED
    lappend queue $net $copy_net
}
puts "cts: leaf nets split $splits times"

# Give a macro clock pin a buffer of its own beside it
# An SRAM's clock pin loads 25 fF. Four of them on one leaf net, with its
# flops, read 167 ps of clock-pin slew at TT (run top-17), and tile clock
# pins spread over 93 um on one net read 150 ps. The new buffer is a copy of
# the net's driver at the same depth of the tree, fed from the driver's input.
proc own_driver {pin suffix} {
    set block [ord::get_db_block]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "cts: [[$pin getInst] getName] has no clock buffer to copy"
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "[$driver getName]_$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]_$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $pin connect $copy_net
    lassign [$pin getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}

set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "np_tile"} continue
    set pin [$inst findITerm clk]
    if {[llength [[$pin getNet] getITerms]] > 2} {
        own_driver $pin tile[incr tiles]
    }
}
puts "cts: $tiles tile clock pins on buffers of their own"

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
set srams 0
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
    own_driver $pin sram[incr srams]
}

# Bring the late gated branches back to the free flops
source [file join [file dirname [info script]] gate_balance.tcl]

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
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
