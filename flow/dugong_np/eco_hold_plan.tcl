# dugong_np hold ECO plan: Vt swaps of the flops at the last hold misses

# Load the top after its Vt ECO, with its extraction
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
puts "eco hold plan: $base/6_final.odb"

set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Drop the signal wires and guides in this session, as the other plans do
# Timing comes from the SPEF, which stays loaded. The ECO step applies the
# swaps to the routed database, whose wires they keep.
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

# Swap the Vt of the flops at each end of a path within the margin of a hold
# miss, launching flops first
# The Vt ECO's second round left -0.145 ps of hold at FF in sign-off on two
# paths from the pair port's input register into the skid buffer's first
# entry (run top-28): a launch flop in LVT, an inverter and the capture flop,
# with the capture clock 55 ps later than the launch clock through the skid
# buffer's clock gate. A Vt swap keeps the cell's footprint and pins, so no
# wire changes. A flop whose pins still end or start a path within the margin
# takes the Vt that gives the most hold slack on the paths through its pins,
# if setup on those paths keeps the setup margin, or what it had if that was
# less.
set hold_margin 5
set setup_margin 15
set launch {}
set capture {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach {list pin} [list launch [get_property $path startpoint] capture [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            dict set $list [get_full_name $cell] 1
        }
    }
}
puts "eco hold plan: [dict size $launch] launching and [dict size $capture] capturing flops on paths within $hold_margin ps of a hold miss"

# The worst hold and setup slack on the paths through a flop's pins
proc flop_slacks {name} {
    set hold {}
    set setup {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        foreach {list property} {hold slack_min setup slack_max} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack]} {
                lappend $list $slack
            }
        }
    }
    if {![llength $hold] || ![llength $setup]} {
        error "eco hold plan: no slack on the pins of $name"
    }
    return [list [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
}

# The worst slack, read from the paths
# After replace_cell, OpenSTA's worst slack (report_worst_slack) read
# -1412.1 ps of setup where no path had negative slack: the paths' own slack
# is read here instead.
proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
puts [format "eco hold plan: worst setup %.2f ps, worst hold %.2f ps, from the paths" [worst_slack max] [worst_slack min]]

set swaps 0
foreach name [concat [dict keys $launch] [dict keys $capture]] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt]} continue
    lassign [flop_slacks $name] hold setup
    if {$hold >= $hold_margin} continue
    set floor [expr {min($setup, $setup_margin)}]
    set best $vt
    set best_hold $hold
    set best_setup $setup
    foreach other {R L SL} {
        if {$other eq $vt} continue
        replace_cell $name $stem$other
        lassign [flop_slacks $name] other_hold other_setup
        if {$other_hold > $best_hold && $other_setup >= $floor} {
            set best $other
            set best_hold $other_hold
            set best_setup $other_setup
        }
    }
    replace_cell $name $stem$best
    if {$best ne $vt} {
        incr swaps
        puts [format "eco hold plan: %s from %s to %s, hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
            $name $master $stem$best $hold $best_hold $setup $best_setup]
    } else {
        puts [format "eco hold plan: %s stays %s, hold %.2f ps, setup %.2f ps" $name $master $hold $setup]
    }
}
puts [format "eco hold plan: worst setup %.2f ps, worst hold %.2f ps, from the paths" [worst_slack max] [worst_slack min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 2
report_checks -path_delay max -group_path_count 5 -format end -digits 2

# Write the edits as a list of commands
lassign [eco_write $::env(RESULTS_DIR)/eco_changes.tcl \
    "# dugong_np hold ECO edits, written by flow/dugong_np/eco_hold_plan.tcl"] swapped moves added moved
if {$moves || $added || $moved} {
    error "eco hold plan: $moves moves, $added cells added and $moved pins connected, where only swaps were planned"
}
puts "eco hold plan: $swapped flops swapped in Vt, in $::env(RESULTS_DIR)/eco_changes.tcl"
