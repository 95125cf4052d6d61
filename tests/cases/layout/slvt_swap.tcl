# Vt swap for the layout check

# Swap every logic cell that has an SLVT twin, so that the SLVT share is far over its limit.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.+_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "layout check: $swapped cells swapped to SLVT"
