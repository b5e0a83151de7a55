// One track of the link grid: its registers, pair units, link delay and share accumulator.
module track_tile
  import bolster_pfl_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // link load
  input  logic        station_valid,
  input  logic [2:0]  station_beat,
  input  track_link_t station_track,

  // cluster broadcast
  input  cluster_position_t [LINK_COLUMNS-1:0] column,
  input  logic [20:0] radius2,
  input  logic        pair_enable,
  input  logic        pt_load,
  input  logic        link_delay_enable,

  // column sums
  output logic [LINK_COLUMNS-1:0]       link,
  output logic [LINK_COLUMNS-1:0][15:0] linked_pt,

  // shares
  input  logic [LINK_COLUMNS-1:0][15:0] share,
  input  logic        share_valid,
  input  logic        share_first,
  input  logic        hold_load,
  output logic [19:0] result
);

  localparam int BEAT = INDEX / 2;

  // TRACK REGISTERS
  // The last beat arrives on the edge that starts the link phase, so its
  // tiles load the front register straight from the station.
  logic        front_load;
  logic        front_clk;
  track_link_t front_source;
  track_link_t front;

  assign front_load = station_valid && station_beat == 3'(BEATS - 1);

  if (BEAT == BEATS - 1) begin : direct
    assign front_source = station_track;
  end else begin : staged
    logic        back_clk;
    track_link_t back;

    clock_gate back_gate (
      .clk       (clk),
      .enable    ((station_valid && station_beat == 3'(BEAT)) || rst),
      .scan_en   (scan_en),
      .gated_clk (back_clk)
    );

    always_ff @(posedge back_clk) begin
      back <= station_track;
    end

    assign front_source = back;
  end

  clock_gate front_gate (
    .clk       (clk),
    .enable    (front_load || rst),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= front_source;
  end

  // PT COPY
  // The column sums mask pT three cycles after the front register is
  // compared, so a copy holds it while the next region loads the front.
  logic        pt_clk;
  logic [15:0] pt_copy;

  clock_gate pt_gate (
    .clk       (clk),
    .enable    (pt_load || rst),
    .scan_en   (scan_en),
    .gated_clk (pt_clk)
  );

  always_ff @(posedge pt_clk) begin
    pt_copy <= front.pt;
  end

  // PAIR UNITS
  logic pair_clk;

  clock_gate pair_gate (
    .clk       (clk),
    .enable    (pair_enable || rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  for (genvar c = 0; c < LINK_COLUMNS; c++) begin : pairs
    pair_unit pair (
      .clk           (pair_clk),
      .track_valid   (front.valid),
      .track_eta     (front.eta),
      .track_phi     (front.phi),
      .cluster_valid (column[c].valid),
      .cluster_eta   (column[c].eta),
      .cluster_phi   (column[c].phi),
      .radius2       (radius2),
      .link          (link[c])
    );

    assign linked_pt[c] = link[c] ? pt_copy : 16'd0;
  end

  // LINK DELAY
  logic link_delay_clk;
  logic [LINK_DELAY-1:0][LINK_COLUMNS-1:0] link_delay;

  clock_gate link_delay_gate (
    .clk       (clk),
    .enable    (link_delay_enable || rst),
    .scan_en   (scan_en),
    .gated_clk (link_delay_clk)
  );

  always_ff @(posedge link_delay_clk) begin
    link_delay <= {link_delay[LINK_DELAY-2:0], link};
  end

  // ACCUMULATOR
  logic        accumulator_clk;
  logic [19:0] accumulator;
  logic [19:0] accumulator_next;

  always_comb begin
    accumulator_next = share_first ? 20'd0 : accumulator;
    for (int c = 0; c < LINK_COLUMNS; c++) begin
      accumulator_next = accumulator_next + 20'(share[c] & {16{link_delay[LINK_DELAY-1][c]}});
    end
  end

  clock_gate accumulator_gate (
    .clk       (clk),
    .enable    (share_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  // RESULT HOLD
  logic hold_clk;

  clock_gate hold_gate (
    .clk       (clk),
    .enable    (hold_load || rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    result <= accumulator;
  end

endmodule
