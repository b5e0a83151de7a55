# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TRACK AND CLUSTER INPUTS
set_input_delay {*}$outside -max 400 [get_ports {trk_valid trk_first trk_region[*] trk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {trk_valid trk_first trk_region[*] trk_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports {clu_valid clu_first clu_region[*] clu_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {clu_valid clu_first clu_region[*] clu_data[*]}]

# CANDIDATE OUTPUTS
set_output_delay {*}$outside -max 450 [get_ports {cand_valid[*] cand_region[*] cand_last cand_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cand_valid[*] cand_region[*] cand_last cand_data[*]}]

# FEEDTHROUGH
set_input_delay {*}$outside -max 400 [get_ports {ft_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {ft_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ft_out[*]}]
