# SCAN CHAINS
# The tester gets 40% of the period at either end of a chain.
set_input_delay {*}$outside -max [expr {0.4 * $clock_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
