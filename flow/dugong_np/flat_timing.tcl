# Flat timing of the top and its tiles

set check "flat timing"
source [file join [file dirname [info script]] flat_load.tcl]
if {$level ne "dugong_np"} { stop "flat timing needs FLAT_LEVEL=dugong_np" }

# Return the worst slack in ps of the paths that find_timing_paths finds, or stop if there are none
proc worst {title args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        stop "no constrained path for $title"
    }
    set slack Inf
    foreach path_end $ends {
        set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $slack
}

# Write the paths that report_checks finds, or stop if there are none
proc write_paths {title args} {
    sta::redirect_string_begin
    report_checks {*}$args -fields {slew cap fanout} -digits 1
    set paths [sta::redirect_string_end]
    if {![string match *slack* $paths]} {
        stop "no path for $title"
    }
    puts $::report "$title\n$paths"
}

# Pins where the tiles meet the top, clock aside
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    set name [string map {[ \\[ ] \\]} $tile]
    lappend tile_inputs {*}[get_pins -filter "direction == input && name != clk" $name/*]
    lappend tile_outputs {*}[get_pins -filter "direction == output" $name/*]
}

# Registers of the top, outside every tile
proc outside_tiles {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set inside 0
        foreach tile $::tiles {
            if {[string first "$tile/" $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} { lappend found $pin }
    }
    return $found
}
set top_clock_pins [outside_tiles [all_registers -clock_pins]]
set top_data_pins [outside_tiles [all_registers -data_pins]]
puts "$check: [llength $tile_inputs] tile inputs, [llength $tile_outputs] tile outputs, [llength $top_clock_pins] top registers"
if {![llength $top_clock_pins] || ![llength $tile_inputs] || ![llength $tile_outputs]} {
    stop "no boundary to time"
}
set into_tiles [list -from $top_clock_pins -through $tile_inputs]
set out_of_tiles [list -through $tile_outputs -to $top_data_pins]

# Return the leaf input pins on a net, named as in the netlist
proc leaf_loads {net_name} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
    if {![llength $net]} { return {} }
    return [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
}

# Return the scan input of the flop that a tile's scan_in pin feeds through buffers
proc first_scan_input {tile} {
    set pins [leaf_loads $tile/scan_in]
    while {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        if {[get_property $pin lib_pin_name] eq "SI"} { return $pin }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match BUF* $master] && ![string match HB* $master]} break
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set pins [leaf_loads [get_full_name [get_nets -of_objects $output]]]
    }
    set names [lmap pin $pins {get_full_name $pin}]
    stop "scan_in of $tile reaches no scan input through buffers (it ends at [join $names {, }])"
}

# Cut scan_in into each tile's first scan flop outside shift
# The constraints cut these paths at the tile's scan_in pin, which the flat netlist does not have,
# so the same cut is made at the scan input of the flop behind that pin.
set scan_inputs {}
if {$mode ne "shift"} {
    foreach tile $tiles {
        lappend scan_inputs [first_scan_input $tile]
    }
    set_false_path -from [get_ports {scan_in[*]}] -to $scan_inputs
    puts "$check: scan_in cut at [llength $scan_inputs] first scan flops"
}

# See that the cut applies
if {[llength $scan_inputs]} {
    set cut [find_timing_paths -from [get_ports {scan_in[*]}] -to $scan_inputs -path_delay min_max]
    if {[llength $cut]} {
        stop "[llength $cut] timed paths from scan_in into the tiles' first scan flops"
    }
}

set report [open $out/${mode}_$corner.rpt w]
puts $report "Flat timing of dugong_np with 12 np_tile netlists, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
puts $report "Core port budgets count from $reference.\n"

# Setup at the slow corner, hold at both
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set figures {}
set failed 0
foreach side $sides {
    set check_name [dict get {max setup min hold} $side]
    puts "$check: $check_name over the whole design"
    set overall [worst "$check_name" -path_delay $side]
    puts "$check: $check_name into the tiles"
    set into [worst "$check_name into the tiles" -path_delay $side {*}$into_tiles]
    puts "$check: $check_name out of the tiles"
    set out_of [worst "$check_name out of the tiles" -path_delay $side {*}$out_of_tiles]
    lappend figures [format "%s %.1f ps (into tiles %.1f, out of tiles %.1f)" $check_name $overall $into $out_of]
    if {$overall < 0} { incr failed }
    puts "$check: [lindex $figures end]"

    write_paths "Worst $check_name path" -path_delay $side
    write_paths "Worst $check_name paths from top registers into the tiles" -path_delay $side \
        {*}$into_tiles -group_path_count 5 -endpoint_path_count 1
    write_paths "Worst $check_name paths from the tiles to top registers" -path_delay $side \
        {*}$out_of_tiles -group_path_count 5 -endpoint_path_count 1
}
close $report

# One summary line for the session
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set notes {}
if {$parasitics eq "none"} { lappend notes "no parasitics" }
if {$clocks eq "ideal"} { lappend notes "ideal clocks" }
set line "$mode $corner: [join $figures {, }]"
if {[llength $notes]} { append line " \[[join $notes {, }]\]" }
append line " $verdict"
set summary [open $out/${mode}_$corner.summary w]
puts $summary $line
close $summary
puts "$check: paths in $out/${mode}_$corner.rpt"
puts "$check: session took [expr {[clock seconds] - $started}] s"
puts "$check: $verdict: $line"
if {$failed} { exit 1 }
