diff -ru a/rtl/cdeq_chain.sv b/rtl/cdeq_chain.sv
--- a/rtl/cdeq_chain.sv	2026-12-23 12:33:49.979107831 +0000
+++ b/rtl/cdeq_chain.sv	2026-12-23 12:33:50.179689132 +0000
@@ -53,7 +53,11 @@
   output logic [31:0] bulk_live,
   output logic [4:0]  base_live,
   output logic [3:0]  last_commit,
-  output logic [15:0] dropped
+  output logic [15:0] dropped,
+
+  // Clamp flags
+  output logic        sum_clamped,
+  output logic        target_clamped
 );
 
   localparam logic [10:0] LAUNCH_COUNT = 11'd1023;
@@ -107,6 +111,7 @@
   // Saturating add of the closed window
   assign sum_wide = {wave_sum[31], wave_sum} + {contribution[31], contribution};
   assign sum_next = (sum_wide[32] == sum_wide[31]) ? sum_wide[31:0] : (sum_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff);
+  assign sum_clamped = wave & (sum_wide[32] != sum_wide[31]);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -199,6 +204,7 @@
   // Regeneration target
   assign target_wide = {bulk_select[31], bulk_select} + {token_curv[31], token_curv};
   assign apply_target = (target_wide[32] == target_wide[31]) ? target_wide[31:0] : (target_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff);
+  assign target_clamped = apply & (target_wide[32] != target_wide[31]);
 
   // Live registers
   always_ff @(posedge clk) begin
diff -ru a/rtl/cdeq_loop_filter.sv b/rtl/cdeq_loop_filter.sv
--- a/rtl/cdeq_loop_filter.sv	2026-12-23 12:33:49.979449220 +0000
+++ b/rtl/cdeq_loop_filter.sv	2026-12-23 12:33:50.180064892 +0000
@@ -24,7 +24,10 @@
   output logic        launch_valid,
   output logic [31:0] launch_curv,
   output logic [3:0]  launch_commit,
-  output logic        commit_busy
+  output logic        commit_busy,
+
+  // Clamp flag
+  output logic        residual_clamped
 );
 
   localparam logic [11:0] RESET_WAIT = 12'd2110;
@@ -137,6 +140,7 @@
 
   // Saturating residual
   assign residual_wide = {shifted[39], shifted} + {{9{residual[31]}}, residual};
+  assign residual_clamped = update_shifted & (residual_wide[40:31] != {10{residual_wide[40]}});
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/cdeq_regport.sv b/rtl/cdeq_regport.sv
--- a/rtl/cdeq_regport.sv	2026-12-23 12:33:49.979523116 +0000
+++ b/rtl/cdeq_regport.sv	2026-12-23 12:33:50.181118973 +0000
@@ -41,7 +41,12 @@
   input  logic [31:0] residual_live,
   input  logic [15:0] dropped,
   input  logic [31:0] curv_active,
-  input  logic [31:0] bulk_live
+  input  logic [31:0] bulk_live,
+
+  // Clamp flags
+  input  logic        sum_clamped,
+  input  logic        target_clamped,
+  input  logic        residual_clamped
 );
 
   logic        request;
@@ -58,6 +63,9 @@
   logic        write;
   logic [31:0] status;
   logic [31:0] selected;
+  logic [2:0]  saturation;
+  logic [2:0]  saturation_set;
+  logic [2:0]  saturation_clear;
 
   // ==========================================================================
   // Register-port domain
@@ -166,6 +174,20 @@
     end
   end
 
+  // Saturation flags
+  // A flag set and cleared in one cycle stays set, so no clamp is lost to a
+  // clear that software issued before reading the register.
+  assign saturation_set = {residual_clamped, target_clamped, sum_clamped};
+  assign saturation_clear = (write & (hold_addr == 4'd13)) ? hold_wdata[2:0] : 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturation <= '0;
+    end else begin
+      saturation <= saturation_set | (saturation & ~saturation_clear);
+    end
+  end
+
   // Read multiplexer
   assign status = {16'd0, last_commit, commit_busy, delay_range, bank_valid, crossfading, armed, regenerating, xfade_step, active_bank};
 
@@ -182,6 +204,7 @@
       4'd10: selected = {16'd0, dropped};
       4'd11: selected = curv_active;
       4'd12: selected = bulk_live;
+      4'd13: selected = {29'd0, saturation};
       default: selected = '0;
     endcase
   end
diff -ru a/rtl/cdeq_slice.sv b/rtl/cdeq_slice.sv
--- a/rtl/cdeq_slice.sv	2026-12-23 12:33:49.979697584 +0000
+++ b/rtl/cdeq_slice.sv	2026-12-23 12:33:50.182235903 +0000
@@ -101,6 +101,9 @@
   logic [4:0]  base_live;
   logic [3:0]  last_commit;
   logic [15:0] dropped;
+  logic        sum_clamped;
+  logic        target_clamped;
+  logic        residual_clamped;
 
   logic             buffer_write_enable;
   logic [8:0]       buffer_write_address;
@@ -179,7 +182,10 @@
     .residual_live   (residual_live),
     .dropped         (dropped),
     .curv_active     (curv_active),
-    .bulk_live       (bulk_live)
+    .bulk_live        (bulk_live),
+    .sum_clamped      (sum_clamped),
+    .target_clamped   (target_clamped),
+    .residual_clamped (residual_clamped)
   );
 
   // ==========================================================================
@@ -290,7 +296,9 @@
     .bulk_live          (bulk_live),
     .base_live          (base_live),
     .last_commit        (last_commit),
-    .dropped            (dropped)
+    .dropped            (dropped),
+    .sum_clamped        (sum_clamped),
+    .target_clamped     (target_clamped)
   );
 
   cdeq_loop_filter u_loop_filter (
@@ -307,7 +315,8 @@
     .launch_valid   (launch_valid),
     .launch_curv    (launch_curv),
     .launch_commit  (launch_commit),
-    .commit_busy    (commit_busy)
+    .commit_busy      (commit_busy),
+    .residual_clamped (residual_clamped)
   );
 
   // Scan outputs until insertion
