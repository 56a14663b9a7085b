diff -ruN a/rtl/plane/fail_counter.sv b/rtl/plane/fail_counter.sv
--- a/rtl/plane/fail_counter.sv
+++ b/rtl/plane/fail_counter.sv
@@ -12,7 +12,9 @@
   output logic        done,
   output logic [19:0] fail_count,
   output logic [15:0] fail_page,
-  output logic        fail_ran
+  output logic        fail_ran,
+  input  logic [19:0] fail_limit,
+  output logic        verify_fail
 );
 
   logic             stage1_valid;
@@ -24,6 +26,7 @@
   logic [7:0][3:0]  byte_ones;
   logic [6:0]       word_ones;
   logic [20:0]      total;
+  logic             verify_end;
 
   // ones in each byte
   always_comb begin
@@ -79,6 +82,18 @@
     end
   end
 
+  // Judge a verify one cycle after its last word is counted, from the
+  // registered count, so that the compare does not follow the adder.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      verify_end <= 1'b0;
+      verify_fail <= 1'b0;
+    end else begin
+      verify_end <= stage2_last;
+      if (verify_end) verify_fail <= fail_count > fail_limit;
+    end
+  end
+
   assign busy = stage1_valid || stage2_valid;
   assign done = stage2_last;
 
diff -ruN a/rtl/plane/nif_plane.sv b/rtl/plane/nif_plane.sv
--- a/rtl/plane/nif_plane.sv
+++ b/rtl/plane/nif_plane.sv
@@ -142,6 +142,8 @@
   logic [19:0]                   fail_count;
   logic [15:0]                   fail_page;
   logic                          fail_ran;
+  logic [19:0]                   fail_limit;
+  logic                          verify_fail;
   logic                          filling;
   logic                          draining;
 
@@ -326,8 +328,10 @@
     .busy       (verify_busy),
     .done       (verify_done),
     .fail_count (fail_count),
-    .fail_page  (fail_page),
-    .fail_ran   (fail_ran)
+    .fail_page   (fail_page),
+    .fail_ran    (fail_ran),
+    .fail_limit  (fail_limit),
+    .verify_fail (verify_fail)
   );
 
   // refuse table writes while a command is on the link, because its compare ran on the old table
@@ -344,7 +348,7 @@
     .reg_rvalid        (reg_rvalid),
     .reg_rerr          (reg_rerr),
     .reg_rtag          (reg_rtag),
-    .reg_rdata         (reg_rdata),
+    .answer_rdata      (reg_rdata),
     .table_write_entry (table_write_entry),
     .table_write_count (table_write_count),
     .table_index       (table_index),
@@ -356,6 +360,8 @@
     .fail_count        (fail_count),
     .fail_page         (fail_page),
     .fail_ran          (fail_ran),
+    .verify_fail       (verify_fail),
+    .fail_limit        (fail_limit),
     .sts_idle          (sts_idle),
     .filling           (filling),
     .draining          (draining),
diff -ruN a/rtl/plane/plane_regs.sv b/rtl/plane/plane_regs.sv
--- a/rtl/plane/plane_regs.sv
+++ b/rtl/plane/plane_regs.sv
@@ -11,7 +11,7 @@
   input  logic               reg_valid,
   input  logic               reg_write,
   input  logic [9:0]         reg_addr,
-  // no writable field reaches above bit 11
+  // no writable field reaches above bit 19
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]        reg_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -19,7 +19,7 @@
   output logic               reg_rvalid,
   output logic               reg_rerr,
   output logic [1:0]         reg_rtag,
-  output logic [31:0]        reg_rdata,
+  output logic [31:0]        answer_rdata,
 
   // bad-column table
   output logic               table_write_entry,
@@ -35,6 +35,8 @@
   input  logic [19:0]        fail_count,
   input  logic [15:0]        fail_page,
   input  logic               fail_ran,
+  input  logic               verify_fail,
+  output logic [19:0]        fail_limit,
   input  logic               sts_idle,
   input  logic               filling,
   input  logic               draining,
@@ -46,21 +48,26 @@
   localparam logic [9:0] ADDR_FAIL_COUNT = 10'h101;
   localparam logic [9:0] ADDR_FAIL_PAGE = 10'h102;
   localparam logic [9:0] ADDR_PLANE_STATUS = 10'h103;
+  localparam logic [9:0] ADDR_FAIL_LIMIT = 10'h104;
 
   logic        access_valid;
   logic        access_write;
   logic [9:0]  access_addr;
-  logic [11:0] access_data;
+  logic [19:0] access_data;
   logic [1:0]  access_tag;
   logic        at_entry;
   logic        at_count;
   logic        at_fail_count;
   logic        at_fail_page;
   logic        at_status;
+  logic        at_fail_limit;
   logic        count_legal;
   logic        table_change;
   logic        error;
   logic [31:0] read_data;
+  logic [31:0] reg_rdata;
+  logic [20:0] added_data;
+  logic [20:0] added_rdata;
 
   // take the access into registers first
   always_ff @(posedge clk) begin
@@ -72,7 +79,7 @@
     if (reg_valid) begin
       access_write <= reg_write;
       access_addr <= reg_addr;
-      access_data <= reg_wdata[11:0];
+      access_data <= reg_wdata[19:0];
       access_tag <= reg_tag;
     end
   end
@@ -83,6 +90,7 @@
   assign at_fail_count = access_addr == ADDR_FAIL_COUNT;
   assign at_fail_page = access_addr == ADDR_FAIL_PAGE;
   assign at_status = access_addr == ADDR_PLANE_STATUS;
+  assign at_fail_limit = access_addr == ADDR_FAIL_LIMIT;
   assign count_legal = access_data[6:0] <= 7'(ENTRIES);
 
   // the table changes only while the plane is idle, read-only registers ignore writes
@@ -97,6 +105,12 @@
   assign table_column = access_data[11:0];
   assign table_length = access_data[INDEX_W-1:0];
 
+  // the fail-bit limit may change at any time, also while the plane is busy
+  always_ff @(posedge clk) begin
+    if (!rst_n) fail_limit <= '1;
+    else if (access_valid && access_write && at_fail_limit) fail_limit <= access_data;
+  end
+
   always_comb begin
     read_data = '0;
     if (at_entry) read_data[11:0] = table_read_column;
@@ -106,6 +120,22 @@
     if (at_status) read_data = {16'd0, 8'(ENTRIES), 4'd0, array_busy, draining, filling, sts_idle};
   end
 
+  // FAIL_LIMIT and VERIFY_FAIL, which release 1.0 lacks, answer from
+  // registers of their own that are merged after the answer registers, so
+  // that the read path of the other registers stays as it was.
+  always_comb begin
+    added_data = '0;
+    if (at_fail_limit) added_data[19:0] = fail_limit;
+    if (at_fail_page) added_data[20] = verify_fail;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) added_rdata <= '0;
+    else added_rdata <= (access_valid && !access_write) ? added_data : '0;
+  end
+
+  assign answer_rdata = reg_rdata | {1'b0, added_rdata[20], 10'd0, added_rdata[19:0]};
+
   // answer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -115,7 +145,7 @@
       reg_rdata <= '0;
     end else begin
       reg_rvalid <= access_valid;
-      reg_rerr <= access_valid && error;
+      reg_rerr <= access_valid && error && !at_fail_limit;
       if (access_valid) reg_rtag <= access_tag;
       reg_rdata <= (access_valid && !access_write && !error) ? read_data : '0;
     end
