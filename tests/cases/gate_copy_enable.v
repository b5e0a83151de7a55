module gate_copy_enable(clk, scan_en, enable, other, q0, q1);
 input clk;
 input scan_en;
 input enable;
 input other;
 output q0;
 output q1;
 wire buffered;
 wire \unit.gate.gate_cell_clk ;
 wire \unit.gate.gate_cell_copy1_clk ;

 BUFx2_ASAP7_75t_R buffer (.A(other),
    .Y(buffered));
 ICGx4_ASAP7_75t_L \unit.gate.gate_cell  (.ENA(enable),
    .GCLK(\unit.gate.gate_cell_clk ),
    .SE(scan_en),
    .CLK(clk));
 ICGx4_ASAP7_75t_L \unit.gate.gate_cell_copy1  (.ENA(buffered),
    .GCLK(\unit.gate.gate_cell_copy1_clk ),
    .SE(scan_en),
    .CLK(clk));
 DFFHQNx1_ASAP7_75t_R first (.CLK(\unit.gate.gate_cell_clk ),
    .D(enable),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R second (.CLK(\unit.gate.gate_cell_copy1_clk ),
    .D(enable),
    .QN(q1));
endmodule
