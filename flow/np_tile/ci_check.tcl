# np_tile placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "ci check FAIL: $message"
    incr ::failures
}

# Read the committed constraints and catch names that match nothing
puts "ci check: reading $::env(NP_TILE_SDC)"
sta::redirect_string_begin
set status [catch {read_sdc $::env(NP_TILE_SDC)} message]
set messages [sta::redirect_string_end]
if {$status} {
    fail "constraints: $message"
}
foreach line [split $messages \n] {
    if {[regexp {not found|matches nothing|no objects? (found|matched)} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# Look for unconstrained endpoints and other timing setup faults
puts "ci check: timing setup"
estimate_parasitics -placement
sta::redirect_string_begin
set status [catch {check_setup -verbose} message]
set setup [sta::redirect_string_end]
if {$status} {
    fail "check_setup: $message"
}
foreach line [split [string trim $setup] \n] {
    if {$line ne ""} {
        fail "check_setup: $line"
    }
}

# Hold every macro inside the core, placed and legal
puts "ci check: placement"
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] lies outside the core"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Connect every supply pin to a supply net, and every supply net to its grid
puts "ci check: supplies"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "[$net getName] grid: $message"
    }
}

if {$failures} {
    puts "ci check: $failures failures"
    exit 1
}
puts "ci check: pass"
