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

[[crossing]]
scheme = "synchroniser"
from = ["ctl_req"]
reason = "the hub's request comes from its own clock"

[[crossing]]
scheme = "qualified"
from = ["ctl_we", "ctl_addr", "ctl_wdata"]
reason = "held stable by the four-phase protocol while the synchronized request is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Scan shift runs at 10 ns, and the neighbours' budgets carry over unchanged in ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
