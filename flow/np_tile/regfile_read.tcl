# Register-file read path at SS

# Run in openroad with these variables set:
#   REGFILE_ODB          the tile's database
#   REGFILE_PARASITICS   the slow corner's SPEF, or placement to estimate wires from the placement
#   REGFILE_CLOCKS       propagated, or ideal for a database without a clock tree
#   REGFILE_REPORT       report to write
#   REGFILE_CASE         optional Tcl file read after the constraints (a known bad input)

proc stop {message} {
    puts "regfile read: FAIL: $message"
    exit 1
}

foreach name {REGFILE_ODB REGFILE_PARASITICS REGFILE_CLOCKS REGFILE_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set parasitics $::env(REGFILE_PARASITICS)
set clocks $::env(REGFILE_CLOCKS)
if {$clocks ni {propagated ideal}} { stop "REGFILE_CLOCKS is '$clocks', expected propagated or ideal" }
if {![file readable $::env(REGFILE_ODB)]} { stop "no database at $::env(REGFILE_ODB)" }
if {$parasitics ne "placement" && ![file readable $parasitics]} { stop "no parasitics at $parasitics" }
set sdc [file normalize [file join [file dirname [info script]] np_tile.sdc]]

# Read the SS views of every Vt and the routed tile
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow

# The dates are those of the platform's own lists, since some families ship twice.
foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib*]
        if {[llength $found] != 1} { stop "no $family $vt SS library of $date" }
        read_liberty [lindex $found 0]
    }
}

puts "regfile read: $::env(REGFILE_ODB), parasitics $parasitics, clocks $clocks"
read_db $::env(REGFILE_ODB)
if {[[ord::get_db_block] getName] ne "np_tile"} { stop "the database holds no np_tile" }

# Read or estimate the wires
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
    source [file join [file dirname [info script]] .. common spef_annotation.tcl]
    if {[catch {unannotated_drivers} result]} { stop $result }
    lassign $result unannotated partial
    if {[llength $unannotated] || [llength $partial]} {
        stop "nets without parasitics: [llength $unannotated] loaded drivers unannotated\
            ([lrange $unannotated 0 4]), [llength $partial] partly annotated ([lrange $partial 0 4])"
    }
    puts "regfile read: every loaded net has parasitics"
}

# Read the functional constraints, with their 5% OCV derates and setup uncertainty
set ::env(SIGNOFF_MODE) func
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(REGFILE_CASE)] && $::env(REGFILE_CASE) ne ""} {
    puts "regfile read: altering the constraints with $::env(REGFILE_CASE)"
    source $::env(REGFILE_CASE)
}

# Report each stage of the read
# The one-hot read select is registered, the AND-OR read multiplexer runs to the read data flops,
# the differences of the read vertices go to the vector registers, and each lane loads its
# multiplier operand flops from those.
set out [open $::env(REGFILE_REPORT) w]
puts $out "Register-file read of np_tile at SS with 5% OCV, mode func, parasitics $parasitics, clocks $clocks\n"
set failed 0
set figures {}
proc report_stage {title args} {
    set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { stop "no path for $title" }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 1
    puts $::out "$title\n[sta::redirect_string_end]"
    lappend ::figures [format "%s %.1f ps" $title $slack]
    puts "regfile read: [lindex $::figures end]"
    if {$slack < 0} { incr ::failed }
}

set select_clocks [get_pins -quiet u_regfile.read_select*/CLK]
set data_inputs [get_pins -quiet u_regfile.read_data*/D]
set data_clocks [get_pins -quiet u_regfile.read_data*/CLK]
set operand_inputs [get_pins -quiet *u_lane.operand_*/D]
foreach {name pins} [list "read select flops" $select_clocks "read data flops" $data_inputs \
        "lane operand flops" $operand_inputs] {
    if {![llength $pins]} { stop "no $name found" }
}
puts "regfile read: [llength $select_clocks] select, [llength $data_clocks] read data and [llength $operand_inputs] operand flops"
report_stage "select to read data" -from $select_clocks -to $data_inputs
report_stage "read data onwards" -from $data_clocks
report_stage "into the lane operand flops" -to $operand_inputs
close $out

puts "regfile read: report in $::env(REGFILE_REPORT)"
if {$failed} {
    puts "regfile read: FAIL: negative slack: [join $figures {, }]"
    exit 1
}
puts "regfile read: PASS: [join $figures {, }]"
