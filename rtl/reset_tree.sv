// Reset synchronizer and its distribution to the pipeline groups.
module reset_tree #(
  parameter int GROUPS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [GROUPS-1:0] rst
);

  logic released;
  logic shared;

  sync_2ff synchronizer (
    .clk,
    .d(rst_n),
    .q(released)
  );

  // Every group sits behind the same two stages, so all of them enter and leave reset on one edge.
  always_ff @(posedge clk) begin
    shared <= !released;
    rst <= {GROUPS{shared}};
  end

endmodule
