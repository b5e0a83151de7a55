// Behavioural model of the fakeram7_128x64 single-port memory with its registered read.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 128;

  logic [63:0] mem [WORDS];

  // The output is known only after a read edge, and a write or an idle cycle leaves it unknown. An unknown
  // enable, write or address spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)) begin
      for (int word = 0; word < WORDS; word++)
        mem[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
