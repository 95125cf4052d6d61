# Clock arrival at the tile, the top and across their boundary

set check "clock report"
source [file join [file dirname [info script]] flat_load.tcl]
if {$clocks ne "propagated"} { stop "an ideal clock has no insertion delay to report" }

# Return the latest rising arrival of clk at each pin, in ps
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            stop "no clock arrival at [get_full_name $pin] ($time)"
        }
        lappend times $time
    }
    return $times
}

# Return min, mean and max of a group, and a line that shows them with the skew
proc spread {title times} {
    if {![llength $times]} { stop "no clock pins in $title" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set line [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $title [llength $times] $low $mean $high [expr {$high - $low}]]
    return [list $low $mean $high $line]
}

# Return the latest arrival at the cells that the tile's clock pin drives, in ps
proc entry {net_name} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == input"]
    if {![llength $pins]} { stop "no cell on $net_name" }
    return [tcl::mathfunc::max {*}[arrivals $pins]]
}

set report_path $out/clock_${level}_$corner.rpt
set report [open $report_path w]
puts $report "Arrival of the rising edge of clk in ps, late (OCV derated), mode $mode, corner $corner, parasitics $parasitics"
puts $report "Skew is the spread of a group, its latest arrival less its earliest.\n"
puts $report [format "%-34s %6s %8s %8s %8s %8s" group pins min mean max skew]

set clock_pins [all_registers -clock clk -clock_pins]
if {![llength $clock_pins]} { stop "clk reaches no register" }

if {$level eq "np_tile"} {
    # Measure the tile alone, from its clk port
    lassign [spread "np_tile registers" [arrivals $clock_pins]] low mean high line
    set inside [expr {$mean - [entry clk]}]
    puts $report [format "%s   inside %.1f" $line $inside]
    puts $report "\ninside: mean register arrival less the arrival at the cells on the tile's clk pin"
    set summary [format "np_tile alone %s: insertion %.1f to %.1f ps (mean %.1f, %.1f inside the tile), skew %.1f ps" \
        $corner $low $high $mean $inside [expr {$high - $low}]]
} else {
    # Sort the register clock pins by tile
    set groups {}
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set group top
        foreach tile $tiles {
            if {[string first "$tile/" $name] == 0} {
                set group $tile
                break
            }
        }
        dict lappend groups $group $pin
    }
    if {![dict exists $groups top]} { stop "no top register on clk" }

    # Measure the top's own registers and the SRAM clock pins
    set srams [get_cells -filter "ref_name =~ fakeram*" *]
    if {[llength $srams] != 8} { stop "[llength $srams] SRAMs, expected 8" }
    set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
    if {[llength $sram_pins] != 8} { stop "[llength $sram_pins] SRAM clock pins, expected 8" }
    set top_times [arrivals [dict get $groups top]]
    set sram_times [arrivals $sram_pins]
    lassign [spread "top registers" $top_times] top_low top_mean top_high line
    puts $report $line
    lassign [spread "SRAM clock pins" $sram_times] sram_low sram_mean sram_high line
    puts $report $line

    # Measure each tile's registers and their offset from the top's
    set all_tile_times {}
    set offsets {}
    set insides {}
    foreach tile $tiles {
        if {![dict exists $groups $tile]} { stop "clk reaches no register in $tile" }
        set times [arrivals [dict get $groups $tile]]
        lappend all_tile_times {*}$times
        lassign [spread "$tile registers" $times] low mean high line
        lappend offsets [expr {$mean - $top_mean}]
        set inside [expr {$mean - [entry "[string map {[ \\[ ] \\]} $tile]/clk"]}]
        lappend insides $inside
        puts $report [format "%s   inside %.1f, offset %+.1f" $line $inside [lindex $offsets end]]
    }
    lassign [spread "all tile registers" $all_tile_times] tile_low tile_mean tile_high line
    puts $report $line
    lassign [spread "top and tile registers" [concat $top_times $all_tile_times]] low mean high line
    puts $report $line
    lassign [spread "top registers and SRAMs" [concat $top_times $sram_times]] low mean high line
    puts $report $line

    # Compare every tile with the top's registers and SRAMs
    puts $report ""
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    puts $report [format "tile registers against top registers: mean offset %+.1f to %+.1f ps" $early $late]
    puts $report [format "widest pair across the boundary: %.1f ps (tile latest %.1f, top earliest %.1f), %.1f ps (top latest %.1f, tile earliest %.1f)" \
        [expr {$tile_high - $top_low}] $tile_high $top_low [expr {$top_high - $tile_low}] $top_high $tile_low]
    puts $report [format "SRAM clock pins against top registers: mean offset %+.1f ps" [expr {$sram_mean - $top_mean}]]
    puts $report [format "inside the tiles: %.1f to %.1f ps (mean register arrival less the arrival at the cells on the tile's clk pin)" \
        [tcl::mathfunc::min {*}$insides] [tcl::mathfunc::max {*}$insides]]
    puts $report "core port budgets count from $reference"
    set summary [format "flat %s: top registers %.1f ps mean, skew %.1f; tiles %.1f ps mean (%.1f to %.1f inside), skew %.1f; tile offset %+.1f to %+.1f; SRAMs %+.1f" \
        $corner $top_mean [expr {$top_high - $top_low}] $tile_mean [tcl::mathfunc::min {*}$insides] \
        [tcl::mathfunc::max {*}$insides] [expr {$tile_high - $tile_low}] $early $late [expr {$sram_mean - $top_mean}]]
}
close $report

set file [open $out/clock_${level}_$corner.summary w]
puts $file $summary
close $file
puts "$check: report in $report_path"
puts "$check: session took [expr {[clock seconds] - $started}] s"
puts "$check: PASS: $summary"
