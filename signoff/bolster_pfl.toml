# The specification's grade: func at 1.0 GHz.
include = ["signoff/bolster_pfl.limits.toml", "signoff/bolster_pfl_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

# Hold at FF keeps 5 ps in both modes, as at the 1.2 GHz grade.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Power recovery: the logic (all but the SRAMs) draws at least 10% less than release 3.0's 27.2 mW (run r23),
# and leakage stays within release 3.0's 2.09 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 24.5

[[goal]]
figure = "leakage_power_mw"
max = 2.09
