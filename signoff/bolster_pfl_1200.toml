# The 1.2 GHz grade of the same layout: func at 0.833 ns. Its design file is design.json with the clock
# at 0.833 ns (make grade-design), so that the bench, gate simulation and power run at that period.
include = ["signoff/bolster_pfl_1200.limits.toml", "signoff/bolster_pfl_common.toml"]
design = "build/grade_1200/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

# The grade's own bars: setup at SS keeps 15 ps on the sign-off's parasitics, so that the grade does not
# stand on the router's noise, and hold at FF keeps 5 ps in both modes.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Power recovery: the logic (all but the SRAMs) draws at least 10% less than release 3.0's 32.8 mW (run r23),
# and leakage stays within release 3.0's 2.09 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 29.5

[[goal]]
figure = "leakage_power_mw"
max = 2.09
