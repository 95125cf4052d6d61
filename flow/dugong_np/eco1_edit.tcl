# dugong_np counter ECO edit

# Load release 1.1's final top
set base $::env(ECO1_BASE_RESULTS)
read_db $base/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO1_EDIT_RESULTS)
file mkdir $out
puts "eco1 edit: $base/6_final.odb"

# Record every cell of 1.1 with its place
set base_cells [open $out/eco1_base_cells.txt w]
foreach inst [$block getInsts] {
    puts $base_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
close $base_cells
set base_count [llength [$block getInsts]]

# Follow an input port through its port buffer
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco1 edit: no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Return the net of a signal of the edit list
proc signal_net {signal} {
    set block [ord::get_db_block]
    lassign $signal kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set net [port_net $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1 edit: no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco1 edit: $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_$pin]
                $iterm connect $net
            }
        }
        default {
            error "eco1 edit: unknown signal $signal"
        }
    }
    if {$net eq "NULL"} {
        error "eco1 edit: signal $signal has no net"
    }
    return $net
}

# Commands of the edit list
# Every net that gains or loses a pin is touched, so that its route is guided again.
set touched {}
set new_flops {}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc eco1_new_flop {name} {
    global new_flops
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::flop_master]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block eco1_net_flop_[llength $new_flops]]
    [$inst findITerm QN] connect $net
    touch $net
    lappend new_flops $inst
}

proc eco1_gate {name master output net_name inputs} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco1 edit: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    touch $net
    foreach {pin signal} $inputs {
        set input [signal_net $signal]
        [$inst findITerm $pin] connect $input
        touch $input
    }
}

proc eco1_connect {name pin signal} {
    global changed_flops
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1 edit: no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [signal_net $signal]
    $iterm connect $net
    touch $net
    lappend changed_flops $inst
}

# Take the scan flop master that most register-file flops have
set counts {}
foreach inst [$block getInsts] {
    if {[string match u_registers.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict incr counts [[$inst getMaster] getName]
    }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
puts "eco1 edit: new flops take $flop_master, as [dict get $counts $flop_master] register-file flops do"

# Apply the edit list
set changed_flops {}
source $::env(ECO1_EDITS)
set added [expr {[llength [$block getInsts]] - $base_count}]
puts "eco1 edit: [llength $new_flops] flops and [expr {$added - [llength $new_flops]}] gates added,\
    [llength $changed_flops] register inputs connected to the new cones"

# Return whether a cell may be swept
# Flops, clock cells, tiles, SRAMs, taps and port buffers always stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(ICG|TAP|FILL|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

# Return whether nothing reads any output of a cell
proc unread {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

# Sweep the cells that nothing reads, repeatedly
set removed {}
set candidates [lmap inst [$block getInsts] {expr {[sweepable $inst] ? $inst : [continue]}}]
set round 0
while {[llength $candidates]} {
    incr round
    set next {}
    foreach inst $candidates {
        if {[dict exists $removed $inst] || ![unread $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            touch $net
            if {[$iterm isInputSignal]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [sweepable [$driver getInst]]} {
                        lappend next [$driver getInst]
                    }
                }
            }
        }
        dict set removed $inst [list [$inst getName] [[$inst getMaster] getName]]
    }
    foreach inst [dict keys $removed] {
        if {[$block findInst [lindex [dict get $removed $inst] 0]] ne "NULL"} {
            odb::dbInst_destroy $inst
        }
    }
    set candidates [lsort -unique $next]
}
puts "eco1 edit: [dict size $removed] cells removed in $round sweeps"

# Check that the sweep removed only cells of 1.1 and no new one
set removed_names [lsort [lmap entry [dict values $removed] {lindex $entry 0}]]
foreach name $removed_names {
    if {[string match eco1_* $name]} {
        error "eco1 edit: new cell $name is read by nothing"
    }
}
set removed_functions {}
foreach entry [dict values $removed] {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [lindex $entry 1] "" function
    dict incr removed_functions $function
}
puts "eco1 edit: removed by function: $removed_functions"
set file [open $::env(ECO1_REMOVED) w]
puts $file [join $removed_names \n]
close $file

# Destroy the nets that no pin uses any more
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr destroyed
    }
}
puts "eco1 edit: $destroyed nets without pins destroyed"

# Start each new cell at the centroid of the pins that it connects to
# New cells that connect only to new cells take their places from those, so
# the estimate is repeated until it settles. Nets of more than 40 pins, such
# as the reset and the address decode, would pull every cell to the middle.
set new_cells [lmap inst [$block getInsts] {expr {[string match eco1_cell_* [$inst getName]] ? $inst : [continue]}}]
lappend new_cells {*}$new_flops
set places {}
foreach pass {1 2 3 4 5 6 7 8 9 10 11 12} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $places $cell]} {
                    lassign [dict get $places $cell] x y
                } elseif {[$cell isPlaced]} {
                    lassign [$other getAvgXY] found x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set unplaced [expr {[llength $new_cells] - [dict size $places]}]
if {$unplaced} {
    error "eco1 edit: $unplaced new cells connect to no placed pin"
}
dict for {inst place} $places {
    lassign $place x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
puts "eco1 edit: [dict size $places] new cells given a starting place"

# Return the clock gate that drives a flop's clock, or "free"
proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return free
}

# Return the port that clocks a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc distance {a_x a_y b_x b_y} {
    return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# Read 1.1's scan chains
set file [open $::env(ECO1_BASE_SCANDEF)]
set scandef [read $file]
close $file
set chains {}
set chain ""
foreach line [split $scandef \n] {
    if {[regexp {^\s*-\s+(\S+)} $line -> chain]} {
        dict set chains $chain {}
    } elseif {$chain ne "" && [regexp {^\s*(\S+)\s+\(\s*IN\s+SI\s*\)\s+\(\s*OUT\s+QN\s*\)} $line -> name]} {
        dict lappend chains $chain $name
    }
}
puts "eco1 edit: [dict size $chains] chains in $::env(ECO1_BASE_SCANDEF)"
set inserted {}

foreach flop $new_flops {
    lassign [$flop getLocation] x y

    # Clock the flop from the nearest leaf buffer of the register-file flops
    set best ""
    foreach inst [$block getInsts] {
        if {![string match u_registers.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        foreach iterm [$clock getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found driver_x driver_y
            set gap [distance $x $y $driver_x $driver_y]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $clock [$driver getName]]
            }
        }
    }
    if {$best eq ""} {
        error "eco1 edit: no leaf clock buffer drives a register-file flop"
    }
    lassign $best gap clock buffer
    [$flop findITerm CLK] connect $clock
    touch $clock
    puts [format "eco1 edit: %s clocked by %s from %s, %.1f um from its start" [$flop getName] \
        [$clock getName] $buffer [expr {$gap / double($dbu)}]]

    # Insert the flop where a chain of the free clk tree passes nearest
    # A synchronizer's first stage stays followed by its own second stage.
    set best ""
    dict for {chain names} $chains {
        set previous ""
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1 edit: chain $chain names $name, which the database lacks"
            }
            if {$previous ne "" && ![string match *stage1* [$previous getName]]
                    && [clock_gate $previous] eq "free" && [clock_gate $inst] eq "free"
                    && [clock_root $previous] eq "clk" && [clock_root $inst] eq "clk"} {
                lassign [$previous getLocation] a_x a_y
                lassign [$inst getLocation] b_x b_y
                set cost [expr {[distance $a_x $a_y $x $y] + [distance $x $y $b_x $b_y] - [distance $a_x $a_y $b_x $b_y]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $chain $previous $inst]
                }
            }
            set previous $inst
        }
    }
    if {$best eq ""} {
        error "eco1 edit: no chain link for [$flop getName]"
    }
    lassign $best cost chain previous next
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_net
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    set enable [[$next findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable
    touch $scan_net
    puts [format "eco1 edit: %s inserted in %s between %s and %s, %.1f um more chain, SE on %s" \
        [$flop getName] $chain [$previous getName] [$next getName] [expr {$cost / double($dbu)}] [$enable getName]]

    # Enter the flop in the chain's list
    set names [dict get $chains $chain]
    set position [lsearch -exact $names [$previous getName]]
    dict set chains $chain [linsert $names [expr {$position + 1}] [$flop getName]]
    dict set inserted [$previous getName] [$flop getName]
}

# Write the scan definitions with the new flops in their chains
set file [open $::env(ECO1_SCANDEF) w]
foreach line [split [string trimright $scandef \n] \n] {
    if {[string match "# dugong_np scan chains*" $line]} {
        set line "# dugong_np scan chains of the counter ECO, 1.1's stitch with the new flops inserted"
    }
    puts $file $line
    if {[regexp {^\s*(\S+)\s+\(\s*IN\s+SI\s*\)\s+\(\s*OUT\s+QN\s*\)} $line -> name] && [dict exists $inserted $name]} {
        puts $file "      [dict get $inserted $name] ( IN SI ) ( OUT QN )"
    }
}
close $file
puts "eco1 edit: scan definitions written to $::env(ECO1_SCANDEF)"

# Write the touched nets and the new cells for the later steps
set file [open $out/eco1_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file
set file [open $out/eco1_changed_flops.txt w]
foreach inst [lsort -unique [concat $changed_flops $new_flops]] {
    puts $file [$inst getName]
}
close $file
set file [open $out/eco1_new_cells.txt w]
foreach inst $new_cells {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
puts "eco1 edit: [dict size $touched] nets touched"

write_db $out/eco1_edit.odb
puts "eco1 edit: $out/eco1_edit.odb"
