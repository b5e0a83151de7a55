// Slot grid, region acceptance and the fixed schedule of link loads and assembly reads.
module region_sequencer
  import bolster_pfl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // track stream
  input  logic       track_valid,
  input  logic       track_first,
  input  logic [7:0] track_tag,
  input  logic       track_good,
  input  logic       track_seen,
  input  logic [7:0] track_frame_tag,

  // cluster stream
  input  logic       cluster_valid,
  input  logic       cluster_first,
  input  logic [7:0] cluster_tag,
  input  logic       cluster_good,
  input  logic       cluster_seen,
  input  logic [7:0] cluster_frame_tag,

  // slot grid
  output logic                  live,
  output logic [PHASE_BITS-1:0] phase,
  output logic [SLOT_BITS-1:0]  slot,
  output logic                  write,

  // status
  output logic region_accepted,
  output logic align_error,

  // link load
  output logic [BANKS-1:0]                load_read,
  output logic [TRACK_ADDRESS_BITS-1:0]   load_track_address,
  output logic [CLUSTER_ADDRESS_BITS-1:0] load_cluster_address,
  output logic                            load_valid,
  output logic [2:0]                      load_beat,
  output logic                            load_bank,
  input  logic [BANKS-1:0][LANES-1:0][TRACK_BITS-1:0] link_track_data,
  input  logic [15:0]                     link_pt_min,

  // track station
  output logic                    station_valid,
  output logic [2:0]              station_beat,
  output track_link_t [LANES-1:0] station_track,

  // assembly reads
  input  logic                            share_valid,
  input  logic                            share_last,
  output logic                            hold_load,
  output logic [BANKS-1:0]                assembly_read,
  output logic [TRACK_ADDRESS_BITS-1:0]   assembly_track_address,
  output logic [CLUSTER_ADDRESS_BITS-1:0] assembly_cluster_address,
  output logic                            read_valid,
  output logic [2:0]                      read_beat,
  output logic                            read_bank,
  output logic [7:0]                      read_tag
);

  // SLOT GRID
  // The grid is set by the first pair of first beats with equal tags after
  // reset, and that beat is phase 0 of slot 0.
  logic                  grid;
  logic [PHASE_BITS-1:0] grid_phase;
  logic                  start;

  assign start = !grid && track_valid && track_first && cluster_valid && cluster_first && track_tag == cluster_tag;
  assign live = grid || start;
  assign phase = grid ? grid_phase : '0;

  // ACCEPTANCE
  // After reset and after every alignment error the next good pair of frames
  // is taken whatever its tag.
  logic       restart;
  logic [7:0] expected_tag;
  logic       pair_good;
  logic       slot_end;
  logic       accept;
  logic       empty;

  assign pair_good = track_good && cluster_good && track_frame_tag == cluster_frame_tag
                     && (restart || track_frame_tag == expected_tag);
  assign write = live && pair_good && 32'(phase) < BEATS;
  assign slot_end = live && phase == PHASE_BITS'(SLOT_CYCLES - 1);
  assign accept = slot_end && pair_good;
  assign empty = !track_seen && !cluster_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid <= 1'b0;
      slot <= '0;
      restart <= 1'b1;
      region_accepted <= 1'b0;
      align_error <= 1'b0;
    end else begin
      if (live) begin
        grid <= 1'b1;
        grid_phase <= phase + 1'b1;
      end
      if (slot_end) begin
        slot <= slot + 1'b1;
      end
      if (accept) begin
        restart <= 1'b0;
      end else if (slot_end && !empty) begin
        restart <= 1'b1;
      end
      region_accepted <= accept;
      align_error <= slot_end && !accept && !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      expected_tag <= track_frame_tag + 1'b1;
    end
  end

  // REGION QUEUE
  // Accepted regions wait here, in order, for their assembly reads.
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [7:0]           tag;
  } region_t;

  region_t    queue [8];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic       assembly_start;
  logic       queue_clk;

  clock_gate queue_gate (
    .clk       (clk),
    .enable    (accept || rst),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_write] <= '{slot: slot, tag: track_frame_tag};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 1'b1;
      end
      if (assembly_start) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // LINK LOAD
  // A region's reads start on the edge after its verdict, when the slot count
  // has already moved on by one, and the slot is taken there so that the
  // previous region's last read keeps its own.
  logic [2:0]           load_read_beat;
  logic [SLOT_BITS-1:1] previous_slot;
  logic [SLOT_BITS-1:1] load_slot;
  logic                 load_slot_clk;

  assign previous_slot = slot[0] ? slot[SLOT_BITS-1:1] : slot[SLOT_BITS-1:1] - 1'b1;

  clock_gate load_slot_gate (
    .clk       (clk),
    .enable    (region_accepted || rst),
    .scan_en   (scan_en),
    .gated_clk (load_slot_clk)
  );

  always_ff @(posedge load_slot_clk) begin
    load_slot <= previous_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_read <= '0;
      load_valid <= 1'b0;
    end else begin
      load_read <= {region_accepted && !slot[0], region_accepted && slot[0]}
                   | ({BANKS{load_read_beat != 3'(BEATS - 1)}} & load_read);
      load_valid <= |load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (region_accepted) begin
      load_read_beat <= '0;
    end else if (|load_read) begin
      load_read_beat <= load_read_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    load_beat <= load_read_beat;
    load_bank <= load_read[1];
  end

  assign load_track_address = {load_slot[TRACK_ADDRESS_BITS-3:1], load_read_beat};
  assign load_cluster_address = {load_slot[CLUSTER_ADDRESS_BITS-3:1], load_read_beat};

  // TRACK STATION
  // The track link copy lies across the inner corner from the tiles, so its
  // read data take one station before the broadcast to the tiles.
  logic station_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= load_valid;
    end
  end

  clock_gate station_gate (
    .clk       (clk),
    .enable    (load_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  // MINIMUM PT FOR LINKING
  // A track below the minimum enters the tiles as a null track, so it has no links. A region takes the
  // minimum once, at the edge at which the station takes its beat 0, and keeps a copy for beats 1 to 7.
  logic        pt_min_first;
  logic [15:0] pt_min_copy;
  logic [15:0] pt_min;

  assign pt_min_first = load_beat == 3'd0 || rst;
  assign pt_min = pt_min_first ? link_pt_min : pt_min_copy;

  always_ff @(posedge station_clk) begin
    if (pt_min_first)
      pt_min_copy <= link_pt_min;
  end

  // Both banks are compared before the bank select, which arrives late.
  logic [BANKS-1:0][LANES-1:0] pt_enough;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        track_record_t record;
        /* verilator lint_on UNUSEDSIGNAL */
        record = track_record_t'(link_track_data[bank][lane]);
        pt_enough[bank][lane] = record.pt >= pt_min;
      end
    end
  end

  always_ff @(posedge station_clk) begin
    station_beat <= load_beat;
    for (int lane = 0; lane < LANES; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      track_record_t record;
      /* verilator lint_on UNUSEDSIGNAL */
      record = track_record_t'(link_track_data[load_bank][lane]);
      station_track[lane] <= '{valid: record.valid && pt_enough[load_bank][lane], pt: record.pt, eta: record.eta,
                               phi: record.phi};
    end
  end

  // ASSEMBLY READS
  // The last share of a region is accumulated on the edge after its token
  // leaves the divider. The hold registers take the sums on the next edge,
  // which is also the first assembly read.
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_start <= 1'b0;
      assembly_read <= '0;
    end else begin
      assembly_start <= share_valid && share_last;
      assembly_read <= {assembly_start && queue[queue_read].slot[0], assembly_start && !queue[queue_read].slot[0]}
                       | ({BANKS{read_beat != 3'(BEATS - 1)}} & assembly_read);
    end
  end

  assign hold_load = assembly_start;
  assign read_valid = |assembly_read;

  clock_gate read_gate (
    .clk       (clk),
    .enable    (assembly_start || rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge read_clk) begin
    read_slot <= queue[queue_read].slot;
    read_tag <= queue[queue_read].tag;
  end

  always_ff @(posedge clk) begin
    if (assembly_start) begin
      read_beat <= '0;
    end else if (read_valid) begin
      read_beat <= read_beat + 1'b1;
    end
  end

  assign read_bank = read_slot[0];
  assign assembly_track_address = {read_slot[TRACK_ADDRESS_BITS-3:1], read_beat};
  assign assembly_cluster_address = {read_slot[CLUSTER_ADDRESS_BITS-3:1], read_beat};

endmodule
