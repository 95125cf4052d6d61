# dugong_np power grid

# The flow sources this file inside a procedure and runs pdngen after it.
global straps
source [file join [file dirname [info script]] straps.tcl]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine, straps up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [dict get $straps $layer]
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
        -pitch $pitch -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts at 114 nm, because the default arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells np_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 pins meet the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {0.5 0 0.5 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
