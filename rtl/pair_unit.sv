// Squared distance of one track to one cluster against the link radius.
module pair_unit (
  input  logic        clk,
  input  logic        track_valid,
  input  logic [9:0]  track_eta,
  input  logic [9:0]  track_phi,
  input  logic        cluster_valid,
  input  logic [9:0]  cluster_eta,
  input  logic [9:0]  cluster_phi,
  input  logic [20:0] radius2,
  output logic        link
);

  // Square of a 10-bit magnitude from its folded partial products, which is
  // about half the array of a general multiplier.
  function automatic logic [19:0] square(input logic [9:0] value);
    logic [19:0] total;
    logic [19:0] row;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      row = '0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 10; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  // DIFFERENCES
  logic signed [10:0] eta_difference;
  logic [9:0]  phi_difference;
  logic [9:0]  eta_distance;
  logic [9:0]  phi_distance;

  assign eta_difference = signed'({track_eta[9], track_eta}) - signed'({cluster_eta[9], cluster_eta});
  assign phi_difference = track_phi - cluster_phi;
  assign eta_distance = eta_difference[10] ? 10'(-eta_difference) : eta_difference[9:0];
  assign phi_distance = phi_difference[9] ? 10'(-phi_difference) : phi_difference;

  logic       difference_valid;
  logic [9:0] eta_magnitude;
  logic [9:0] phi_magnitude;

  always_ff @(posedge clk) begin
    difference_valid <= track_valid & cluster_valid;
    eta_magnitude <= eta_distance;
    phi_magnitude <= phi_distance;
  end

  // SQUARES
  logic        distance_valid;
  logic [20:0] distance2;

  always_ff @(posedge clk) begin
    distance_valid <= difference_valid;
    distance2 <= 21'(square(eta_magnitude)) + 21'(square(phi_magnitude));
  end

  // COMPARE
  always_ff @(posedge clk) begin
    link <= distance_valid && distance2 <= radius2;
  end

endmodule
