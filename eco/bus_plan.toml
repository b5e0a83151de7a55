# RELEASE 2.1
[[bus]]
bus = "spare_ctl_w_flop_1"
sinks = ["control_port.ctl_rdata", "spare_ctl_w_flop_1", "spare_sum_w_flop_0", "spare_sum_w_flop_1"]
stations = 0
reason = """\
CONTROL.NEUTRAL_EN, held in a spare flop of island ctl_w at the register map, goes to the two columns' \
per-region copies in island sum_w by the column sums (55 um south) and to the read data of ctl_rdata[0]. \
It changes only at a CONTROL write or a reset and is used one edge later at the earliest, so the leg takes \
no station and keeps over 600 ps of setup at SS."""
layers = "M2-M7"
repeaters = 1
repeater_reason = """\
One: the spare inverter at the flop that turns its inverted output, which drives the whole net of about \
105 um to three loads."""
