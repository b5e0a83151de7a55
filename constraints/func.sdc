# The functional period in ps, from CLOCK_PERIOD_PS: 1000 for the specification's 1.0 GHz (the default)
# and 833 for the 1.2 GHz grade. Every other constraint is the same at both grades.
source [file join [file dirname [info script]] period.sdc]
set clock_period $func_period
source [file join [file dirname [info script]] clocks.sdc]

# Functional mode holds both test inputs low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] control.sdc]
source [file join [file dirname [info script]] scan.sdc]

# With scan_en low the chains carry no data, so the chain ends need not sit at the mean clock arrival.
set_false_path -from [get_ports {scan_in[*]}]
# No neighbour reads scan_out outside scan shift.
set_false_path -to [get_ports {scan_out[*]}]
