# Flat timing session

# Run in sta with these variables set:
#   FLAT_LEVEL         dugong_np (the top with its tiles as netlists) or np_tile (the tile alone)
#   FLAT_MODE          func or shift
#   FLAT_CORNER        slow (SS) or fast (FF)
#   FLAT_TILE_NETLIST  the tile's netlist; FLAT_TILE_SPEF its parasitics at this corner
#   FLAT_TOP_NETLIST   the top's netlist; FLAT_TOP_SPEF its parasitics at this corner
#   FLAT_PARASITICS    spef, or none to time without wires (netlists that have no extraction yet)
#   FLAT_CLOCKS        propagated, or ideal for netlists without a clock tree
#   FLAT_OUT           folder for the reports
# The caller sets ::check to the name printed on each line.

proc stop {message} {
    puts "$::check: FAIL: $message"
    exit 1
}

proc setting {name {choices {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    set value $::env($name)
    if {[llength $choices] && $value ni $choices} {
        stop "$name is '$value', expected one of $choices"
    }
    return $value
}

proc input {name} {
    set path [setting $name]
    if {![file readable $path] || [file size $path] == 0} {
        stop "$name: no file at $path"
    }
    return $path
}

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set level [setting FLAT_LEVEL {dugong_np np_tile}]
set mode [setting FLAT_MODE {func shift}]
set corner [setting FLAT_CORNER {slow fast}]
set parasitics [setting FLAT_PARASITICS {spef none}]
set clocks [setting FLAT_CLOCKS {propagated ideal}]
set out [setting FLAT_OUT]
file mkdir $out

# Check every input before the long steps
set tile_netlist [input FLAT_TILE_NETLIST]
if {$level eq "dugong_np"} {
    set top_netlist [input FLAT_TOP_NETLIST]
}
if {$parasitics eq "spef"} {
    set tile_spef [input FLAT_TILE_SPEF]
    if {$level eq "dugong_np"} {
        set top_spef [input FLAT_TOP_SPEF]
    }
}
set sdc [expr {$level eq "dugong_np" ? "$root/flow/dugong_np/dugong_np.sdc" : "$root/flow/np_tile/np_tile.sdc"}]
if {![file readable $sdc]} { stop "no constraints at $sdc" }
puts "$::check: $level, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"

# Read the cell views of the corner: SS for slow, FF for fast, every Vt the flow uses
set process [dict get {slow SS fast FF} $corner]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libs {}

# The dates are those of the platform's own lists, since some families ship twice.
foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib*]
        if {[llength $found] != 1} { stop "no $family $vt $process library of $date" }
        lappend libs [lindex $found 0]
    }
}

# The SRAMs have typical views only. They serve both corners, and the constraints derate them.
foreach sram {fakeram_256x64 fakeram7_256x32} {
    if {![file readable $lib_dir/$sram.lib]} { stop "no view of $sram" }
    lappend libs $lib_dir/$sram.lib
}

# Silence the per-cell warnings: unused timing groups in the kit's views, black boxes made for
# cells without a view, and SPEF pins that the netlist lacks. The checks below count the last two.
suppress_msg 1212 198 199 1652

# Take the condition off each clock gate's clock arc in the register views
# The kit puts the condition (ENA) + (!ENA * SE) on the CLK to GCLK fall arc. With scan_en held
# high it is always true, and OpenSTA then drops the gate's unconditional arc and passes no rising
# edge, which leaves every gated register without a clock in shift. The session reads a copy of
# each register view without the condition, written under the output folder.
proc without_gate_condition {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} { stop "no clock-gate condition to remove in [file tail $path]" }
    file mkdir $::out/liberty
    set copy $::out/liberty/[file tail $path]
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
    return $copy
}

define_corners $corner
foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [without_gate_condition $lib]
    }
    read_liberty $lib
}

# Read and link the netlists
# The tile's comes last, because a later module replaces an earlier one of the same name and the
# top's netlist may carry an empty np_tile.
if {$level eq "dugong_np"} {
    puts "$::check: reading $top_netlist"
    read_verilog $top_netlist
}
puts "$::check: reading $tile_netlist"
read_verilog $tile_netlist
if {![link_design $level]} {
    stop "$level does not link"
}

# Find cells that no view describes
# Taps, fill and decap have no timing view and stand in the netlist as empty boxes. Anything else
# without a view would leave its paths untimed.
proc is_physical {master} {
    foreach pattern {TAPCELL_* FILLER* DECAP*} {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

set unknown {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {[is_physical $master]} continue
    dict incr unknown $master
}
if {[dict size $unknown]} {
    stop "cells without a timing view: [dict get $unknown]"
}
puts "$::check: $leaves leaf cells linked"

# Find the tiles and see that each holds the tile's netlist
set tiles {}
set tile_cells 0
if {$level eq "dugong_np"} {
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == np_tile" *] {get_full_name $cell}]]
    if {[llength $tiles] != 12} {
        stop "[llength $tiles] np_tile instances, expected 12"
    }
    foreach tile $tiles {
        set pattern "[string map {[ \\[ ] \\]} $tile]/*"
        set inside [llength [get_cells -quiet $pattern]]
        if {$inside == 0} {
            stop "$tile holds no cells: the tile netlist did not link into it"
        }
        if {$tile_cells && $inside != $tile_cells} {
            stop "$tile holds $inside cells, the others $tile_cells"
        }
        set tile_cells $inside
    }
    puts "$::check: 12 tiles of $tile_cells cells each"
}

# Read the parasitics of the level's own netlist, and the tile's once for each instance
proc read_parasitics {} {
    if {$::level eq "np_tile"} {
        puts "$::check: reading $::tile_spef"
        read_spef $::tile_spef
        return
    }
    puts "$::check: reading $::top_spef"
    read_spef $::top_spef
    puts "$::check: reading $::tile_spef into each tile"
    foreach tile $::tiles {
        read_spef -path $tile $::tile_spef
    }
}
if {$parasitics eq "spef"} {
    read_parasitics
}

# Read the constraints of the mode
# The SDCs pick the mode from SIGNOFF_MODE, and reference port budgets to the mean clock arrival
# once the tree is marked as built.
# The SDC runs at global level and sets variables of its own, such as tiles, so the session's
# settings are put back after it.
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
set session {}
foreach name {check started root level mode corner parasitics clocks out tiles tile_cells tile_netlist sdc} {
    dict set session $name [set $name]
}
foreach name {top_netlist tile_spef top_spef} {
    if {[info exists $name]} { dict set session $name [set $name] }
}
read_sdc $sdc
dict for {name value} $session {
    set ::$name $value
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Count the core budgets from the top's own registers
# Sign-off times the top with each tile as a macro, so its budgets on clk count from the register
# nearest the mean clock arrival of the top's own registers. Here the constraints took that mean
# over the tiles' registers too, so the budgets on clk are set again, with the same values, from
# the register that sign-off's rule picks among the top's. Each register counts midway between its
# early and late arrival, as the constraints' helper measures it.
proc inside_tile {name} {
    foreach tile $::tiles {
        if {[string first "$tile/" $name] == 0} { return 1 }
    }
    return 0
}

set reference "the edge of clk"
if {$clocks eq "propagated"} {
    set reference "the register that the constraints pick"
}
if {$clocks eq "propagated" && $level eq "dugong_np"} {
    # Take the mean over the top's registers
    set top_latencies {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {![inside_tile [get_full_name $pin]]} {
            dict set top_latencies $pin [lindex [dict values $corners] 0]
        }
    }
    if {![dict size $top_latencies]} { stop "clk reaches no register of the top" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $top_latencies]] / [dict size $top_latencies]}]

    # Pick the rising-edge flop nearest the mean
    set distance Inf
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        if {[dict exists $top_latencies $pin] && abs([dict get $top_latencies $pin] - $mean) < $distance} {
            set distance [expr {abs([dict get $top_latencies $pin] - $mean)}]
            set reference_pin [get_full_name $pin]
        }
    }
    if {$distance == Inf} { stop "clk reaches no rising-edge flop of the top" }

    # Set each budget on clk again from that flop
    # write_sdc gives the budgets as the session holds them. A delay set again on the same clock
    # edge replaces the one before, reference pin included.
    set constraints $out/constraints_${mode}_$corner.sdc
    write_sdc -no_timestamp $constraints
    set file [open $constraints]
    set lines [split [read $file] \n]
    close $file
    set count 0
    set marker "-reference_pin \[get_pins \{"
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line] || [string first {-clock [get_clocks {clk}]} $line] < 0} continue
        set start [string first $marker $line]
        if {$start < 0} continue
        set start [expr {$start + [string length $marker]}]
        set end [string first "\}\]" $line $start]
        set line [string replace $line $start [expr {$end - 1}] $reference_pin]
        uplevel #0 [string map {" -add_delay" ""} $line]
        incr count
    }
    if {!$count} { stop "no budget on clk counts from a register" }
    set reference [format "%s, nearest the mean clock arrival of the top's own registers (%.1f ps), in %d port delays" \
        $reference_pin [sta::time_sta_ui $mean] $count]
}
puts "$::check: core port budgets count from $reference"

# Read the parasitics again, since the constraints set the port loads after the first read and
# OpenSTA leaves them out of nets read before. The tiles' follow the top's again, because reading
# the top's alone cuts every net that crosses into a tile at the tile's pin.
if {$parasitics eq "spef"} {
    read_parasitics
}

# See that every net with a load has parasitics
if {$parasitics eq "spef"} {
    source $root/flow/common/spef_annotation.tcl
    if {[catch {unannotated_drivers} result]} { stop $result }
    lassign $result unannotated partial
    if {[llength $unannotated] || [llength $partial]} {
        stop "nets without parasitics: [llength $unannotated] loaded drivers unannotated\
            ([lrange $unannotated 0 4]), [llength $partial] partly annotated ([lrange $partial 0 4])"
    }
    puts "$::check: every loaded net has parasitics"
} else {
    puts "$::check: note: no parasitics, so wires have no delay"
}

# See that a clock reaches every register
# A clock pin can sit in the clock network and still see no edge, as behind a clock gate that
# passes none, so both are checked.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![sta::is_clock $pin] || ![string is double -strict $time] || abs($time) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    stop "registers without a clock: [llength $unclocked] ([lrange $unclocked 0 4])"
}
puts "$::check: a clock reaches every register"
