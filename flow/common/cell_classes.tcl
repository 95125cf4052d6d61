# Cell area by class

# Sort a cell into its class by master and by the name that the flow gave it
proc cell_class {name master} {
    if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master]} {
        return sequential
    }
    if {[string match ICG* $master]} {
        return "clock gates"
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|clkinv)} $name]} {
        return "clock tree"
    }
    if {[string match hold* $name]} {
        return "hold buffers"
    }
    if {[regexp {^(input|output|scan_enable|scan_in_port|scan_out_port)} $name]} {
        return "port and scan-enable buffers"
    }
    if {[regexp {^(rebuffer|split|place|wire|max_cap|max_length|fanout|load_slew|gate_clone|clone)} $name]} {
        return "repair buffers"
    }
    return logic
}

# Count cells and area of each class on the loaded block
proc cell_classes {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set classes {sequential "clock gates" "clock tree" "hold buffers" "repair buffers" \
        "port and scan-enable buffers" logic}
    foreach class $classes {
        dict set cells $class 0
        dict set area $class 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isFiller] || [string match TAPCELL* $master_name] || [$master isBlock]} continue
        set class [cell_class [$inst getName] $master_name]
        dict incr cells $class
        dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
    set total_cells 0
    set total_area 0.0
    set lines {}
    foreach class $classes {
        lappend lines [format "%-30s %7d %9.1f" $class [dict get $cells $class] [dict get $area $class]]
        incr total_cells [dict get $cells $class]
        set total_area [expr {$total_area + [dict get $area $class]}]
    }
    lappend lines [format "%-30s %7d %9.1f" total $total_cells $total_area]
    return [join $lines \n]
}

if {[info exists ::env(CLASSES_DB)]} {
    if {![file readable $::env(CLASSES_DB)]} {
        puts "cell classes: FAIL: no database at $::env(CLASSES_DB)"
        exit 1
    }
    read_db $::env(CLASSES_DB)
    puts "cell classes: $::env(CLASSES_DB)"
    puts [format "%-30s %7s %9s" class cells "area um2"]
    puts [cell_classes]
}
