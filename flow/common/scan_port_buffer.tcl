# Scan port buffers

# Put a buffer between a scan port and its flop where the flow left none
# The flow buffers its ports before the chains are stitched, so a port that
# the RTL left unread or tied low reaches its flop directly once stitched.
# A buffer that the placer's repair put on the last flop's output does not
# count, since that net also reaches logic.
proc scan_port_buffer {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return 0
    }

    # Insert the buffer on the port's side of the net
    set name [string map {[ _ ] ""} [$bterm getName]]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }

    # Place it at the pin, inside the rows
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax] - [$master getWidth])}]
        set y_high [expr {max($y_high, [$box yMax] - [$master getHeight])}]
    }
    set pin [$bterm getBBox]
    set x [expr {int(min(max(([$pin xMin] + [$pin xMax]) / 2, $x_low), $x_high))}]
    set y [expr {int(min(max(([$pin yMin] + [$pin yMax]) / 2, $y_low), $y_high))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan port buffer: [$bterm getName] buffered by [$buffer getName]"
    return 1
}
