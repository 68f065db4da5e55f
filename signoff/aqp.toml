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
