# np_tile before the clock tree

# Estimate clock wires on M5, where the tree runs, in place of the platform's average
set_wire_rc -clock -layer M5
