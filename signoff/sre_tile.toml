include = "signoff/sre_tile.limits.toml"
design = "designs/sre_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/sre_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_tile.shift.sdc"]

# The top's side of every port takes 0.6 ns of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chain is stitched in the layout"
