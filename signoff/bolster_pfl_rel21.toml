include = "signoff/bolster_pfl.limits.toml"
name = "bolster_pfl_rel21"
design = "build/rel21/design.json"

[files]
synth = "build/rel21/synth/bolster_pfl.v"
def = "build/rel21/final/bolster_pfl.def"
gds = "build/rel21/final/bolster_pfl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/rel21/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/rel21/src/tb/models/fakeram_32x46.sv"]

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

# RELEASE 2.1 ON THE RELEASE 2.0 DATABASE
# A metal-only change: CONTROL.NEUTRAL_EN with its per-region copies and ID version 3, built from spare cells
# of the release 2.0 layout. The start is release 2.0's final layout as make rebuilds it.
[frozen]
start = "build/final/bolster_pfl.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
# Written by flow/spare_change.tcl (frozen_except.txt of the change); make rel21-except-check stops when they differ.
except = ["spare_ctl_w_flop_1", "spare_sum_w_flop_0", "spare_sum_w_flop_1"]
reason = """\
spare_ctl_w_flop_1, spare_sum_w_flop_0 and spare_sum_w_flop_1: the spare flops that hold CONTROL and its two \
per-region copies leave their tie cells and join the clock leaves of the registers beside them, the control port's \
read data gate and the two columns' resolution gates (clock_tree)."""

# Targets of the change, set before its first sign-off run from its review's estimate of 60 nets routed again,
# at 1.5 times it. A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90
