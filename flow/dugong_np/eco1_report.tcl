# dugong_np counter ECO round report

# Load the round's routed top with its extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set round $::env(ECO1_ROUND)
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report_pre.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
set block [ord::get_db_block]
set lines {}
proc line {text} {
    global lines round
    puts "eco1 round $round: $text"
    lappend lines $text
}

# Count the cells against 1.1, fill aside
proc fill {master} {
    return [regexp {^(FILLER|DECAP)} $master]
}
set base {}
set file [open $::env(ECO1_EDIT_RESULTS)/eco1_base_cells.txt]
while {[gets $file entry] >= 0} {
    if {![fill [lindex $entry 1]]} {
        dict set base [lindex $entry 0] [lindex $entry 1]
    }
}
close $file
set added 0
set added_area 0.0
set resized 0
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[fill [$master getName]]} continue
    if {![dict exists $base $name]} {
        incr added
        set added_area [expr {$added_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    dict set kept $name 1
    set old [dict get $base $name]
    if {$old eq [$master getName]} continue
    regsub {_ASAP7_75t_[A-Z]+$} $old "" old_cell
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "" new_cell
    if {$old_cell eq $new_cell} {
        incr swapped
    } else {
        incr resized
    }
}
set removed [expr {[dict size $base] - [dict size $kept]}]
set dbu [$block getDbUnitsPerMicron]
line [format "against 1.1: %d cells added, %d removed, %d resized, %d swapped in Vt, new cell area %.2f um2" \
    $added $removed $resized $swapped [expr {$added_area / $dbu / $dbu}]]

# Count this round's repair from its list of edits
set changes {}
set file [open $results/eco_changes.tcl]
while {[gets $file entry] >= 0} {
    if {[regexp {^(eco_\w+)} $entry -> command]} {
        dict incr changes $command
    }
}
close $file
foreach command {eco_add eco_swap eco_move eco_connect} {
    if {![dict exists $changes $command]} {
        dict set changes $command 0
    }
}
line "this round's repair: [dict get $changes eco_add] cells added, [dict get $changes eco_swap] swapped or resized,\
    [dict get $changes eco_move] moved, [dict get $changes eco_connect] pins connected"

# Take the route's figures from the ECO step's log
set file [open $::env(LOG_DIR)/6_eco.log]
set log [read $file]
close $file
if {[regexp {eco1 route: wires of (\d+) nets destroyed, (\d+) nets touched} $log -> destroyed touched]} {
    line "nets touched: $touched, signal nets rerouted: $destroyed"
} else {
    error "eco1 report: no route figures in $::env(LOG_DIR)/6_eco.log"
}
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    line "detailed route violations: $violations"
}

# Time setup and hold at each corner: worst slack and violating endpoints
foreach corner {slow fast} label {SS FF} {
    foreach delay {max min} kind {setup hold} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set violating [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
        set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            get_property $path slack
        }]
        if {![llength $slacks]} {
            error "eco1 report: no $kind path at $label"
        }
        line [format "%s %s: worst slack %.1f ps, %d violating endpoints" $kind $label \
            [tcl::mathfunc::min {*}$slacks] [llength $violating]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Report the worst paths into the ECO's registers
set changed {}
set file [open $::env(ECO1_EDIT_RESULTS)/eco1_changed_flops.txt]
while {[gets $file name] >= 0} {
    dict set changed $name 1
}
close $file
set endpoints {}
foreach pin [get_pins */D] {
    if {[dict exists $changed [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend endpoints $pin
    }
}
if {[llength $endpoints] != [dict size $changed]} {
    error "eco1 report: [llength $endpoints] of the ECO's [dict size $changed] registers found"
}
foreach corner {slow fast} delay {max min} kind {setup hold} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $endpoints -group_path_count 1]
    if {![llength $paths]} {
        error "eco1 report: no $kind path into the ECO's registers"
    }
    set path [lindex [lsort -real -index 0 [lmap candidate $paths {list [get_property $candidate slack] $candidate}]] 0 1]
    line [format "worst ECO %s path at %s: %.1f ps, from %s to %s" $kind [string toupper $corner] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $delay -corner $corner -to [get_property $path endpoint] -format full_clock_expanded -digits 1
}

# Write the round's figures
set file [open $::env(ECO1_REPORT) w]
puts $file "# dugong_np counter ECO, round $round"
puts $file [join $lines \n]
close $file
