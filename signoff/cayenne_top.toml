include = "signoff/cayenne_top.limits.toml"
design = "designs/cayenne_top.json"
patience = 4

[files]
synth = "build/cayenne_top/1_synth.v"
odb = "build/cayenne_top/final.odb"
gds = "build/cayenne_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cayenne_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cayenne_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/cayenne_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/cayenne_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "cayenne_tile"
lef = "build/views/cayenne_tile.lef"
gds = "build/cayenne_tile/final.gds"
lib = { slow = "build/views/cayenne_tile_SS.lib", typical = "build/views/cayenne_tile_TT.lib", fast = "build/views/cayenne_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Port budgets in the modes the locked limits leave open: scan ports are quiet
# outside shift, and the agent ports keep their functional budgets in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["stop*_inj_*"]
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["stop*_ej_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
