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
source [file join [file dirname [info script]] eco_record.tcl]
eco_record

# Repair slew and capacitance with a margin
# The margin covers wires that routing made longer than repair's estimate.
# On run top-18 a flop drove 65 um to an inverter at 467.5 ps of slew, which
# repair without a margin left alone.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 30 -cap_margin 20 -verbose
place_changed
report_check_types -max_slew -max_capacitance -violators -digits 1

# Speed up the drivers of nets still over the slew limit on the extraction
# Each round swaps the driver one Vt faster (R to L, L to SL), or, at SLVT,
# one drive stronger. A net that a port drives has no cell to change.
proc faster_cell {master} {
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
        return ""
    }
    set faster {R L L SL}
    if {[dict exists $faster $vt]} {
        return ${base}x$drive${suffix}_ASAP7_75t_[dict get $faster $vt]
    }
    for {set stronger [expr {$drive + 1}]} {$stronger <= $drive + 3} {incr stronger} {
        set cell ${base}x$stronger${suffix}_ASAP7_75t_$vt
        if {[llength [get_lib_cells -quiet */$cell]]} {
            return $cell
        }
    }
    return ""
}

set violators $::env(RESULTS_DIR)/eco_slew.rpt
for {set round 1} {$round <= 4} {incr round} {
    sta::redirect_file_begin $violators
    report_check_types -max_slew -violators -digits 1
    sta::redirect_file_end
    set file [open $violators]
    set report [read $file]
    close $file
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    puts "eco plan: round $round, [dict size $drivers] cell drivers of nets over the slew limit"
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        set cell [faster_cell $master]
        if {$cell eq ""} {
            puts "eco plan: $name ($master) has no faster cell"
            continue
        }
        puts "eco plan: $name from $master to $cell"
        replace_cell $name $cell
    }
    place_changed
}
report_check_types -max_slew -max_capacitance -violators -digits 1

# Repair setup by Vt swaps, sizing, pin swaps and buffering
repair_timing -setup -sequence "vt_swap,sizeup,swap,buffer" -skip_last_gasp -repair_tns 100 -verbose
place_changed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold the result capture's flops to 12 ps more
# Flat timing across the hierarchy read hold from a tile's result output into
# the capture 9.6 ps worse than the tile's views did (-8.7 ps against +0.9 ps
# at SS on run top-18), so these flops get the difference as extra margin.
# The views' clock-to-output arcs are the max analysis's delays, about 3%
# above the min analysis's, which hold in the flat netlist uses.
set capture_clocks [get_pins -of_objects [get_cells g_capture*] -filter "name==CLK"]
set_clock_uncertainty -hold 20 $capture_clocks
puts "eco plan: [llength $capture_clocks] result capture flops held to 12 ps more"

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
lassign [eco_write $::env(RESULTS_DIR)/eco_changes.tcl \
    "# dugong_np ECO edits, written by flow/dugong_np/eco_plan.tcl"] swaps moves added moved
puts "eco plan: $swaps cells swapped, $moves moved, $added buffers, $moved pins connected, in $::env(RESULTS_DIR)/eco_changes.tcl"
