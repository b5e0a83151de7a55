diff -ru a/rtl/bolster_pfl.sv b/rtl/bolster_pfl.sv
--- a/rtl/bolster_pfl.sv
+++ b/rtl/bolster_pfl.sv
@@ -56,6 +56,8 @@
   logic        region_accepted;
   logic        align_error;
   logic [20:0] radius2;
+  logic [15:0] link_pt_min;
+  logic        access_clk;
   logic [15:0] resolution;
 
   control_port control_port (
@@ -72,12 +74,14 @@
     .reg_read  (reg_read),
     .reg_addr  (reg_addr),
     .reg_wdata (reg_wdata),
-    .reg_rdata (reg_rdata)
+    .reg_rdata (reg_rdata),
+    .access_clk(access_clk)
   );
 
   config_regs config_regs (
     .clk             (clk),
     .rst             (rst[RESET_CONTROL]),
+    .access_clk      (access_clk),
     .reg_write       (reg_write),
     .reg_read        (reg_read),
     .reg_addr        (reg_addr),
@@ -86,7 +90,8 @@
     .align_error     (align_error),
     .region_accepted (region_accepted),
     .radius2         (radius2),
-    .resolution      (resolution)
+    .resolution      (resolution),
+    .link_pt_min     (link_pt_min)
   );
 
   // FEEDTHROUGH
@@ -249,6 +254,7 @@
     .load_beat                (load_beat),
     .load_bank                (load_bank),
     .link_track_data          (link_track_data),
+    .link_pt_min              (link_pt_min),
     .station_valid            (station_valid),
     .station_beat             (station_beat),
     .station_track            (station_track),
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        access_clk,
   input  logic        reg_write,
   input  logic        reg_read,
   input  logic [15:0] reg_addr,
@@ -12,7 +13,8 @@
   input  logic        align_error,
   input  logic        region_accepted,
   output logic [20:0] radius2,
-  output logic [15:0] resolution
+  output logic [15:0] resolution,
+  output logic [15:0] link_pt_min
 );
 
   localparam logic [15:0] ID_ADDRESS = 16'h0000;
@@ -21,8 +23,9 @@
   localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
   localparam logic [15:0] ALIGN_ERRORS_ADDRESS = 16'h0004;
   localparam logic [15:0] REGIONS_ADDRESS = 16'h0005;
+  localparam logic [15:0] LINK_PT_MIN_ADDRESS = 16'h0006;
 
-  localparam logic [31:0] IDENTITY = {16'h5046, 8'h01, 8'(LINK_COLUMNS)};
+  localparam logic [31:0] IDENTITY = {16'h5046, 8'h02, 8'(LINK_COLUMNS)};
 
   logic        align_error_seen;
   logic        reset_seen;
@@ -57,6 +60,16 @@
     end
   end
 
+  // MINIMUM TRACK PT FOR LINKING
+  // It changes only with a write or a reset, and the control port's read data gate opens at both, so it
+  // takes that gated clock.
+  always_ff @(posedge access_clk) begin
+    if (rst)
+      link_pt_min <= '0;
+    else if (reg_write && reg_addr == LINK_PT_MIN_ADDRESS)
+      link_pt_min <= reg_wdata[15:0];
+  end
+
   // READ
   always_comb begin
     reg_rdata = '0;
@@ -68,6 +81,7 @@
         STATUS_ADDRESS:       reg_rdata = {30'd0, reset_seen, align_error_seen};
         ALIGN_ERRORS_ADDRESS: reg_rdata = {16'd0, align_errors};
         REGIONS_ADDRESS:      reg_rdata = regions;
+        LINK_PT_MIN_ADDRESS:  reg_rdata = {16'd0, link_pt_min};
         default:              reg_rdata = '0;
       endcase
     end
diff -ru a/rtl/control_port.sv b/rtl/control_port.sv
--- a/rtl/control_port.sv
+++ b/rtl/control_port.sv
@@ -13,7 +13,8 @@
   output logic        reg_read,
   output logic [15:0] reg_addr,
   output logic [31:0] reg_wdata,
-  input  logic [31:0] reg_rdata
+  input  logic [31:0] reg_rdata,
+  output logic        access_clk
 );
 
   logic request;
@@ -57,6 +58,9 @@
     .gated_clk(data_clk)
   );
 
+  // The gate opens at every access and in reset, so the register map's writable registers may share it.
+  assign access_clk = data_clk;
+
   always_ff @(posedge data_clk) begin
     if (reg_read)
       ctl_rdata <= reg_rdata;
diff -ru a/rtl/region_sequencer.sv b/rtl/region_sequencer.sv
--- a/rtl/region_sequencer.sv
+++ b/rtl/region_sequencer.sv
@@ -40,6 +40,7 @@
   output logic [2:0]                      load_beat,
   output logic                            load_bank,
   input  logic [BANKS-1:0][LANES-1:0][TRACK_BITS-1:0] link_track_data,
+  input  logic [15:0]                     link_pt_min,
 
   // track station
   output logic                    station_valid,
@@ -225,6 +226,36 @@
     .gated_clk (station_clk)
   );
 
+  // MINIMUM PT FOR LINKING
+  // A track below the minimum enters the tiles as a null track, so it has no links. A region takes the
+  // minimum once, at the edge at which the station takes its beat 0, and keeps a copy for beats 1 to 7.
+  logic        pt_min_first;
+  logic [15:0] pt_min_copy;
+  logic [15:0] pt_min;
+
+  assign pt_min_first = load_beat == 3'd0 || rst;
+  assign pt_min = pt_min_first ? link_pt_min : pt_min_copy;
+
+  always_ff @(posedge station_clk) begin
+    if (pt_min_first)
+      pt_min_copy <= link_pt_min;
+  end
+
+  // Both banks are compared before the bank select, which arrives late.
+  logic [BANKS-1:0][LANES-1:0] pt_enough;
+
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        /* verilator lint_off UNUSEDSIGNAL */
+        track_record_t record;
+        /* verilator lint_on UNUSEDSIGNAL */
+        record = track_record_t'(link_track_data[bank][lane]);
+        pt_enough[bank][lane] = record.pt >= pt_min;
+      end
+    end
+  end
+
   always_ff @(posedge station_clk) begin
     station_beat <= load_beat;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -232,7 +263,8 @@
       track_record_t record;
       /* verilator lint_on UNUSEDSIGNAL */
       record = track_record_t'(link_track_data[load_bank][lane]);
-      station_track[lane] <= '{valid: record.valid, pt: record.pt, eta: record.eta, phi: record.phi};
+      station_track[lane] <= '{valid: record.valid && pt_enough[load_bank][lane], pt: record.pt, eta: record.eta,
+                               phi: record.phi};
     end
   end
 
