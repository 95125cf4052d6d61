# dugong_np counter ECO route

# Load the round's starting top
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
puts "eco1 route: $base/6_final.odb"

# Apply the edits of the plan, cell by cell
source [file join [file dirname [info script]] .. common eco_edits.tcl]
eco_begin
remove_fillers
source $::env(RESULTS_DIR)/eco_changes.tcl
eco_check

# Route every signal net again from a new global route
# 1.1's ECO step keeps the global route's guides of the nets that it did not
# touch and guides each touched net by a box over its pins. With the 2,148
# nets that this ECO touched, detailed routing on such guides still had
# 27,000 violations in its second pass, against 1,765 in the Vt ECO, so the
# nets are routed globally again as the flow routes them. Every wire was
# destroyed in 1.1's ECOs too. Where the plan only swapped Vt, which keeps
# the footprints and the pins, no net is touched and the wires stand.
if {[dict size $touched]} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    puts "eco1 route: wires of $destroyed nets destroyed, [dict size $touched] nets touched"
    source [file join [file dirname [info script]] grt_pre.tcl]
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    source [file join [file dirname [info script]] grt_post.tcl]

    # Straighten the pin wires that turn over a tile, as before the flow's route
    source [file join [file dirname [info script]] drt_pre.tcl]
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5
} else {
    puts "eco1 route: wires of 0 nets destroyed, 0 nets touched, the routed wires stand"
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect

# Write the fill stage of the ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco1 route: $::env(RESULTS_DIR)/6_1_fill.odb"
