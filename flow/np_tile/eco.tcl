# np_tile electrical ECO

# Load the routed tile
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
puts "eco: $base/6_final.odb"

# Apply the edits of the plan, cell by cell
proc touch_nets {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

proc eco_swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    touch_nets $inst
}

proc eco_move {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    touch_nets $inst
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

# Check that cells changed only in drive or Vt, beside the new buffers
proc cell_function {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master "" function
    return $function
}
set changed 0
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
    incr changed
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
        error "eco: $name was removed"
    }
}
puts "eco: $changed cells resized, $added buffers added, [dict size $touched] nets to route again"

# Guide each touched net over a box two routing cells around its pins
set tech [[ord::get_db] getTech]
set layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set die [$block getDieArea]
set cell 570
proc guide_net {net} {
    global layers die cell
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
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
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x0 [expr {max([$die xMin], $cell * (int([tcl::mathfunc::min {*}$xs] / $cell) - 2))}]
    set x1 [expr {min([$die xMax], $cell * (int([tcl::mathfunc::max {*}$xs] / $cell) + 3))}]
    set y0 [expr {max([$die yMin], $cell * (int([tcl::mathfunc::min {*}$ys] / $cell) - 2))}]
    set y1 [expr {min([$die yMax], $cell * (int([tcl::mathfunc::max {*}$ys] / $cell) + 3))}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set index 0} {$index < 6} {incr index} {
        set via [lindex $layers [expr {min($index + 1, 5)}]]
        set guide [odb::dbGuide_create $net [lindex $layers $index] $via $box 0]
        if {$index == 0} {
            $guide setIsConnectedToTerm 1
        }
    }
}
foreach name [dict keys $touched] {
    guide_net [$block findNet $name]
}

# Route the touched nets, then fill the rows again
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
