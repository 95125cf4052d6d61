# dugong_np gated branch balance

# The tree builder puts each clock gate at a leaf of the register tree and
# then builds the gate's own subtree below it, so the flops behind a gate are
# clocked later than the free flops by the depth of that subtree (run top-19:
# the pair queue's entries 105 ps after the dispatcher's load bus flops at
# CTS, 172 ps once routed). Each late gate is fed from an earlier net of its
# own clock path instead, the one whose arrival comes nearest to taking out
# the difference, and so is the buffer of each late SRAM clock pin.

set block [ord::get_db_block]
set ::balance_buffers 0
set ::clock_tree_built 1
read_sdc $::env(DN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect the flops below a clock net, through buffers and inverters
proc sinks_below {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} continue
                if {[regexp {^(BUF|INV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks "[$inst getName]/CLK"
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Take the worst setup slack at one pin of each flop
proc worst_slack {clock_pins pin_name} {
    set worst 1e9
    foreach clock_pin $clock_pins {
        set pin [get_pins -quiet [file dirname $clock_pin]/$pin_name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Take the mean arrival of the free flops of the core clock
set free [sinks_below [[$block findBTerm clk] getNet]]
set free_mean [mean_arrival $free]
puts [format "gate balance: %d free flops at %.1f ps on average" [llength $free] $free_mean]

# Feed a clock input from the earlier net of its own clock path whose
# arrival comes nearest to taking out the given lateness
# The input gets a buffer of its own beside that net's driver, so that the
# long wire to the input loads the new buffer and not the delay chain that
# feeds the rest of the tree. Fed directly, eleven robot cache gates on one
# delay net slowed everything below it, and tile 8's clock came 140 ps late
# (run top-21). The buffer's own delay is allowed for in the choice.
proc move_up {pin late} {
    global balance_buffers
    set buffer_delay 25.0
    set target [expr {[arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] - $late - $buffer_delay}]
    set best ""
    set best_error 0.0
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]]} break
        set input [[$cell findITerm A] getNet]
        set upstream [driver_of $input]
        if {$upstream eq ""} break
        set at [arrival "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"]
        if {$best eq "" || abs($at - $target) < $best_error} {
            set best $input
            set best_source [$upstream getInst]
            set best_error [expr {abs($at - $target)}]
        }
        set net $input
    }
    if {$best eq ""} {
        return ""
    }
    set block [ord::get_db_block]
    set old [$pin getNet]
    set old_name [$old getName]
    set name clkbuf_balance_[incr balance_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set buffer_net [odb::dbNet_create $block $name]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $pin disconnect
    $pin connect $buffer_net
    $buffer setLocation {*}[$best_source getLocation]
    $buffer setPlacementStatus PLACED

    # Remove the buffers that the move left without loads
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [driver_of $old]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        set old $input
    }
    return "from $old_name to [$best getName] through $name"
}

# Move each late gate up its own clock path
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set late [expr {[mean_arrival $sinks] - $free_mean}]
    if {$late < 20.0} continue

    # Take back only what the branch's own paths can spare
    # A late branch lends time to the paths that it captures and takes it
    # from the paths that it launches. The move is cut to half the gap
    # between the worst of each, so that neither side ends worse than the
    # other: the robot cache's word gates, moved by their whole lateness,
    # left the index to word paths at -40 ps at global route (study run
    # top-22).
    set launch [worst_slack $sinks QN]
    set capture [worst_slack $sinks D]
    set step [expr {min($late, max(0.0, ($capture - $launch) / 2.0))}]
    if {$step < 10.0} {
        puts [format "gate balance: %s %.1f ps late, kept (launch %.1f ps, capture %.1f ps)" \
            [$inst getName] $late $launch $capture]
        continue
    }
    set move [move_up [$inst findITerm CLK] $step]
    if {$move eq ""} continue
    incr moved
    puts [format "gate balance: %s %.1f ps late, moved %.1f ps %s" [$inst getName] $late $step $move]

    # Time the tree again, since the gate loads its new net
    estimate_parasitics -placement
    set free_mean [mean_arrival $free]
}

# Delay each early gate by buffers in front of its clock input
# A gate that the tree builder hangs high in the tree clocks its branch
# before the free flops, and a gate pair whose flops feed each other then
# holds only on the wires between them: the verdict queue's staging gate
# came 75 ps before its entry gates once routed and left -10.0 ps of hold at
# FF after both ECOs (study run top-22). Each early gate gets a chain of small
# buffers beside its clock input, one at a time and at most six, until its
# input comes within 6 ps of the step, so the last buffer can overshoot the
# step by up to its own delay (about 20 ps at the flow's corner). The step is
# cut as for a late gate, here to half the gap between the launch and capture
# slack of the branch's own paths.
proc delay_down {pin step} {
    global balance_buffers
    set block [ord::get_db_block]
    set inst [$pin getInst]
    set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
    set target [expr {[arrival $pin_name] + $step}]
    set added {}
    for {set count 0} {$count < 6} {incr count} {
        if {[arrival $pin_name] > $target - 6.0} break
        set old [$pin getNet]
        set name clkbuf_balance_[incr balance_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set buffer_net [odb::dbNet_create $block $name]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $buffer_net
        $pin disconnect
        $pin connect $buffer_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $name
        estimate_parasitics -placement
    }
    return $added
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set early [expr {$free_mean - [mean_arrival $sinks]}]
    if {$early < 20.0} continue
    set launch [worst_slack $sinks QN]
    set capture [worst_slack $sinks D]
    set step [expr {min($early, max(0.0, ($launch - $capture) / 2.0))}]
    if {$step < 10.0} {
        puts [format "gate balance: %s %.1f ps early, kept (launch %.1f ps, capture %.1f ps)" \
            [$inst getName] $early $launch $capture]
        continue
    }
    set clock_pin "[$inst getName]/CLK"
    set before [arrival $clock_pin]
    set added [delay_down [$inst findITerm CLK] $step]
    if {![llength $added]} continue
    incr moved
    puts [format "gate balance: %s %.1f ps early, delayed %.1f ps of %.1f through %s" \
        [$inst getName] $early [expr {[arrival $clock_pin] - $before}] $step [join $added ", "]]
    set free_mean [mean_arrival $free]
}

# Move each late SRAM's own clock buffer up its clock path
# An SRAM hangs on a buffer of its own at its clock pin, fed from the net
# above the nearest leaf, and that buffer's long input wire clocked the SRAMs
# about 60 ps after the free flops, which the read paths into the robot cache
# could not spare (run top-20 at global route).
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set late [expr {[arrival [$inst getName]/clk] - $free_mean}]
    if {$late < 20.0} continue
    set buffer [[driver_of [[$inst findITerm clk] getNet]] getInst]
    set move [move_up [$buffer findITerm A] $late]
    if {$move eq ""} continue
    incr moved
    puts [format "gate balance: %s %.1f ps late, its buffer moved %s" [$inst getName] $late $move]
    estimate_parasitics -placement
    set free_mean [mean_arrival $free]
}
# Report the gated branches after the move
puts [format "gate balance: free flops now at %.1f ps on average" $free_mean]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    puts [format "gate balance: %s sinks %.1f ps from the free flops' mean" \
        [$inst getName] [expr {[mean_arrival $sinks] - $free_mean}]]
}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    puts [format "gate balance: %s clock %.1f ps from the free flops' mean" \
        [$inst getName] [expr {[arrival [$inst getName]/clk] - $free_mean}]]
}
puts "gate balance: $moved gates and SRAM buffers moved or delayed"
