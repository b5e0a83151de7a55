diff -ruN a/rtl/bolster_pfl.sv b/rtl/bolster_pfl.sv
--- a/rtl/bolster_pfl.sv
+++ b/rtl/bolster_pfl.sv
@@ -59,6 +59,7 @@
   logic [15:0] link_pt_min;
   logic        access_clk;
   logic [15:0] resolution;
+  logic        neutral_enable;
 
   control_port control_port (
     .clk       (clk),
@@ -91,7 +92,8 @@
     .region_accepted (region_accepted),
     .radius2         (radius2),
     .resolution      (resolution),
-    .link_pt_min     (link_pt_min)
+    .link_pt_min     (link_pt_min),
+    .neutral_enable  (neutral_enable)
   );
 
   // FEEDTHROUGH
@@ -403,6 +405,7 @@
       .link           (link),
       .linked_pt      (linked_pt),
       .resolution     (resolution),
+      .neutral_enable (neutral_enable),
       .sum_token      (sum_token),
       .sum            (sum),
       .energy         (energy),
diff -ruN a/rtl/column_sum.sv b/rtl/column_sum.sv
--- a/rtl/column_sum.sv
+++ b/rtl/column_sum.sv
@@ -17,6 +17,7 @@
 
   // configuration
   input  logic [15:0] resolution,
+  input  logic        neutral_enable,
 
   // divider
   output token_t      sum_token,
@@ -134,6 +135,7 @@
   // RESOLUTION
   logic        resolution_clk;
   logic [15:0] resolution_copy;
+  logic        neutral_enable_copy;
 
   clock_gate resolution_gate (
     .clk       (clk),
@@ -144,6 +146,7 @@
 
   always_ff @(posedge resolution_clk) begin
     resolution_copy <= resolution;
+    neutral_enable_copy <= neutral_enable;
   end
 
   // NEUTRAL DELAY
@@ -154,7 +157,7 @@
   neutral_result_t tested;
   neutral_result_t [NEUTRAL_SPAN:0] neutral_delay;
 
-  assign tested = '{pass: delay_valid && delay_positive && delay_difference > resolution_copy,
+  assign tested = '{pass: delay_valid && delay_positive && delay_difference > resolution_copy && neutral_enable_copy,
                     energy: delay_difference,
                     count: delay_count};
 
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -14,7 +14,8 @@
   input  logic        region_accepted,
   output logic [20:0] radius2,
   output logic [15:0] resolution,
-  output logic [15:0] link_pt_min
+  output logic [15:0] link_pt_min,
+  output logic        neutral_enable
 );
 
   localparam logic [15:0] ID_ADDRESS = 16'h0000;
@@ -24,8 +25,9 @@
   localparam logic [15:0] ALIGN_ERRORS_ADDRESS = 16'h0004;
   localparam logic [15:0] REGIONS_ADDRESS = 16'h0005;
   localparam logic [15:0] LINK_PT_MIN_ADDRESS = 16'h0006;
+  localparam logic [15:0] CONTROL_ADDRESS = 16'h0007;
 
-  localparam logic [31:0] IDENTITY = {16'h5046, 8'h02, 8'(LINK_COLUMNS)};
+  localparam logic [31:0] IDENTITY = {16'h5046, 8'h03, 8'(LINK_COLUMNS)};
 
   logic        align_error_seen;
   logic        reset_seen;
@@ -70,6 +72,14 @@
       link_pt_min <= reg_wdata[15:0];
   end
 
+  // NEUTRAL ENABLE
+  always_ff @(posedge access_clk) begin
+    if (rst)
+      neutral_enable <= 1'b1;
+    else if (reg_write && reg_addr == CONTROL_ADDRESS)
+      neutral_enable <= reg_wdata[0];
+  end
+
   // READ
   always_comb begin
     reg_rdata = '0;
@@ -82,6 +92,7 @@
         ALIGN_ERRORS_ADDRESS: reg_rdata = {16'd0, align_errors};
         REGIONS_ADDRESS:      reg_rdata = regions;
         LINK_PT_MIN_ADDRESS:  reg_rdata = {16'd0, link_pt_min};
+        CONTROL_ADDRESS:      reg_rdata = {31'd0, neutral_enable};
         default:              reg_rdata = '0;
       endcase
     end
