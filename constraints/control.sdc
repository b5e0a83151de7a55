# CONTROL PORT AND RESET
set asynchronous_inputs [get_ports {rst_n ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set asynchronous_outputs [get_ports {ctl_ack ctl_rdata[*]}]

# The hub runs on its own clock and rst_n comes from outside, so these ports get bounds, not budgets.
# The hub sets ctl_we, ctl_addr and ctl_wdata before it raises ctl_req, and the block uses them two
# edges after its synchronizer first samples ctl_req high. They may therefore take up to the delay of
# ctl_req plus two periods. A bound of one functional period (1000 ps, 833 ps in the 1.2 GHz grade) on
# every input keeps a full period of that margin, and rst_n reaches its synchronizer within one cycle.
# ctl_rdata is written one edge before ctl_ack, so with both outputs bounded by one period, clock to
# output included, ctl_rdata has settled at the pins by the edge that raises ctl_ack.
set_max_delay -ignore_clock_latency $func_period -from $asynchronous_inputs
set_max_delay -ignore_clock_latency $func_period -to $asynchronous_outputs

# The synchronizers and the handshake take care of hold, so only the bounds above are kept.
set_false_path -hold -from $asynchronous_inputs
set_false_path -hold -to $asynchronous_outputs
