include = "signoff/cayenne_tile.limits.toml"
design = "designs/cayenne_tile.json"

[files]
synth = "build/cayenne_tile/1_synth.v"
odb = "build/cayenne_tile/final.odb"
gds = "build/cayenne_tile/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cayenne_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cayenne_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/cayenne_tile.sdc"]

# Port budgets, derived in doc/tile_budgets.rst from the top floorplan
[[timing.port]]
name = "*"
input_ns = [0.1, 0.1]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 0.56]

[[timing.port]]
name = "inj_*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
load_ff = 10

[[timing.port]]
name = "ej_*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
load_ff = 10

[[timing.port]]
name = "rb_*"
input_ns = [0.1, 0.25]
output_ns = [-0.015, 0.22]
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "stop_id*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

# The tile alone on an open ring, where its credit field can be watched
[[extra_bench]]
top = "cayenne_tile_tb"
files = ["tb/cayenne_tile_tb.sv"]
plusargs = ["+stop=0 +seed=1", "+stop=3 +seed=4", "+stop=5 +seed=6", "+stop=6 +seed=7",
            "+test=flood +stop=4 +seed=5", "+test=flood +stop=7 +seed=7",
            "+test=eject +stop=1 +seed=4", "+test=eject +stop=4 +seed=7"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch at the end of every scan chain, transparent on the low phase so the chain hands its last bit over half a cycle later"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[15]", "cfg_rdata[7]"]
reason = "readback pads the 7-bit size and outstanding fields to bytes with a zero bit"

[[allow]]
what = "unread_input"
names = ["rb_rdata[264]", "rb_rdata[268]", "rb_rdata[269]", "rb_rdata[270]", "rb_rdata[271]"]
reason = "the stored header's valid, destination and class bits are known from the list the entry was read from, so only its source and tag are used"
