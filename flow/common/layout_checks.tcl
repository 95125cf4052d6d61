# Vt mix and utilization of a routed level

# Run in openroad with these variables set:
#   CHECK_LEVEL        np_tile or dugong_np
#   CHECK_ODB          the level's database
#   CHECK_SLVT_LIMIT   most SLVT cells allowed, in percent of the logic cells
#   CHECK_UTILIZATION  the level's starting utilization and CHECK_UTILIZATION_BAND its band, as fractions
#   CHECK_CASE         optional Tcl file that alters the design before the checks (a known bad input)

set failures 0
set checks 0

proc pass {name message} {
    incr ::checks
    puts "layout check PASS $name: $message"
}

proc fail {name message} {
    incr ::checks
    incr ::failures
    puts "layout check FAIL $name: $message"
}

proc stop {message} {
    puts "layout check: FAIL: $message"
    exit 1
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_SLVT_LIMIT CHECK_UTILIZATION CHECK_UTILIZATION_BAND} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(CHECK_LEVEL)
if {$level ni {np_tile dugong_np}} { stop "unknown level $level" }
if {![file readable $::env(CHECK_ODB)]} { stop "no database at $::env(CHECK_ODB)" }
foreach name {CHECK_SLVT_LIMIT CHECK_UTILIZATION CHECK_UTILIZATION_BAND} {
    if {![string is double -strict $::env($name)]} { stop "$name is '$::env($name)', not a number" }
}

puts "layout check: $level from $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { stop "the database holds no $level" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "layout check: altering the design with $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Sort the instances: logic cells, physical-only cells, SRAMs and tiles
proc is_physical {master} {
    return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]}]
}

set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set physical 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[is_physical $master]} {
        incr physical
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
}
if {!$cells} { stop "no logic cells in $level" }
puts "layout check: $cells logic cells, $physical taps, fill and decap cells left out, [llength $macros] macros"

# SLVT share of the logic cells
set share [expr {100.0 * $slvt / $cells}]
set message [format "%d of %d logic cells are SLVT, %.2f%% (%.1f%% of the cell area), limit %s%%" \
    $slvt $cells $share [expr {100 * $slvt_area / $area}] $::env(CHECK_SLVT_LIMIT)]
if {$share > $::env(CHECK_SLVT_LIMIT)} {
    fail slvt $message
} else {
    pass slvt $message
}

# Return the area of the union of boxes {x0 y0 x1 y1}, clipped to a box, in um2
proc union_area {boxes clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set clipped {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set total 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
                    set total [expr {$total + double($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return [expr {$total / ($::dbu * $::dbu)}]
}

# Utilization against the starting target
# The tile's cells fill its core. The top's logic fills what the tiles and the SRAMs with their
# halos leave of the core.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set tiles 0
set srams 0
set taken {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[[$inst getMaster] getName] eq "np_tile"} {
        incr tiles
        set halo NULL
    } else {
        incr srams
    }
    if {$halo eq "NULL"} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
if {$level eq "np_tile" && [llength $macros]} { stop "the tile holds [llength $macros] macros" }
if {$level eq "dugong_np" && ($tiles != 12 || $srams != 8)} { stop "$tiles tiles and $srams SRAMs, expected 12 and 8" }
set free [expr {$core_area - [union_area $taken $core_box]}]
set utilization [expr {$area / $free}]
set goal $::env(CHECK_UTILIZATION)
set band $::env(CHECK_UTILIZATION_BAND)
set where [expr {$level eq "np_tile" ? "core" : "free area beside tiles and SRAMs"}]
set message [format "%.1f%% (cells %.1f um2 over %s %.1f um2), starting target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $area $where $free [expr {100 * $goal}] [expr {100 * $band}]]
if {abs($utilization - $goal) > $band} {
    fail utilization $message
} else {
    pass utilization $message
}

puts "layout check: $checks checks, $failures failures"
if {$failures} {
    puts "layout check: FAIL"
    exit 1
}
puts "layout check: PASS"
