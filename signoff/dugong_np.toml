include = "signoff/dugong_np.limits.toml"
design = "designs/dugong_np.json"

# Give every tool four times its time-out, for 340,000 cells read flat
patience = 4

# The routed top after its ECO, and the routed tile
# Give -D final=build/dugong_np/results to judge the top as the flow routed
# it, before its ECO.
[vars]
final = "build/dugong_np/eco/results"
tile_final = "build/np_tile/results"

[files]
synth = "build/dugong_np/results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# SRAMs: the kit's views, with the project's simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The hardened tile, placed twelve times
[[macro]]
name = "np_tile"
lef = "build/np_tile/np_tile.lef"
gds = "$tile_final/6_final.gds"
lib = { slow = "build/np_tile/np_tile_slow.lib", fast = "build/np_tile/np_tile_fast.lib", typical = "build/np_tile/np_tile_typical.lib" }

# Functional mode: scan enable held low
[[mode]]
name = "func"
sdc = ["flow/dugong_np/dugong_np.sdc"]

# Scan shift at 100 MHz: scan enable held high
[[mode]]
name = "shift"
sdc = ["flow/dugong_np/dugong_np.sdc"]

# Register port: the request level enters clk through a synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request*"]
reason = "four-phase request level from reg_clk, returns to zero before the next access"

# Register port: the acknowledge level returns to reg_clk through a synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge*"]
reason = "four-phase acknowledge level from clk, returns to zero before reg_ack rises"

# Register port: fields held in reg_clk while the request level is high
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_*"]
reason = "write, address and data stay stable from before the request level rises until the acknowledge is seen"

# Register port: read data held in clk while the acknowledge level is high
[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata*"]
reason = "read data is loaded once per access and stays stable while the acknowledge is high"

# Resets, each into the synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous active-low resets from outside the block"

# Tile scan inputs outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile*.u_tile.scan_in"]
modes = ["func"]
reason = "each tile's first scan flop deselects its scan input while scan_en is low, so the path is cut in the functional constraints and carries no data"

# Register addresses are word aligned
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# Scan: flops are swapped after floorplan and chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the top's chains are stitched after global placement"

# Bump points: each rail's 16 um pads 50 um apart, the rails staggered by 25 um, three points on
# every M9 strap under a pad. Generated: written by flow/dugong_np/bumps.tcl from the floorplan
# database of the 290.304 x 453.60 um outline.
[power]
sources.VDD = [
    ["M9", 36.800, 8.300], ["M9", 36.800, 14.300], ["M9", 36.800, 20.300], ["M9", 30.400, 8.300],
    ["M9", 30.400, 14.300], ["M9", 30.400, 20.300], ["M9", 36.800, 58.300], ["M9", 36.800, 64.300],
    ["M9", 36.800, 70.300], ["M9", 30.400, 58.300], ["M9", 30.400, 64.300], ["M9", 30.400, 70.300],
    ["M9", 36.800, 108.300], ["M9", 36.800, 114.300], ["M9", 36.800, 120.300], ["M9", 30.400, 108.300],
    ["M9", 30.400, 114.300], ["M9", 30.400, 120.300], ["M9", 36.800, 158.300], ["M9", 36.800, 164.300],
    ["M9", 36.800, 170.300], ["M9", 30.400, 158.300], ["M9", 30.400, 164.300], ["M9", 30.400, 170.300],
    ["M9", 36.800, 208.300], ["M9", 36.800, 214.300], ["M9", 36.800, 220.300], ["M9", 30.400, 208.300],
    ["M9", 30.400, 214.300], ["M9", 30.400, 220.300], ["M9", 36.800, 258.300], ["M9", 36.800, 264.300],
    ["M9", 36.800, 270.300], ["M9", 30.400, 258.300], ["M9", 30.400, 264.300], ["M9", 30.400, 270.300],
    ["M9", 36.800, 308.300], ["M9", 36.800, 314.300], ["M9", 36.800, 320.300], ["M9", 30.400, 308.300],
    ["M9", 30.400, 314.300], ["M9", 30.400, 320.300], ["M9", 36.800, 358.300], ["M9", 36.800, 364.300],
    ["M9", 36.800, 370.300], ["M9", 30.400, 358.300], ["M9", 30.400, 364.300], ["M9", 30.400, 370.300],
    ["M9", 36.800, 408.300], ["M9", 36.800, 414.300], ["M9", 36.800, 420.300], ["M9", 30.400, 408.300],
    ["M9", 30.400, 414.300], ["M9", 30.400, 420.300], ["M9", 88.000, 8.300], ["M9", 88.000, 14.300],
    ["M9", 88.000, 20.300], ["M9", 81.600, 8.300], ["M9", 81.600, 14.300], ["M9", 81.600, 20.300],
    ["M9", 75.200, 8.300], ["M9", 75.200, 14.300], ["M9", 75.200, 20.300], ["M9", 88.000, 58.300],
    ["M9", 88.000, 64.300], ["M9", 88.000, 70.300], ["M9", 81.600, 58.300], ["M9", 81.600, 64.300],
    ["M9", 81.600, 70.300], ["M9", 75.200, 58.300], ["M9", 75.200, 64.300], ["M9", 75.200, 70.300],
    ["M9", 88.000, 108.300], ["M9", 88.000, 114.300], ["M9", 88.000, 120.300], ["M9", 81.600, 108.300],
    ["M9", 81.600, 114.300], ["M9", 81.600, 120.300], ["M9", 75.200, 108.300], ["M9", 75.200, 114.300],
    ["M9", 75.200, 120.300], ["M9", 88.000, 158.300], ["M9", 88.000, 164.300], ["M9", 88.000, 170.300],
    ["M9", 81.600, 158.300], ["M9", 81.600, 164.300], ["M9", 81.600, 170.300], ["M9", 75.200, 158.300],
    ["M9", 75.200, 164.300], ["M9", 75.200, 170.300], ["M9", 88.000, 208.300], ["M9", 88.000, 214.300],
    ["M9", 88.000, 220.300], ["M9", 81.600, 208.300], ["M9", 81.600, 214.300], ["M9", 81.600, 220.300],
    ["M9", 75.200, 208.300], ["M9", 75.200, 214.300], ["M9", 75.200, 220.300], ["M9", 88.000, 258.300],
    ["M9", 88.000, 264.300], ["M9", 88.000, 270.300], ["M9", 81.600, 258.300], ["M9", 81.600, 264.300],
    ["M9", 81.600, 270.300], ["M9", 75.200, 258.300], ["M9", 75.200, 264.300], ["M9", 75.200, 270.300],
    ["M9", 88.000, 308.300], ["M9", 88.000, 314.300], ["M9", 88.000, 320.300], ["M9", 81.600, 308.300],
    ["M9", 81.600, 314.300], ["M9", 81.600, 320.300], ["M9", 75.200, 308.300], ["M9", 75.200, 314.300],
    ["M9", 75.200, 320.300], ["M9", 88.000, 358.300], ["M9", 88.000, 364.300], ["M9", 88.000, 370.300],
    ["M9", 81.600, 358.300], ["M9", 81.600, 364.300], ["M9", 81.600, 370.300], ["M9", 75.200, 358.300],
    ["M9", 75.200, 364.300], ["M9", 75.200, 370.300], ["M9", 88.000, 408.300], ["M9", 88.000, 414.300],
    ["M9", 88.000, 420.300], ["M9", 81.600, 408.300], ["M9", 81.600, 414.300], ["M9", 81.600, 420.300],
    ["M9", 75.200, 408.300], ["M9", 75.200, 414.300], ["M9", 75.200, 420.300], ["M9", 139.200, 8.300],
    ["M9", 139.200, 14.300], ["M9", 139.200, 20.300], ["M9", 132.800, 8.300], ["M9", 132.800, 14.300],
    ["M9", 132.800, 20.300], ["M9", 126.400, 8.300], ["M9", 126.400, 14.300], ["M9", 126.400, 20.300],
    ["M9", 139.200, 58.300], ["M9", 139.200, 64.300], ["M9", 139.200, 70.300], ["M9", 132.800, 58.300],
    ["M9", 132.800, 64.300], ["M9", 132.800, 70.300], ["M9", 126.400, 58.300], ["M9", 126.400, 64.300],
    ["M9", 126.400, 70.300], ["M9", 139.200, 108.300], ["M9", 139.200, 114.300], ["M9", 139.200, 120.300],
    ["M9", 132.800, 108.300], ["M9", 132.800, 114.300], ["M9", 132.800, 120.300], ["M9", 126.400, 108.300],
    ["M9", 126.400, 114.300], ["M9", 126.400, 120.300], ["M9", 139.200, 158.300], ["M9", 139.200, 164.300],
    ["M9", 132.800, 158.300], ["M9", 132.800, 164.300], ["M9", 132.800, 170.300], ["M9", 126.400, 158.300],
    ["M9", 126.400, 164.300], ["M9", 126.400, 170.300], ["M9", 139.200, 208.300], ["M9", 139.200, 214.300],
    ["M9", 139.200, 220.300], ["M9", 132.800, 208.300], ["M9", 132.800, 214.300], ["M9", 132.800, 220.300],
    ["M9", 126.400, 208.300], ["M9", 126.400, 214.300], ["M9", 126.400, 220.300], ["M9", 139.200, 258.300],
    ["M9", 139.200, 264.300], ["M9", 139.200, 270.300], ["M9", 132.800, 258.300], ["M9", 132.800, 264.300],
    ["M9", 132.800, 270.300], ["M9", 126.400, 258.300], ["M9", 126.400, 264.300], ["M9", 126.400, 270.300],
    ["M9", 139.200, 308.300], ["M9", 139.200, 314.300], ["M9", 139.200, 320.300], ["M9", 132.800, 308.300],
    ["M9", 132.800, 314.300], ["M9", 132.800, 320.300], ["M9", 126.400, 308.300], ["M9", 126.400, 314.300],
    ["M9", 126.400, 320.300], ["M9", 139.200, 358.300], ["M9", 139.200, 364.300], ["M9", 139.200, 370.300],
    ["M9", 132.800, 358.300], ["M9", 132.800, 364.300], ["M9", 132.800, 370.300], ["M9", 126.400, 358.300],
    ["M9", 126.400, 364.300], ["M9", 126.400, 370.300], ["M9", 139.200, 408.300], ["M9", 139.200, 414.300],
    ["M9", 139.200, 420.300], ["M9", 132.800, 408.300], ["M9", 132.800, 414.300], ["M9", 132.800, 420.300],
    ["M9", 126.400, 408.300], ["M9", 126.400, 414.300], ["M9", 126.400, 420.300], ["M9", 190.400, 8.300],
    ["M9", 190.400, 14.300], ["M9", 190.400, 20.300], ["M9", 184.000, 8.300], ["M9", 184.000, 14.300],
    ["M9", 184.000, 20.300], ["M9", 177.600, 8.300], ["M9", 177.600, 14.300], ["M9", 177.600, 20.300],
    ["M9", 190.400, 58.300], ["M9", 190.400, 64.300], ["M9", 190.400, 70.300], ["M9", 184.000, 58.300],
    ["M9", 184.000, 64.300], ["M9", 184.000, 70.300], ["M9", 177.600, 58.300], ["M9", 177.600, 64.300],
    ["M9", 177.600, 70.300], ["M9", 190.400, 108.300], ["M9", 190.400, 114.300], ["M9", 190.400, 120.300],
    ["M9", 184.000, 108.300], ["M9", 184.000, 114.300], ["M9", 184.000, 120.300], ["M9", 177.600, 108.300],
    ["M9", 177.600, 114.300], ["M9", 177.600, 120.300], ["M9", 190.400, 158.300], ["M9", 190.400, 164.300],
    ["M9", 190.400, 170.300], ["M9", 184.000, 158.300], ["M9", 184.000, 164.300], ["M9", 184.000, 170.300],
    ["M9", 177.600, 158.300], ["M9", 177.600, 164.300], ["M9", 177.600, 170.300], ["M9", 190.400, 208.300],
    ["M9", 190.400, 214.300], ["M9", 190.400, 220.300], ["M9", 184.000, 208.300], ["M9", 184.000, 214.300],
    ["M9", 184.000, 220.300], ["M9", 177.600, 208.300], ["M9", 177.600, 214.300], ["M9", 177.600, 220.300],
    ["M9", 190.400, 258.300], ["M9", 190.400, 264.300], ["M9", 190.400, 270.300], ["M9", 184.000, 258.300],
    ["M9", 184.000, 264.300], ["M9", 184.000, 270.300], ["M9", 177.600, 258.300], ["M9", 177.600, 264.300],
    ["M9", 177.600, 270.300], ["M9", 190.400, 308.300], ["M9", 190.400, 314.300], ["M9", 190.400, 320.300],
    ["M9", 184.000, 308.300], ["M9", 184.000, 314.300], ["M9", 184.000, 320.300], ["M9", 177.600, 308.300],
    ["M9", 177.600, 314.300], ["M9", 177.600, 320.300], ["M9", 190.400, 358.300], ["M9", 190.400, 364.300],
    ["M9", 190.400, 370.300], ["M9", 184.000, 358.300], ["M9", 184.000, 364.300], ["M9", 184.000, 370.300],
    ["M9", 177.600, 358.300], ["M9", 177.600, 364.300], ["M9", 177.600, 370.300], ["M9", 190.400, 408.300],
    ["M9", 190.400, 414.300], ["M9", 190.400, 420.300], ["M9", 184.000, 408.300], ["M9", 184.000, 414.300],
    ["M9", 184.000, 420.300], ["M9", 177.600, 408.300], ["M9", 177.600, 414.300], ["M9", 177.600, 420.300],
    ["M9", 235.200, 8.300], ["M9", 235.200, 14.300], ["M9", 235.200, 20.300], ["M9", 228.800, 8.300],
    ["M9", 228.800, 14.300], ["M9", 228.800, 20.300], ["M9", 235.200, 58.300], ["M9", 235.200, 64.300],
    ["M9", 235.200, 70.300], ["M9", 228.800, 58.300], ["M9", 228.800, 64.300], ["M9", 228.800, 70.300],
    ["M9", 235.200, 108.300], ["M9", 235.200, 114.300], ["M9", 235.200, 120.300], ["M9", 228.800, 108.300],
    ["M9", 228.800, 114.300], ["M9", 228.800, 120.300], ["M9", 235.200, 158.300], ["M9", 235.200, 164.300],
    ["M9", 235.200, 170.300], ["M9", 228.800, 158.300], ["M9", 228.800, 164.300], ["M9", 228.800, 170.300],
    ["M9", 235.200, 208.300], ["M9", 235.200, 214.300], ["M9", 228.800, 208.300], ["M9", 228.800, 214.300],
    ["M9", 228.800, 220.300], ["M9", 235.200, 258.300], ["M9", 235.200, 264.300], ["M9", 235.200, 270.300],
    ["M9", 228.800, 258.300], ["M9", 228.800, 264.300], ["M9", 228.800, 270.300], ["M9", 235.200, 308.300],
    ["M9", 235.200, 314.300], ["M9", 235.200, 320.300], ["M9", 228.800, 308.300], ["M9", 228.800, 314.300],
    ["M9", 228.800, 320.300], ["M9", 235.200, 358.300], ["M9", 235.200, 364.300], ["M9", 235.200, 370.300],
    ["M9", 228.800, 358.300], ["M9", 228.800, 364.300], ["M9", 228.800, 370.300], ["M9", 235.200, 408.300],
    ["M9", 235.200, 414.300], ["M9", 235.200, 420.300], ["M9", 228.800, 408.300], ["M9", 228.800, 414.300],
    ["M9", 228.800, 420.300],
]
sources.VSS = [
    ["M9", 65.600, 33.300], ["M9", 65.600, 39.300], ["M9", 65.600, 45.300], ["M9", 59.200, 33.300],
    ["M9", 59.200, 39.300], ["M9", 59.200, 45.300], ["M9", 52.800, 33.300], ["M9", 52.800, 39.300],
    ["M9", 52.800, 45.300], ["M9", 65.600, 83.300], ["M9", 65.600, 89.300], ["M9", 65.600, 95.300],
    ["M9", 59.200, 83.300], ["M9", 59.200, 89.300], ["M9", 59.200, 95.300], ["M9", 52.800, 83.300],
    ["M9", 52.800, 89.300], ["M9", 52.800, 95.300], ["M9", 65.600, 133.300], ["M9", 65.600, 139.300],
    ["M9", 65.600, 145.300], ["M9", 59.200, 133.300], ["M9", 59.200, 139.300], ["M9", 59.200, 145.300],
    ["M9", 52.800, 133.300], ["M9", 52.800, 139.300], ["M9", 52.800, 145.300], ["M9", 65.600, 183.300],
    ["M9", 65.600, 189.300], ["M9", 65.600, 195.300], ["M9", 59.200, 183.300], ["M9", 59.200, 189.300],
    ["M9", 59.200, 195.300], ["M9", 52.800, 183.300], ["M9", 52.800, 189.300], ["M9", 52.800, 195.300],
    ["M9", 65.600, 233.300], ["M9", 65.600, 239.300], ["M9", 65.600, 245.300], ["M9", 59.200, 233.300],
    ["M9", 59.200, 239.300], ["M9", 59.200, 245.300], ["M9", 52.800, 233.300], ["M9", 52.800, 239.300],
    ["M9", 52.800, 245.300], ["M9", 65.600, 283.300], ["M9", 65.600, 289.300], ["M9", 65.600, 295.300],
    ["M9", 59.200, 283.300], ["M9", 59.200, 289.300], ["M9", 59.200, 295.300], ["M9", 52.800, 283.300],
    ["M9", 52.800, 289.300], ["M9", 52.800, 295.300], ["M9", 65.600, 333.300], ["M9", 65.600, 339.300],
    ["M9", 65.600, 345.300], ["M9", 59.200, 333.300], ["M9", 59.200, 339.300], ["M9", 59.200, 345.300],
    ["M9", 52.800, 333.300], ["M9", 52.800, 339.300], ["M9", 52.800, 345.300], ["M9", 65.600, 383.300],
    ["M9", 65.600, 389.300], ["M9", 65.600, 395.300], ["M9", 59.200, 383.300], ["M9", 59.200, 389.300],
    ["M9", 59.200, 395.300], ["M9", 52.800, 383.300], ["M9", 52.800, 389.300], ["M9", 52.800, 395.300],
    ["M9", 65.600, 433.300], ["M9", 65.600, 439.300], ["M9", 65.600, 445.300], ["M9", 59.200, 433.300],
    ["M9", 59.200, 439.300], ["M9", 59.200, 445.300], ["M9", 52.800, 433.300], ["M9", 52.800, 439.300],
    ["M9", 52.800, 445.300], ["M9", 110.400, 33.300], ["M9", 110.400, 39.300], ["M9", 110.400, 45.300],
    ["M9", 104.000, 33.300], ["M9", 104.000, 39.300], ["M9", 104.000, 45.300], ["M9", 110.400, 83.300],
    ["M9", 110.400, 89.300], ["M9", 110.400, 95.300], ["M9", 104.000, 83.300], ["M9", 104.000, 89.300],
    ["M9", 104.000, 95.300], ["M9", 110.400, 133.300], ["M9", 110.400, 139.300], ["M9", 110.400, 145.300],
    ["M9", 104.000, 133.300], ["M9", 104.000, 139.300], ["M9", 104.000, 145.300], ["M9", 110.400, 183.300],
    ["M9", 110.400, 189.300], ["M9", 110.400, 195.300], ["M9", 104.000, 183.300], ["M9", 104.000, 189.300],
    ["M9", 104.000, 195.300], ["M9", 110.400, 233.300], ["M9", 110.400, 239.300], ["M9", 110.400, 245.300],
    ["M9", 104.000, 233.300], ["M9", 104.000, 239.300], ["M9", 104.000, 245.300], ["M9", 110.400, 283.300],
    ["M9", 110.400, 289.300], ["M9", 110.400, 295.300], ["M9", 104.000, 283.300], ["M9", 104.000, 289.300],
    ["M9", 104.000, 295.300], ["M9", 110.400, 333.300], ["M9", 110.400, 339.300], ["M9", 110.400, 345.300],
    ["M9", 104.000, 333.300], ["M9", 104.000, 339.300], ["M9", 104.000, 345.300], ["M9", 110.400, 383.300],
    ["M9", 110.400, 389.300], ["M9", 110.400, 395.300], ["M9", 104.000, 383.300], ["M9", 104.000, 389.300],
    ["M9", 104.000, 395.300], ["M9", 110.400, 433.300], ["M9", 110.400, 439.300], ["M9", 110.400, 445.300],
    ["M9", 104.000, 433.300], ["M9", 104.000, 439.300], ["M9", 104.000, 445.300], ["M9", 161.600, 33.300],
    ["M9", 161.600, 39.300], ["M9", 161.600, 45.300], ["M9", 155.200, 33.300], ["M9", 155.200, 39.300],
    ["M9", 155.200, 45.300], ["M9", 161.600, 83.300], ["M9", 161.600, 89.300], ["M9", 161.600, 95.300],
    ["M9", 155.200, 83.300], ["M9", 155.200, 89.300], ["M9", 155.200, 95.300], ["M9", 161.600, 133.300],
    ["M9", 161.600, 139.300], ["M9", 161.600, 145.300], ["M9", 155.200, 133.300], ["M9", 155.200, 139.300],
    ["M9", 155.200, 145.300], ["M9", 161.600, 183.300], ["M9", 161.600, 189.300], ["M9", 161.600, 195.300],
    ["M9", 155.200, 183.300], ["M9", 155.200, 189.300], ["M9", 155.200, 195.300], ["M9", 161.600, 233.300],
    ["M9", 161.600, 239.300], ["M9", 161.600, 245.300], ["M9", 155.200, 233.300], ["M9", 155.200, 239.300],
    ["M9", 155.200, 245.300], ["M9", 161.600, 283.300], ["M9", 161.600, 289.300], ["M9", 161.600, 295.300],
    ["M9", 155.200, 283.300], ["M9", 155.200, 289.300], ["M9", 155.200, 295.300], ["M9", 161.600, 333.300],
    ["M9", 161.600, 339.300], ["M9", 161.600, 345.300], ["M9", 155.200, 333.300], ["M9", 155.200, 339.300],
    ["M9", 155.200, 345.300], ["M9", 161.600, 383.300], ["M9", 161.600, 389.300], ["M9", 161.600, 395.300],
    ["M9", 155.200, 383.300], ["M9", 155.200, 389.300], ["M9", 155.200, 395.300], ["M9", 161.600, 433.300],
    ["M9", 161.600, 439.300], ["M9", 161.600, 445.300], ["M9", 155.200, 433.300], ["M9", 155.200, 439.300],
    ["M9", 155.200, 445.300], ["M9", 212.800, 33.300], ["M9", 212.800, 39.300], ["M9", 212.800, 45.300],
    ["M9", 206.400, 33.300], ["M9", 206.400, 39.300], ["M9", 206.400, 45.300], ["M9", 200.000, 33.300],
    ["M9", 200.000, 39.300], ["M9", 200.000, 45.300], ["M9", 212.800, 83.300], ["M9", 212.800, 89.300],
    ["M9", 212.800, 95.300], ["M9", 206.400, 83.300], ["M9", 206.400, 89.300], ["M9", 206.400, 95.300],
    ["M9", 200.000, 83.300], ["M9", 200.000, 89.300], ["M9", 200.000, 95.300], ["M9", 212.800, 133.300],
    ["M9", 212.800, 139.300], ["M9", 212.800, 145.300], ["M9", 206.400, 133.300], ["M9", 206.400, 139.300],
    ["M9", 206.400, 145.300], ["M9", 200.000, 133.300], ["M9", 200.000, 139.300], ["M9", 200.000, 145.300],
    ["M9", 212.800, 183.300], ["M9", 212.800, 189.300], ["M9", 212.800, 195.300], ["M9", 206.400, 183.300],
    ["M9", 206.400, 189.300], ["M9", 206.400, 195.300], ["M9", 200.000, 183.300], ["M9", 200.000, 189.300],
    ["M9", 200.000, 195.300], ["M9", 212.800, 233.300], ["M9", 212.800, 239.300], ["M9", 212.800, 245.300],
    ["M9", 206.400, 233.300], ["M9", 206.400, 239.300], ["M9", 206.400, 245.300], ["M9", 200.000, 233.300],
    ["M9", 200.000, 239.300], ["M9", 200.000, 245.300], ["M9", 212.800, 283.300], ["M9", 212.800, 289.300],
    ["M9", 212.800, 295.300], ["M9", 206.400, 283.300], ["M9", 206.400, 289.300], ["M9", 206.400, 295.300],
    ["M9", 200.000, 283.300], ["M9", 200.000, 289.300], ["M9", 200.000, 295.300], ["M9", 212.800, 333.300],
    ["M9", 212.800, 339.300], ["M9", 212.800, 345.300], ["M9", 206.400, 333.300], ["M9", 206.400, 339.300],
    ["M9", 206.400, 345.300], ["M9", 200.000, 333.300], ["M9", 200.000, 339.300], ["M9", 200.000, 345.300],
    ["M9", 212.800, 383.300], ["M9", 212.800, 389.300], ["M9", 212.800, 395.300], ["M9", 206.400, 383.300],
    ["M9", 206.400, 389.300], ["M9", 206.400, 395.300], ["M9", 200.000, 383.300], ["M9", 200.000, 389.300],
    ["M9", 200.000, 395.300], ["M9", 212.800, 433.300], ["M9", 212.800, 439.300], ["M9", 212.800, 445.300],
    ["M9", 206.400, 433.300], ["M9", 206.400, 439.300], ["M9", 206.400, 445.300], ["M9", 200.000, 433.300],
    ["M9", 200.000, 439.300], ["M9", 200.000, 445.300], ["M9", 264.000, 33.300], ["M9", 264.000, 39.300],
    ["M9", 264.000, 45.300], ["M9", 257.600, 33.300], ["M9", 257.600, 39.300], ["M9", 257.600, 45.300],
    ["M9", 251.200, 33.300], ["M9", 251.200, 39.300], ["M9", 251.200, 45.300], ["M9", 264.000, 83.300],
    ["M9", 264.000, 89.300], ["M9", 264.000, 95.300], ["M9", 257.600, 83.300], ["M9", 257.600, 89.300],
    ["M9", 257.600, 95.300], ["M9", 251.200, 83.300], ["M9", 251.200, 89.300], ["M9", 251.200, 95.300],
    ["M9", 264.000, 133.300], ["M9", 264.000, 139.300], ["M9", 264.000, 145.300], ["M9", 257.600, 133.300],
    ["M9", 257.600, 139.300], ["M9", 257.600, 145.300], ["M9", 251.200, 133.300], ["M9", 251.200, 139.300],
    ["M9", 251.200, 145.300], ["M9", 264.000, 183.300], ["M9", 264.000, 189.300], ["M9", 264.000, 195.300],
    ["M9", 257.600, 183.300], ["M9", 257.600, 189.300], ["M9", 257.600, 195.300], ["M9", 251.200, 183.300],
    ["M9", 251.200, 189.300], ["M9", 251.200, 195.300], ["M9", 264.000, 233.300], ["M9", 264.000, 239.300],
    ["M9", 264.000, 245.300], ["M9", 257.600, 233.300], ["M9", 257.600, 239.300], ["M9", 257.600, 245.300],
    ["M9", 251.200, 233.300], ["M9", 251.200, 239.300], ["M9", 251.200, 245.300], ["M9", 264.000, 283.300],
    ["M9", 264.000, 289.300], ["M9", 264.000, 295.300], ["M9", 257.600, 283.300], ["M9", 257.600, 289.300],
    ["M9", 257.600, 295.300], ["M9", 251.200, 283.300], ["M9", 251.200, 289.300], ["M9", 251.200, 295.300],
    ["M9", 264.000, 333.300], ["M9", 264.000, 339.300], ["M9", 264.000, 345.300], ["M9", 257.600, 333.300],
    ["M9", 257.600, 339.300], ["M9", 257.600, 345.300], ["M9", 251.200, 333.300], ["M9", 251.200, 339.300],
    ["M9", 251.200, 345.300], ["M9", 264.000, 383.300], ["M9", 264.000, 389.300], ["M9", 264.000, 395.300],
    ["M9", 257.600, 383.300], ["M9", 257.600, 389.300], ["M9", 257.600, 395.300], ["M9", 251.200, 383.300],
    ["M9", 251.200, 389.300], ["M9", 251.200, 395.300], ["M9", 264.000, 433.300], ["M9", 264.000, 439.300],
    ["M9", 264.000, 445.300], ["M9", 257.600, 433.300], ["M9", 257.600, 439.300], ["M9", 257.600, 445.300],
    ["M9", 251.200, 433.300], ["M9", 251.200, 439.300], ["M9", 251.200, 445.300],
]

# Outline frozen with the RTL: 290.304 x 470.88 um
[[goal]]
figure = "die_area_um2"
max = 136699
