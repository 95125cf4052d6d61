# dugong_np ECO plans: record the database, legalize and write the edits

# Record every cell, its place and its pins, and every net, before the edits
proc eco_record {} {
    global masters places pins nets
    set masters {}
    set places {}
    set pins {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins "[$inst getName] [[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] 1
    }
}

# Legalize the cells that the repair added or resized, moving nothing else
# Each keeps two sites from its neighbours: a buffer placed against a scan
# flop in the tile's ECO left the flop's SE pin without an access point, and
# detailed routing stopped on it (DRT-1231). A cell swapped to a master of
# the same width stays where it is: left free, the padding moved 60 of 81
# Vt-swapped cells in a trial of the Vt plan on top-22.
proc place_changed {} {
    global masters
    set_placement_padding -global -left 2 -right 2
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        set before [[ord::get_db] findMaster [dict get $masters $name]]
        if {[$before getWidth] ne [[$inst getMaster] getWidth]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Write the edits as a list of commands for the ECO step, and return their
# counts: swaps, moves, added cells and pins connected
proc eco_write {path header} {
    global masters places pins nets
    set block [ord::get_db_block]
    set changes [open $path w]
    puts $changes $header
    set swaps 0
    set moves 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
            puts $changes [list eco_swap $name $master]
            incr swaps
        }
        set place [concat [$inst getLocation] [$inst getOrient]]
        if {[dict exists $places $name] && [dict get $places $name] ne $place} {
            puts $changes [list eco_move $name {*}$place]
            incr moves
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]]} {
            puts $changes [list eco_net [$net getName]]
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} continue
        lassign [$inst getLocation] x y
        puts $changes [list eco_add $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
        incr added
    }
    set moved 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set key "[$inst getName] [[$iterm getMTerm] getName]"
            if {![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
                puts $changes [list eco_connect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
                incr moved
            }
        }
    }
    close $changes
    return [list $swaps $moves $added $moved]
}
