# RELEASE 2.1 ON SPARES
# The gates and flops that CONTROL.NEUTRAL_EN, its per-region copies and ID version 3 take, as spare kinds.
# scripts/spare_change.py maps each onto the nearest free spare of its kind and writes the edit.

# Logic that the layout already holds, over its ports and registers (reg() is a register's state)
[anchors]
address_0 = "port('ctl_addr[0]')"
address_1 = "port('ctl_addr[1]')"
address_2 = "port('ctl_addr[2]')"
high_address_set = """port('ctl_addr[3]') | port('ctl_addr[4]') | port('ctl_addr[5]') | port('ctl_addr[6]') \
    | port('ctl_addr[7]') | port('ctl_addr[8]') | port('ctl_addr[9]') | port('ctl_addr[10]') | port('ctl_addr[11]') \
    | port('ctl_addr[12]') | port('ctl_addr[13]') | port('ctl_addr[14]') | port('ctl_addr[15]')"""
not_read = """~(reg('control_port.request_sync.q$_DFF_P_') & ~reg('control_port.served$_DFF_P_') \
    & ~reg('reset_tree.rst[9]$_DFF_P_') & ~port('ctl_we'))"""
not_write = """~(reg('control_port.request_sync.q$_DFF_P_') & ~reg('control_port.served$_DFF_P_') \
    & ~reg('reset_tree.rst[9]$_DFF_P_') & port('ctl_we'))"""
read_id = """reg('control_port.request_sync.q$_DFF_P_') & ~reg('control_port.served$_DFF_P_') \
    & ~reg('reset_tree.rst[9]$_DFF_P_') & ~port('ctl_we') & ~(port('ctl_addr[0]') | port('ctl_addr[1]') \
    | port('ctl_addr[2]') | port('ctl_addr[3]') | port('ctl_addr[4]') | port('ctl_addr[5]') | port('ctl_addr[6]') \
    | port('ctl_addr[7]') | port('ctl_addr[8]') | port('ctl_addr[9]') | port('ctl_addr[10]') | port('ctl_addr[11]') \
    | port('ctl_addr[12]') | port('ctl_addr[13]') | port('ctl_addr[14]') | port('ctl_addr[15]'))"""
reset = "reg('reset_tree.rst[9]$_DFF_P_')"
write_data_0 = "port('ctl_wdata[0]')"

# NEW FLOPS
# Each stands for a register of the patched design and takes the clock leaf of a register beside it.
[[flop]]
name = "neutral_enable"
register = "config_regs.neutral_enable*"
D = "gate:control_next"
clock_of = "config_regs.link_pt_min[0]$_DFFE_PP_"
chains = [0, 2, 5]
near = ["config_regs.link_pt_min[0]$_DFFE_PP_", "control_port.ctl_rdata[0]$_DFFE_PP_"]

[[flop]]
name = "neutral_copy_0"
register = "columns[0].column_sum.neutral_enable_copy*"
D = "gate:neutral_enable_out"
clock_of = "columns[0].column_sum.resolution_copy[0]$_DFF_P_"
chains = [0, 2, 5]
near = ["columns[0].column_sum.resolution_copy[0]$_DFF_P_", "columns[0].column_sum.neutral_delay[19]$_DFF_P_"]

[[flop]]
name = "neutral_copy_1"
register = "columns[1].column_sum.neutral_enable_copy*"
D = "gate:neutral_enable_out"
clock_of = "columns[1].column_sum.resolution_copy[0]$_DFF_P_"
chains = [0, 2, 5]
near = ["columns[1].column_sum.resolution_copy[0]$_DFF_P_", "columns[1].column_sum.neutral_delay[19]$_DFF_P_"]

# ADDRESS 0x0007
[[gate]]
name = "address_01"
kind = "nand2"
pins = { A = "anchor:address_0", B = "anchor:address_1" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_", "flop:neutral_enable"]

[[gate]]
name = "address_01_low"
kind = "nor2"
pins = { A = "gate:address_01", B = "anchor:high_address_set" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_", "flop:neutral_enable"]

[[gate]]
name = "address_7_n"
kind = "nand2"
pins = { A = "gate:address_01_low", B = "anchor:address_2" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_", "flop:neutral_enable"]

[[gate]]
name = "write_7"
kind = "nor2"
pins = { A = "gate:address_7_n", B = "anchor:not_write" }
near = ["flop:neutral_enable"]

[[gate]]
name = "read_7"
kind = "nor2"
pins = { A = "gate:address_7_n", B = "anchor:not_read" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_"]

# CONTROL REGISTER
# next = reset | write_7 & wdata[0] | !write_7 & NEUTRAL_EN, in two levels on the flop's inverted output
[[gate]]
name = "control_hold_n"
kind = "aoi21"
pins = { A1 = "gate:write_7", A2 = "anchor:write_data_0", B = "anchor:reset" }
near = ["flop:neutral_enable"]

[[gate]]
name = "control_next"
kind = "oai21"
pins = { A1 = "gate:write_7", A2 = "flop:neutral_enable", B = "gate:control_hold_n" }
near = ["flop:neutral_enable"]

[[gate]]
name = "neutral_enable_out"
kind = "inv_x1"
pins = { A = "flop:neutral_enable" }
near = ["flop:neutral_enable"]

# READ DATA
[[gate]]
name = "read_data_0_n"
kind = "aoi21"
pins = { A1 = "gate:read_7", A2 = "gate:neutral_enable_out", B = "pin:control_port.ctl_rdata[0]$_DFFE_PP_/D" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_"]

[[gate]]
name = "read_data_0"
kind = "inv_x1"
pins = { A = "gate:read_data_0_n" }
near = ["control_port.ctl_rdata[0]$_DFFE_PP_"]

# The version bit is 1 when ID is read: the read case at 0x0000 ORed into bit 8.
[[gate]]
name = "read_data_8_n"
kind = "nor2"
pins = { A = "anchor:read_id", B = "pin:control_port.ctl_rdata[8]$_DFFE_PP_/D" }
near = ["control_port.ctl_rdata[8]$_DFFE_PP_"]

[[gate]]
name = "read_data_8"
kind = "inv_x1"
pins = { A = "gate:read_data_8_n" }
near = ["control_port.ctl_rdata[8]$_DFFE_PP_"]

[[end]]
pin = "control_port.ctl_rdata[0]$_DFFE_PP_/D"
source = "gate:read_data_0"

[[end]]
pin = "control_port.ctl_rdata[8]$_DFFE_PP_/D"
source = "gate:read_data_8"

# NEUTRAL TEST
[[gate]]
name = "copy_0_out"
kind = "inv_x1"
pins = { A = "flop:neutral_copy_0" }
near = ["flop:neutral_copy_0"]

[[gate]]
name = "pass_0"
kind = "mux2"
pins = { A1 = "pin:columns[0].column_sum.neutral_delay[19]$_DFF_P_/D", A2 = "gate:copy_0_out", B1 = "tie_lo", B2 = "tie_lo" }
near = ["columns[0].column_sum.neutral_delay[19]$_DFF_P_"]

[[gate]]
name = "copy_1_out"
kind = "inv_x1"
pins = { A = "flop:neutral_copy_1" }
near = ["flop:neutral_copy_1"]

[[gate]]
name = "pass_1"
kind = "mux2"
pins = { A1 = "pin:columns[1].column_sum.neutral_delay[19]$_DFF_P_/D", A2 = "gate:copy_1_out", B1 = "tie_lo", B2 = "tie_lo" }
near = ["columns[1].column_sum.neutral_delay[19]$_DFF_P_"]

[[end]]
pin = "columns[0].column_sum.neutral_delay[19]$_DFF_P_/D"
source = "gate:pass_0"

[[end]]
pin = "columns[1].column_sum.neutral_delay[19]$_DFF_P_/D"
source = "gate:pass_1"
