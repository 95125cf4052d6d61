# dugong_np timing ECO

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
puts "eco: $base/6_final.odb"

# Count port budgets from the routed tree
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record every cell before the edit
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap the cells of failing setup paths to a faster Vt
# The Vt flavours of a cell share one layout, so every wire stays as routed
# and the extraction still holds. Buffering and resizing would move cells and
# open the detailed route again, which took an hour a pass on this top.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check that only the Vt changed
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        error "eco: $name was added"
    }
    set old [dict get $before $name]
    if {$old eq $master} continue
    regsub {_ASAP7_75t_[A-Z]+$} $old "" old_cell
    regsub {_ASAP7_75t_[A-Z]+$} $master "" new_cell
    if {$old_cell ne $new_cell} {
        error "eco: $name changed from $old to $master, not in Vt alone"
    }
    incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "eco: cells were removed"
}
puts "eco: $swapped cells swapped to a faster Vt, no wire changed"

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
