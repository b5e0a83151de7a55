// Single-port track memory of 128 words of 64 bits.
module sram_track (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeram7_128x64 memory (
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
