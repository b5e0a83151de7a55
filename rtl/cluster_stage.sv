// Staging of the cluster link reads and their broadcast to the track tiles.
module cluster_stage
  import bolster_pfl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // link load
  input  logic       load_valid,
  input  logic [2:0] load_beat,
  input  logic       load_bank,
  input  logic [BANKS-1:0][LANES-1:0][CLUSTER_BITS-1:0] read_data,

  // configuration
  input  logic [20:0] radius2,

  // tiles
  output cluster_position_t [LINK_COLUMNS-1:0] column,
  output logic [20:0] radius_broadcast,
  output logic        pair_enable,
  output logic        pt_load,
  output logic        link_delay_enable,

  // column sums
  output token_t column_token,
  output logic [LINK_COLUMNS-1:0]       cluster_valid,
  output logic [LINK_COLUMNS-1:0][15:0] cluster_energy
);

  localparam int LAST_GROUP = COLUMN_GROUPS - 1;

  // STAGING
  cluster_link_t [LANES-1:0] incoming;
  cluster_link_t [LANES-1:0] staged [BEATS];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    /* verilator lint_off UNUSEDSIGNAL */
    cluster_record_t record;
    /* verilator lint_on UNUSEDSIGNAL */

    assign record = cluster_record_t'(read_data[load_bank][lane]);
    assign incoming[lane] = '{valid: record.valid, energy: record.energy, eta: record.eta, phi: record.phi};
  end

  for (genvar beat = 0; beat < BEATS; beat++) begin : entries
    logic entry_clk;
    cluster_link_t [LANES-1:0] entry;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    ((load_valid && load_beat == 3'(beat)) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign staged[beat] = entry;
  end

  // COLUMN GROUPS
  // The link phase starts once the last beat is staged, on the edge where
  // the tiles load their front registers.
  logic                  group_active;
  logic [GROUP_BITS-1:0] group;
  logic                  link_start;

  assign link_start = load_valid && load_beat == 3'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_active <= 1'b0;
    end else if (link_start) begin
      group_active <= 1'b1;
    end else if (group == GROUP_BITS'(LAST_GROUP)) begin
      group_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_start) begin
      group <= '0;
    end else if (group_active) begin
      group <= group + 1'b1;
    end
  end

  // BROADCAST
  cluster_link_t [LINK_COLUMNS-1:0] selected;
  cluster_link_t [LINK_COLUMNS-1:0] broadcast;
  logic broadcast_clk;

  for (genvar c = 0; c < LINK_COLUMNS; c++) begin : columns
    logic [3:0] index;

    assign index = 4'(group) * 4'(LINK_COLUMNS) + 4'(c);
    assign selected[c] = staged[index[3:1]][index[0]];
    assign column[c] = '{valid: broadcast[c].valid, eta: broadcast[c].eta, phi: broadcast[c].phi};
    assign cluster_valid[c] = broadcast[c].valid;
    assign cluster_energy[c] = broadcast[c].energy;
  end

  clock_gate broadcast_gate (
    .clk       (clk),
    .enable    (group_active || rst),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast <= selected;
  end

  // TOKENS
  token_t pair_token [1:3];
  logic [3:0] link_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_token <= '0;
      pair_token <= '{default: '0};
    end else begin
      column_token <= '{valid: group_active, first: group_active && group == '0, last: group_active && group == GROUP_BITS'(LAST_GROUP)};
      pair_token[1] <= column_token;
      pair_token[2] <= pair_token[1];
      pair_token[3] <= pair_token[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_busy <= '0;
    end else if (pair_token[3].valid) begin
      link_busy <= 4'(LINK_DELAY - 1);
    end else if (link_busy != '0) begin
      link_busy <= link_busy - 1'b1;
    end
  end

  assign pair_enable = column_token.valid || pair_token[1].valid || pair_token[2].valid;
  assign pt_load = pair_token[2].valid && pair_token[2].first;
  assign link_delay_enable = pair_token[3].valid || link_busy != '0;

  // RADIUS
  // The radius is copied as column group 0 reaches the pair units and then
  // registered once more to drive the broadcast, so every pair of a region
  // sees one value.
  logic        radius_copy_clk;
  logic        radius_broadcast_clk;
  logic [20:0] radius_copy;

  clock_gate radius_copy_gate (
    .clk       (clk),
    .enable    ((column_token.valid && column_token.first) || rst),
    .scan_en   (scan_en),
    .gated_clk (radius_copy_clk)
  );

  always_ff @(posedge radius_copy_clk) begin
    radius_copy <= radius2;
  end

  clock_gate radius_broadcast_gate (
    .clk       (clk),
    .enable    ((pair_token[1].valid && pair_token[1].first) || rst),
    .scan_en   (scan_en),
    .gated_clk (radius_broadcast_clk)
  );

  always_ff @(posedge radius_broadcast_clk) begin
    radius_broadcast <= radius_copy;
  end

endmodule
