diff -ruN a/rtl/plane/fail_counter.sv b/rtl/plane/fail_counter.sv
--- a/rtl/plane/fail_counter.sv
+++ b/rtl/plane/fail_counter.sv
@@ -15,7 +15,8 @@
   output logic [15:0] fail_page,
   output logic        fail_ran,
   input  logic [19:0] fail_limit,
-  output logic        verify_fail
+  output logic        verify_fail,
+  output logic [1:0]  verify_ends
 );
 
   logic             stage1_valid;
@@ -122,6 +123,14 @@
     end
   end
 
+  // Verifies ended since the plane reset, modulo 4, counted on the edge
+  // that writes VERIFY_FAIL (ECO 2). Firmware polls PLANE_STATUS for a
+  // change of this count, since the idle bit is no sign of a verify's end.
+  always_ff @(posedge clk) begin
+    if (!rst_n) verify_ends <= '0;
+    else if (verify_end) verify_ends <= verify_ends + 2'd1;
+  end
+
   assign busy = stage1_valid || stage2_valid;
   assign done = stage2_last;
 
diff -ruN a/rtl/plane/nif_plane.sv b/rtl/plane/nif_plane.sv
--- a/rtl/plane/nif_plane.sv
+++ b/rtl/plane/nif_plane.sv
@@ -144,6 +144,7 @@
   logic                          fail_ran;
   logic [19:0]                   fail_limit;
   logic                          verify_fail;
+  logic [1:0]                    verify_ends;
   logic                          filling;
   logic                          draining;
 
@@ -339,7 +340,8 @@
     .fail_page   (fail_page),
     .fail_ran    (fail_ran),
     .fail_limit  (fail_limit),
-    .verify_fail (verify_fail)
+    .verify_fail (verify_fail),
+    .verify_ends (verify_ends)
   );
 
   // refuse table writes while a command is on the link, because its compare ran on the old table
@@ -370,6 +372,7 @@
     .fail_page         (fail_page),
     .fail_ran          (fail_ran),
     .verify_fail       (verify_fail),
+    .verify_ends       (verify_ends),
     .fail_limit        (fail_limit),
     .sts_idle          (sts_idle),
     .filling           (filling),
diff -ruN a/rtl/plane/plane_regs.sv b/rtl/plane/plane_regs.sv
--- a/rtl/plane/plane_regs.sv
+++ b/rtl/plane/plane_regs.sv
@@ -37,6 +37,7 @@
   input  logic [15:0]        fail_page,
   input  logic               fail_ran,
   input  logic               verify_fail,
+  input  logic [1:0]         verify_ends,
   output logic [19:0]        fail_limit,
   input  logic               sts_idle,
   input  logic               filling,
@@ -140,11 +141,14 @@
 
   // FAIL_LIMIT and VERIFY_FAIL, which release 1.0 lacks, answer from
   // registers of their own that are merged after the answer registers, so
-  // that the read path of the other registers stays as it was.
+  // that the read path of the other registers stays as it was. PLANE_STATUS
+  // bits [5:4] (VERIFY_ENDS) and 6 (VERIFY_FAIL) of ECO 2 answer from the
+  // same registers' bits 4 to 6.
   always_comb begin
     added_data = '0;
     if (at_fail_limit) added_data[19:0] = fail_limit;
     if (at_fail_page) added_data[20] = verify_fail;
+    if (at_status) added_data[6:4] = {verify_fail, verify_ends};
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -111,7 +111,7 @@
   logic [1:0]       rsp_resp_q;
   logic [31:0]      rsp_rdata_q;
   logic [3:0]       plane_ready_q;
-  logic [1:0]       ca_error_q;
+  logic [2:0]       ca_error_q;
   logic [31:0]      issue_count_q;
   logic [1:0]       bus_load;
   logic [1:0]       bus_clk;
@@ -141,7 +141,7 @@
       W_PWR_STATUS: top_rdata = {25'd0, plane_reset_status, iso_status, ack_synced, 2'b00, power_state};
       W_PLANE_READY: top_rdata = {28'd0, plane_ready_q};
       W_QUEUE_STATUS: top_rdata = {14'd0, hold_ready, hold_hazard, 4'd0, inflight_count, 4'd0, queue_count};
-      W_CA_ERROR: top_rdata = {30'd0, ca_error_q};
+      W_CA_ERROR: top_rdata = {29'd0, ca_error_q};
       W_ISSUE_COUNT: top_rdata = issue_count_q;
       default: top_rdata = '0;
     endcase
@@ -299,15 +299,17 @@
     end
   end
 
-  // CA_ERROR, a new error wins over its clear
+  // CA_ERROR, a new error wins over its clear. Bit 2, HELD_NOT_READY (ECO
+  // 2), is set in every cycle in which the queue head is held by a clear
+  // PLANE_READY bit (QUEUE_STATUS bit 17).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ca_error_q <= '0;
     end else begin
       if (top_write && (word == W_CA_ERROR)) begin
-        ca_error_q <= (ca_error_q & ~req_wdata[1:0]) | {error_range, error_opcode};
+        ca_error_q <= (ca_error_q & ~req_wdata[2:0]) | {hold_ready, error_range, error_opcode};
       end else begin
-        ca_error_q <= ca_error_q | {error_range, error_opcode};
+        ca_error_q <= ca_error_q | {hold_ready, error_range, error_opcode};
       end
     end
   end
