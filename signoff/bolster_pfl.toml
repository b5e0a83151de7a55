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
