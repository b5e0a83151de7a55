source [file join [file dirname [info script]] period.sdc]
set clock_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift at 100 MHz, with every scan flop taking its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on for as long as the chains shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] control.sdc]
source [file join [file dirname [info script]] scan.sdc]
