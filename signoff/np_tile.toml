include = "signoff/np_tile.limits.toml"
design = "designs/np_tile.json"

[files]
synth = "build/np_tile/results/1_2_yosys.v"
odb = "build/np_tile/eco/results/6_final.odb"
gds = "build/np_tile/eco/results/6_final.gds"

# Functional mode: scan enable held low
[[mode]]
name = "func"
sdc = ["flow/np_tile/np_tile.sdc"]

# Scan shift at 100 MHz: scan enable held high
[[mode]]
name = "shift"
sdc = ["flow/np_tile/np_tile.sdc"]

# Registered ports: the tile takes 40% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chain is stitched after global placement"

# Power: the sustained back-to-back full tests give the activity
[power]
workload = "test=throughput"

# The load address names an even entry, so its lowest bit is always 0
[[allow]]
what = "unread_input"
names = ["load_addr[0]"]
reason = "loads write an even entry and the next one, so bit 0 of load_addr is always 0 and the register file decodes bits 4 to 1"
