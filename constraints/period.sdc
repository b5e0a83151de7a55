# FUNCTIONAL PERIOD
# The grade sets CLOCK_PERIOD_PS: 1000 ps for the specification's 1.0 GHz, 833 ps for the 1.2 GHz grade.
# Without it the period is the specification's. Any other value stops the constraints.
if {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne ""} {
    set func_period $::env(CLOCK_PERIOD_PS)
} else {
    set func_period 1000
}
if {$func_period != 1000 && $func_period != 833} {
    error "constraints: CLOCK_PERIOD_PS is $func_period, neither 1000 nor 833"
}
