// Top level of one particle-flow linker slice.
module bolster_pfl
  import bolster_pfl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trk_valid,
  input  logic         trk_first,
  input  logic [7:0]   trk_region,
  input  logic [127:0] trk_data,
  input  logic         clu_valid,
  input  logic         clu_first,
  input  logic [7:0]   clu_region,
  input  logic [91:0]  clu_data,
  input  logic [136:0] ft_in,
  output logic [136:0] ft_out,
  output logic [3:0]   cand_valid,
  output logic [7:0]   cand_region,
  output logic         cand_last,
  output logic [223:0] cand_data,
  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [15:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // TEST
  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic [RESET_GROUPS-1:0] rst;

  reset_tree #(
    .GROUPS (RESET_GROUPS)
  ) reset_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // CONTROL
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        region_accepted;
  logic        align_error;
  logic [20:0] radius2;
  logic [15:0] link_pt_min;
  logic        access_clk;
  logic [15:0] resolution;
  logic        neutral_enable;

  control_port control_port (
    .clk       (clk),
    .rst       (rst[RESET_CONTROL]),
    .scan_en   (scan_en),
    .ctl_req   (ctl_req),
    .ctl_we    (ctl_we),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (ctl_wdata),
    .ctl_ack   (ctl_ack),
    .ctl_rdata (ctl_rdata),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .access_clk(access_clk)
  );

  config_regs config_regs (
    .clk             (clk),
    .rst             (rst[RESET_CONTROL]),
    .access_clk      (access_clk),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .align_error     (align_error),
    .region_accepted (region_accepted),
    .radius2         (radius2),
    .resolution      (resolution),
    .link_pt_min     (link_pt_min),
    .neutral_enable  (neutral_enable)
  );

  // FEEDTHROUGH
  feedthrough feedthrough (
    .clk     (clk),
    .rst     (rst[RESET_FEEDTHROUGH]),
    .scan_en (scan_en),
    .ft_in   (ft_in),
    .ft_out  (ft_out)
  );

  // WRITERS
  logic                  live;
  logic [PHASE_BITS-1:0] phase;
  logic [SLOT_BITS-1:0]  slot;
  logic                  write;

  logic       track_valid;
  logic       track_first;
  logic [7:0] track_tag;
  logic       track_good;
  logic       track_seen;
  logic [7:0] track_frame_tag;

  logic [BANKS-1:0]              track_link_write;
  logic [TRACK_ADDRESS_BITS-1:0] track_link_address;
  logic [2*TRACK_BITS-1:0]       track_link_data;
  logic [BANKS-1:0]              track_assembly_write;
  logic [TRACK_ADDRESS_BITS-1:0] track_assembly_address;
  logic [2*TRACK_BITS-1:0]       track_assembly_data;

  region_writer #(
    .RECORD_BITS  (TRACK_BITS),
    .ADDRESS_BITS (TRACK_ADDRESS_BITS)
  ) track_writer (
    .clk              (clk),
    .rst              (rst[RESET_TRACK_WRITER]),
    .scan_en          (scan_en),
    .in_valid         (trk_valid),
    .in_first         (trk_first),
    .in_region        (trk_region),
    .in_data          (trk_data),
    .beat_valid       (track_valid),
    .beat_first       (track_first),
    .beat_tag         (track_tag),
    .frame_good       (track_good),
    .frame_seen       (track_seen),
    .frame_tag        (track_frame_tag),
    .live             (live),
    .phase            (phase),
    .slot             (slot),
    .write            (write),
    .link_write       (track_link_write),
    .link_address     (track_link_address),
    .link_data        (track_link_data),
    .assembly_write   (track_assembly_write),
    .assembly_address (track_assembly_address),
    .assembly_data    (track_assembly_data)
  );

  logic       cluster_valid;
  logic       cluster_first;
  logic [7:0] cluster_tag;
  logic       cluster_good;
  logic       cluster_seen;
  logic [7:0] cluster_frame_tag;

  logic [BANKS-1:0]                cluster_link_write;
  logic [CLUSTER_ADDRESS_BITS-1:0] cluster_link_address;
  logic [2*CLUSTER_BITS-1:0]       cluster_link_data;
  logic [BANKS-1:0]                cluster_assembly_write;
  logic [CLUSTER_ADDRESS_BITS-1:0] cluster_assembly_address;
  logic [2*CLUSTER_BITS-1:0]       cluster_assembly_data;

  region_writer #(
    .RECORD_BITS  (CLUSTER_BITS),
    .ADDRESS_BITS (CLUSTER_ADDRESS_BITS)
  ) cluster_writer (
    .clk              (clk),
    .rst              (rst[RESET_CLUSTER_WRITER]),
    .scan_en          (scan_en),
    .in_valid         (clu_valid),
    .in_first         (clu_first),
    .in_region        (clu_region),
    .in_data          (clu_data),
    .beat_valid       (cluster_valid),
    .beat_first       (cluster_first),
    .beat_tag         (cluster_tag),
    .frame_good       (cluster_good),
    .frame_seen       (cluster_seen),
    .frame_tag        (cluster_frame_tag),
    .live             (live),
    .phase            (phase),
    .slot             (slot),
    .write            (write),
    .link_write       (cluster_link_write),
    .link_address     (cluster_link_address),
    .link_data        (cluster_link_data),
    .assembly_write   (cluster_assembly_write),
    .assembly_address (cluster_assembly_address),
    .assembly_data    (cluster_assembly_data)
  );

  // SEQUENCER
  logic [BANKS-1:0]                load_read;
  logic [TRACK_ADDRESS_BITS-1:0]   load_track_address;
  logic [CLUSTER_ADDRESS_BITS-1:0] load_cluster_address;
  logic                            load_valid;
  logic [2:0]                      load_beat;
  logic                            load_bank;

  logic                    station_valid;
  logic [2:0]              station_beat;
  track_link_t [LANES-1:0] station_track;

  // Every divider carries the same tokens, and those of the first are used.
  /* verilator lint_off UNUSEDSIGNAL */
  token_t [LINK_COLUMNS-1:0]       share_token;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            hold_load;
  logic [BANKS-1:0]                assembly_read;
  logic [TRACK_ADDRESS_BITS-1:0]   assembly_track_address;
  logic [CLUSTER_ADDRESS_BITS-1:0] assembly_cluster_address;
  logic                            read_valid;
  logic [2:0]                      read_beat;
  logic                            read_bank;
  logic [7:0]                      read_tag;

  logic [BANKS-1:0][LANES-1:0][TRACK_BITS-1:0]   link_track_data;
  logic [BANKS-1:0][LANES-1:0][CLUSTER_BITS-1:0] link_cluster_data;
  logic [BANKS-1:0][LANES-1:0][TRACK_BITS-1:0]   assembly_track_data;
  logic [BANKS-1:0][LANES-1:0][CLUSTER_BITS-1:0] assembly_cluster_data;

  region_sequencer sequencer (
    .clk                      (clk),
    .rst                      (rst[RESET_SEQUENCER]),
    .scan_en                  (scan_en),
    .track_valid              (track_valid),
    .track_first              (track_first),
    .track_tag                (track_tag),
    .track_good               (track_good),
    .track_seen               (track_seen),
    .track_frame_tag          (track_frame_tag),
    .cluster_valid            (cluster_valid),
    .cluster_first            (cluster_first),
    .cluster_tag              (cluster_tag),
    .cluster_good             (cluster_good),
    .cluster_seen             (cluster_seen),
    .cluster_frame_tag        (cluster_frame_tag),
    .live                     (live),
    .phase                    (phase),
    .slot                     (slot),
    .write                    (write),
    .region_accepted          (region_accepted),
    .align_error              (align_error),
    .load_read                (load_read),
    .load_track_address       (load_track_address),
    .load_cluster_address     (load_cluster_address),
    .load_valid               (load_valid),
    .load_beat                (load_beat),
    .load_bank                (load_bank),
    .link_track_data          (link_track_data),
    .link_pt_min              (link_pt_min),
    .station_valid            (station_valid),
    .station_beat             (station_beat),
    .station_track            (station_track),
    .share_valid              (share_token[0].valid),
    .share_last               (share_token[0].last),
    .hold_load                (hold_load),
    .assembly_read            (assembly_read),
    .assembly_track_address   (assembly_track_address),
    .assembly_cluster_address (assembly_cluster_address),
    .read_valid               (read_valid),
    .read_beat                (read_beat),
    .read_bank                (read_bank),
    .read_tag                 (read_tag)
  );

  // MEMORIES
  // Each stream has a link copy and an assembly copy, each in an even and an
  // odd bank for the slot parity, one macro a lane.
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      sram_track track_link (
        .clk     (clk),
        .rd_en   (load_read[bank]),
        .rd_addr (load_track_address),
        .rd_data (link_track_data[bank][lane]),
        .wr_en   (track_link_write[bank]),
        .wr_addr (track_link_address),
        .wr_data (track_link_data[lane*TRACK_BITS +: TRACK_BITS])
      );

      sram_track track_assembly (
        .clk     (clk),
        .rd_en   (assembly_read[bank]),
        .rd_addr (assembly_track_address),
        .rd_data (assembly_track_data[bank][lane]),
        .wr_en   (track_assembly_write[bank]),
        .wr_addr (track_assembly_address),
        .wr_data (track_assembly_data[lane*TRACK_BITS +: TRACK_BITS])
      );

      sram_cluster cluster_link (
        .clk     (clk),
        .rd_en   (load_read[bank]),
        .rd_addr (load_cluster_address),
        .rd_data (link_cluster_data[bank][lane]),
        .wr_en   (cluster_link_write[bank]),
        .wr_addr (cluster_link_address),
        .wr_data (cluster_link_data[lane*CLUSTER_BITS +: CLUSTER_BITS])
      );

      sram_cluster cluster_assembly (
        .clk     (clk),
        .rd_en   (assembly_read[bank]),
        .rd_addr (assembly_cluster_address),
        .rd_data (assembly_cluster_data[bank][lane]),
        .wr_en   (cluster_assembly_write[bank]),
        .wr_addr (cluster_assembly_address),
        .wr_data (cluster_assembly_data[lane*CLUSTER_BITS +: CLUSTER_BITS])
      );
    end
  end

  // CLUSTER STAGING
  cluster_position_t [LINK_COLUMNS-1:0]       column;
  logic [20:0]                                radius_broadcast;
  logic                                       pair_enable;
  logic                                       pt_load;
  logic                                       link_delay_enable;
  token_t                                     column_token;
  logic [LINK_COLUMNS-1:0]                    column_cluster_valid;
  logic [LINK_COLUMNS-1:0][15:0]              column_energy;

  cluster_stage cluster_stage (
    .clk               (clk),
    .rst               (rst[RESET_STAGING]),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_beat         (load_beat),
    .load_bank         (load_bank),
    .read_data         (link_cluster_data),
    .radius2           (radius2),
    .column            (column),
    .radius_broadcast  (radius_broadcast),
    .pair_enable       (pair_enable),
    .pt_load           (pt_load),
    .link_delay_enable (link_delay_enable),
    .column_token      (column_token),
    .cluster_valid     (column_cluster_valid),
    .cluster_energy    (column_energy)
  );

  // TRACK TILES
  logic [TRACKS-1:0][LINK_COLUMNS-1:0]       tile_link;
  logic [TRACKS-1:0][LINK_COLUMNS-1:0][15:0] tile_linked_pt;
  logic [TRACKS-1:0][19:0]                   tile_result;
  logic [LINK_COLUMNS-1:0][15:0]             share;

  for (genvar index = 0; index < TRACKS; index++) begin : tiles
    track_tile #(
      .INDEX (index)
    ) tile (
      .clk               (clk),
      .rst               (rst[RESET_TILES]),
      .scan_en           (scan_en),
      .station_valid     (station_valid),
      .station_beat      (station_beat),
      .station_track     (station_track[index % LANES]),
      .column            (column),
      .radius2           (radius_broadcast),
      .pair_enable       (pair_enable),
      .pt_load           (pt_load),
      .link_delay_enable (link_delay_enable),
      .link              (tile_link[index]),
      .linked_pt         (tile_linked_pt[index]),
      .share             (share),
      .share_valid       (share_token[0].valid),
      .share_first       (share_token[0].first),
      .hold_load         (hold_load),
      .result            (tile_result[index])
    );
  end

  // COLUMN SUMS AND DIVIDERS
  neutral_result_t [LANES-1:0] neutral;
  logic [2:0]                  neutral_beat;

  for (genvar c = 0; c < LINK_COLUMNS; c++) begin : columns
    logic [TRACKS-1:0]       link;
    logic [TRACKS-1:0][15:0] linked_pt;
    token_t                  sum_token;
    logic [19:0]             sum;
    logic [15:0]             energy;

    for (genvar index = 0; index < TRACKS; index++) begin : gather
      assign link[index] = tile_link[index][c];
      assign linked_pt[index] = tile_linked_pt[index][c];
    end

    column_sum column_sum (
      .clk            (clk),
      .rst            (rst[RESET_SUMS]),
      .scan_en        (scan_en),
      .column_token   (column_token),
      .cluster_valid  (column_cluster_valid[c]),
      .cluster_energy (column_energy[c]),
      .link           (link),
      .linked_pt      (linked_pt),
      .resolution     (resolution),
      .neutral_enable (neutral_enable),
      .sum_token      (sum_token),
      .sum            (sum),
      .energy         (energy),
      .neutral_beat   (neutral_beat),
      .neutral        (neutral[c*LANES_PER_COLUMN +: LANES_PER_COLUMN])
    );

    share_divider divider (
      .clk         (clk),
      .rst         (rst[RESET_DIVIDERS]),
      .scan_en     (scan_en),
      .sum_token   (sum_token),
      .sum         (sum),
      .energy      (energy),
      .share_token (share_token[c]),
      .share       (share[c])
    );
  end

  // CANDIDATE ASSEMBLY
  candidate_assembly assembly (
    .clk          (clk),
    .rst          (rst[RESET_ASSEMBLY]),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .read_bank    (read_bank),
    .read_tag     (read_tag),
    .track_data   (assembly_track_data),
    .cluster_data (assembly_cluster_data),
    .result       (tile_result),
    .neutral      (neutral),
    .neutral_beat (neutral_beat),
    .cand_valid   (cand_valid),
    .cand_region  (cand_region),
    .cand_last    (cand_last),
    .cand_data    (cand_data)
  );

endmodule
