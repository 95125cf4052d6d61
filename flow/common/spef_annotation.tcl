# Parasitic annotation

# Return the drivers whose loaded nets lack parasitics, as two lists: drivers with none, and drivers
# with some loads that the SPEF missed. The report lists both kinds, the second with the missed
# loads below each driver. Drivers without loads, such as a clock tree's dummy loads, are skipped.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "unannotated" && [has_load $name]} { lappend unannotated $name }
            if {$section eq "partial"} { lappend partial $name }
        } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
            continue
        } elseif {[string trim $line] ne ""} {
            error "unexpected line in the annotation report: $line"
        }
    }
    if {$section eq ""} { error "no annotation report" }
    return [list $unannotated $partial]
}

proc has_load {name} {
    if {[string first / $name] >= 0} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "the annotation report names $name, which is not in the design" }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        if {![llength [get_ports -quiet $name]]} { error "the annotation report names $name, which is not in the design" }
        set net [get_nets -quiet $name]
    }
    # OpenROAD gives NULL for a pin without a net, sta an empty list.
    if {![llength $net] || $net eq "NULL"} { return 0 }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
