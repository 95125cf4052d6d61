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

# Mend the clock pins that the tree left too slow or too early
# Top-24 failed sign-off's clock checks on two things that its tree left.
# A leaf net reached three flops 46 um from its buffer, which read 68.8 ps of
# clock-pin slew at TT (60 allowed; about 80 ps at SS in this session): the
# tree's hook splits wide leaf nets, but not one that also drives a dummy
# load cell of the tree builder. And one port register, behind a clock gate
# that the balance step keeps early for its setup, came 65.3 ps before the
# mean arrival (46.9 allowed). A clock pin over 62 ps at SS here has the
# sinks of its net that lie over 20 um from the buffer moved to a copy of
# the buffer at their centre, fed from the buffer's own input. A port
# register over 35 ps before the mean gets small buffers in front of its
# clock pin, one at a time and at most four, until it is within 20 ps.
set clock_fixes 0
proc clock_buffer {master input} {
    global clock_fixes
    set block [ord::get_db_block]
    incr clock_fixes
    # Take the first free number, since an earlier round may have used some
    set index 1
    while {[$block findInst clkbuf_eco_$index] ne "NULL" || [$block findNet clknet_eco_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_eco_$index]
    set net [odb::dbNet_create $block clknet_eco_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return [list $buffer $net]
}

set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 62.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set slow_nets [[$iterm getNet] getName] [format %.1f $slew]
}
puts "eco vt plan: [dict size $slow_nets] clock nets with a pin over 62 ps of slew"
dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco vt plan: no net $name in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "eco vt plan: $name, $slew ps of clock slew, has no buffer to copy"
        continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > 20 * [$block getDbUnitsPerMicron]} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        puts "eco vt plan: $name, $slew ps of clock slew, has no sink over 20 um from its buffer"
        continue
    }

    # Group the far sinks, each group within 10 um of its first sink, so that
    # no sink lies over 20 um from its group's centre
    # One copy at the centre of all five far sinks of a pair queue net left
    # two of them 69.9 ps of slew, and the second round's move of those two
    # put a hold miss of -7.5 ps at FF where its plan could not see it (runs
    # top-25 and top-26).
    set radius [expr {10 * [$block getDbUnitsPerMicron]}]
    while {[llength $far]} {
        lassign [[lindex $far 0] getAvgXY] found seed_x seed_y
        set group {}
        set rest {}
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set far $rest
        lassign [clock_buffer [[$driver getMaster] getName] [[$driver findITerm A] getNet]] buffer copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        puts "eco vt plan: $name, $slew ps of clock slew, [llength $group] far sinks moved to [$buffer getName]"
    }
}

# Registers on the paths of the data and scan ports, and their clock arrival
# midway between early and late at SS, as the SDC's port budgets count it.
# The early port register of top-24 was the first flop of a scan chain.
set skip {clk reg_clk rst_n reg_rst_n scan_en}
set data_inputs [lmap port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    set port
}]
set data_outputs [get_ports -filter "direction == output"]
set port_flops {}
set port_pins {}
foreach path [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -path_delay max -to $data_outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set port_flops [get_full_name $cell] $inst
}
proc clk_latencies {} {
    set found {}
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies clk]} {
        error "eco vt plan: no register latency on clk"
    }
    dict for {pin corners} [dict get $latencies clk] {
        if {![dict exists $corners slow]} continue
        dict set found [file dirname [get_full_name $pin]] [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
}
set latencies [clk_latencies]
set sum 0.0
foreach latency [dict values $latencies] {
    set sum [expr {$sum + $latency}]
}
set mean [expr {$sum / [dict size $latencies]}]
puts [format "eco vt plan: %d port registers, clk mean arrival %.1f ps at SS" [dict size $port_flops] $mean]
dict for {name inst} $port_flops {
    if {![dict exists $latencies $name]} continue
    set early [expr {$mean - [dict get $latencies $name]}]
    if {$early <= 35.0} continue
    set pin [$inst findITerm CLK]
    set added 0
    while {$added < 4 && $mean - [dict get [clk_latencies] $name] > 20.0} {
        lassign [clock_buffer BUFx2_ASAP7_75t_L [$pin getNet]] buffer net
        $pin disconnect
        $pin connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts [format "eco vt plan: port register %s %.1f ps before the mean, %d buffers, now %.1f ps" \
        $name $early $added [expr {$mean - [dict get [clk_latencies] $name]}]]
}
puts "eco vt plan: $clock_fixes clock buffers added"

# Repair setup by Vt swaps alone, which keep every routed wire
# The margin covers sign-off's extraction, which read the timing ECO's
# worst setup path 11 ps worse than this session (run top-18).
set_dont_use $::env(DONT_USE_CELLS)

# Keep the clock tree's cells out of the swaps
# A swap in the tree moves the clock of every sink below it, clock gates
# included, and the repair then breaks gate enables that it does not mend:
# in run top-30 it sped twelve buffers above the pair queue's gates by 48 ps
# and left their enables 39.7 ps short.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend clock_cells $inst
            }
        }
    }
}
puts "eco vt plan: [llength $clock_cells] clock tree cells kept out of the swaps"
repair_timing -setup -sequence "vt_swap" -setup_margin 15 -skip_last_gasp -verbose
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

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
puts "eco vt plan: $swaps cells swapped, $moves moved, $added cells added ($clock_fixes of them clock buffers), $moved pins connected, in $::env(RESULTS_DIR)/eco_changes.tcl"
