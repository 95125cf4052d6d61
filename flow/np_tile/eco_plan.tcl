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

# List the drivers of nets with a pin over the slew limit
proc slew_violator_drivers {} {
    set violators $::env(RESULTS_DIR)/eco_slew.rpt
    sta::redirect_file_begin $violators
    report_check_types -max_slew -violators -digits 1
    sta::redirect_file_end
    set file [open $violators]
    set report [read $file]
    close $file
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return $drivers
}

# Speed up the drivers of nets over the slew limit by their Vt alone
# A Vt swap keeps the cell's footprint and pins, so the routed wires stand
# and nothing moves. Each round swaps the driver of every pin over its limit
# one flavour faster (R to L, L to SL). This session's extraction reads the
# same 357.6 ps as sign-off's at the worst pin (run tile-7).
set faster {R L L SL}
for {set round 1} {$round <= 3} {incr round} {
    set drivers [slew_violator_drivers]
    puts "eco plan: round $round, [dict size $drivers] drivers of nets over the slew limit"
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> cell vt] || ![dict exists $faster $vt]} {
            puts "eco plan: $name ($master) has no faster Vt"
            continue
        }
        set new_master $cell[dict get $faster $vt]
        puts "eco plan: $name from $master to $new_master"
        replace_cell $name $new_master
    }
}
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack_cmd min] < 0} {
    error "eco plan: the Vt swaps leave a hold miss"
}

# Mend the setup misses by Vt swaps alone
# A swap keeps the footprint and the routed wires. Repair swaps a cell at a
# time and crashes on a routed database, so the plan's own session drops the
# signal wires and guides first; timing comes from the extraction, which stays
# loaded. Tile-7's plan read the same worst setup path as sign-off, and the
# margin is kept small.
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
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -sequence "vt_swap" -setup_margin 5 -skip_last_gasp -verbose
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Move logic with a wide setup margin to a slower Vt
# A swap keeps the footprint, so it costs no routing. Cells whose worst
# setup slack at SS is over the wide margin go one flavour slower (SL to L,
# L to R). The swaps on any path that then falls under the floor, or on a net
# that then breaks the slew limit, are undone, round by round. Flops, clock
# gates and the clock tree keep their Vt.
report_power -corner slow
set slower {SL L L R}
set wide_margin 80
set floor 20
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [regexp {^(ICG|TAPCELL|FILL|DECAP)} $master]} continue
    if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> cell vt] || ![dict exists $slower $vt]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} continue
    set slack [sta::time_sta_ui [get_property $pin slack_max]]
    if {$slack eq "INF" || $slack < $wide_margin} continue
    dict set swapped $name $master
    replace_cell $name $cell[dict get $slower $vt]
}
puts "eco plan: [dict size $swapped] cells swapped to a slower Vt"
for {set round 1} {$round <= 10} {incr round} {
    set undo {}
    dict for {name master} $swapped {
        set slack [sta::time_sta_ui [get_property [get_pins $name/Y] slack_max]]
        if {$slack < $floor} {
            dict set undo $name $master
        }
    }
    foreach name [dict keys [slew_violator_drivers]] {
        if {[dict exists $swapped $name]} {
            dict set undo $name [dict get $swapped $name]
        }
    }
    puts "eco plan: power round $round, [dict size $undo] swaps undone"
    if {![dict size $undo]} break
    dict for {name master} $undo {
        replace_cell $name $master
        dict unset swapped $name
    }
}
puts "eco plan: [dict size $swapped] cells stay on a slower Vt"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_power -corner slow
if {[sta::worst_slack_cmd max] < 0} {
    error "eco plan: the power swaps leave a setup miss"
}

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
