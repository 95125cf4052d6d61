# Kit libraries of a corner

# Return the kit's cell views of one corner for every Vt the flow uses, and the SRAMs' views
# The SRAMs have typical views only, so the same file serves every corner. The dates are those
# of the platform's own lists, since some families ship twice. The register views are read from
# copies in folder without the clock gate's arc condition, as ungated_copy explains.
proc kit_libraries {corner folder} {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib*]
            if {[llength $found] != 1} { error "no $family $vt $process library of $date in $lib_dir" }
            set lib [lindex $found 0]
            if {$family eq "SEQ"} {
                set lib [ungated_copy $lib $folder]
            }
            lappend libs $lib
        }
    }
    foreach sram {fakeram_256x64 fakeram7_256x32} {
        if {![file readable $lib_dir/$sram.lib]} { error "no view of $sram in $lib_dir" }
        lappend libs $lib_dir/$sram.lib
    }
    return $libs
}

# Write a copy of a register view without the clock gate's arc condition
# The kit gives the CLK to GCLK fall arc the condition ENA + !ENA & SE. With scan_en held high in
# shift that condition is always true, and OpenSTA then drops the gate's unconditional arc and
# passes no rising edge, which leaves every gated register without a clock. Sessions that run side
# by side each write their own file and rename it into place.
proc ungated_copy {path folder} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} { error "no clock-gate condition to remove in [file tail $path]" }
    file mkdir $folder
    set copy $folder/[file tail $path]
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
    return $copy
}
