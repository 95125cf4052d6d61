# Scan chain stitch

# Follow a port's net through a port buffer, if the flow put one there
proc scan_port_net {net direction} {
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

# Drive a group of scan-enable pins from one buffer at their centre
proc scan_enable_buffer {block master loads name} {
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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_in [scan_port_net [[$block findBTerm scan_in] getNet] in]
set scan_en [scan_port_net [[$block findBTerm scan_en] getNet] in]
set scan_out_bterm [$block findBTerm scan_out]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
if {![llength $flops]} {
    error "scan stitch: no scan flops found"
}

# Rank the flops along a U from the middle of the south edge
# The west half is taken northwards and the east half southwards, each in
# horizontal bands walked alternately west and east, so that the chain starts
# and ends near the scan pins. The band height suits the flop density.
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set middle [expr {$width / 2}]
# An even band count makes both halves turn at the middle, top and bottom.
set band [expr {sqrt(2.0 * $width * $height / [llength $flops])}]
set bands [expr {max(2, 2 * round($height / $band / 2))}]
set band [expr {$height / $bands}]
set west {}
set east {}
foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
        lappend west [list $inst $row [expr {$row % 2 ? $x : -$x}]]
    } else {
        lappend east [list $inst $row [expr {$row % 2 ? $x : -$x}]]
    }
}
set ranked {}
foreach flop [lsort -integer -index 1 [lsort -real -index 2 $west]] {
    lappend ranked [lindex $flop 0]
}
foreach flop [lsort -integer -decreasing -index 1 [lsort -real -index 2 $east]] {
    lappend ranked [lindex $flop 0]
}

# Return the clock gate that drives a flop's clock, or "free" for the ungated tree
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return free
}

# Order the chain branch by branch
# A scan link between a gated branch and another branch sees the skew between
# the two, and such links took most of the hold buffers. The free flops are
# walked along the U, and each gated branch is taken whole, in U order, where
# the free walk passes its mean rank, so that every link stays short.
set branches [dict create]
set ranks [dict create]
set rank 0
foreach inst $ranked {
    set gate [clock_gate $inst]
    dict lappend branches $gate $inst
    dict lappend ranks $gate $rank
    incr rank
}
set anchors {}
dict for {gate members} $branches {
    if {$gate eq "free"} continue
    set mean [expr {[tcl::mathop::+ {*}[dict get $ranks $gate]] / double([llength $members])}]
    lappend anchors [list $mean $gate]
}
set anchors [lsort -real -index 0 $anchors]
set free_members {}
set free_ranks {}
if {[dict exists $branches free]} {
    set free_members [dict get $branches free]
    set free_ranks [dict get $ranks free]
}
set order {}
set next 0
foreach inst $free_members rank $free_ranks {
    while {$next < [llength $anchors] && [lindex $anchors $next 0] <= $rank} {
        lappend order {*}[dict get $branches [lindex $anchors $next 1]]
        incr next
    }
    lappend order $inst
}
while {$next < [llength $anchors]} {
    lappend order {*}[dict get $branches [lindex $anchors $next 1]]
    incr next
}
if {[llength $order] != [llength $flops]} {
    error "scan stitch: ordered [llength $order] of [llength $flops] flops"
}

# Count the links that cross from one branch to another
set crossings 0
set previous_gate ""
foreach inst $order {
    set gate [clock_gate $inst]
    if {$previous_gate ne "" && $gate ne $previous_gate} {
        incr crossings
    }
    set previous_gate $gate
}
puts [format "scan stitch: %d flops behind %d clock gates and %d free, %d links cross a branch" \
    [llength $order] [llength $anchors] [llength $free_members] $crossings]

# Stitch scan_in through every SI, each fed by the previous flop's QN
# SDFH has only QN, so the chain inverts at every stage.
set previous $scan_in
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $previous
    }
}

# Buffer the scan enable as a tree that follows the chain
# Chain neighbours sit close together, so the flops' SE pins are taken 32 at
# a time behind one BUFx4 each, and the buffers 12 at a time behind BUFx8s,
# until a few remain on the scan_en port beside the clock gates.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach inst $order {
    lappend loads [$inst findITerm SE]
}
set group 32
set level 0
while {[llength $loads] > 8} {
    set buffers {}
    for {set first 0} {$first < [llength $loads]} {incr first $group} {
        set members [lrange $loads $first [expr {$first + $group - 1}]]
        set buffer [scan_enable_buffer $block $master $members scan_enable_${level}_[llength $buffers]]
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

# Drive scan_out from the last flop in place of the RTL's tie cell
set tail [scan_port_net [$scan_out_bterm getNet] out]
set tie ""
foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
    }
}
if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
    error "scan stitch: scan_out is not tied low as the RTL leaves it"
}
set loads {}
foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
odb::dbInst_destroy $tie
foreach iterm $loads {
    $iterm connect $previous
}
foreach bterm [$tail getBTerms] {
    $bterm connect $previous
}
if {[llength [$tail getITerms]] == 0 && [llength [$tail getBTerms]] == 0} {
    odb::dbNet_destroy $tail
}

# Buffer the scan ports where the flow left them bare
source [file join [file dirname [info script]] scan_port_buffer.tcl]
scan_port_buffer [$block findBTerm scan_in]
scan_port_buffer $scan_out_bterm

# Write the chain as a DEF scan section
set path $::env(SCAN_DEF_FILE)
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# np_tile scan chain, written by the flow's stitch step after global placement"
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN [$block getName] ;"
puts $out "SCANCHAINS 1 ;"
puts $out "  - chain0"
puts $out "    + START PIN scan_in"
puts $out "    + ORDERED"
foreach inst $order {
    puts $out "      [$inst getName] ( IN SI ) ( OUT QN )"
}
puts $out "    + STOP PIN scan_out ;"
puts $out "END SCANCHAINS"
puts $out "END DESIGN"
close $out
puts [format "scan stitch: %d flops in one chain, bands of %.2f um, enable tree %d levels, written to %s" \
    [llength $order] $band $level $path]
