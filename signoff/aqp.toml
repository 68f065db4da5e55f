include = "signoff/aqp.limits.toml"
design = "design.json"

[files]
synth = "build/aqp/synth/aqp.v"
odb = "build/aqp/final/aqp.odb"
gds = "build/aqp/final/aqp.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aqp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqp_shift.sdc"]

# Scan is stitched by the flow, after synthesis; in func scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after synthesis, and scan_en is held at 0 in functional mode"

[[coverage.exclude]]
module = "aqp_lane"
text = ["jump_row_limit <= pair_limit[9] ? 9'd511"]
reason = "the saturation arm needs a pair index above 251, and a frame of at most 270 rows has at most 135 pairs"
