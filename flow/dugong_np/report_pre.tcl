# dugong_np before the final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the power
# grid analysis can run on the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename instances that share a net's name
source [file join [file dirname [info script]] .. common rename_clashes.tcl]
