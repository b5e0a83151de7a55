set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(_7_.Y)" {1e+08 0.5}
set "::so::activity(banks\[0\].lanes\[0\].track_link.memory.ce_in)" {1e+06 0.25}
set "::so::activity(banks\[0\].lanes\[0\].track_link.memory.clk)" {2e+09 0.5}
set "::so::activity(banks\[0\].lanes\[0\].track_link.memory.we_in)" {500000 0.1}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(clkbuf_leaf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(reset_tree.synchronizer.meta\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(reset_tree.synchronizer.meta\$_DFF_P_.D)" {0 0}
set "::so::activity(reset_tree.synchronizer.meta\$_DFF_P_.QN)" {0 1}
set "::so::activity(tiles\[0\].tile._1_.Y)" {2e+09 0.5}
set "::so::activity(tiles\[0\].tile._2_.Y)" {2e+09 0.25}
set "::so::activity(tiles\[0\].tile.accumulator\[0\]\$_DFF_P_.CLK)" {2.5e+08 0.0625}
set "::so::activity(tiles\[0\].tile.accumulator\[0\]\$_DFF_P_.D)" {1e+07 0.4}
set "::so::activity(tiles\[0\].tile.accumulator\[0\]\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(tiles\[0\].tile.pt_gate.gate_cell.CLK)" {2e+09 0.5}
set "::so::activity(tiles\[0\].tile.pt_gate.gate_cell.ENA)" {2.5e+08 0.125}
set "::so::activity(tiles\[0\].tile.pt_gate.gate_cell.GCLK)" {2.5e+08 0.0625}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
