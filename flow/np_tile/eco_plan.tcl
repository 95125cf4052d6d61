# np_tile electrical ECO plan

# Load the routed tile with its extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
puts "eco plan: $base/6_final.odb"

# Time the tile with the tree as routed
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Drop the signal wires and guides in this session
# Repair on a routed database crashes in the global router's net update, so
# timing comes from the SPEF, which stays loaded, and the edits are written as
# a list that the ECO applies to the routed tile.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
remove_fillers

# Record every cell, its place and its pins before the edits
set masters {}
set places {}
set pins {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins "[$inst getName] [[$iterm getMTerm] getName]" [$net getName]
        }
    }
}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}

# Repair slew and capacitance with a margin, moving nothing else
# The margin covers the difference between the extraction of this session and
# sign-off's, where 14 pins read up to 357.6 ps against the 320 ps limit.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 15 -cap_margin 10 -verbose
# Keep two sites between a new buffer and its neighbours
# A buffer placed against a scan flop left the flop's SE pin without an
# access point, and detailed routing stopped on it (DRT-1231).
set_placement_padding -global -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the edits as a list of commands
set changes [open $::env(RESULTS_DIR)/eco_changes.tcl w]
puts $changes "# np_tile ECO edits, written by flow/np_tile/eco_plan.tcl"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $changes [list eco_swap $name $master]
    }
    set place [concat [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] ne $place} {
        puts $changes [list eco_move $name {*}$place]
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        puts $changes [list eco_net [$net getName]]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} continue
    lassign [$inst getLocation] x y
    puts $changes [list eco_add $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set key "[$inst getName] [[$iterm getMTerm] getName]"
        if {![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
            puts $changes [list eco_connect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        }
    }
}
close $changes
puts "eco plan: edits in $::env(RESULTS_DIR)/eco_changes.tcl"
