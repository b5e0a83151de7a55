// Input register, frame checks and memory write stations of one input stream.
module region_writer
  import bolster_pfl_pkg::*;
#(
  parameter int RECORD_BITS = TRACK_BITS,
  parameter int ADDRESS_BITS = TRACK_ADDRESS_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // stream port
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [7:0]               in_region,
  input  logic [2*RECORD_BITS-1:0] in_data,

  // registered beat
  output logic       beat_valid,
  output logic       beat_first,
  output logic [7:0] beat_tag,

  // frame checks
  output logic       frame_good,
  output logic       frame_seen,
  output logic [7:0] frame_tag,

  // slot grid
  input  logic                  live,
  input  logic [PHASE_BITS-1:0] phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]  slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  write,

  // link copy
  output logic [BANKS-1:0]         link_write,
  output logic [ADDRESS_BITS-1:0]  link_address,
  output logic [2*RECORD_BITS-1:0] link_data,

  // assembly copy
  output logic [BANKS-1:0]         assembly_write,
  output logic [ADDRESS_BITS-1:0]  assembly_address,
  output logic [2*RECORD_BITS-1:0] assembly_data
);

  // INPUT REGISTER
  logic                     input_clk;
  logic [2*RECORD_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
  end

  clock_gate input_gate (
    .clk       (clk),
    .enable    (in_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_tag <= in_region;
    beat_data <= in_data;
  end

  // FRAME CHECKS
  // A frame holds a valid beat with one tag on each of the first eight
  // phases of its slot, first on phase 0 alone, and nothing after them.
  logic       first_phase;
  logic       frame_phase;
  logic       beat_good;
  logic       good;
  logic       seen;
  logic [7:0] tag;

  assign first_phase = phase == '0;
  assign frame_phase = 32'(phase) < BEATS;
  assign beat_good = frame_phase ? (beat_valid && beat_first == first_phase && (first_phase || beat_tag == tag))
                                 : !beat_valid;
  assign frame_good = beat_good && (first_phase || good);
  assign frame_seen = beat_valid || (!first_phase && seen);
  assign frame_tag = first_phase ? beat_tag : tag;

  always_ff @(posedge clk) begin
    if (live) begin
      good <= frame_good;
      seen <= frame_seen;
      tag <= frame_tag;
    end
  end

  // WRITE STATION
  logic station_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_write <= '0;
    end else begin
      link_write <= {write && slot[0], write && !slot[0]};
    end
  end

  clock_gate station_gate (
    .clk       (clk),
    .enable    (write || rst),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    link_address <= {slot[ADDRESS_BITS-3:1], phase[2:0]};
    link_data <= beat_data;
  end

  // SECOND STATION
  // The assembly copies sit by the candidate port, so their writes trail the
  // link copies by one cycle.
  logic second_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_write <= '0;
    end else begin
      assembly_write <= link_write;
    end
  end

  clock_gate second_gate (
    .clk       (clk),
    .enable    ((|link_write) || rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    assembly_address <= link_address;
    assembly_data <= link_data;
  end

endmodule
