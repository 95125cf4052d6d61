# Floorplan and scan checks

# Run in openroad with these variables set:
#   CHECK_LEVEL    np_tile or dugong_np
#   CHECK_ODB      placed database
#   CHECK_CONFIG   the level's flow settings (config.mk)
#   CHECK_SCANDEF  scan chains as a DEF SCANCHAINS section; for the top, the tile's file as well
#   CHECK_CASE     optional Tcl file that alters the design before the checks (a known bad input)

set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc pass {name message} {
    incr ::checks
    puts "check PASS $name: $message"
}

proc fail {name message} {
    incr ::checks
    incr ::failures
    puts "check FAIL $name: $message"
}

# Bands around the floorplan targets
set targets {
    np_tile   {utilization 0.60 band 0.05 top_layer M6 supply_layer M6 die_area 9650}
    dugong_np {utilization 0.53 band 0.03 top_layer M7 supply_layer M9 aspect 1.6 aspect_band 0.016
               die_area 129000}
}
if {![dict exists $targets $level]} { error "unknown level $level" }
set target [dict get $targets $level]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "check: $level from $::env(CHECK_ODB)"

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: altering the design with $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

proc is_physical {master} {
    return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the routing settings from the flow's configuration
set config [open $::env(CHECK_CONFIG)]
set settings {}
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S+)} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# Routing layers
foreach {name expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER [dict get $target top_layer]] {
    if {![dict exists $settings $name]} {
        fail layers "$name is not set in $::env(CHECK_CONFIG)"
    } elseif {[dict get $settings $name] ne $expected} {
        fail layers "$name is [dict get $settings $name], expected $expected"
    } else {
        pass layers "$name = $expected"
    }
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr above }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
if {$above} {
    fail layers "$above signal shapes above [dict get $target top_layer]"
} else {
    pass layers "no signal shape above [dict get $target top_layer]"
}
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
}
if {$supply_top != $supply_level} {
    fail layers "the supply grid tops out at level $supply_top, expected [dict get $target supply_layer]"
} else {
    pass layers "the supply grid tops out at [dict get $target supply_layer]"
}

# Sort the instances
set tiles {}
set srams {}
set cell_area 0.0
set cells {}
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "np_tile"} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        lappend cells $inst
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Macro orientations: FinFET devices must stay upright, so no SRAM turns by 90 degrees
foreach sram $srams {
    set orient [$sram getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        fail orientation "[$sram getName] is $orient"
    } else {
        pass orientation "[$sram getName] is $orient"
    }
}

# Keep-outs: each SRAM carries its halo, and no row or cell lies under it
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach sram $srams {
    set box [$sram getBBox]
    set halo [$sram getHalo]
    if {$halo eq "NULL"} {
        fail keepout "[$sram getName] has no halo"
        continue
    }
    set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {[$halo xMin] < 0.5 * $dbu || [$halo xMax] < 0.5 * $dbu || [$halo yMax] < 1.0 * $dbu} {
        fail keepout "[$sram getName] halo [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] is under 0.5 / 0.5 / 1.0 um"
    }
    set inside 0
    foreach row $rows {
        if {[overlaps $row $outline]} { incr inside }
    }
    lassign $outline x0 y0 x1 y1
    foreach box $cell_boxes {
        lassign $box cx0 cy0 cx1 cy1
        if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} { incr inside }
    }
    if {$inside} {
        fail keepout "[$sram getName]: $inside rows or cells inside its halo"
    } else {
        pass keepout "[$sram getName] keeps [um [$halo xMin]] / [um [$halo yMin]] / [um [$halo xMax]] / [um [$halo yMax]] um clear"
    }
}

# Utilization over the rows, which the halos have already cut
set row_area 0.0
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
}
set utilization [expr {$cell_area / $row_area}]
set goal [dict get $target utilization]
set band [dict get $target band]
set message [format "%.1f%% (cells %.1f um2 over rows %.1f um2), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $goal}] [expr {100 * $band}]]
if {abs($utilization - $goal) > $band} {
    fail utilization $message
} else {
    pass utilization $message
}

# Pin sides: edge and layer of every signal port
proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin] [$box yMax]] }
    if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin] [$box yMax]] }
    if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin] [$box xMax]] }
    if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin] [$box xMax]] }
    return [list inside $layer 0 0]
}

if {$level eq "np_tile"} {
    set sides {{*} south {M5}}
} else {
    set sides {
        {pair_* kill_*} west {M4 M6}
        {verdict_*} east {M4 M6}
        {fill_*} north {M7}
        {clk rst_n reg_* scan_*} south {M7}
    }
}
set tile_height [expr {[llength $tiles] ? [[[lindex $tiles 0] getMaster] getHeight] : 0}]
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {patterns side layers} $sides {
        foreach pattern $patterns {
            if {[string match $pattern [regsub {\[\d+\]$} $name {}]] && $expected eq ""} {
                set expected [list $side $layers]
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [pin_side $bterm] side layer low high
    lassign $expected expected_side layers
    if {$side ne $expected_side || $layer ni $layers} {
        lappend misplaced "$name on the $side edge ($layer)"
        continue
    }
    # Keep the west and east ports on the spine, between the tile rows
    if {$level eq "dugong_np" && $side in {west east}
            && ($low < $tile_height || $high > [$die yMax] - $tile_height)} {
        lappend misplaced "$name beside a tile"
        continue
    }
    incr placed
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] misplaced: [lrange $misplaced 0 5]"
} else {
    pass pins "$placed signal pins on their edges and layers"
}

# The clock enters below the middle of the south edge
if {$level eq "dugong_np"} {
    set clock [$block findBTerm clk]
    lassign [pin_side $clock] side layer low high
    set offset [expr {abs(($low + $high) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    if {$side ne "south" || $offset > 5.0} {
        fail pins [format "clk on the %s edge, %.1f um from the middle" $side $offset]
    } else {
        pass pins [format "clk %.1f um from the middle of the south edge" $offset]
    }
}

# Outline and tiles: two abutting rows of six, the south row mirrored, pins toward the spine
if {$level eq "dugong_np"} {
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    set aspect [expr {$height / $width}]
    set message [format "die %.3f x %.3f um, %.3f:1, target %.1f:1 +- %.3f" $width $height $aspect \
        [dict get $target aspect] [dict get $target aspect_band]]
    if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_band]} {
        fail outline $message
    } else {
        pass outline $message
    }
    if {[llength $tiles] != 12} {
        fail tiles "[llength $tiles] tiles, expected 12"
    }
    set tile_width [[[lindex $tiles 0] getMaster] getWidth]
    set wrong {}
    foreach tile $tiles {
        lassign [$tile getLocation] x y
        set column [expr {round(double($x) / $tile_width)}]
        set north [expr {$y > [$die yMax] / 2}]
        set expected_y [expr {$north ? [$die yMax] - $tile_height : 0}]
        set expected_orient [expr {$north ? "R0" : "MX"}]
        if {$x != $column * $tile_width || $y != $expected_y || [$tile getOrient] ne $expected_orient} {
            lappend wrong "[$tile getName] at [um $x] [um $y] [$tile getOrient]"
        }
    }
    if {[llength $wrong]} {
        fail tiles "not abutted as drawn: $wrong"
    } else {
        pass tiles "12 tiles abut in two rows of six, no channel, south row MX"
    }

    # Tile pins over an SRAM are reached on their own layer, above every layer that the SRAM blocks
    set tile_pin_level 0
    foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set tile_pin_level [expr {max($tile_pin_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    set blocking {}
    foreach master [lsort -unique [lmap sram $srams {$sram getMaster}]] {
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $tile_pin_level} {
                lappend blocking "[$master getName] on [$layer getName]"
            }
        }
    }
    if {[llength [lsort -unique $blocking]]} {
        fail tiles "SRAMs block the tile pins' layer: [lsort -unique $blocking]"
    } else {
        pass tiles "the SRAMs block no layer at or above the tile pins' level $tile_pin_level"
    }
}

# Die area against the outline goal
set area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
set message [format "die %.1f um2, goal at most %d um2" $area [dict get $target die_area]]
if {$area > [dict get $target die_area]} {
    fail area $message
} else {
    pass area $message
}

# Scan chains from the DEF SCANCHAINS sections
proc read_chains {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set chains {}
    set inside 0
    set name ""
    foreach line $lines {
        if {[regexp {^\s*SCANCHAINS\s} $line]} { set inside 1; continue }
        if {[regexp {^\s*END SCANCHAINS} $line]} { break }
        if {!$inside} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            dict set chains $name [list "" "" {}]
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {\+\s*START\s+(?:PIN\s+)?(\S+)} $line -> start]} {
            dict set chains $name [lreplace [dict get $chains $name] 0 0 $start]
        } elseif {[regexp {\+\s*STOP\s+(?:PIN\s+)?(\S+)} $line -> stop]} {
            dict set chains $name [lreplace [dict get $chains $name] 1 1 $stop]
        } elseif {[regexp {^\s*(\S+)\s+\(\s*IN\s} $line -> flop]} {
            set chain [dict get $chains $name]
            dict set chains $name [lreplace $chain 2 2 [concat [lindex $chain 2] [list $flop]]]
        }
    }
    return $chains
}

# Return the port that clocks a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    }
    return ""
}

set scandefs [expr {[info exists ::env(CHECK_SCANDEF)] ? $::env(CHECK_SCANDEF) : ""}]
set chains {}
set tile_length 0
foreach path $scandefs {
    if {![file readable $path]} {
        fail scan "no scan definition at $path"
        continue
    }
    set found [read_chains $path]
    if {[regexp {np_tile} [file tail $path]] && $level eq "dugong_np"} {
        dict for {name chain} $found { set tile_length [expr {max($tile_length, [llength [lindex $chain 2]])}] }
        continue
    }
    set chains [dict merge $chains $found]
}
if {![llength $scandefs]} {
    fail scan "no scan definition given"
}
set scan_flops 0
foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} { incr scan_flops }
}
# Return what drives a net, through buffers: a port name or "instance/pin"
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Return the net on an instance pin, or on an output port
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set chained 0
set domains {}
dict for {name chain} $chains {
    lassign $chain start stop flops
    set roots {}
    set missing 0
    set tiles_on 0
    set insts {}
    foreach flop $flops {
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} { incr missing; continue }
        lappend insts $inst
        if {[[$inst getMaster] getName] eq "np_tile"} { incr tiles_on; continue }
        dict set roots [clock_root $inst] 1
    }

    # Follow the wiring from scan_in through the listed order to scan_out
    set broken {}
    if {$level eq "dugong_np" && !$missing && [llength $insts]} {
        set expected $start
        foreach inst $insts {
            set tile [expr {[[$inst getMaster] getName] eq "np_tile"}]
            set found [source_of [pin_net $inst [expr {$tile ? "scan_in" : "SI"}]]]
            if {$found ne $expected} { lappend broken "[$inst getName] fed from '$found'" }
            set expected "[$inst getName]/[expr {$tile ? "scan_out" : "QN"}]"
        }
        set port [$block findBTerm $stop]
        set found [expr {$port eq "NULL" ? "" : [source_of [$port getNet]]}]
        if {$found ne $expected} { lappend broken "$stop fed from '$found'" }
        if {![regexp {(\d+)$} $name -> number] || $start ne "scan_in\[$number\]" || $stop ne "scan_out\[$number\]"} {
            lappend broken "runs from $start to $stop"
        }
        if {[llength $broken]} {
            fail scan "$name is not wired as written: [lrange $broken 0 2]"
        }
    }

    # Keep a synchronizer's first stage off the chain end, and followed only by its own second stage
    set hazards {}
    foreach flop $flops next [lrange $flops 1 end] {
        if {![regexp {^(.*)stage1} $flop -> prefix]} continue
        if {$next eq "" || [string first $prefix $next] != 0} {
            lappend hazards "$flop then '$next'"
        }
    }
    if {[llength $hazards]} {
        fail scan "$name: a synchronizer's first stage is not followed by its own second stage: [lrange $hazards 0 2]"
    }

    if {$tiles_on} {
        if {$missing || $tiles_on != [llength $flops]} {
            fail scan "$name mixes tiles and flops, or names what is not in the design"
        } elseif {![llength $broken]} {
            pass scan "$name runs from $start through [lindex $flops 0] to $stop"
        }
        continue
    }
    incr chained [llength $flops]
    set roots [dict keys $roots]
    if {$missing} {
        fail scan "$name names $missing flops that are not in the design"
    } elseif {[llength $roots] != 1} {
        fail scan "$name mixes clocks: $roots"
    } else {
        pass scan "$name: [llength $flops] flops from $start to $stop on [lindex $roots 0]"
        dict lappend domains [lindex $roots 0] $name
    }
    if {$level eq "dugong_np" && [lindex $roots 0] eq "clk" && $tile_length && [llength $flops] > $tile_length} {
        fail scan "$name has [llength $flops] flops, longer than the tile's $tile_length"
    }
}
if {[dict size $chains]} {
    if {$chained != $scan_flops} {
        fail scan "$chained flops on chains, $scan_flops scan flops in the design"
    } else {
        pass scan "all $scan_flops scan flops are on a chain"
    }
}
if {$level eq "np_tile" && [dict size $chains] != 1} {
    fail scan "[dict size $chains] chains, expected one"
}
if {$level eq "dugong_np" && ![dict size $chains]} {
    fail scan "the top has no chains of its own"
} elseif {$level eq "dugong_np"} {
    if {![dict exists $domains reg_clk] || [llength [dict get $domains reg_clk]] != 1} {
        fail scan "reg_clk needs a chain of its own"
    }
    if {!$tile_length} {
        fail scan "no tile chain to compare the top's chains with"
    }
}

puts "check: $checks checks, $failures failures"
if {$failures} {
    puts "check: FAIL"
    exit 1
}
puts "check: PASS"
