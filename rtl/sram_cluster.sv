// Single-port cluster memory of 32 words of 46 bits.
module sram_cluster (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  fakeram_32x46 memory (
    .clk,
    .ce_in(rd_en || wr_en),
    .we_in(wr_en),
    .addr_in(wr_en ? wr_addr : rd_addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

  // The macro has a single port, and the schedule must never read and write it in one cycle.
  single_port: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
