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

# Record every cell and pin before the edits
set masters {}
set pins {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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

# Swap the cells of failing setup paths to a faster Vt
# The Vt flavours of a cell share one layout, so no wire moves.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair the hold misses that remain with buffers, moving nothing else
if {[sta::worst_slack_cmd min] < 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 2 -max_buffer_percent 5 -verbose
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Write the edits as a list of commands
set changes [open $::env(RESULTS_DIR)/eco_changes.tcl w]
puts $changes "# dugong_np ECO edits, written by flow/dugong_np/eco_plan.tcl"
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $changes [list eco_swap $name $master]
        incr swaps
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
puts "eco plan: $swaps Vt swaps, $added buffers, $moved pins connected, in $::env(RESULTS_DIR)/eco_changes.tcl"
