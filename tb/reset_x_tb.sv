// Checks that every control output is known and low once reset acts on a design that starts unknown.
module reset_x_tb;

  localparam int RESET_EDGES = 8;  // rst_n sampled low at edges 1 to 8
  localparam int RESET_ACTS = 5;   // first edge in reset, 4 after the first low sample
  localparam int RUN_EDGES = 96;   // past the release and the region latency

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         trk_valid = 1'b0;
  logic         trk_first = 1'b0;
  logic [7:0]   trk_region = '0;
  logic [127:0] trk_data = '0;
  logic         clu_valid = 1'b0;
  logic         clu_first = 1'b0;
  logic [7:0]   clu_region = '0;
  logic [91:0]  clu_data = '0;
  logic [136:0] ft_in = '0;
  logic [136:0] ft_out;
  logic [3:0]   cand_valid;
  logic [7:0]   cand_region;
  logic         cand_last;
  logic [223:0] cand_data;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [15:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bolster_pfl dut (
    .clk,
    .rst_n,
    .trk_valid,
    .trk_first,
    .trk_region,
    .trk_data,
    .clu_valid,
    .clu_first,
    .clu_region,
    .clu_data,
    .ft_in,
    .ft_out,
    .cand_valid,
    .cand_region,
    .cand_last,
    .cand_data,
    .ctl_req,
    .ctl_we,
    .ctl_addr,
    .ctl_wdata,
    .ctl_ack,
    .ctl_rdata,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  always #0.5 clk = ~clk;

  int edge_count = 0;
  int failures = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // CHECK
  // Outputs are read between edges, once the edge that starts the reset has passed.
  always @(negedge clk) begin
    if (edge_count >= RESET_ACTS) begin
      if (ctl_ack !== 1'b0 || ctl_rdata !== '0 || cand_valid !== '0 || cand_last !== 1'b0 || cand_region !== '0
          || ft_out[136] !== 1'b0) begin
        failures++;
        $error("after edge %0d: ctl_ack %b ctl_rdata %h cand_valid %b cand_last %b cand_region %h ft_out[136] %b",
               edge_count, ctl_ack, ctl_rdata, cand_valid, cand_last, cand_region, ft_out[136]);
      end
    end
  end

  // RESET AND RELEASE
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    repeat (RUN_EDGES - RESET_EDGES) @(posedge clk);
    #0.25;
    if (failures == 0)
      $display("RESET X PASS: control outputs known and low from edge %0d to %0d", RESET_ACTS, RUN_EDGES);
    else
      $display("RESET X FAIL: %0d cycles with an unknown or high control output", failures);
    $finish;
  end

endmodule
