# Timing views and abstract of a routed level

# Load the routed level with one corner's cells
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output and hides hold above.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
read_db $results/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the view
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Give the view's inputs the cells' slew limit
# write_timing_model writes no slew limit, so the level above would see none at
# this level's inputs and could drive them with any slew, although a kit cell
# with a limit sits behind each. Every input of the view takes the kit's limit,
# so that the level above repairs and checks the slew there as at any cell.
set kit [lindex $::env([string toupper $corner]_LIB_FILES) 0]
set file [open $kit rb]
if {[string match *.gz $kit]} {
    zlib push gunzip $file
}
set header [read $file 20000]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> limit]
    || ![regexp {time_unit\s*:\s*"?(\w+)} $header -> kit_unit]} {
    error "no slew limit or time unit in $kit"
}
set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"?(\w+)} $text -> view_unit] || $view_unit ne $kit_unit} {
    error "the time unit of $view differs from the kit's $kit_unit"
}
set inputs [regsub -all {(\n([ \t]*)direction : input;\n)} $text "\\1\\2max_transition : $limit;\n" text]
if {!$inputs} {
    error "no input pin in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "$design view: $view, slew limit $limit $view_unit on $inputs inputs"

# Write the abstract once, with the slow corner
# An abstract whose text has not changed keeps its file and date, so that the
# level above is not floorplanned again.
if {$corner eq "slow"} {
    set lef $::env(VIEW_DIR)/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.new
    set new [open $lef.new]
    set text [read $new]
    close $new
    set old ""
    if {[file exists $lef]} {
        set file [open $lef]
        set old [read $file]
        close $file
    }
    if {$text eq $old} {
        file delete $lef.new
        puts "$design abstract: $lef unchanged"
    } else {
        file rename -force $lef.new $lef
        puts "$design abstract: $lef"
    }
}
