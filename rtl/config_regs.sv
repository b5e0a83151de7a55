// Register map of the slice: link settings, status and counters.
module config_regs
  import bolster_pfl_pkg::LINK_COLUMNS;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        access_clk,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        align_error,
  input  logic        region_accepted,
  output logic [20:0] radius2,
  output logic [15:0] resolution,
  output logic [15:0] link_pt_min,
  output logic        neutral_enable
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] RADIUS2_ADDRESS = 16'h0001;
  localparam logic [15:0] RESOLUTION_ADDRESS = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
  localparam logic [15:0] ALIGN_ERRORS_ADDRESS = 16'h0004;
  localparam logic [15:0] REGIONS_ADDRESS = 16'h0005;
  localparam logic [15:0] LINK_PT_MIN_ADDRESS = 16'h0006;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0007;

  localparam logic [31:0] IDENTITY = {16'h5046, 8'h03, 8'(LINK_COLUMNS)};

  logic        align_error_seen;
  logic        reset_seen;
  logic [15:0] align_errors;
  logic [31:0] regions;
  logic [1:0]  status_clear;

  assign status_clear = (reg_write && reg_addr == STATUS_ADDRESS) ? reg_wdata[1:0] : 2'b00;

  // A hardware set wins over a clear on the same edge, to avoid losing an event.
  always_ff @(posedge clk) begin
    if (rst) begin
      radius2 <= 21'h000400;
      resolution <= 16'h0010;
      align_error_seen <= 1'b0;
      reset_seen <= 1'b1;
      align_errors <= '0;
      regions <= '0;
    end else begin
      if (reg_write && reg_addr == RADIUS2_ADDRESS)
        radius2 <= reg_wdata[20:0];
      if (reg_write && reg_addr == RESOLUTION_ADDRESS)
        resolution <= reg_wdata[15:0];

      align_error_seen <= align_error || (align_error_seen && !status_clear[0]);
      reset_seen <= reset_seen && !status_clear[1];

      if (align_error && align_errors != 16'hffff)
        align_errors <= align_errors + 16'd1;
      if (region_accepted)
        regions <= regions + 32'd1;
    end
  end

  // MINIMUM TRACK PT FOR LINKING
  // It changes only with a write or a reset, and the control port's read data gate opens at both, so it
  // takes that gated clock.
  always_ff @(posedge access_clk) begin
    if (rst)
      link_pt_min <= '0;
    else if (reg_write && reg_addr == LINK_PT_MIN_ADDRESS)
      link_pt_min <= reg_wdata[15:0];
  end

  // NEUTRAL ENABLE
  always_ff @(posedge access_clk) begin
    if (rst)
      neutral_enable <= 1'b1;
    else if (reg_write && reg_addr == CONTROL_ADDRESS)
      neutral_enable <= reg_wdata[0];
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    if (reg_read) begin
      case (reg_addr)
        ID_ADDRESS:           reg_rdata = IDENTITY;
        RADIUS2_ADDRESS:      reg_rdata = {11'd0, radius2};
        RESOLUTION_ADDRESS:   reg_rdata = {16'd0, resolution};
        STATUS_ADDRESS:       reg_rdata = {30'd0, reset_seen, align_error_seen};
        ALIGN_ERRORS_ADDRESS: reg_rdata = {16'd0, align_errors};
        REGIONS_ADDRESS:      reg_rdata = regions;
        LINK_PT_MIN_ADDRESS:  reg_rdata = {16'd0, link_pt_min};
        CONTROL_ADDRESS:      reg_rdata = {31'd0, neutral_enable};
        default:              reg_rdata = '0;
      endcase
    end
  end

endmodule
