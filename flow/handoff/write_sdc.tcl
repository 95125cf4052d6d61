# Standalone constraints of one mode and corner

# Run in sta with these variables set:
#   HANDOFF_LEVEL     np_tile or dugong_np
#   HANDOFF_MODE      func or shift
#   HANDOFF_CORNER    slow, fast or typical
#   HANDOFF_NETLIST   the routed netlist; HANDOFF_SPEF its parasitics
#   HANDOFF_TILE_LIB  the tile's view at this corner, for the top
#   HANDOFF_SDC       the file to write
#   HANDOFF_WORK      folder for copies of the kit's register views

proc stop {message} {
    puts "handoff sdc: FAIL: $message"
    exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set ::handoff [dict create level $::env(HANDOFF_LEVEL) mode $::env(HANDOFF_MODE) corner $::env(HANDOFF_CORNER)]
dict with ::handoff {}
if {$level ni {np_tile dugong_np}} { stop "unknown level $level" }
if {$mode ni {func shift}} { stop "unknown mode $mode" }
if {$corner ni {slow fast typical}} { stop "unknown corner $corner" }
set root [file normalize [file join [file dirname [info script]] .. ..]]
set project_sdc $root/flow/$level/$level.sdc
foreach path [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $project_sdc] {
    if {![file readable $path] || [file size $path] == 0} { stop "no file at $path" }
}
puts "handoff sdc: $level, mode $mode, corner $corner"

# Read the corner's views and the routed netlist
source $root/flow/handoff/libraries.tcl
if {[catch {kit_libraries $corner $::env(HANDOFF_WORK)/liberty} libs]} { stop $libs }
if {$level eq "dugong_np"} {
    if {![info exists ::env(HANDOFF_TILE_LIB)] || ![file readable $::env(HANDOFF_TILE_LIB)]} {
        stop "the top needs the tile's view in HANDOFF_TILE_LIB"
    }
    lappend libs $::env(HANDOFF_TILE_LIB)
}

# The kit's views carry timing groups on output pins that OpenSTA skips.
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $level]} { stop "$level does not link" }
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints on the routed tree
# They count port budgets from the tree's mean arrival through sign-off's own Tcl, which the
# written file must not need, so each budget is written below as a plain number. They also run
# at global level and set variables of their own, so the session keeps its settings in ::handoff.
set ::env(SIGNOFF_MODE) [dict get $::handoff mode]
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since OpenSTA leaves the port loads that the constraints set out of
# the nets read before
read_spef $::env(HANDOFF_SPEF)
dict with ::handoff {}

# Write the constraints as OpenSTA holds them
set raw $::env(HANDOFF_SDC).raw
write_sdc -digits 4 $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw

# Join each command that write_sdc continues over several lines, keeping its layout for the output
set lines {}
set layout {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {[string index $line end] eq "\\"} continue
    set command [string trimright $command \n]
    lappend lines [regsub -all {\\\n\s*} $command " "]
    lappend layout $command
    set command ""
}

# Find the buses, so that a group that holds every bit of one is written as name[*]
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}

proc port_list {names} {
    set bits {}
    set single {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict lappend bits $base $name
        } else {
            lappend single $name
        }
    }
    set listed $single
    dict for {base members} $bits {
        if {[llength $members] == [dict get $::bus_width $base]} {
            lappend listed "$base\[*\]"
        } else {
            lappend listed {*}$members
        }
    }
    return "\[get_ports {[join $listed]}\]"
}

# Replace each reference pin by the clock arrival at that pin
# OpenSTA counts an input delay from the late arrival at the reference pin for setup and from the
# early one for hold, and an output delay alike, so the arrival is added to an input delay and
# taken from an output delay.
# Lines that differ only in their port are merged into one, in the place of the first.
set groups {}
set comments {}
set arrivals {}
foreach line $lines original $layout {
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[string match "create_*clock *" $line]
            || ![regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> command port]} {
        dict set groups $original {}
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\]$} $command \
            -> direction budget options reference]} {
        set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
        set pin [get_pins -quiet $reference]
        if {[llength $pin] != 1} { stop "reference pin $reference is not found" }
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival]} { stop "no clock arrival at $reference" }
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        set command [format "set_%s_delay %.4f %s" $direction $delay $options]
        set sign [expr {$direction eq "input" ? "plus" : "minus"}]
        set late [expr {$side eq "max" ? "late" : "early"}]
        dict set comments $command [format "# Budget %s %.1f ps from %s.sdc, %s the %s clock arrival of %.1f ps at %s" \
            $side $budget $level $sign $late $arrival $reference]
        dict set arrivals $reference $side $arrival
    } elseif {[string match "*-reference_pin*" $command]} {
        stop "unparsed reference pin in: $line"
    }
    dict lappend groups $command $port
}

# Write the standalone file
set out [open $::env(HANDOFF_SDC) w]
puts $out "# $level constraints, mode $mode, corner $corner"
puts $out "# Generated by flow/handoff/write_sdc.tcl from flow/$level/$level.sdc on the routed netlist and"
puts $out "# its SPEF (OpenSTA write_sdc). Regenerate it with the hand-off target rather than edit it."
puts $out "# Times are in ps and capacitances in fF. Clocks are propagated, and every port budget counts"
puts $out "# from the clock arrival at the register nearest the mean arrival of the clock at this corner,"
puts $out "# which the project's constraints find on the routed tree (at_mean_arrival)."
puts $out ""
puts $out "current_design $level"
set exceptions 0
dict for {command ports} $groups {
    if {[dict exists $comments $command]} {
        puts $out [dict get $comments $command]
    }
    if {!$exceptions && [regexp {^set_(false_path|max_delay|min_delay|multicycle_path|case_analysis|disable_timing)} $command]} {
        puts $out "# Exceptions and case analysis as in $level.sdc, which gives the reason for each"
        set exceptions 1
    }
    if {[llength $ports]} {
        puts $out "$command [port_list $ports]"
    } else {
        puts $out $command
    }
}
close $out

dict for {reference sides} $arrivals {
    puts "handoff sdc: clock arrival at $reference: early [format %.1f [dict get $sides min]] ps,\
        late [format %.1f [dict get $sides max]] ps"
}
puts "handoff sdc: wrote $::env(HANDOFF_SDC)"
