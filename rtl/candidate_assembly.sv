// Reads the assembly copies, multiplies pT by the share sum and drives the candidate port.
module candidate_assembly
  import bolster_pfl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // read schedule
  input  logic       read_valid,
  input  logic [2:0] read_beat,
  input  logic       read_bank,
  input  logic [7:0] read_tag,

  // assembly copies
  input  logic [BANKS-1:0][LANES-1:0][TRACK_BITS-1:0]   track_data,
  input  logic [BANKS-1:0][LANES-1:0][CLUSTER_BITS-1:0] cluster_data,

  // tiles and column sums
  input  logic [TRACKS-1:0][19:0] result,
  input  neutral_result_t [LANES-1:0] neutral,
  output logic [2:0] neutral_beat,

  // candidate port
  output logic [3:0]   cand_valid,
  output logic [7:0]   cand_region,
  output logic         cand_last,
  output logic [223:0] cand_data
);

  typedef struct packed {
    logic [2:0] beat;
    logic [7:0] tag;
  } beat_token_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [9:0]  z0;
  } track_fields_t;

  typedef struct packed {
    logic [9:0] eta;
    logic [9:0] phi;
    logic [8:0] shape;
  } cluster_fields_t;

  // TOKENS
  logic select_valid;
  logic data_valid;
  logic product_valid;
  logic output_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      output_active <= 1'b0;
    end else begin
      select_valid <= read_valid;
      data_valid <= select_valid;
      product_valid <= data_valid;
      output_active <= product_valid;
    end
  end

  logic pipeline_clk;

  clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (read_valid || select_valid || data_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  beat_token_t select_token;
  logic        select_bank;
  beat_token_t data_token;
  beat_token_t product_token;

  always_ff @(posedge pipeline_clk) begin
    select_token <= '{beat: read_beat, tag: read_tag};
    select_bank <= read_bank;
    data_token <= select_token;
    product_token <= data_token;
  end

  assign neutral_beat = product_token.beat;

  // SHARE SUM SELECT
  // The hold registers change one slot after the assembly starts, so the
  // share sums are taken on the read edge and wait one stage for the data.
  logic [LANES-1:0][19:0] selected_result;
  logic [LANES-1:0][19:0] data_result;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected_result[lane] <= result[2 * read_beat + lane];
    end
    data_result <= selected_result;
  end

  // READ DATA
  track_fields_t   [LANES-1:0] data_track;
  cluster_fields_t [LANES-1:0] data_cluster;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      track_record_t   track;
      cluster_record_t cluster;
      /* verilator lint_on UNUSEDSIGNAL */
      track = track_record_t'(track_data[select_bank][lane]);
      cluster = cluster_record_t'(cluster_data[select_bank][lane]);
      data_track[lane] <= '{valid: track.valid, pt: track.pt, eta: track.eta, phi: track.phi, z0: track.z0};
      data_cluster[lane] <= '{eta: cluster.eta, phi: cluster.phi, shape: cluster.shape};
    end
  end

  // PRODUCTS
  // pT times the share sum, split at bit 10 of the sum into two products
  // that are added in the output stage.
  track_fields_t   [LANES-1:0] product_track;
  cluster_fields_t [LANES-1:0] product_cluster;
  logic [LANES-1:0][25:0] product_low;
  logic [LANES-1:0][25:0] product_high;

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane] <= 26'(data_track[lane].pt) * 26'(data_result[lane][9:0]);
      product_high[lane] <= 26'(data_track[lane].pt) * 26'(data_result[lane][19:10]);
    end
    product_track <= data_track;
    product_cluster <= data_cluster;
  end

  // FORMAT
  logic [3:0]   format_valid;
  logic [223:0] format_data;

  always_comb begin
    format_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [35:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [17:0] calo_energy;
      charged_record_t charged;
      neutral_record_t neutral_record;

      product = 36'(product_low[lane]) + {product_high[lane], 10'd0};
      calo_energy = (product[35:26] != '0) ? '1 : product[25:8];
      charged = '{pt: product_track[lane].pt, eta: product_track[lane].eta, phi: product_track[lane].phi,
                  z0: product_track[lane].z0, calo_energy: calo_energy};
      neutral_record = '{energy: neutral[lane].energy, eta: product_cluster[lane].eta,
                         phi: product_cluster[lane].phi, shape: product_cluster[lane].shape,
                         link_count: neutral[lane].count};

      format_valid[lane] = product_track[lane].valid;
      format_valid[LANES + lane] = neutral[lane].pass;
      format_data[lane * CHARGED_BITS +: CHARGED_BITS] = product_track[lane].valid ? charged : '0;
      format_data[LANES * CHARGED_BITS + lane * NEUTRAL_BITS +: NEUTRAL_BITS] = neutral[lane].pass ? neutral_record : '0;
    end
  end

  // OUTPUT
  // The output clears on the edge after a region's last beat.
  logic output_clk;

  clock_gate output_gate (
    .clk       (clk),
    .enable    (product_valid || output_active || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst || !product_valid) begin
      cand_valid <= '0;
      cand_region <= '0;
      cand_last <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_valid <= format_valid;
      cand_region <= product_token.tag;
      cand_last <= product_token.beat == 3'(BEATS - 1);
      cand_data <= format_data;
    end
  end

endmodule
