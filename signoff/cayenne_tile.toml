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

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
