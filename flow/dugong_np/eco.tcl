# dugong_np timing ECO

# Load the routed top
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
puts "eco: $base/6_final.odb"

# Apply the edits of the plan, cell by cell
proc eco_swap {name master} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# A cell that moved needs every one of its nets routed again
proc eco_move {name x y orient} {
    global touched
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin_name net_name} {
    global touched
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [$block findNet $net_name]
    dict set touched $net_name 1
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set touched {}
remove_fillers
source $::env(RESULTS_DIR)/eco_changes.tcl

# Check that cells changed only in Vt or drive, beside the new buffers
# A resized cell's pins lie elsewhere, so its nets are routed again.
proc cell_function {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master "" function
    return $function
}
set swapped 0
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        if {![regexp {^(BUF|HB)} $master]} {
            error "eco: $name ($master) was added"
        }
        incr added
        continue
    }
    set old [dict get $before $name]
    if {$old eq $master} continue
    if {[cell_function $old] ne [cell_function $master]} {
        error "eco: $name changed from $old to $master, another function"
    }
    regsub {_ASAP7_75t_[A-Z]+$} $old "" old_cell
    regsub {_ASAP7_75t_[A-Z]+$} $master "" new_cell
    if {$old_cell eq $new_cell} {
        incr swapped
        continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
        error "eco: $name was removed"
    }
}
puts "eco: $swapped cells swapped in Vt, $resized resized, $added buffers added, [dict size $touched] nets to route again"

# Build the power grid again from the strap plan
# The grid below M8 comes out as the flow built it. Where the plan has
# changed since the routed top was built, only the M8 and M9 mesh moves,
# and no signal runs there.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source [file join [file dirname [info script]] pdn.tcl]
pdngen
source [file join [file dirname [info script]] pdn_post.tcl]

# Route again the nets that the flow's detailed route left with a violation
set drc_report $::env(ECO_BASE_REPORTS)/5_route_drc.rpt
set drc [open $drc_report]
foreach name [regexp -all -inline {net:(\S+)} [read $drc]] {
    if {[string match net:* $name] || $name in {VDD VSS}} continue
    if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ ""} $name]
    }
    if {[$block findNet $name] eq "NULL"} {
        error "eco: no net $name, named in $drc_report"
    }
    dict set touched $name 1
}
close $drc
puts "eco: [dict size $touched] nets to route again, with those in $drc_report"

# Guide each touched net: a north or south pin's wire down its M7 column to
# its buffer, any other over the spine, two routing cells around its pins
source [file join [file dirname [info script]] pin_guides.tcl]
set tech [[ord::get_db] getTech]
set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set tile_height [[[ord::get_db] findMaster np_tile] getHeight]
set die [$block getDieArea]
set cell 570
set spine_low [expr {$cell * int($tile_height / $cell)}]
set spine_high [expr {$cell * int(([$die yMax] - $tile_height) / $cell) + $cell}]
proc guide_net {net} {
    global layers die cell spine_low spine_high
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set edge_pins [lmap bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] != 0 && [$box yMax] != [$die yMax]} continue
        set bterm
    }]
    if {[llength $edge_pins]} {
        pin_wire_guide [lindex $edge_pins 0]
        return
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [expr {max([$die xMin], $cell * (int([tcl::mathfunc::min {*}$xs] / $cell) - 2))}]
    set x1 [expr {min([$die xMax], $cell * (int([tcl::mathfunc::max {*}$xs] / $cell) + 3))}]
    set y0 [expr {max($spine_low, $cell * (int([tcl::mathfunc::min {*}$ys] / $cell) - 2))}]
    set y1 [expr {min($spine_high, $cell * (int([tcl::mathfunc::max {*}$ys] / $cell) + 3))}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set index 0} {$index < 7} {incr index} {
        set via [lindex $layers [expr {min($index + 1, 6)}]]
        set guide [odb::dbGuide_create $net [lindex $layers $index] $via $box 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
}
foreach name [dict keys $touched] {
    guide_net [$block findNet $name]
}

# Route the touched nets, and around the grid's new vias, then fill the rows again
# Detailed routing can stop with DRT-1231 on a pin of a net that was not
# touched, whose old wire leaves the pin no access point. That net's wire is
# then destroyed too and the route run again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        error "eco: detailed route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco: routing again [$net getName], whose wire left $inst_name/$pin_name without access"
    guide_net $net
}
filler_placement $::env(FILL_CELLS)
global_connect

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
