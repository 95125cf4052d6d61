# dugong_np after global placement

# Stitch the top's scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# Place the north and south port buffers under their pins
source [file join [file dirname [info script]] port_buffers.tcl]
