include = "signoff/bolster_pfl.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bolster_pfl.v"
def = "build/final/bolster_pfl.def"
gds = "build/final/bolster_pfl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]
