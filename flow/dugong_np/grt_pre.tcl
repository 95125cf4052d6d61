# dugong_np before global routing

# Let the global router use M7 over the tiles
# The global router blocks every layer over an instance of a BLOCK master,
# although the tile's abstract blocks only M1 to M6. The pin wires that must
# cross a tile on M7 were then pushed onto blocked layers and overflowed. The
# tile is typed as a core cell for the global route alone, and its
# obstructions still block M1 to M6.
[[ord::get_db] findMaster np_tile] setType CORE

# Let every route of this step end with the overflow that remains
# The flow passes -allow_congestion to the first route only, and each call
# resets it, so its incremental routes stopped on the same overflow
# (GRT-0116). With the flag added, an incremental route that ends with
# overflow keeps no routes, and the parasitics estimate after it fails
# (EST-0005). The command is wrapped to skip the incremental routes where
# neither repair nor power recovery runs, since nothing changes between them,
# and to add the flag where they do run.
if {[info commands global_route_unwrapped] eq ""} {
    rename global_route global_route_unwrapped
    proc global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
            puts "grt: global_route $args skipped, no repair runs in this step"
            return
        }
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list global_route_unwrapped {*}$args]
    }
}

# Lower the M6 adjustment from the platform's 0.25 to 0.10
# East-west wires cross the SRAM columns on M6 alone, with no pin access
# there, and that is where the remaining overflow lay.
set_global_routing_layer_adjustment M6 0.10
