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
    ["M9", 33.000, 19.000], ["M9", 33.000, 25.000], ["M9", 33.000, 31.000], ["M9", 21.000, 19.000],
    ["M9", 21.000, 25.000], ["M9", 21.000, 31.000], ["M9", 33.000, 69.000], ["M9", 33.000, 75.000],
    ["M9", 33.000, 81.000], ["M9", 21.000, 69.000], ["M9", 21.000, 75.000], ["M9", 21.000, 81.000],
    ["M9", 33.000, 119.000], ["M9", 33.000, 125.000], ["M9", 33.000, 131.000], ["M9", 21.000, 119.000],
    ["M9", 21.000, 125.000], ["M9", 21.000, 131.000], ["M9", 33.000, 169.000], ["M9", 33.000, 175.000],
    ["M9", 33.000, 181.000], ["M9", 21.000, 169.000], ["M9", 21.000, 175.000], ["M9", 21.000, 181.000],
    ["M9", 33.000, 219.000], ["M9", 33.000, 225.000], ["M9", 33.000, 231.000], ["M9", 21.000, 219.000],
    ["M9", 21.000, 225.000], ["M9", 21.000, 231.000], ["M9", 33.000, 269.000], ["M9", 33.000, 275.000],
    ["M9", 33.000, 281.000], ["M9", 21.000, 269.000], ["M9", 21.000, 275.000], ["M9", 21.000, 281.000],
    ["M9", 33.000, 319.000], ["M9", 33.000, 325.000], ["M9", 33.000, 331.000], ["M9", 21.000, 319.000],
    ["M9", 21.000, 325.000], ["M9", 21.000, 331.000], ["M9", 33.000, 369.000], ["M9", 33.000, 375.000],
    ["M9", 33.000, 381.000], ["M9", 21.000, 369.000], ["M9", 21.000, 375.000], ["M9", 21.000, 381.000],
    ["M9", 33.000, 419.000], ["M9", 33.000, 425.000], ["M9", 33.000, 431.000], ["M9", 21.000, 419.000],
    ["M9", 21.000, 425.000], ["M9", 21.000, 431.000], ["M9", 81.000, 19.000], ["M9", 81.000, 25.000],
    ["M9", 81.000, 31.000], ["M9", 69.000, 19.000], ["M9", 69.000, 25.000], ["M9", 69.000, 31.000],
    ["M9", 81.000, 69.000], ["M9", 81.000, 75.000], ["M9", 81.000, 81.000], ["M9", 69.000, 69.000],
    ["M9", 69.000, 75.000], ["M9", 69.000, 81.000], ["M9", 81.000, 119.000], ["M9", 81.000, 125.000],
    ["M9", 81.000, 131.000], ["M9", 69.000, 119.000], ["M9", 69.000, 125.000], ["M9", 69.000, 131.000],
    ["M9", 81.000, 169.000], ["M9", 81.000, 175.000], ["M9", 81.000, 181.000], ["M9", 69.000, 169.000],
    ["M9", 69.000, 175.000], ["M9", 69.000, 181.000], ["M9", 81.000, 219.000], ["M9", 81.000, 225.000],
    ["M9", 81.000, 231.000], ["M9", 69.000, 219.000], ["M9", 69.000, 225.000], ["M9", 69.000, 231.000],
    ["M9", 81.000, 269.000], ["M9", 81.000, 275.000], ["M9", 81.000, 281.000], ["M9", 69.000, 269.000],
    ["M9", 69.000, 275.000], ["M9", 69.000, 281.000], ["M9", 81.000, 319.000], ["M9", 81.000, 325.000],
    ["M9", 81.000, 331.000], ["M9", 69.000, 319.000], ["M9", 69.000, 325.000], ["M9", 69.000, 331.000],
    ["M9", 81.000, 369.000], ["M9", 81.000, 375.000], ["M9", 81.000, 381.000], ["M9", 69.000, 369.000],
    ["M9", 69.000, 375.000], ["M9", 69.000, 381.000], ["M9", 81.000, 419.000], ["M9", 81.000, 425.000],
    ["M9", 81.000, 431.000], ["M9", 69.000, 419.000], ["M9", 69.000, 425.000], ["M9", 69.000, 431.000],
    ["M9", 129.000, 19.000], ["M9", 129.000, 25.000], ["M9", 129.000, 31.000], ["M9", 117.000, 19.000],
    ["M9", 117.000, 25.000], ["M9", 117.000, 31.000], ["M9", 129.000, 69.000], ["M9", 129.000, 75.000],
    ["M9", 129.000, 81.000], ["M9", 117.000, 69.000], ["M9", 117.000, 75.000], ["M9", 117.000, 81.000],
    ["M9", 129.000, 119.000], ["M9", 129.000, 125.000], ["M9", 129.000, 131.000], ["M9", 117.000, 119.000],
    ["M9", 117.000, 125.000], ["M9", 117.000, 131.000], ["M9", 129.000, 169.000], ["M9", 129.000, 175.000],
    ["M9", 129.000, 181.000], ["M9", 117.000, 169.000], ["M9", 117.000, 175.000], ["M9", 117.000, 181.000],
    ["M9", 129.000, 219.000], ["M9", 129.000, 225.000], ["M9", 129.000, 231.000], ["M9", 117.000, 219.000],
    ["M9", 117.000, 225.000], ["M9", 117.000, 231.000], ["M9", 129.000, 269.000], ["M9", 129.000, 275.000],
    ["M9", 129.000, 281.000], ["M9", 117.000, 269.000], ["M9", 117.000, 275.000], ["M9", 117.000, 281.000],
    ["M9", 129.000, 319.000], ["M9", 129.000, 325.000], ["M9", 129.000, 331.000], ["M9", 117.000, 319.000],
    ["M9", 117.000, 325.000], ["M9", 117.000, 331.000], ["M9", 129.000, 369.000], ["M9", 129.000, 375.000],
    ["M9", 129.000, 381.000], ["M9", 117.000, 369.000], ["M9", 117.000, 375.000], ["M9", 117.000, 381.000],
    ["M9", 129.000, 419.000], ["M9", 129.000, 425.000], ["M9", 129.000, 431.000], ["M9", 117.000, 419.000],
    ["M9", 117.000, 425.000], ["M9", 117.000, 431.000], ["M9", 177.000, 19.000], ["M9", 177.000, 25.000],
    ["M9", 177.000, 31.000], ["M9", 177.000, 69.000], ["M9", 177.000, 75.000], ["M9", 177.000, 81.000],
    ["M9", 177.000, 119.000], ["M9", 177.000, 125.000], ["M9", 177.000, 131.000], ["M9", 177.000, 169.000],
    ["M9", 177.000, 175.000], ["M9", 177.000, 181.000], ["M9", 177.000, 219.000], ["M9", 177.000, 225.000],
    ["M9", 177.000, 231.000], ["M9", 177.000, 269.000], ["M9", 177.000, 275.000], ["M9", 177.000, 281.000],
    ["M9", 177.000, 319.000], ["M9", 177.000, 325.000], ["M9", 177.000, 331.000], ["M9", 177.000, 369.000],
    ["M9", 177.000, 375.000], ["M9", 177.000, 381.000], ["M9", 177.000, 419.000], ["M9", 177.000, 425.000],
    ["M9", 177.000, 431.000], ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000],
    ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000], ["M9", 225.000, 119.000],
    ["M9", 225.000, 125.000], ["M9", 225.000, 131.000], ["M9", 225.000, 169.000], ["M9", 225.000, 175.000],
    ["M9", 225.000, 181.000], ["M9", 225.000, 219.000], ["M9", 225.000, 225.000], ["M9", 225.000, 231.000],
    ["M9", 225.000, 269.000], ["M9", 225.000, 275.000], ["M9", 225.000, 281.000], ["M9", 225.000, 319.000],
    ["M9", 225.000, 325.000], ["M9", 225.000, 331.000], ["M9", 225.000, 369.000], ["M9", 225.000, 375.000],
    ["M9", 225.000, 381.000], ["M9", 225.000, 419.000], ["M9", 225.000, 425.000], ["M9", 225.000, 431.000],
    ["M9", 273.000, 19.000], ["M9", 273.000, 25.000], ["M9", 273.000, 31.000], ["M9", 273.000, 69.000],
    ["M9", 273.000, 75.000], ["M9", 273.000, 81.000], ["M9", 273.000, 119.000], ["M9", 273.000, 125.000],
    ["M9", 273.000, 131.000], ["M9", 273.000, 169.000], ["M9", 273.000, 175.000], ["M9", 273.000, 181.000],
    ["M9", 273.000, 219.000], ["M9", 273.000, 225.000], ["M9", 273.000, 231.000], ["M9", 273.000, 269.000],
    ["M9", 273.000, 275.000], ["M9", 273.000, 281.000], ["M9", 273.000, 319.000], ["M9", 273.000, 325.000],
    ["M9", 273.000, 331.000], ["M9", 273.000, 369.000], ["M9", 273.000, 375.000], ["M9", 273.000, 381.000],
    ["M9", 273.000, 419.000], ["M9", 273.000, 425.000], ["M9", 273.000, 431.000],
]
sources.VSS = [
    ["M9", 51.000, 44.000], ["M9", 51.000, 50.000], ["M9", 51.000, 56.000], ["M9", 51.000, 94.000],
    ["M9", 51.000, 100.000], ["M9", 51.000, 106.000], ["M9", 51.000, 144.000], ["M9", 51.000, 150.000],
    ["M9", 51.000, 156.000], ["M9", 51.000, 194.000], ["M9", 51.000, 200.000], ["M9", 51.000, 206.000],
    ["M9", 51.000, 244.000], ["M9", 51.000, 250.000], ["M9", 51.000, 256.000], ["M9", 51.000, 294.000],
    ["M9", 51.000, 300.000], ["M9", 51.000, 306.000], ["M9", 51.000, 344.000], ["M9", 51.000, 350.000],
    ["M9", 51.000, 356.000], ["M9", 51.000, 394.000], ["M9", 51.000, 400.000], ["M9", 51.000, 406.000],
    ["M9", 99.000, 44.000], ["M9", 99.000, 50.000], ["M9", 99.000, 56.000], ["M9", 99.000, 94.000],
    ["M9", 99.000, 100.000], ["M9", 99.000, 106.000], ["M9", 99.000, 144.000], ["M9", 99.000, 150.000],
    ["M9", 99.000, 156.000], ["M9", 99.000, 194.000], ["M9", 99.000, 200.000], ["M9", 99.000, 206.000],
    ["M9", 99.000, 244.000], ["M9", 99.000, 250.000], ["M9", 99.000, 256.000], ["M9", 99.000, 294.000],
    ["M9", 99.000, 300.000], ["M9", 99.000, 306.000], ["M9", 99.000, 344.000], ["M9", 99.000, 350.000],
    ["M9", 99.000, 356.000], ["M9", 99.000, 394.000], ["M9", 99.000, 400.000], ["M9", 99.000, 406.000],
    ["M9", 147.000, 44.000], ["M9", 147.000, 50.000], ["M9", 147.000, 56.000], ["M9", 147.000, 94.000],
    ["M9", 147.000, 100.000], ["M9", 147.000, 106.000], ["M9", 147.000, 144.000], ["M9", 147.000, 150.000],
    ["M9", 147.000, 156.000], ["M9", 147.000, 194.000], ["M9", 147.000, 200.000], ["M9", 147.000, 206.000],
    ["M9", 147.000, 244.000], ["M9", 147.000, 250.000], ["M9", 147.000, 256.000], ["M9", 147.000, 294.000],
    ["M9", 147.000, 300.000], ["M9", 147.000, 306.000], ["M9", 147.000, 344.000], ["M9", 147.000, 350.000],
    ["M9", 147.000, 356.000], ["M9", 147.000, 394.000], ["M9", 147.000, 400.000], ["M9", 147.000, 406.000],
    ["M9", 207.000, 44.000], ["M9", 207.000, 50.000], ["M9", 207.000, 56.000], ["M9", 195.000, 44.000],
    ["M9", 195.000, 50.000], ["M9", 195.000, 56.000], ["M9", 207.000, 94.000], ["M9", 207.000, 100.000],
    ["M9", 207.000, 106.000], ["M9", 195.000, 94.000], ["M9", 195.000, 100.000], ["M9", 195.000, 106.000],
    ["M9", 207.000, 144.000], ["M9", 207.000, 150.000], ["M9", 207.000, 156.000], ["M9", 195.000, 144.000],
    ["M9", 195.000, 150.000], ["M9", 195.000, 156.000], ["M9", 207.000, 194.000], ["M9", 207.000, 200.000],
    ["M9", 207.000, 206.000], ["M9", 195.000, 194.000], ["M9", 195.000, 200.000], ["M9", 195.000, 206.000],
    ["M9", 207.000, 244.000], ["M9", 207.000, 250.000], ["M9", 207.000, 256.000], ["M9", 195.000, 244.000],
    ["M9", 195.000, 250.000], ["M9", 195.000, 256.000], ["M9", 207.000, 294.000], ["M9", 207.000, 300.000],
    ["M9", 207.000, 306.000], ["M9", 195.000, 294.000], ["M9", 195.000, 300.000], ["M9", 195.000, 306.000],
    ["M9", 207.000, 344.000], ["M9", 207.000, 350.000], ["M9", 207.000, 356.000], ["M9", 195.000, 344.000],
    ["M9", 195.000, 350.000], ["M9", 195.000, 356.000], ["M9", 207.000, 394.000], ["M9", 207.000, 400.000],
    ["M9", 207.000, 406.000], ["M9", 195.000, 394.000], ["M9", 195.000, 400.000], ["M9", 195.000, 406.000],
    ["M9", 255.000, 44.000], ["M9", 255.000, 50.000], ["M9", 255.000, 56.000], ["M9", 243.000, 44.000],
    ["M9", 243.000, 50.000], ["M9", 243.000, 56.000], ["M9", 255.000, 94.000], ["M9", 255.000, 100.000],
    ["M9", 255.000, 106.000], ["M9", 243.000, 94.000], ["M9", 243.000, 100.000], ["M9", 243.000, 106.000],
    ["M9", 255.000, 144.000], ["M9", 255.000, 150.000], ["M9", 255.000, 156.000], ["M9", 243.000, 144.000],
    ["M9", 243.000, 150.000], ["M9", 243.000, 156.000], ["M9", 255.000, 194.000], ["M9", 255.000, 200.000],
    ["M9", 255.000, 206.000], ["M9", 243.000, 194.000], ["M9", 243.000, 200.000], ["M9", 243.000, 206.000],
    ["M9", 255.000, 244.000], ["M9", 255.000, 250.000], ["M9", 255.000, 256.000], ["M9", 243.000, 244.000],
    ["M9", 243.000, 250.000], ["M9", 243.000, 256.000], ["M9", 255.000, 294.000], ["M9", 255.000, 300.000],
    ["M9", 255.000, 306.000], ["M9", 243.000, 294.000], ["M9", 243.000, 300.000], ["M9", 243.000, 306.000],
    ["M9", 255.000, 344.000], ["M9", 255.000, 350.000], ["M9", 255.000, 356.000], ["M9", 243.000, 344.000],
    ["M9", 243.000, 350.000], ["M9", 243.000, 356.000], ["M9", 255.000, 394.000], ["M9", 255.000, 400.000],
    ["M9", 255.000, 406.000], ["M9", 243.000, 394.000], ["M9", 243.000, 400.000], ["M9", 243.000, 406.000],
]

# Outline frozen with the RTL: 290.304 x 470.88 um
[[goal]]
figure = "die_area_um2"
max = 136699
