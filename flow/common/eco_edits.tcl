# ECO edits and their route

# Record every cell's master before the edits
proc eco_begin {} {
    global before touched
    set before {}
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
}

# Apply one edit of the plan
# A Vt swap keeps the footprint and the pins, so it touches no net. A cell
# that moved or changed drive is found by eco_check, which marks its nets.
proc eco_swap {name master} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc eco_touch {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

proc eco_move {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    eco_touch $inst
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

# Check that cells changed only in Vt or drive, beside the new buffers
proc cell_function {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master "" function
    return $function
}

proc eco_check {} {
    global before touched
    set block [ord::get_db_block]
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
        eco_touch $inst
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
            error "eco: $name was removed"
        }
    }
    puts "eco: $swapped cells swapped in Vt, $resized resized, $added buffers added, [dict size $touched] nets to route again"
}

# Route the design again from its guides, with new guides on the touched nets
# The detailed router, started on a routed database, treated the old wires
# as fixed: its first pass at the top ended with 74,787 violations, against
# 11,665 in the flow's own route, and it stopped on DRT-1231 at pins that
# old wires had left without access. Every signal wire is therefore
# destroyed, the global route's guides of the untouched nets are kept, and
# guide_proc guides each touched net.
proc eco_route {guide_proc} {
    global touched
    set block [ord::get_db_block]
    if {![dict size $touched]} {
        puts "eco: no net touched, the routed wires stand"
        return
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    foreach name [dict keys $touched] {
        $guide_proc [$block findNet $name]
    }
    puts "eco: wires of $destroyed nets destroyed, [dict size $touched] nets guided again"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
}
