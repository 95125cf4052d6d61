# Scan flop swap

# Replace every DFFHQN flop with the SDFH flop of the same drive
# The kit's scan_replace crashes on ASAP7, and odb cannot swap masters whose
# pin lists differ, so each flop is rebuilt under its own name with its
# D, CLK and QN nets. SE and SI stay open until the chain is stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$old getName] -> drive flavour]} continue
    set new [$db findMaster SDFH${drive}_$flavour]
    if {$new eq "NULL"} {
        error "scan swap: no scan twin for [$old getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops now SDFH"
