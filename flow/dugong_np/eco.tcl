# dugong_np timing ECO

# Load the routed top
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report_pre.tcl]
set block [ord::get_db_block]
puts "eco: $base/6_final.odb"

# Drop the power pins of straps that the floorplan removed
# They stand alone at the die edge, and the grid's connectivity check fails on them.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set covered 0
                foreach swire [$net getSWires] {
                    foreach wire [$swire getWires] {
                        if {![$wire isVia] && [$wire getTechLayer] eq [$box getTechLayer]
                            && [$wire yMin] <= $y && [$wire yMax] >= $y
                            && [$wire xMin] <= [$box xMax] && [$wire xMax] >= [$box xMin]} {
                            set covered 1
                        }
                    }
                }
                if {!$covered} {
                    puts "eco: power pin of [$net getName] on [[$box getTechLayer] getName] at y [expr {$y / 1000.0}] um has no strap, dropped"
                    odb::dbBPin_destroy $bpin
                    break
                }
            }
        }
    }
}

# Take out the fill and start tracking the edit
# The tile is typed as a core cell for the global router, and M6 gets its
# lower adjustment, as in the flow's global route.
remove_fillers
[[ord::get_db] findMaster np_tile] setType CORE
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
grt::set_allow_congestion 1
global_route -start_incremental

# Time the routed nets from the extraction
# Placement estimates are set first, so that repair estimates only the nets
# that it changes. It fails on the global router's trees otherwise.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}

# Count port budgets from the routed tree
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record every cell before the edit
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and load, then setup, then hold, with the library's hold cells
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_design_helper
repair_timing_helper -max_buffer_percent 40
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalise the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Unroute every net on a new, resized or moved cell, and on its row neighbours
# A detailed route of the changed nets alone stopped with DRT-1231 on the scan
# input of an untouched flop, whose pin had no access point left beside the
# new cells. The nets of the cells within half a micron in the same row are
# routed again too.
set added 0
set changed 0
set edited {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    lappend edited $inst
}

# Bin the row cells by row and by micron
set bin 1000
set reach 500
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getHeight] > $row_height} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend bins "$x,[$box yMin]" $inst
    }
}

set nets {}
foreach inst $edited {
    set box [$inst getBBox]
    set near [list $inst]
    for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
        if {![dict exists $bins "$x,[$box yMin]"]} continue
        foreach cell [dict get $bins "$x,[$box yMin]"] {
            set other [$cell getBBox]
            if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach} {
                lappend near $cell
            }
        }
    }
    foreach cell $near {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the top has unrouted nets"
}

# Fill the rows again and give the tile its BLOCK type back
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
[[ord::get_db] findMaster np_tile] setType BLOCK

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
