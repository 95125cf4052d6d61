# dugong_np Vt ECO plan

# Load the top after its timing ECO, with its extraction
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
puts "eco vt plan: $base/6_final.odb"

set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Drop the signal wires and guides in this session
# Repair crashes on a routed database at its first cell swap, as in the
# timing ECO's plan. Timing comes from the SPEF, which stays loaded.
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
source [file join [file dirname [info script]] eco_record.tcl]
eco_record

# Repair setup by Vt swaps alone, which keep every routed wire
# The margin covers sign-off's extraction, which read the timing ECO's
# worst setup path 11 ps worse than this session (run top-18).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence "vt_swap" -setup_margin 15 -skip_last_gasp -verbose

# Give each flop that ends a hold miss the Vt with the most hold slack
# A tile's result output reaches the result capture's flops with no cell
# between them, so only the capturing flop's own Vt moves its hold time.
set hold_margin 3
set flops {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set flops [get_full_name $cell] [get_full_name $pin]
    }
}
puts "eco vt plan: [dict size $flops] flops end a path within $hold_margin ps of a hold miss"
foreach {name pin} $flops {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} continue
    set best $vt
    set best_slack [get_property [get_pins $pin] slack_min]
    foreach other {R L SL} {
        if {$other eq $vt} continue
        replace_cell $name $stem$other
        set slack [get_property [get_pins $pin] slack_min]
        set setup [get_property [get_pins $pin] slack_max]
        if {$slack > $best_slack && $setup > 15} {
            set best $other
            set best_slack $slack
        }
    }
    replace_cell $name $stem$best
    if {$best ne $vt} {
        puts "eco vt plan: $name from $master to $stem$best, hold slack [format %.1f $best_slack] ps"
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the hold misses that the swaps leave
# Vt swaps alone left -10.0 ps of hold at FF on the verdict queue's entries
# (study run top-22), whose data had become faster once the timing ECO's own
# buffer on the path was routed. A miss that remains gets hold buffers, which
# the ECO step places and routes as it does the timing ECO's.
if {[sta::worst_slack_cmd min] < 0.0} {
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 3 -max_buffer_percent 1 -verbose
    place_changed
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Write the edits as a list of commands
lassign [eco_write $::env(RESULTS_DIR)/eco_changes.tcl \
    "# dugong_np Vt ECO edits, written by flow/dugong_np/eco_vt_plan.tcl"] swaps moves added moved
puts "eco vt plan: $swaps cells swapped, $moves moved, $added hold buffers, $moved pins connected, in $::env(RESULTS_DIR)/eco_changes.tcl"
