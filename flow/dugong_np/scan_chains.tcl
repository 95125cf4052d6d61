# dugong_np scan chains

# The flow sources this file inside a procedure, so share its settings as globals.
global dbu die_middle pairs second_stages

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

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

# Follow a port's net through a port buffer, if the flow put one there
proc port_net {name direction} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Sort the top's own scan flops by clock
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "scan chains: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

# Pair every synchronizer's first stage with its own second stage
# The wrappers name their first register stage1. A first stage may only be followed on the chain
# by the flop that it feeds in the same wrapper, so each pair is kept as one unit and a chain can
# never end on a first stage.
set second_stages {}
set pairs {}
foreach inst [concat [dict get $domains clk] [dict get $domains reg_clk]] {
    if {![regexp {^(.*)stage1} [$inst getName] -> prefix]} continue
    set followers {}
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match SDFH* [[$load getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0
                            && $load ne $inst} {
                        lappend followers $load
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    set followers [lsort -unique $followers]
    if {[llength $followers] != 1} {
        error "scan chains: [$inst getName] feeds [llength $followers] second stages"
    }
    dict set pairs $inst [lindex $followers 0]
    dict set second_stages [lindex $followers 0] 1
    puts "scan chains: [$inst getName] is followed by [[lindex $followers 0] getName]"
}

# Build the units of a domain: a pair, or one flop, placed where its last flop sits
proc units_of {flops} {
    set units {}
    foreach inst $flops {
        if {[dict exists $::second_stages $inst]} continue
        if {[dict exists $::pairs $inst]} {
            set members [list $inst [dict get $::pairs $inst]]
        } else {
            set members [list $inst]
        }
        lappend units [concat [list $members] [location [lindex $members end]]]
    }
    return $units
}

# Order the units of one chain in a U that starts and ends at the side nearest the scan pins
# The lower half is walked away from the middle of the die and the upper half back towards it,
# each in narrow columns taken alternately north and south.
proc order_units {units} {
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lsort -real [lmap unit $units {lindex $unit 2}]]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y_split [lindex $ys [expr {[llength $ys] / 2}]]
    set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
    set step [expr {max(1.0, sqrt(2.0 * max(1.0, $x1 - $x0) * $height / [llength $units]))}]
    set outward [expr {abs($x0 - $::die_middle) < abs($x1 - $::die_middle) ? 1 : -1}]
    set lower {}
    set upper {}
    foreach unit $units {
        lassign $unit members x y
        set column [expr {int(floor(($outward > 0 ? $x - $x0 : $x1 - $x) / $step))}]
        set along [expr {$column % 2 ? -$y : $y}]
        if {$y < $y_split} {
            lappend lower [list $members $column $along]
        } else {
            lappend upper [list $members $column $along]
        }
    }
    set order {}
    foreach unit [lsort -integer -index 1 [lsort -real -index 2 $lower]] {
        lappend order {*}[lindex $unit 0]
    }
    foreach unit [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $upper]] {
        lappend order {*}[lindex $unit 0]
    }
    return $order
}

# Return the clock gate that clocks a flop, or "free" for a flop on the ungated tree
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return free
}

# Order a chain's units branch by branch: the units behind each clock gate together, then the free ones
# A scan link from a gated branch to a free one sees the skew between the two branches, and each
# such link took a hold buffer. Within a branch the links see almost none, so only the few links
# between branches need repair.
proc order_by_branch {units} {
    set branches [dict create]
    foreach unit $units {
        dict lappend branches [clock_gate [lindex $unit 0 0]] $unit
    }
    set keyed {}
    dict for {gate members} $branches {
        if {$gate eq "free"} continue
        set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / [llength $members]}]
        lappend keyed [list $x $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[order_units [lindex $entry 1]]
    }
    if {[dict exists $branches free]} {
        lappend order {*}[order_units [dict get $branches free]]
    }
    puts [format "scan chains: %d units behind %d clock gates and %d free" [llength $units] \
        [expr {[dict size $branches] - [dict exists $branches free]}] \
        [expr {[dict exists $branches free] ? [llength [dict get $branches free]] : 0}]]
    return $order
}

# Cut the clk units west to east into three chains of nearly equal length
set clk_units [lsort -real -index 1 [units_of [dict get $domains clk]]]
set clk_total [llength [dict get $domains clk]]
set groups {{} {} {}}
set count 0
foreach unit $clk_units {
    set group [expr {min(2, $count * 3 / $clk_total)}]
    lset groups $group [concat [lindex $groups $group] [list $unit]]
    incr count [llength [lindex $unit 0]]
}
set chains {}
foreach index {12 13 14} group $groups {
    dict set chains $index [order_by_branch $group]
}
dict set chains 15 [order_by_branch [units_of [dict get $domains reg_clk]]]

# Drive a group of scan-enable pins from one buffer at their centre
proc scan_enable_buffer {master loads name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    return $buffer
}

set scan_en [port_net scan_en in]
foreach {index order} $chains {
    # Stitch scan_in through every SI, each fed by the previous flop's QN
    set previous [port_net scan_in\[$index\] in]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive scan_out from the last flop in place of the RTL's tie cell
    set tail [port_net scan_out\[$index\] out]
    set tie ""
    foreach iterm [$tail getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan chains: scan_out\[$index\] is not tied low as the RTL leaves it"
    }
    set loads {}
    foreach iterm [$tail getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set bterms [$tail getBTerms]
    odb::dbInst_destroy $tie
    foreach iterm $loads {
        $iterm connect $previous
    }
    foreach bterm $bterms {
        $bterm connect $previous
    }
    if {[llength [$tail getITerms]] == 0 && [llength [$tail getBTerms]] == 0} {
        odb::dbNet_destroy $tail
    }

    # Buffer the scan enable in a tree that follows the chain, 32 flops to a BUFx4 and
    # 12 buffers to a BUFx8, until a few remain on the scan_en net
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set loads [lmap inst $order {$inst findITerm SE}]
    set group 32
    set level 0
    while {[llength $loads] > 8} {
        set buffers {}
        for {set first 0} {$first < [llength $loads]} {incr first $group} {
            set members [lrange $loads $first [expr {$first + $group - 1}]]
            set buffer [scan_enable_buffer $master $members scan_enable_${index}_${level}_[llength $buffers]]
            lappend buffers [$buffer findITerm A]
        }
        set loads $buffers
        set group 12
        set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
        incr level
    }
    foreach iterm $loads {
        $iterm connect $scan_en
    }
    puts [format "scan chains: chain %d, %d flops on %s, from %s to %s" $index [llength $order] \
        [clock_root [lindex $order 0]] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Buffer the scan ports where the flow left them bare
source [file join [file dirname [info script]] .. common scan_port_buffer.tcl]
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        scan_port_buffer $bterm
    }
}

# Name the tile chains, which the RTL wires from scan_in[i] through tile i to scan_out[i]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "np_tile"} continue
    if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        error "scan chains: tile [$inst getName] carries no index"
    }
    lappend tiles [list $index $inst]
}
if {[llength $tiles] != 12} { error "scan chains: [llength $tiles] tiles, expected 12" }

# Write the chains as a DEF scan section beside the database
set path $::env(SCAN_DEF_FILE)
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# dugong_np scan chains, written by the flow's stitch step after global placement"
puts $out "# Chains 0 to 11 run through one tile each, whose own order is in the tile's scan definition."
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN [$block getName] ;"
puts $out "SCANCHAINS [expr {[llength $tiles] + [dict size $chains]}] ;"
foreach tile [lsort -integer -index 0 $tiles] {
    lassign $tile index inst
    puts $out "  - chain$index"
    puts $out "    + START PIN scan_in\[$index\]"
    puts $out "    + ORDERED"
    puts $out "      [$inst getName] ( IN scan_in ) ( OUT scan_out )"
    puts $out "    + STOP PIN scan_out\[$index\] ;"
}
foreach {index order} $chains {
    puts $out "  - chain$index"
    puts $out "    + START PIN scan_in\[$index\]"
    puts $out "    + ORDERED"
    foreach inst $order {
        puts $out "      [$inst getName] ( IN SI ) ( OUT QN )"
    }
    puts $out "    + STOP PIN scan_out\[$index\] ;"
}
puts $out "END SCANCHAINS"
puts $out "END DESIGN"
close $out
puts "scan chains: [llength $tiles] tile chains and [dict size $chains] of the top's own, written to $path"
