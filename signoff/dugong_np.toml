include = "signoff/dugong_np.limits.toml"
design = "designs/dugong_np.json"

# Give every tool four times its time-out, for 340,000 cells read flat
patience = 4

# The routed top after its ECO, and the routed tile
# Give -D final=build/dugong_np/results to judge the top as the flow routed
# it, before its ECO.
[vars]
final = "build/dugong_np/eco_hold/results"
tile_final = "build/np_tile/eco/results"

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
# every M9 strap under a pad whose centre lies on the die. Generated: written by
# flow/dugong_np/bumps.tcl from the routed database of the 279.936 x 447.66 um outline (run top-17).
[power]
sources.VDD = [
    ["M9", 30.400, 19.000], ["M9", 30.400, 25.000], ["M9", 30.400, 31.000], ["M9", 24.000, 19.000],
    ["M9", 24.000, 25.000], ["M9", 24.000, 31.000], ["M9", 17.600, 19.000], ["M9", 17.600, 25.000],
    ["M9", 17.600, 31.000], ["M9", 30.400, 69.000], ["M9", 30.400, 75.000], ["M9", 30.400, 81.000],
    ["M9", 24.000, 69.000], ["M9", 24.000, 75.000], ["M9", 24.000, 81.000], ["M9", 17.600, 69.000],
    ["M9", 17.600, 75.000], ["M9", 17.600, 81.000], ["M9", 30.400, 119.000], ["M9", 30.400, 125.000],
    ["M9", 30.400, 131.000], ["M9", 24.000, 119.000], ["M9", 24.000, 125.000], ["M9", 24.000, 131.000],
    ["M9", 17.600, 119.000], ["M9", 17.600, 125.000], ["M9", 17.600, 131.000], ["M9", 30.400, 169.000],
    ["M9", 30.400, 175.000], ["M9", 30.400, 181.000], ["M9", 24.000, 169.000], ["M9", 24.000, 175.000],
    ["M9", 24.000, 181.000], ["M9", 17.600, 169.000], ["M9", 17.600, 175.000], ["M9", 17.600, 181.000],
    ["M9", 30.400, 219.000], ["M9", 30.400, 225.000], ["M9", 30.400, 231.000], ["M9", 24.000, 219.000],
    ["M9", 24.000, 225.000], ["M9", 24.000, 231.000], ["M9", 17.600, 219.000], ["M9", 17.600, 225.000],
    ["M9", 17.600, 231.000], ["M9", 30.400, 269.000], ["M9", 30.400, 275.000], ["M9", 30.400, 281.000],
    ["M9", 24.000, 269.000], ["M9", 24.000, 275.000], ["M9", 24.000, 281.000], ["M9", 17.600, 269.000],
    ["M9", 17.600, 275.000], ["M9", 17.600, 281.000], ["M9", 30.400, 319.000], ["M9", 30.400, 325.000],
    ["M9", 30.400, 331.000], ["M9", 24.000, 319.000], ["M9", 24.000, 325.000], ["M9", 24.000, 331.000],
    ["M9", 17.600, 319.000], ["M9", 17.600, 325.000], ["M9", 17.600, 331.000], ["M9", 30.400, 369.000],
    ["M9", 30.400, 375.000], ["M9", 30.400, 381.000], ["M9", 24.000, 369.000], ["M9", 24.000, 375.000],
    ["M9", 24.000, 381.000], ["M9", 17.600, 369.000], ["M9", 17.600, 375.000], ["M9", 17.600, 381.000],
    ["M9", 30.400, 419.000], ["M9", 30.400, 425.000], ["M9", 30.400, 431.000], ["M9", 24.000, 419.000],
    ["M9", 24.000, 425.000], ["M9", 24.000, 431.000], ["M9", 17.600, 419.000], ["M9", 17.600, 425.000],
    ["M9", 17.600, 431.000], ["M9", 81.600, 19.000], ["M9", 81.600, 25.000], ["M9", 81.600, 31.000],
    ["M9", 75.200, 19.000], ["M9", 75.200, 25.000], ["M9", 75.200, 31.000], ["M9", 68.800, 19.000],
    ["M9", 68.800, 25.000], ["M9", 68.800, 31.000], ["M9", 81.600, 69.000], ["M9", 81.600, 75.000],
    ["M9", 81.600, 81.000], ["M9", 75.200, 69.000], ["M9", 75.200, 75.000], ["M9", 75.200, 81.000],
    ["M9", 68.800, 69.000], ["M9", 68.800, 75.000], ["M9", 68.800, 81.000], ["M9", 81.600, 119.000],
    ["M9", 81.600, 125.000], ["M9", 81.600, 131.000], ["M9", 75.200, 119.000], ["M9", 75.200, 125.000],
    ["M9", 75.200, 131.000], ["M9", 68.800, 119.000], ["M9", 68.800, 125.000], ["M9", 68.800, 131.000],
    ["M9", 81.600, 169.000], ["M9", 81.600, 175.000], ["M9", 81.600, 181.000], ["M9", 75.200, 169.000],
    ["M9", 75.200, 175.000], ["M9", 75.200, 181.000], ["M9", 68.800, 169.000], ["M9", 68.800, 175.000],
    ["M9", 68.800, 181.000], ["M9", 81.600, 219.000], ["M9", 81.600, 225.000], ["M9", 81.600, 231.000],
    ["M9", 75.200, 219.000], ["M9", 75.200, 225.000], ["M9", 75.200, 231.000], ["M9", 68.800, 219.000],
    ["M9", 68.800, 225.000], ["M9", 68.800, 231.000], ["M9", 81.600, 269.000], ["M9", 81.600, 275.000],
    ["M9", 81.600, 281.000], ["M9", 75.200, 269.000], ["M9", 75.200, 275.000], ["M9", 75.200, 281.000],
    ["M9", 68.800, 269.000], ["M9", 68.800, 275.000], ["M9", 68.800, 281.000], ["M9", 81.600, 319.000],
    ["M9", 81.600, 325.000], ["M9", 81.600, 331.000], ["M9", 75.200, 319.000], ["M9", 75.200, 325.000],
    ["M9", 75.200, 331.000], ["M9", 68.800, 319.000], ["M9", 68.800, 325.000], ["M9", 68.800, 331.000],
    ["M9", 81.600, 369.000], ["M9", 81.600, 375.000], ["M9", 81.600, 381.000], ["M9", 75.200, 369.000],
    ["M9", 75.200, 375.000], ["M9", 75.200, 381.000], ["M9", 68.800, 369.000], ["M9", 68.800, 375.000],
    ["M9", 68.800, 381.000], ["M9", 81.600, 419.000], ["M9", 81.600, 425.000], ["M9", 81.600, 431.000],
    ["M9", 75.200, 419.000], ["M9", 75.200, 425.000], ["M9", 75.200, 431.000], ["M9", 68.800, 419.000],
    ["M9", 68.800, 425.000], ["M9", 68.800, 431.000], ["M9", 132.800, 19.000], ["M9", 132.800, 25.000],
    ["M9", 132.800, 31.000], ["M9", 126.400, 19.000], ["M9", 126.400, 25.000], ["M9", 126.400, 31.000],
    ["M9", 120.000, 19.000], ["M9", 120.000, 25.000], ["M9", 120.000, 31.000], ["M9", 132.800, 69.000],
    ["M9", 132.800, 75.000], ["M9", 132.800, 81.000], ["M9", 126.400, 69.000], ["M9", 126.400, 75.000],
    ["M9", 126.400, 81.000], ["M9", 120.000, 69.000], ["M9", 120.000, 75.000], ["M9", 120.000, 81.000],
    ["M9", 132.800, 119.000], ["M9", 132.800, 125.000], ["M9", 132.800, 131.000], ["M9", 126.400, 119.000],
    ["M9", 126.400, 125.000], ["M9", 126.400, 131.000], ["M9", 120.000, 119.000], ["M9", 120.000, 125.000],
    ["M9", 120.000, 131.000], ["M9", 132.800, 169.000], ["M9", 132.800, 175.000], ["M9", 132.800, 181.000],
    ["M9", 126.400, 169.000], ["M9", 126.400, 175.000], ["M9", 126.400, 181.000], ["M9", 120.000, 169.000],
    ["M9", 120.000, 175.000], ["M9", 120.000, 181.000], ["M9", 132.800, 219.000], ["M9", 132.800, 225.000],
    ["M9", 132.800, 231.000], ["M9", 126.400, 219.000], ["M9", 126.400, 225.000], ["M9", 126.400, 231.000],
    ["M9", 120.000, 219.000], ["M9", 120.000, 225.000], ["M9", 120.000, 231.000], ["M9", 132.800, 269.000],
    ["M9", 132.800, 275.000], ["M9", 132.800, 281.000], ["M9", 126.400, 269.000], ["M9", 126.400, 275.000],
    ["M9", 126.400, 281.000], ["M9", 120.000, 269.000], ["M9", 120.000, 275.000], ["M9", 120.000, 281.000],
    ["M9", 132.800, 319.000], ["M9", 132.800, 325.000], ["M9", 132.800, 331.000], ["M9", 126.400, 319.000],
    ["M9", 126.400, 325.000], ["M9", 126.400, 331.000], ["M9", 120.000, 319.000], ["M9", 120.000, 325.000],
    ["M9", 120.000, 331.000], ["M9", 132.800, 369.000], ["M9", 132.800, 375.000], ["M9", 132.800, 381.000],
    ["M9", 126.400, 369.000], ["M9", 126.400, 375.000], ["M9", 126.400, 381.000], ["M9", 120.000, 369.000],
    ["M9", 120.000, 375.000], ["M9", 120.000, 381.000], ["M9", 132.800, 419.000], ["M9", 132.800, 425.000],
    ["M9", 132.800, 431.000], ["M9", 126.400, 419.000], ["M9", 126.400, 425.000], ["M9", 126.400, 431.000],
    ["M9", 120.000, 419.000], ["M9", 120.000, 425.000], ["M9", 120.000, 431.000], ["M9", 177.600, 19.000],
    ["M9", 177.600, 25.000], ["M9", 177.600, 31.000], ["M9", 171.200, 19.000], ["M9", 171.200, 25.000],
    ["M9", 171.200, 31.000], ["M9", 177.600, 69.000], ["M9", 177.600, 75.000], ["M9", 177.600, 81.000],
    ["M9", 171.200, 69.000], ["M9", 171.200, 75.000], ["M9", 171.200, 81.000], ["M9", 177.600, 119.000],
    ["M9", 177.600, 125.000], ["M9", 177.600, 131.000], ["M9", 171.200, 119.000], ["M9", 171.200, 125.000],
    ["M9", 171.200, 131.000], ["M9", 177.600, 169.000], ["M9", 177.600, 175.000], ["M9", 177.600, 181.000],
    ["M9", 171.200, 169.000], ["M9", 171.200, 175.000], ["M9", 171.200, 181.000], ["M9", 177.600, 219.000],
    ["M9", 177.600, 225.000], ["M9", 177.600, 231.000], ["M9", 171.200, 219.000], ["M9", 171.200, 225.000],
    ["M9", 171.200, 231.000], ["M9", 177.600, 269.000], ["M9", 177.600, 275.000], ["M9", 177.600, 281.000],
    ["M9", 171.200, 269.000], ["M9", 171.200, 275.000], ["M9", 171.200, 281.000], ["M9", 177.600, 319.000],
    ["M9", 177.600, 325.000], ["M9", 177.600, 331.000], ["M9", 171.200, 319.000], ["M9", 171.200, 325.000],
    ["M9", 171.200, 331.000], ["M9", 177.600, 369.000], ["M9", 177.600, 375.000], ["M9", 177.600, 381.000],
    ["M9", 171.200, 369.000], ["M9", 171.200, 375.000], ["M9", 171.200, 381.000], ["M9", 177.600, 419.000],
    ["M9", 177.600, 425.000], ["M9", 177.600, 431.000], ["M9", 171.200, 419.000], ["M9", 171.200, 425.000],
    ["M9", 171.200, 431.000], ["M9", 228.800, 19.000], ["M9", 228.800, 25.000], ["M9", 228.800, 31.000],
    ["M9", 222.400, 19.000], ["M9", 222.400, 25.000], ["M9", 222.400, 31.000], ["M9", 228.800, 69.000],
    ["M9", 228.800, 75.000], ["M9", 228.800, 81.000], ["M9", 222.400, 69.000], ["M9", 222.400, 75.000],
    ["M9", 222.400, 81.000], ["M9", 228.800, 119.000], ["M9", 228.800, 125.000], ["M9", 228.800, 131.000],
    ["M9", 222.400, 119.000], ["M9", 222.400, 125.000], ["M9", 222.400, 131.000], ["M9", 228.800, 169.000],
    ["M9", 228.800, 175.000], ["M9", 228.800, 181.000], ["M9", 222.400, 169.000], ["M9", 222.400, 175.000],
    ["M9", 222.400, 181.000], ["M9", 228.800, 219.000], ["M9", 228.800, 225.000], ["M9", 228.800, 231.000],
    ["M9", 222.400, 219.000], ["M9", 222.400, 225.000], ["M9", 222.400, 231.000], ["M9", 228.800, 269.000],
    ["M9", 228.800, 275.000], ["M9", 228.800, 281.000], ["M9", 222.400, 269.000], ["M9", 222.400, 275.000],
    ["M9", 222.400, 281.000], ["M9", 228.800, 319.000], ["M9", 228.800, 325.000], ["M9", 228.800, 331.000],
    ["M9", 222.400, 319.000], ["M9", 222.400, 325.000], ["M9", 222.400, 331.000], ["M9", 228.800, 369.000],
    ["M9", 228.800, 375.000], ["M9", 228.800, 381.000], ["M9", 222.400, 369.000], ["M9", 222.400, 375.000],
    ["M9", 222.400, 381.000], ["M9", 228.800, 419.000], ["M9", 228.800, 425.000], ["M9", 228.800, 431.000],
    ["M9", 222.400, 419.000], ["M9", 222.400, 425.000], ["M9", 222.400, 431.000], ["M9", 273.600, 19.000],
    ["M9", 273.600, 25.000], ["M9", 273.600, 31.000], ["M9", 267.200, 19.000], ["M9", 267.200, 25.000],
    ["M9", 267.200, 31.000], ["M9", 273.600, 69.000], ["M9", 273.600, 75.000], ["M9", 273.600, 81.000],
    ["M9", 267.200, 69.000], ["M9", 267.200, 75.000], ["M9", 267.200, 81.000], ["M9", 273.600, 119.000],
    ["M9", 273.600, 125.000], ["M9", 273.600, 131.000], ["M9", 267.200, 119.000], ["M9", 267.200, 125.000],
    ["M9", 267.200, 131.000], ["M9", 273.600, 169.000], ["M9", 273.600, 175.000], ["M9", 273.600, 181.000],
    ["M9", 267.200, 169.000], ["M9", 267.200, 175.000], ["M9", 267.200, 181.000], ["M9", 273.600, 219.000],
    ["M9", 273.600, 225.000], ["M9", 273.600, 231.000], ["M9", 267.200, 219.000], ["M9", 267.200, 225.000],
    ["M9", 267.200, 231.000], ["M9", 273.600, 269.000], ["M9", 273.600, 275.000], ["M9", 273.600, 281.000],
    ["M9", 267.200, 269.000], ["M9", 267.200, 275.000], ["M9", 267.200, 281.000], ["M9", 273.600, 319.000],
    ["M9", 273.600, 325.000], ["M9", 273.600, 331.000], ["M9", 267.200, 319.000], ["M9", 267.200, 325.000],
    ["M9", 267.200, 331.000], ["M9", 273.600, 369.000], ["M9", 273.600, 375.000], ["M9", 273.600, 381.000],
    ["M9", 267.200, 369.000], ["M9", 267.200, 375.000], ["M9", 267.200, 381.000], ["M9", 273.600, 419.000],
    ["M9", 273.600, 425.000], ["M9", 273.600, 431.000], ["M9", 267.200, 419.000], ["M9", 267.200, 425.000],
    ["M9", 267.200, 431.000],
]
sources.VSS = [
    ["M9", 52.800, 44.000], ["M9", 52.800, 50.000], ["M9", 52.800, 56.000], ["M9", 46.400, 44.000],
    ["M9", 46.400, 50.000], ["M9", 46.400, 56.000], ["M9", 52.800, 94.000], ["M9", 52.800, 100.000],
    ["M9", 52.800, 106.000], ["M9", 46.400, 94.000], ["M9", 46.400, 100.000], ["M9", 46.400, 106.000],
    ["M9", 52.800, 144.000], ["M9", 52.800, 150.000], ["M9", 52.800, 156.000], ["M9", 46.400, 144.000],
    ["M9", 46.400, 150.000], ["M9", 46.400, 156.000], ["M9", 52.800, 194.000], ["M9", 52.800, 200.000],
    ["M9", 52.800, 206.000], ["M9", 46.400, 194.000], ["M9", 46.400, 200.000], ["M9", 46.400, 206.000],
    ["M9", 52.800, 244.000], ["M9", 52.800, 250.000], ["M9", 52.800, 256.000], ["M9", 46.400, 244.000],
    ["M9", 46.400, 250.000], ["M9", 46.400, 256.000], ["M9", 52.800, 294.000], ["M9", 52.800, 300.000],
    ["M9", 52.800, 306.000], ["M9", 46.400, 294.000], ["M9", 46.400, 300.000], ["M9", 46.400, 306.000],
    ["M9", 52.800, 344.000], ["M9", 52.800, 350.000], ["M9", 52.800, 356.000], ["M9", 46.400, 344.000],
    ["M9", 46.400, 350.000], ["M9", 46.400, 356.000], ["M9", 52.800, 394.000], ["M9", 52.800, 400.000],
    ["M9", 52.800, 406.000], ["M9", 46.400, 394.000], ["M9", 46.400, 400.000], ["M9", 46.400, 406.000],
    ["M9", 104.000, 44.000], ["M9", 104.000, 50.000], ["M9", 104.000, 56.000], ["M9", 97.600, 44.000],
    ["M9", 97.600, 50.000], ["M9", 97.600, 56.000], ["M9", 104.000, 94.000], ["M9", 104.000, 100.000],
    ["M9", 104.000, 106.000], ["M9", 97.600, 94.000], ["M9", 97.600, 100.000], ["M9", 97.600, 106.000],
    ["M9", 104.000, 144.000], ["M9", 104.000, 150.000], ["M9", 104.000, 156.000], ["M9", 97.600, 144.000],
    ["M9", 97.600, 150.000], ["M9", 97.600, 156.000], ["M9", 104.000, 194.000], ["M9", 104.000, 200.000],
    ["M9", 104.000, 206.000], ["M9", 97.600, 194.000], ["M9", 97.600, 200.000], ["M9", 97.600, 206.000],
    ["M9", 104.000, 244.000], ["M9", 104.000, 250.000], ["M9", 104.000, 256.000], ["M9", 97.600, 244.000],
    ["M9", 97.600, 250.000], ["M9", 97.600, 256.000], ["M9", 104.000, 294.000], ["M9", 104.000, 300.000],
    ["M9", 104.000, 306.000], ["M9", 97.600, 294.000], ["M9", 97.600, 300.000], ["M9", 97.600, 306.000],
    ["M9", 104.000, 344.000], ["M9", 104.000, 350.000], ["M9", 104.000, 356.000], ["M9", 97.600, 344.000],
    ["M9", 97.600, 350.000], ["M9", 97.600, 356.000], ["M9", 104.000, 394.000], ["M9", 104.000, 400.000],
    ["M9", 104.000, 406.000], ["M9", 97.600, 394.000], ["M9", 97.600, 400.000], ["M9", 97.600, 406.000],
    ["M9", 155.200, 44.000], ["M9", 155.200, 50.000], ["M9", 155.200, 56.000], ["M9", 148.800, 44.000],
    ["M9", 148.800, 50.000], ["M9", 148.800, 56.000], ["M9", 142.400, 44.000], ["M9", 142.400, 50.000],
    ["M9", 142.400, 56.000], ["M9", 155.200, 94.000], ["M9", 155.200, 100.000], ["M9", 155.200, 106.000],
    ["M9", 148.800, 94.000], ["M9", 148.800, 100.000], ["M9", 148.800, 106.000], ["M9", 142.400, 94.000],
    ["M9", 142.400, 100.000], ["M9", 142.400, 106.000], ["M9", 155.200, 144.000], ["M9", 155.200, 150.000],
    ["M9", 155.200, 156.000], ["M9", 148.800, 144.000], ["M9", 148.800, 150.000], ["M9", 148.800, 156.000],
    ["M9", 142.400, 144.000], ["M9", 142.400, 150.000], ["M9", 142.400, 156.000], ["M9", 155.200, 194.000],
    ["M9", 155.200, 200.000], ["M9", 155.200, 206.000], ["M9", 148.800, 194.000], ["M9", 148.800, 200.000],
    ["M9", 148.800, 206.000], ["M9", 142.400, 194.000], ["M9", 142.400, 200.000], ["M9", 142.400, 206.000],
    ["M9", 155.200, 244.000], ["M9", 155.200, 250.000], ["M9", 155.200, 256.000], ["M9", 148.800, 244.000],
    ["M9", 148.800, 250.000], ["M9", 148.800, 256.000], ["M9", 142.400, 244.000], ["M9", 142.400, 250.000],
    ["M9", 142.400, 256.000], ["M9", 155.200, 294.000], ["M9", 155.200, 300.000], ["M9", 155.200, 306.000],
    ["M9", 148.800, 294.000], ["M9", 148.800, 300.000], ["M9", 148.800, 306.000], ["M9", 142.400, 294.000],
    ["M9", 142.400, 300.000], ["M9", 142.400, 306.000], ["M9", 155.200, 344.000], ["M9", 155.200, 350.000],
    ["M9", 155.200, 356.000], ["M9", 148.800, 344.000], ["M9", 148.800, 350.000], ["M9", 148.800, 356.000],
    ["M9", 142.400, 344.000], ["M9", 142.400, 350.000], ["M9", 142.400, 356.000], ["M9", 155.200, 394.000],
    ["M9", 155.200, 400.000], ["M9", 155.200, 406.000], ["M9", 148.800, 394.000], ["M9", 148.800, 400.000],
    ["M9", 148.800, 406.000], ["M9", 142.400, 394.000], ["M9", 142.400, 400.000], ["M9", 142.400, 406.000],
    ["M9", 206.400, 44.000], ["M9", 206.400, 50.000], ["M9", 206.400, 56.000], ["M9", 200.000, 44.000],
    ["M9", 200.000, 50.000], ["M9", 200.000, 56.000], ["M9", 193.600, 44.000], ["M9", 193.600, 50.000],
    ["M9", 193.600, 56.000], ["M9", 206.400, 94.000], ["M9", 206.400, 100.000], ["M9", 206.400, 106.000],
    ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000], ["M9", 193.600, 94.000],
    ["M9", 193.600, 100.000], ["M9", 193.600, 106.000], ["M9", 206.400, 144.000], ["M9", 206.400, 150.000],
    ["M9", 206.400, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 150.000], ["M9", 200.000, 156.000],
    ["M9", 193.600, 144.000], ["M9", 193.600, 150.000], ["M9", 193.600, 156.000], ["M9", 206.400, 194.000],
    ["M9", 206.400, 200.000], ["M9", 206.400, 206.000], ["M9", 200.000, 194.000], ["M9", 200.000, 200.000],
    ["M9", 200.000, 206.000], ["M9", 193.600, 194.000], ["M9", 193.600, 200.000], ["M9", 193.600, 206.000],
    ["M9", 206.400, 244.000], ["M9", 206.400, 250.000], ["M9", 206.400, 256.000], ["M9", 200.000, 244.000],
    ["M9", 200.000, 250.000], ["M9", 200.000, 256.000], ["M9", 193.600, 244.000], ["M9", 193.600, 250.000],
    ["M9", 193.600, 256.000], ["M9", 206.400, 294.000], ["M9", 206.400, 300.000], ["M9", 206.400, 306.000],
    ["M9", 200.000, 294.000], ["M9", 200.000, 300.000], ["M9", 200.000, 306.000], ["M9", 193.600, 294.000],
    ["M9", 193.600, 300.000], ["M9", 193.600, 306.000], ["M9", 206.400, 344.000], ["M9", 206.400, 350.000],
    ["M9", 206.400, 356.000], ["M9", 200.000, 344.000], ["M9", 200.000, 350.000], ["M9", 200.000, 356.000],
    ["M9", 193.600, 344.000], ["M9", 193.600, 350.000], ["M9", 193.600, 356.000], ["M9", 206.400, 394.000],
    ["M9", 206.400, 400.000], ["M9", 206.400, 406.000], ["M9", 200.000, 394.000], ["M9", 200.000, 400.000],
    ["M9", 200.000, 406.000], ["M9", 193.600, 394.000], ["M9", 193.600, 400.000], ["M9", 193.600, 406.000],
    ["M9", 257.600, 44.000], ["M9", 257.600, 50.000], ["M9", 257.600, 56.000], ["M9", 251.200, 44.000],
    ["M9", 251.200, 50.000], ["M9", 251.200, 56.000], ["M9", 244.800, 44.000], ["M9", 244.800, 50.000],
    ["M9", 244.800, 56.000], ["M9", 257.600, 94.000], ["M9", 257.600, 100.000], ["M9", 257.600, 106.000],
    ["M9", 251.200, 94.000], ["M9", 251.200, 100.000], ["M9", 251.200, 106.000], ["M9", 244.800, 94.000],
    ["M9", 244.800, 100.000], ["M9", 244.800, 106.000], ["M9", 257.600, 144.000], ["M9", 257.600, 150.000],
    ["M9", 257.600, 156.000], ["M9", 251.200, 144.000], ["M9", 251.200, 150.000], ["M9", 251.200, 156.000],
    ["M9", 244.800, 144.000], ["M9", 244.800, 150.000], ["M9", 244.800, 156.000], ["M9", 257.600, 194.000],
    ["M9", 257.600, 200.000], ["M9", 257.600, 206.000], ["M9", 251.200, 194.000], ["M9", 251.200, 200.000],
    ["M9", 251.200, 206.000], ["M9", 244.800, 194.000], ["M9", 244.800, 200.000], ["M9", 244.800, 206.000],
    ["M9", 257.600, 244.000], ["M9", 257.600, 250.000], ["M9", 257.600, 256.000], ["M9", 251.200, 244.000],
    ["M9", 251.200, 250.000], ["M9", 251.200, 256.000], ["M9", 244.800, 244.000], ["M9", 244.800, 250.000],
    ["M9", 244.800, 256.000], ["M9", 257.600, 294.000], ["M9", 257.600, 300.000], ["M9", 257.600, 306.000],
    ["M9", 251.200, 294.000], ["M9", 251.200, 300.000], ["M9", 251.200, 306.000], ["M9", 244.800, 294.000],
    ["M9", 244.800, 300.000], ["M9", 244.800, 306.000], ["M9", 257.600, 344.000], ["M9", 257.600, 350.000],
    ["M9", 257.600, 356.000], ["M9", 251.200, 344.000], ["M9", 251.200, 350.000], ["M9", 251.200, 356.000],
    ["M9", 244.800, 344.000], ["M9", 244.800, 350.000], ["M9", 244.800, 356.000], ["M9", 257.600, 394.000],
    ["M9", 257.600, 400.000], ["M9", 257.600, 406.000], ["M9", 251.200, 394.000], ["M9", 251.200, 400.000],
    ["M9", 251.200, 406.000], ["M9", 244.800, 394.000], ["M9", 244.800, 400.000], ["M9", 244.800, 406.000],
]
