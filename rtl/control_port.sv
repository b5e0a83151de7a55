// Four-phase handshake between the slow-control hub and the register map.
module control_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        access_clk
);

  logic request;
  logic served;
  logic start;
  logic hold;
  logic data_enable;
  logic data_clk;

  sync_2ff request_sync (
    .clk,
    .d(ctl_req),
    .q(request)
  );

  // ACCESS
  // The hub keeps we, address and data stable while the request is high, so they are used straight from the pins.
  assign start = request && !served && !rst;
  assign reg_write = start && ctl_we;
  assign reg_read = start && !ctl_we;
  assign reg_addr = ctl_addr;
  assign reg_wdata = ctl_wdata;

  // ACKNOWLEDGE
  // Reset never cuts an acknowledged access. An access that reset meets before its acknowledge is dropped and
  // performed again once reset ends.
  assign hold = request && served && (ctl_ack || !rst);

  always_ff @(posedge clk) begin
    served <= start || hold;
    ctl_ack <= hold;
  end

  // READ DATA
  assign data_enable = start || served || rst;

  clock_gate data_gate (
    .clk,
    .enable(data_enable),
    .scan_en,
    .gated_clk(data_clk)
  );

  // The gate opens at every access and in reset, so the register map's writable registers may share it.
  assign access_clk = data_clk;

  always_ff @(posedge data_clk) begin
    if (reg_read)
      ctl_rdata <= reg_rdata;
    else if (!hold)
      ctl_rdata <= '0;
  end

endmodule
