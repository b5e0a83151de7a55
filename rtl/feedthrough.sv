// Three register stages that carry the feedthrough stream across the slice.
module feedthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [136:0] ft_in,
  output logic [136:0] ft_out
);

  localparam int STAGES = 3;

  logic [STAGES:0]        valid;
  logic [STAGES:0][135:0] data;
  logic [STAGES:1]        take;
  logic [STAGES:1]        stage_clk;

  assign valid[0] = ft_in[136];
  assign data[0] = ft_in[135:0];

  // The valid bits run on the free clock and see the reset directly. The data gates stay shut in reset, so a
  // beat dropped by the reset never reaches the data bits.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : stages
    assign take[stage] = valid[stage-1] && !rst;

    clock_gate gate (
      .clk,
      .enable(take[stage]),
      .scan_en,
      .gated_clk(stage_clk[stage])
    );

    always_ff @(posedge clk)
      valid[stage] <= take[stage];

    always_ff @(posedge stage_clk[stage])
      data[stage] <= data[stage-1];
  end

  assign ft_out = {valid[STAGES], data[STAGES]};

endmodule
