# dugong_np counter ECO plan, first round

# Load the placed ECO
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report_pre.tcl]
set block [ord::get_db_block]
puts "eco1 plan: $base/6_final.odb"

# Time the new nets by their placement and the others by 1.1's extraction
# read_spef replaces the estimate of every net that 1.1's extraction holds.
# A net that gained or lost pins keeps 1.1's wires for the pins it had, so
# this round is only a first estimate, and the second round plans again on
# the routed extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Drop the signal wires and guides in this session
# Repair crashes on a routed database at its first cell swap, as in 1.1's
# plans. The edits are written as a list that the ECO step applies.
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

# Record every cell, its place and its pins before the edits
source [file join [file dirname [info script]] eco_record.tcl]
eco_record

# Keep the nets that the edit left alone out of repair
# Repair may buffer and size only on the nets that the edit touched. The
# cells of 1.1 stay free, since a held cell at a touched net stops buffering
# there (RSZ-3006), and a cell of 1.1 that repair gives another width is set
# back to its own master after each repair.
set base_cells {}
set file [open $::env(ECO1_EDIT_RESULTS)/eco1_base_cells.txt]
while {[gets $file line] >= 0} {
    dict set base_cells [lindex $line 0] 1
}
close $file
set touched {}
set file [open $::env(ECO1_EDIT_RESULTS)/eco1_touched.txt]
while {[gets $file name] >= 0} {
    dict set touched $name 1
}
close $file
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco1 plan: $held_nets untouched nets held, [dict size $touched] nets free"

# Set back every cell of 1.1 that repair gave another width
# The cell keeps the Vt that repair chose, in its own drive, which has the
# same footprint.
proc keep_widths {} {
    global base_cells masters
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        set before [[ord::get_db] findMaster [dict get $masters $name]]
        if {[$before getWidth] == [[$inst getMaster] getWidth]} continue
        regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
        regsub {_ASAP7_75t_[A-Z]+$} [$before getName] _ASAP7_75t_$vt name
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || [$master getWidth] != [$before getWidth]} {
            set master $before
        }
        $inst swapMaster $master
        incr restored
    }
    puts "eco1 plan: $restored cells of 1.1 set back to their own width"
}

# Repair slew and capacitance with 1.1's margins
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 30 -cap_margin 20 -verbose
keep_widths
place_changed
report_check_types -max_slew -max_capacitance -violators -digits 1

# Repair setup on the new nets
repair_timing -setup -sequence "vt_swap,sizeup,swap,buffer" -setup_margin 15 -repair_tns 100 -verbose
keep_widths
report_worst_slack -max -digits 1

# Swap Vt on the paths that setting the widths back left short
repair_timing -setup -sequence "vt_swap" -setup_margin 15 -repair_tns 100 -verbose
keep_widths
place_changed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1

# Repair hold at SS and FF with the margin of 1.1's timing ECO plan
report_checks -path_delay min -digits 1
if {[sta::worst_slack_cmd min] < 0.008} {
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose
    keep_widths
    place_changed
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Check that every cell of 1.1 kept its footprint
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$before getWidth] != [[$inst getMaster] getWidth]} {
        error "eco1 plan: $name of 1.1 changed from [$before getName] to [[$inst getMaster] getName]"
    }
}

# Write the edits as a list of commands, with the nets that the edit touched
lassign [eco_write $::env(RESULTS_DIR)/eco_changes.tcl \
    "# dugong_np counter ECO edits, written by flow/dugong_np/eco1_plan.tcl"] swaps moves added moved
set changes [open $::env(RESULTS_DIR)/eco_changes.tcl a]
puts $changes "# Nets that the cone edit touched, to be guided again"
foreach name [dict keys $touched] {
    puts $changes [list dict set ::touched $name 1]
}
close $changes
puts "eco1 plan: $swaps cells swapped, $moves moved, $added cells added, $moved pins connected,\
    [dict size $touched] nets of the edit, in $::env(RESULTS_DIR)/eco_changes.tcl"
