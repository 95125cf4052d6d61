# dugong_np counter ECO plan, second round

# Run 1.1's Vt plan on the first round's routed extraction
# It swaps Vt for setup, mends slow and early clock pins, and buffers hold,
# and writes its edits, which are written again below with any that follow.
source [file join [file dirname [info script]] eco_vt_plan.tcl]
set block [ord::get_db_block]

# Read 1.1's cells
set base_cells {}
set file [open $::env(ECO1_EDIT_RESULTS)/eco1_base_cells.txt]
while {[gets $file line] >= 0} {
    dict set base_cells [lindex $line 0] 1
}
close $file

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
    puts "eco1 replan: $restored cells of 1.1 set back to their own width"
}
keep_widths

# Size and buffer the ECO's own nets where setup still misses
# Vt swaps alone cannot close the counters' saturation chain, whose cells are
# mostly SLVT already. As in the first round, only the nets that the edit
# touched and those of cells that 1.1 lacks are free for this repair, and
# every net is free again for the hold repair after it.
if {[sta::worst_slack_cmd max] < 0.0} {
    set free {}
    set file [open $::env(ECO1_EDIT_RESULTS)/eco1_touched.txt]
    while {[gets $file name] >= 0} {
        dict set free $name 1
    }
    close $file
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set free [$net getName] 1
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $free [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco1 replan: [llength $held] nets of 1.1 held, [dict size $free] nets of the ECO free"

    repair_timing -setup -sequence "vt_swap,sizeup,swap,buffer" -setup_margin 15 -repair_tns 100 -verbose
    keep_widths
    place_changed
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -digits 1

    # Buffer the hold misses on any net with the Vt plan's margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    if {[sta::worst_slack_cmd min] < 0.0} {
        unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
        repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
        keep_widths
        place_changed
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }
}

# Check that every cell of 1.1 kept its footprint
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$before getWidth] != [[$inst getMaster] getWidth]} {
        error "eco1 replan: $name of 1.1 changed from [$before getName] to [[$inst getMaster] getName]"
    }
}

# Write the edits as a list of commands
lassign [eco_write $::env(RESULTS_DIR)/eco_changes.tcl \
    "# dugong_np counter ECO edits, written by flow/dugong_np/eco1_replan.tcl"] swaps moves added moved
puts "eco1 replan: $swaps cells swapped, $moves moved, $added cells added, $moved pins connected,\
    in $::env(RESULTS_DIR)/eco_changes.tcl"
