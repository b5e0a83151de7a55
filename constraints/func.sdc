set clock_period 1000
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
