diff --git a/rtl/lf_regfile.sv b/rtl/lf_regfile.sv
index 059c4d4..d79e8f9 100644
--- a/rtl/lf_regfile.sv
+++ b/rtl/lf_regfile.sv
@@ -90,18 +90,19 @@ module lf_regfile
   localparam logic [3:0] ADDR_SUB_ADJ      = 4'hE;
 
   localparam logic [15:0] ID_VALUE = 16'h4C46;
-  localparam logic [15:0] VERSION_VALUE = {8'd1, 4'd0, 4'(LAGS)};
+  localparam logic [15:0] VERSION_VALUE = {8'd2, 4'd0, 4'(LAGS)};
 
   logic [2:0]             page;
   logic [3:0]             offset;
   logic [1:0]             lane_index;
   logic                   global_write;
   logic [3:0]             lane_write;
-  logic [4:0]             alert;
-  logic [4:0]             alert_mask;
-  logic [4:0]             alert_set;
-  logic [4:0]             alert_clear;
+  logic [5:0]             alert;
+  logic [5:0]             alert_mask;
+  logic [5:0]             alert_set;
+  logic [5:0]             alert_clear;
   logic                   mbist_fail_seen;
+  logic                   carrier_lock_seen;
   logic [3:0][15:0]       sub_freq_staged;
   logic [3:0][15:0]       sym_freq_staged;
   logic [15:0]            global_read;
@@ -124,7 +125,7 @@ module lf_regfile
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ref_lane_cfg <= 2'd0;
-      alert_mask <= 5'h1F;
+      alert_mask <= 6'h1F;
       mbist_en <= 1'b0;
       corr_auto <= 1'b0;
       dwell_log2 <= 4'd8;
@@ -139,7 +140,7 @@ module lf_regfile
           ref_lane_cfg <= req_wdata[1:0];
         end
         ADDR_ALERT_MASK: begin
-          alert_mask <= req_wdata[4:0];
+          alert_mask <= req_wdata[5:0];
         end
         ADDR_MBIST_CTRL: begin
           mbist_en <= req_wdata[0];
@@ -181,17 +182,19 @@ module lf_regfile
   // alerts
   // A set in the same cycle as a write-1-to-clear of that bit wins, so that
   // no event is lost.
-  assign alert_set = {mbist_fail && !mbist_fail_seen, fifo_ovf};
-  assign alert_clear = (global_write && (offset == ADDR_ALERT)) ? req_wdata[4:0] : 5'd0;
+  assign alert_set = {carrier_lock_seen && !carrier_lock, mbist_fail && !mbist_fail_seen, fifo_ovf};
+  assign alert_clear = (global_write && (offset == ADDR_ALERT)) ? req_wdata[5:0] : 6'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alert <= '0;
       mbist_fail_seen <= 1'b0;
+      carrier_lock_seen <= 1'b0;
       status_alert <= 1'b0;
     end else begin
       alert <= (alert & ~alert_clear) | alert_set;
       mbist_fail_seen <= mbist_fail;
+      carrier_lock_seen <= carrier_lock;
       status_alert <= |(alert & alert_mask);
     end
   end
@@ -283,8 +286,8 @@ module lf_regfile
       ADDR_VERSION:      global_read = VERSION_VALUE;
       ADDR_REF_LANE:     global_read = {14'd0, ref_lane_cfg};
       ADDR_STATUS:       global_read = {|qualified, mbist_owns, search_busy, carrier_lock, aligned, qualified, lane_soft_reset};
-      ADDR_ALERT:        global_read = {11'd0, alert};
-      ADDR_ALERT_MASK:   global_read = {11'd0, alert_mask};
+      ADDR_ALERT:        global_read = {10'd0, alert};
+      ADDR_ALERT_MASK:   global_read = {10'd0, alert_mask};
       ADDR_MBIST_CTRL:   global_read = {15'd0, mbist_en};
       ADDR_MBIST_STATUS: global_read = {8'd0, mbist_fail_lanes, mbist_fail, mbist_pass, mbist_done, mbist_busy};
       ADDR_CORR_CTRL:    global_read = {8'd0, dwell_log2, 2'd0, corr_auto, 1'b0};
