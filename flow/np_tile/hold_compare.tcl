# Tile hold slack, alone and in the top

set check "hold compare"
source [file join [file dirname [info script]] .. dugong_np flat_load.tcl]
if {$mode ne "func"} { stop "the comparison is made in the functional mode, not $mode" }
if {$parasitics ne "spef" || $clocks ne "propagated"} {
    stop "the comparison needs FLAT_PARASITICS=spef and FLAT_CLOCKS=propagated"
}

# The tile alone runs first, with FLAT_LEVEL=np_tile, and leaves its endpoints in the output folder
# for the session of the top at the same corner.
set alone_path $out/hold_alone_${mode}_$corner.txt

# Return the hold slack at a pin in ps, or nothing where no path is timed
proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    return $slack
}

# Return the startpoint of the worst hold path to an endpoint pin
proc worst_start {pin} {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL"} { stop "no hold path to [get_full_name $pin]" }
    return [[$path start_path] pin]
}

# Return the file's path, size and time, which tie the tile's results to its inputs
proc stamp {path} {
    set path [file normalize $path]
    return [list $path [file size $path] [file mtime $path]]
}

# Return the flop and clock-gate inputs that take a hold check
# All_registers gives D, SI and SE of every flop. The clock gates are not registers to OpenSTA, so
# their ENA and SE pins are added. SE is held by scan_en in this mode and has no path.
proc register_endpoints {} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
    set gate_pins [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]
    return [concat [all_registers -data_pins] $gate_pins]
}

if {$level eq "np_tile"} {
    # Sort the tile's register endpoints by the start of their worst hold path
    set endpoints [register_endpoints]
    set launchers {}
    foreach cell [concat [all_registers -cells] [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]] {
        dict set launchers [get_full_name $cell] {}
    }
    puts "$check: sorting [llength $endpoints] register endpoints of the tile alone"
    set file [open $alone_path.[pid] w]
    puts $file [list netlist {*}[stamp $tile_netlist]]
    puts $file [list parasitics {*}[stamp $tile_spef]]
    set counts {}
    foreach pin $endpoints {
        set slack [hold_slack $pin]
        if {$slack eq ""} {
            dict incr counts untimed
            continue
        }
        set start [worst_start $pin]
        if {[$start is_top_level_port]} {
            set group input
        } elseif {[dict exists $launchers [get_full_name [$start instance]]]} {
            set group [expr {[get_property $pin lib_pin_name] eq "SI" ? "scan" : "internal"}]
        } else {
            stop "the worst hold path to [get_full_name $pin] starts at [get_full_name $start], neither a port nor a register"
        }
        dict incr counts $group
        puts $file [list endpoint $group [get_full_name $pin] $slack [get_full_name $start]]
    }

    # Take the worst hold path to each output port
    # Every output leaves a flop, so a path from an input port means a feedthrough that breaks the
    # comparison with the top.
    foreach port [all_outputs] {
        set ends [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            dict incr counts untimed
            continue
        }
        set path_end [lindex $ends 0]
        set start [[$path_end path] start_path]
        if {![dict exists $launchers [get_full_name [[$start pin] instance]]]} {
            stop "the worst hold path to output [get_full_name $port] starts at [get_full_name [$start pin]], not at a register"
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        dict incr counts output
        puts $file [list endpoint output [get_full_name $port] $slack [get_full_name [$start pin]]]
    }
    close $file
    file rename -force $alone_path.[pid] $alone_path

    # See that every group has endpoints
    foreach group {scan internal input output} {
        if {![dict exists $counts $group]} { stop "no endpoint in group $group" }
    }
    puts "$check: tile alone: [dict get $counts internal] internal, [dict get $counts scan] scan links,\
        [dict get $counts input] from inputs, [dict get $counts output] outputs,\
        [expr {[dict exists $counts untimed] ? [dict get $counts untimed] : 0}] without a timed path"
    puts "$check: endpoints written to $alone_path"
    puts "$check: session took [expr {[clock seconds] - $started}] s"
    puts "$check: DONE: np_tile alone $mode $corner"
    exit 0
}

# Read the tile's results of the same corner
if {![file readable $alone_path]} {
    stop "no results of the tile alone at $alone_path (run with FLAT_LEVEL=np_tile first)"
}
set file [open $alone_path]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne [list netlist {*}[stamp $tile_netlist]]} {
    stop "$alone_path comes from another tile netlist than $tile_netlist"
}
if {[lindex $lines 1] ne [list parasitics {*}[stamp $tile_spef]]} {
    stop "$alone_path comes from another tile SPEF than $tile_spef"
}
set alone {}
set outputs {}
foreach line [lrange $lines 2 end] {
    lassign $line key group name slack start
    if {$key ne "endpoint" || ![string is double -strict $slack]} {
        stop "unexpected line in $alone_path: $line"
    }
    if {$group eq "output"} {
        dict set outputs $name [list $slack $start]
    } else {
        dict set alone $name [list $group $slack]
    }
}
puts "$check: [dict size $alone] register endpoints and [dict size $outputs] outputs of the tile alone"

# Compare each tile's register endpoints with the tile alone
# Each pin is named by its tile, the first part of its name, and the rest is its name in the tile
# alone. The startpoint of each worst path is checked against the tile alone's group.
set tile_index {}
foreach tile $tiles {
    dict set tile_index $tile {}
}
set rows {}
set found {}
set moved {}
set untimed {}
set visited 0
set endpoints [register_endpoints]
puts "$check: reading hold slack at [llength $endpoints] register endpoints of the top"
foreach pin $endpoints {
    incr visited
    if {$visited % 50000 == 0} {
        puts "$check: $visited of [llength $endpoints] endpoints"
    }
    set full [get_full_name $pin]
    set slash [string first / $full]
    set tile [string range $full 0 [expr {$slash - 1}]]
    set name [string range $full [expr {$slash + 1}] end]
    if {$slash < 0 || ![dict exists $tile_index $tile] || ![dict exists $alone $name]} continue
    lassign [dict get $alone $name] group alone_slack
    set slack [hold_slack $pin]
    if {$slack eq ""} {
        dict incr untimed $tile
        continue
    }
    dict incr found $tile
    set start [get_full_name [worst_start $pin]]
    set inside [expr {[string first "$tile/" $start] == 0}]
    if {$inside != ($group ne "input")} {
        dict incr moved $group
    }
    lappend rows [list $group [expr {$slack - $alone_slack}] $alone_slack $slack $tile $name]
}

# See that every tile holds every endpoint of the tile alone
foreach tile $tiles {
    set count [expr {[dict exists $found $tile] ? [dict get $found $tile] : 0}]
    set lost [expr {[dict exists $untimed $tile] ? [dict get $untimed $tile] : 0}]
    if {$count + $lost != [dict size $alone]} {
        stop "$tile holds [expr {$count + $lost}] of the [dict size $alone] endpoints of the tile alone"
    }
    if {$lost} {
        puts "$check: note: $lost endpoints of $tile have a hold path alone and none in the top"
    }
}

# Compare each tile output with the same port of the tile alone
# In the top the worst hold path through the tile's output pin ends at the top's capture flop, or
# at a chip output for the scan chain.
puts "$check: tracing the worst hold path through [expr {12 * [dict size $outputs]}] tile outputs"
foreach tile $tiles {
    set escaped [string map {[ \\[ ] \\]} $tile]
    set pins [get_pins -filter "direction == output" $escaped/*]
    if {[llength $pins] != [dict size $outputs]} {
        stop "$tile has [llength $pins] outputs, the tile alone [dict size $outputs]"
    }
    foreach pin $pins {
        set name [string range [get_full_name $pin] [string length $tile/] end]
        if {![dict exists $outputs $name]} { stop "$tile has output $name, which the tile alone lacks" }
        set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "$check: note: no hold path through [get_full_name $pin]"
            continue
        }
        set path_end [lindex $ends 0]
        set slack [sta::time_sta_ui [$path_end slack]]
        set alone_slack [lindex [dict get $outputs $name] 0]
        lappend rows [list output [expr {$slack - $alone_slack}] $alone_slack $slack $tile $name \
            [get_full_name [$path_end pin]]]
    }
    puts "$check: $tile done"
}

# Return a percentile of a sorted list, between the nearest ranks
proc percentile {values fraction} {
    set position [expr {$fraction * ([llength $values] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {int(ceil($position))}]
    set low_value [lindex $values $low]
    return [expr {$low_value + ([lindex $values $high] - $low_value) * ($position - $low)}]
}

# Sum up each group
set titles {
    all       "every endpoint"
    inner     "internal"
    scan      "  scan links (SI)"
    internal  "  other internal"
    input     "input to flop"
    output    "flop to output"
}
set members {all {scan internal input output} inner {scan internal} scan scan internal internal input input output output}
set table [list [format "%-18s %9s %8s %8s %8s %8s %8s %8s %8s %8s" group endpoints compared \
    "min" "1%" median "max" "alone" "flat" moved]]
lappend table [format "%-18s %9s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" "" "diff" "diff" "diff" "diff" worst worst ""]
dict for {key title} $titles {
    set selected [lsearch -all -inline -index 0 -regexp $rows "^([join [dict get $members $key] |])\$"]
    if {![llength $selected]} { stop "no endpoint compared in group [string trim $title]" }
    set differences [lsort -real [lmap row $selected {lindex $row 1}]]
    set alone_worst [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 2}]]
    set flat_worst [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 3}]]
    set names [lsort -unique [lmap row $selected {lindex $row 5}]]
    set changed 0
    foreach group [dict get $members $key] {
        if {[dict exists $moved $group]} { incr changed [dict get $moved $group] }
    }
    if {$key eq "output"} { set changed - }
    lappend table [format "%-18s %9d %8d %8.2f %8.2f %8.2f %8.2f %8.1f %8.1f %8s" $title [llength $names] \
        [llength $selected] [lindex $differences 0] [percentile $differences 0.01] \
        [percentile $differences 0.5] [lindex $differences end] $alone_worst $flat_worst $changed]
}

# Sum up the internal endpoints of each tile
# A tile's clock pin sees its own slew from the top's tree, which shifts the delays inside it.
set tile_table [list [format "%-18s %8s %8s %8s %8s" tile "min" "1%" "max" "flat"]]
lappend tile_table [format "%-18s %8s %8s %8s %8s" "" diff diff diff worst]
foreach tile $tiles {
    set selected [lsearch -all -inline -index 4 -exact [lsearch -all -inline -index 0 -regexp $rows {^(scan|internal)$}] $tile]
    set differences [lsort -real [lmap row $selected {lindex $row 1}]]
    set flat_worst [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 3}]]
    lappend tile_table [format "%-18s %8.2f %8.2f %8.2f %8.1f" $tile [lindex $differences 0] \
        [percentile $differences 0.01] [lindex $differences end] $flat_worst]
}

# Return the ten rows that lose most in the top, as lines
proc worst_rows {rows} {
    set lines [list [format "%8s %8s %8s  %-8s %-18s %s" diff alone flat group tile endpoint]]
    foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
        lassign $row group difference alone_slack slack tile name capture
        set line [format "%8.2f %8.1f %8.1f  %-8s %-18s %s" $difference $alone_slack $slack $group $tile $name]
        if {$capture ne ""} { append line " to $capture" }
        lappend lines $line
    }
    return $lines
}

# List the endpoints that lose most in the top, overall and in each group
set list [worst_rows $rows]
set group_lists {}
foreach group {scan internal input output} {
    lappend group_lists "\nMost negative differences, $group\n[join [worst_rows [lsearch -all -inline -index 0 $rows $group]] \n]"
}

# Write the summary and every compared endpoint
set heading "Hold slack in ps of np_tile alone and of its 12 instances in dugong_np, mode $mode, corner $corner"
set notes [list \
    "diff is flat slack less alone slack for each endpoint in each tile, so a negative diff means the top is worse." \
    "endpoints counts the tile's endpoints, and compared counts them over the 12 tiles." \
    "moved counts endpoints whose worst flat path starts on the other side of the tile boundary than alone." \
    "Outputs compare the tile's output port alone with the top's capture of the same pin." \
    "Groups: scan links (scan), other internal (internal), input to flop (input), flop to output (output)."]
set summary [open $out/hold_compare_${mode}_$corner.summary w]
puts $summary "$heading\n"
puts $summary [join $table \n]
puts $summary "\n[join $notes \n]\n\nInternal endpoints by tile\n[join $tile_table \n]"
puts $summary "\nMost negative differences\n[join $list \n]"
puts $summary [join $group_lists \n]
close $summary
set detail [open $out/hold_compare_${mode}_$corner.txt w]
foreach row [lsort -real -index 1 $rows] {
    puts $detail $row
}
close $detail

puts "$check: $heading"
foreach line $table {
    puts "$check: $line"
}
foreach line $list {
    puts "$check: $line"
}
puts "$check: summary in $out/hold_compare_${mode}_$corner.summary, every endpoint in $out/hold_compare_${mode}_$corner.txt"
puts "$check: session took [expr {[clock seconds] - $started}] s"
puts "$check: DONE: dugong_np $mode $corner"
