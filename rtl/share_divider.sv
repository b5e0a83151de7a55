// Pipelined share of one cluster column, energy * 256 / sum, two quotient bits a stage.
module share_divider
  import bolster_pfl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  token_t      sum_token,
  input  logic [19:0] sum,
  input  logic [15:0] energy,

  output token_t      share_token,
  output logic [15:0] share
);

  // One restoring step: shift in a dividend bit and subtract when it fits.
  function automatic logic [20:0] divide_step(input logic [19:0] remainder, input logic dividend_bit,
                                              input logic [19:0] divisor);
    logic [20:0] trial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    trial = {remainder, dividend_bit};
    difference = {1'b0, trial} - {2'b00, divisor};
    if (difference[21]) begin
      return {1'b0, trial[19:0]};
    end
    return {1'b1, difference[19:0]};
  endfunction

  // TOKENS
  token_t token [1:DIVIDER_STAGES+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= '{default: '0};
    end else begin
      token[1] <= sum_token;
      for (int stage = 2; stage <= DIVIDER_STAGES + 1; stage++) begin
        token[stage] <= token[stage - 1];
      end
    end
  end

  logic active;

  always_comb begin
    active = sum_token.valid;
    for (int stage = 1; stage <= DIVIDER_STAGES; stage++) begin
      active = active | token[stage].valid;
    end
  end

  logic divider_clk;

  clock_gate divider_gate (
    .clk       (clk),
    .enable    (active || rst),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  // STAGES
  // The dividend is energy * 256. A quotient above 16 bits shows as a first
  // remainder that is not below the divisor, and the share then saturates.
  logic [DIVIDER_STAGES:0][19:0] remainder;
  logic [DIVIDER_STAGES:0][19:0] divisor;
  logic [DIVIDER_STAGES:0][15:0] dividend;
  logic [DIVIDER_STAGES:0][15:0] quotient;
  logic [DIVIDER_STAGES:0]       zero;
  logic [DIVIDER_STAGES:0]       saturate;

  assign remainder[0] = 20'(energy[15:8]);
  assign divisor[0] = sum;
  assign dividend[0] = {energy[7:0], 8'd0};
  assign quotient[0] = '0;
  assign zero[0] = sum == '0;
  assign saturate[0] = 20'(energy[15:8]) >= sum;

  for (genvar stage = 1; stage <= DIVIDER_STAGES; stage++) begin : stages
    logic [20:0] high_step;
    logic [20:0] low_step;

    assign high_step = divide_step(remainder[stage-1], dividend[stage-1][15], divisor[stage-1]);
    assign low_step = divide_step(high_step[19:0], dividend[stage-1][14], divisor[stage-1]);

    always_ff @(posedge divider_clk) begin
      remainder[stage] <= low_step[19:0];
      divisor[stage] <= divisor[stage-1];
      dividend[stage] <= {dividend[stage-1][13:0], 2'b00};
      quotient[stage] <= {quotient[stage-1][13:0], high_step[20], low_step[20]};
      zero[stage] <= zero[stage-1];
      saturate[stage] <= saturate[stage-1];
    end
  end

  // FAN-BACK
  always_ff @(posedge divider_clk) begin
    if (zero[DIVIDER_STAGES]) begin
      share <= '0;
    end else if (saturate[DIVIDER_STAGES]) begin
      share <= '1;
    end else begin
      share <= quotient[DIVIDER_STAGES];
    end
  end

  assign share_token = token[DIVIDER_STAGES + 1];

endmodule
