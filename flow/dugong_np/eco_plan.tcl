# dugong_np timing ECO plan

# Load the routed top with its extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report_pre.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
puts "eco plan: $base/6_final.odb"

# Count port budgets from the routed tree
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Drop the signal wires and guides in this session
# Repair crashes in the global router's net update (addDirtyNet) at its first
# cell swap on a routed database. Timing comes from the SPEF, which stays
# loaded, and the edits are written as a list that the ECO applies to the
# routed database.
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

# Legalize the cells that the repair changed, moving nothing else
# Each keeps two sites from its neighbours: a buffer placed against a scan
# flop in the tile's ECO left the flop's SE pin without an access point, and
# detailed routing stopped on it (DRT-1231).
set_placement_padding -global -left 2 -right 2
proc place_changed {} {
    global masters
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Repair slew and capacitance
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
place_changed
report_check_types -max_slew -max_capacitance -violators -digits 1

# Repair setup by Vt swaps, sizing, pin swaps and buffering
repair_timing -setup -sequence "vt_swap,sizeup,swap,buffer" -skip_last_gasp -repair_tns 100 -verbose
place_changed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair the hold misses that remain with buffers
# The margin covers the difference between this session's timing and
# sign-off's extraction, which left 2 ps short in an earlier ECO.
if {[sta::worst_slack_cmd min] < 0.008} {
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose
    place_changed
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Write the edits as a list of commands
set changes [open $::env(RESULTS_DIR)/eco_changes.tcl w]
puts $changes "# dugong_np ECO edits, written by flow/dugong_np/eco_plan.tcl"
set swaps 0
set moves 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $changes [list eco_swap $name $master]
        incr swaps
    }
    set place [concat [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] ne $place} {
        puts $changes [list eco_move $name {*}$place]
        incr moves
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        puts $changes [list eco_net [$net getName]]
    }
}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} continue
    lassign [$inst getLocation] x y
    puts $changes [list eco_add $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
    incr added
}
set moved 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set key "[$inst getName] [[$iterm getMTerm] getName]"
        if {![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
            puts $changes [list eco_connect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            incr moved
        }
    }
}
close $changes
puts "eco plan: $swaps cells swapped, $moves moved, $added buffers, $moved pins connected, in $::env(RESULTS_DIR)/eco_changes.tcl"
