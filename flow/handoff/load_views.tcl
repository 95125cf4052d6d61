# Hand-off views loaded together

# Run in openroad with these variables set:
#   HANDOFF_LEVEL     np_tile or dugong_np
#   HANDOFF_DIR       the level's hand-off folder
#   HANDOFF_TILE_DIR  the tile's hand-off folder, for the top
#   HANDOFF_MODE      func or shift
#   HANDOFF_CORNER    slow, fast or typical
#   HANDOFF_WORK      folder for copies of the kit's register views

proc stop {message} {
    puts "handoff load: FAIL: $message"
    exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER HANDOFF_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {$level ni {np_tile dugong_np}} { stop "unknown level $level" }

proc view {folder name} {
    set path $folder/$name
    if {![file readable $path] || [file size $path] == 0} { stop "no view at $path" }
    return $path
}

# Find every view before the long steps
set netlist [view $dir $level.v]
set spef [view $dir $level.spef]
set sdc [view $dir ${level}_${mode}_$corner.sdc]
set own_lef [view $dir $level.lef]
set own_lib [view $dir ${level}_$corner.lib]
set tile_views {}
if {$level eq "dugong_np"} {
    if {![info exists ::env(HANDOFF_TILE_DIR)]} { stop "the top needs HANDOFF_TILE_DIR" }
    set tile_views [list [view $::env(HANDOFF_TILE_DIR) np_tile.lef] [view $::env(HANDOFF_TILE_DIR) np_tile_$corner.lib]]
}
puts "handoff load: $level, mode $mode, corner $corner"

# Capture what a step prints and stop on any warning or error in it
proc quiet {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set printed [sta::redirect_string_end]
    if {$failed} { stop "$what: $result" }
    set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $printed]
    if {[llength $problems]} { stop "$what: [join [lrange $problems 0 9] {; }]" }
    return $printed
}

# Read the kit's abstracts and the tile's
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$sram.lef
}
if {[llength $tile_views]} {
    quiet "tile abstract" { read_lef [lindex $tile_views 0] }
}

# Read the corner's Liberty views
# The kit's views carry timing groups on output pins that OpenSTA skips.
source $root/flow/handoff/libraries.tcl
if {[catch {kit_libraries $corner $::env(HANDOFF_WORK)/liberty} libs]} { stop $libs }
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
if {[llength $tile_views]} {
    quiet "tile Liberty view" { read_liberty [lindex $tile_views 1] }
}

# Link the netlist
quiet "netlist" {
    read_verilog $netlist
    link_design $level
}
set leaves 0
set unknown {}
foreach cell [get_cells *] {
    incr leaves
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr unknown $master }
}
if {[dict size $unknown]} { stop "cells without a Liberty view: $unknown" }
set blocks {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(np_tile|fakeram)} $master]} { dict incr blocks $master }
}
puts "handoff load: $netlist: $leaves cells linked, blocks: [expr {[dict size $blocks] ? $blocks : {none}}]"

# Read the parasitics, the constraints, and the parasitics again
# OpenSTA leaves port loads set after a SPEF out of the nets read before.
quiet "SPEF" { read_spef $spef }
quiet "constraints" { read_sdc $sdc }
quiet "SPEF" { read_spef $spef }
source $root/flow/common/spef_annotation.tcl
if {[catch {unannotated_drivers} result]} { stop $result }
lassign $result unannotated partial
if {[llength $unannotated] || [llength $partial]} {
    stop "nets without parasitics: [llength $unannotated] drivers unannotated ([lrange $unannotated 0 4]),\
        [llength $partial] partly annotated ([lrange $partial 0 4])"
}
puts "handoff load: $spef: every loaded net annotated"
puts "handoff load: $sdc: read with no unmatched object"

# Check the constraints: clocks, unconstrained endpoints, loops
# The asynchronous resets take no input delay by design. Each must be bounded by set_max_delay,
# and the only endpoints left without a clocked check must be the ones such a bound reaches.
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
set sections {}
foreach line [split $setup \n] {
    if {[regexp {^Warning: (.*)$} $line -> title]} {
        dict set sections $title {}
    } elseif {[string trim $line] ne ""} {
        if {![info exists title]} { stop "check_setup: $line" }
        dict lappend sections $title [string trim $line]
    }
}
set bounded {}
set endpoints {}
dict for {title items} $sections {
    if {[regexp {input ports? missing set_input_delay} $title]} {
        foreach port $items {
            set ends [find_timing_paths -from [get_ports $port] -path_delay max]
            if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
                stop "check_setup: input $port has neither an input delay nor a set_max_delay bound"
            }
            lappend bounded $port
        }
    } elseif {[regexp {unconstrained endpoints?} $title]} {
        set endpoints $items
    } else {
        stop "check_setup: $title [lrange $items 0 4]"
    }
}
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports -quiet $endpoint] }
    set ends {}
    if {[llength $bounded] && [llength $pin]} {
        set ends [find_timing_paths -from [get_ports $bounded] -to $pin -path_delay max]
    }
    if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
        stop "check_setup: unconstrained endpoint $endpoint"
    }
}
puts "handoff load: check_setup clean, clocks [lmap clock [all_clocks] {get_name $clock}],\
    asynchronous inputs bounded by set_max_delay: [expr {[llength $bounded] ? $bounded : {none}}]"

# Report the timing
proc worst {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { stop "no constrained $side path" }
    set slack Inf
    foreach path_end $ends {
        set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $slack
}
set setup_slack [worst max]
set hold_slack [worst min]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "handoff load: timing: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $setup_slack $tns $hold_slack]
report_checks -path_delay min_max -format end -group_path_count 3

# Match the level's own abstract to its netlist
quiet "abstract" { read_lef -library $own_lef }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { stop "$own_lef holds no macro $level" }
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set signal_pins {}
set supply_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { lappend layers [$layer getName] }
        }
    }
    if {![llength $layers]} { stop "pin $name of $own_lef has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name [lsort -unique $layers]
        continue
    }
    lappend signal_pins $name
    foreach layer [lsort -unique $layers] { dict incr pin_layers $layer }
}
set missing {}
foreach name [dict keys $ports] {
    if {$name ni $signal_pins} { lappend missing $name }
}
set extra {}
foreach name $signal_pins {
    if {![dict exists $ports $name]} { lappend extra $name }
}
if {[llength $missing] || [llength $extra]} {
    stop "$own_lef against the netlist: ports without a pin [lrange $missing 0 9], pins without a port [lrange $extra 0 9]"
}
foreach supply {VDD VSS} {
    if {![dict exists $supply_pins $supply]} { stop "$own_lef has no supply pin $supply" }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {![llength $obstructions]} { stop "$own_lef has no obstruction" }
puts [format "handoff load: %s: %.3f x %.3f um, %d signal pins on %s, supply %s, obstructions on %s" $own_lef \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength $signal_pins] [join [lmap {layer count} $pin_layers {format "%s (%d)" $layer $count}] ", "] \
    $supply_pins [join $obstructions]]

# Match the level's own Liberty view to its netlist
quiet "Liberty view" { read_liberty $own_lib }
set lib_cell [get_lib_cells -quiet */$level]
if {[llength $lib_cell] != 1} { stop "$own_lib holds no cell $level" }
set buses {}
foreach name [dict keys $ports] {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict set buses $base 1 }
}

# Leave out the bus pins, which the view lists beside their bits
set lib_pins {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_full_name $lib_pin]
    set name [string range $name [expr {[string last / $name] + 1}] end]
    if {[dict exists $buses $name]} continue
    dict set lib_pins $name [get_property $lib_pin direction]
}
foreach {name direction} $ports {
    if {![dict exists $lib_pins $name]} { stop "$own_lib has no pin $name" }
    if {[dict get $lib_pins $name] ne $direction} {
        stop "$own_lib gives $name as [dict get $lib_pins $name], the netlist as $direction"
    }
}

# The view writer lists the abstract's supply pins as plain inputs, which are allowed
set supplies {}
foreach name [dict keys $lib_pins] {
    if {[dict exists $ports $name]} continue
    if {![dict exists $supply_pins $name]} { stop "$own_lib has a pin $name that the netlist lacks" }
    lappend supplies $name
}
set arcs [llength [join [get_timing_edges -of_objects $lib_cell]]]
if {$arcs == 0} { stop "$own_lib has no timing arc" }
puts "handoff load: $own_lib: [dict size $ports] pins as in the netlist, $arcs timing arcs,\
    supply pins [expr {[llength $supplies] ? $supplies : {none}}] listed as inputs"

puts "handoff load: PASS $level $mode $corner"
