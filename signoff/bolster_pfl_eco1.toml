include = "signoff/bolster_pfl.limits.toml"
name = "bolster_pfl_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/bolster_pfl.v"
def = "build/eco1/final/bolster_pfl.def"
gds = "build/eco1/final/bolster_pfl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco1/src/tb/models/fakeram_32x46.sv"]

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

[[allow]]
what = "unread_input"
names = ["ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the widest register (RADIUS2) has 21 bits, and the register map ignores write data above them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the chip's test controller drives test_mode to every slice; scan shift here needs only scan_en, so no logic of this slice reads it"

# The block keeps two thirds of the specification's 3% of static drop for the chip: at most 2% on each rail
# here (design plan, section Power grid; integration notes, contract C7). The included limits already set
# ir_drop_pct to the specification's 3% and may not be set twice, so the tighter bar is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2

# RELEASE 1.3 ON THE RELEASE 1.2 DATABASE
# The change adds LINK_PT_MIN and its per-region copy, and moves the control read data and the track
# station's valid bits to new logic. The start is release 1.2's final layout, rebuilt by make.
[frozen]
start = "build/final/bolster_pfl.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["control_port._*_", "sequencer._0971_", "sequencer._1008_", "config_regs.link_pt_min*", "sequencer.pt_min_copy*"]
reason = """\
control_port._*_: the gates of the control read multiplexer that the new read case and ID version 2 leave \
without load are removed (placement). sequencer._0971_ and sequencer._1008_: the two gates of the track \
station's valid bits, replaced by the compare with the minimum (placement). config_regs.link_pt_min* and \
sequencer.pt_min_copy*: the 32 new scan flops join leaves of the clock gates of their groups, the control \
port's read data gate and the track station's gate (clock_tree)."""

# Targets of the change, set from its review's estimate before the first run of the change at 1.5 times
# it: about 300 cells added, 90 removed and 480 nets routed again, and no cell of the start moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 135

[[goal]]
figure = "nets_rerouted"
max = 720
