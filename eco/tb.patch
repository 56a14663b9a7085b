diff -ruN a/tb/nif_top_tb.sv b/tb/nif_top_tb.sv
--- a/tb/nif_top_tb.sv
+++ b/tb/nif_top_tb.sv
@@ -992,11 +992,64 @@
     end
   endfunction
 
+  // PLANE_READY as the writes at the ports leave it. A cleared bit counts
+  // from the write beats, a set bit only from the write response, by which
+  // the register engine has taken the write. A write of PWR_CTRL 0 clears
+  // every bit, since the power down starts. Either kind of write with
+  // commands outstanding may hold the queue head.
+  logic [3:0]  port_ready = '0;
+  logic [3:0]  port_ready_next;
+  bit          port_ready_pending = 1'b0;
+  logic [15:0] beat_addr;
+  logic [31:0] beat_data;
+  logic [3:0]  beat_strb;
+  bit          beat_addr_seen = 1'b0;
+  bit          beat_data_seen = 1'b0;
+
+  always @(negedge clk) begin
+    if (axi_rst_n !== 1'b1 || por_n !== 1'b1) begin
+      beat_addr_seen = 0;
+      beat_data_seen = 0;
+      port_ready_pending = 0;
+    end else if (axi_clk === 1'b0 || test_mode === 1'b1) begin
+      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && port_ready_pending) begin
+        port_ready = port_ready_next;
+        port_ready_pending = 0;
+      end
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+        beat_addr = axi_awaddr;
+        beat_addr_seen = 1;
+      end
+      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+        beat_data = axi_wdata;
+        beat_strb = axi_wstrb;
+        beat_data_seen = 1;
+      end
+      if (beat_addr_seen && beat_data_seen) begin
+        if (beat_strb[0] && beat_addr == REG_PLANE_READY) begin
+          if ((port_ready & ~beat_data[3:0]) != 0 && !bench_idle()) u_ref.hold_possible();
+          port_ready &= beat_data[3:0];
+          port_ready_next = beat_data[3:0];
+          port_ready_pending = 1;
+        end
+        if (beat_strb[0] && beat_addr == REG_PWR_CTRL && !beat_data[0]) begin
+          if (port_ready != 0 && !bench_idle()) u_ref.hold_possible();
+          port_ready = '0;
+          port_ready_pending = 0;
+        end
+        beat_addr_seen = 0;
+        beat_data_seen = 0;
+      end
+    end
+  end
+
   always @(negedge clk) begin
     command_t command;
     while (send_q.size() != 0) begin
       command = send_q.pop_front();
-      void'(u_ref.submit(command.op, command.plane, command.page, command.col, command.count, command.fill));
+      if (u_ref.submit(command.op, command.plane, command.page, command.col, command.count, command.fill) &&
+          command.op != OP_NOP && (ready_mask & port_ready & (1 << command.plane)) == 0)
+        u_ref.hold_possible();
       queue_words(command);
     end
   end
@@ -1101,7 +1154,7 @@
                  u_ref.fail_valid[p] ? 32'hFFFF_FFFF : 32'hFFFF_0000, $sformatf("FAIL_PAGE %0d", p));
       reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(u_ref.fail_limit[p]), '1, $sformatf("FAIL_LIMIT %0d", p));
     end
-    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h3, "CA_ERROR");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), u_ref.ca_error_mask(), "CA_ERROR");
     if (!u_ref.nop_sent) reg_expect(REG_ISSUE_COUNT, 32'(u_ref.issue_count), '1, "ISSUE_COUNT");
   endtask
 
@@ -1391,6 +1444,8 @@
     dqi_moved = 0;
     for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
     ready_mask = 0;
+    port_ready = '0;
+    port_ready_pending = 0;
   endtask
 
   // wait for the array controllers and page buffers, then take their contents
@@ -2736,7 +2791,8 @@
     end
     wait_cycles(3000);
     for (int p = 0; p < PLANES; p++) begin
-      reg_expect(plane_addr(p, REG_PLANE_STATUS), 32'h6, 32'h7, "PLANE_STATUS while filling and draining");
+      reg_expect(plane_addr(p, REG_PLANE_STATUS), 32'h6 | u_ref.status_bits(p), 32'h7F,
+                 "PLANE_STATUS while filling and draining");
       reg_read(plane_addr(p, REG_REMAP + 12'd12), old_value);
       reg_write(plane_addr(p, REG_REMAP + 12'd12), old_value + 1, RESP_SLVERR);
       reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0, RESP_SLVERR);
@@ -2751,7 +2807,8 @@
     ac_busy_max[2] = 1500;
     send(OP_READ_PAGE, 2, 16'h0B10);
     wait_cycles(200);
-    reg_expect(plane_addr(2, REG_PLANE_STATUS), 32'h8, 32'hF, "PLANE_STATUS while the array is busy");
+    reg_expect(plane_addr(2, REG_PLANE_STATUS), 32'h8 | u_ref.status_bits(2), 32'h7F,
+               "PLANE_STATUS while the array is busy");
     reg_write(plane_addr(2, REG_REMAP), 32'd1, RESP_SLVERR);
     drain("array busy");
     reg_expect(plane_addr(2, REG_REMAP), 32'(table_plan[2].size() != 0 ? table_plan[2][0] : 12'hFFF), 32'hFFF,
@@ -2951,6 +3008,12 @@
 
     note("FAIL_LIMIT written around the count of a verify's last word");
     limit_race();
+
+    note("PLANE_STATUS read around the end of a verify");
+    verify_end_reads();
+
+    note("PLANE_STATUS while a verify waits behind a held head");
+    held_verify_reads();
     final_checks();
 
     // a command that never retired would hold the power down
@@ -3163,6 +3226,163 @@
       fail("FAIL_LIMIT writes never changed the limit on the count edge, on the judging edge and one edge before");
   endtask
 
+  // PLANE_STATUS read around the end of a short verify on plane 0. The read
+  // is started on an axi_clk edge and the verify one clk cycle later in each
+  // step, and every step runs a failing and a passing verify, so that the
+  // count and bit 6 differ before and after each end. The plane takes bits
+  // [6:4] two edges after the engine takes the read, and the verify ends on
+  // the edge after the one that counts its last word, so the beat edges at
+  // the ports give the distance D from the end edge to the edge that takes
+  // the bits. D of 1 is a read whose reg_valid is high in the cycle in which
+  // the verify ends, and it must see the new count. Idle and filling are
+  // judged as well for D of 0 to 2.
+  localparam int END_READ_WAIT = 9;
+  localparam int END_READ_STEPS = 7;
+
+  task automatic verify_end_reads();
+    int bits;
+    int id;
+    int distance;
+    longint read_edge;
+    bit passing;
+    logic [31:0] old_status;
+    logic [31:0] new_status;
+    logic [31:0] want;
+    logic [31:0] mask;
+    logic [31:0] data;
+    bit met [int];
+    string outcomes;
+    outcomes = "";
+    for (int trial = 0; trial < 2 * END_READ_STEPS; trial++) begin
+      passing = trial % 2;
+      bits = u_ref.verify_bits(0, 40, 5);
+      if (bits == 0) fail("verify around a PLANE_STATUS read has no fail bits");
+      write_fail_limit(0, 32'(passing ? bits : bits - 1));
+      old_status = u_ref.status_bits(0);
+
+      // read queued a cycle after an axi_clk edge, verify sent later by the step
+      @(posedge axi_clk);
+      @(negedge clk);
+      id = u_axi.start_read(plane_addr(0, REG_PLANE_STATUS), END_READ_WAIT, RESP_OKAY, '0, '0,
+                            "PLANE_STATUS around the end of a verify");
+      wait_cycles(trial / 2);
+      send(OP_VERIFY, 0, 16'h0700 + 16'(trial), 40, 5);
+      axi_wait(id);
+      read_edge = ar_beat_edge;
+      drain("verify around a PLANE_STATUS read");
+      new_status = u_ref.status_bits(0);
+
+      // the bits as the plane took them
+      distance = int'(read_edge + ENGINE_TAKE + 2 - verify_answer_edge[0] - COUNT_LATENCY - 1);
+      met[distance] = 1;
+      outcomes = {outcomes, $sformatf(" %0d", distance)};
+      data = u_axi.result_data[id];
+      want = (distance >= 1) ? new_status : old_status;
+      mask = 32'h70;
+      if (distance >= 0 && distance <= 2) begin
+        want |= (distance == 0) ? 32'h2 : (distance == 1) ? 32'h0 : 32'h1;
+        mask |= 32'h3;
+      end
+      if ((data & mask) !== (want & mask))
+        fail($sformatf("PLANE_STATUS %h taken %0d edges after the end of a %s verify, expected %h under mask %h",
+                       data, distance, passing ? "passing" : "failing", want, mask));
+    end
+    note($sformatf("PLANE_STATUS reads against the end of a verify, edges after it:%s", outcomes));
+    for (int d = 0; d <= 3; d++)
+      if (!met.exists(d)) fail($sformatf("no PLANE_STATUS read taken %0d edges after the end of a verify", d));
+    reg_expect(plane_addr(0, REG_PLANE_STATUS), u_ref.status_bits(0), 32'h70, "PLANE_STATUS after the verifies");
+  endtask
+
+  // Read PLANE_STATUS back to back while a verify runs, until the new count
+  // has been read twice or the bench has been idle for four reads, and judge
+  // each read by the edge on which the plane took it against the end of the
+  // verify.
+  task automatic poll_verify_end(int plane, logic [31:0] old_status, logic [31:0] new_status, string what);
+    int id;
+    int early_reads;
+    int idle_reads;
+    int wrong;
+    int seen_new;
+    longint end_edge;
+    longint take_edge [$];
+    logic [31:0] taken [$];
+    logic [31:0] want;
+    string first_wrong;
+    seen_new = 0;
+    idle_reads = 0;
+    while (seen_new < 2 && idle_reads < 4) begin
+      id = u_axi.start_read(plane_addr(plane, REG_PLANE_STATUS), 0, RESP_OKAY);
+      axi_wait(id);
+      take_edge.push_back(ar_beat_edge + ENGINE_TAKE + 2);
+      taken.push_back(u_axi.result_data[id]);
+      if ((u_axi.result_data[id] & 32'h70) == new_status) seen_new++;
+      if (bench_idle()) idle_reads++;
+    end
+    drain(what);
+    end_edge = verify_answer_edge[plane] + COUNT_LATENCY + 1;
+    early_reads = 0;
+    wrong = 0;
+    foreach (taken[i]) begin
+      if (take_edge[i] <= end_edge) early_reads++;
+      want = (take_edge[i] > end_edge) ? new_status : old_status;
+      if ((taken[i] & 32'h70) !== want) begin
+        if (wrong == 0)
+          first_wrong = $sformatf("%h %0d edges from the end of the verify, expected bits [6:4] %h", taken[i],
+                                  take_edge[i] - end_edge, want);
+        wrong++;
+      end
+    end
+    note($sformatf("%s: %0d PLANE_STATUS reads of plane %0d, %0d of them before the verify ended", what, taken.size(),
+                   plane, early_reads));
+    if (wrong != 0)
+      fail($sformatf("%s: %0d PLANE_STATUS reads of plane %0d wrong, the first %s", what, wrong, plane, first_wrong));
+    if (early_reads == 0) fail($sformatf("%s: no PLANE_STATUS read before the verify ended", what));
+  endtask
+
+  // A verify of plane 3 behind a data out to plane 2, whose ready bit is
+  // clear. Plane 3 reads idle with its last count and result while the data
+  // out waits at the head, and its count moves only when the verify ends.
+  task automatic held_verify_reads();
+    logic [31:0] status;
+    logic [31:0] old_status;
+    logic [31:0] new_status;
+    longint start;
+
+    // a failing verify first, so that neither the count nor bit 6 is 0
+    write_fail_limit(3, 32'(u_ref.verify_bits(3, 0, 15) - 1));
+    send(OP_VERIFY, 3, 16'h0720, 0, 15);
+    drain("failing verify on plane 3");
+    write_fail_limit(3, 32'hF_FFFF);
+    old_status = u_ref.status_bits(3);
+    reg_expect(plane_addr(3, REG_PLANE_STATUS), old_status | 32'h1, 32'h71, "PLANE_STATUS after a failing verify");
+
+    set_ready(4'hB);
+    send(OP_DATA_OUT, 2, 16'h0721, 0, 31);
+    send(OP_VERIFY, 3, 16'h0722, 0, 255);
+    while (send_q.size() != 0) @(negedge clk);
+    new_status = u_ref.status_bits(3);
+    start = cycle;
+    do begin
+      reg_read(REG_QUEUE_STATUS, status);
+      if (cycle - start > 2000) begin
+        fail("data out to plane 2 never held by its ready bit");
+        give_up();
+      end
+    end while (!(status[17] && status[3:0] == 2));
+    u_ref.hold_seen();
+    for (int i = 0; i < 4; i++)
+      reg_expect(plane_addr(3, REG_PLANE_STATUS), old_status | 32'h1, 32'h71,
+                 "PLANE_STATUS of a verify held behind a clear ready bit of another plane");
+
+    // release the head, with the verify slowed so that reads fall inside it
+    pb_ready_pct[3] = 30;
+    set_ready(4'hF);
+    poll_verify_end(3, old_status, new_status, "verify released from behind a held head");
+    pb_ready_pct[3] = 100;
+    reg_write(REG_CA_ERROR, 32'h4);
+    u_ref.clear_held();
+  endtask
+
   // A core reset while plane 0 counts a verify, after a failing verify and
   // with a FAIL_LIMIT write below the count as the plane's last access, so
   // that a limit or stale access kept through the reset shows as a wrong
@@ -3215,6 +3435,114 @@
     set_ready(4'hF);
   endtask
 
+  // Hold a data out at the queue head behind a clear ready bit, and wait
+  // until QUEUE_STATUS shows the hold.
+  task automatic hold_head(int plane, int page);
+    logic [31:0] status;
+    longint start;
+    set_ready(4'hF & ~(1 << plane));
+    send(OP_DATA_OUT, plane, page, 0, 15);
+    start = cycle;
+    do begin
+      reg_read(REG_QUEUE_STATUS, status);
+      if (cycle - start > 2000) begin
+        fail($sformatf("data out to plane %0d never held by its ready bit", plane));
+        give_up();
+      end
+    end while (!status[17]);
+    u_ref.hold_seen();
+  endtask
+
+  // end the hold and let the data out complete
+  task automatic release_head(string what);
+    set_ready(4'hF);
+    drain(what);
+  endtask
+
+  // The first hold edge is counted from the last CA word. The queue takes
+  // the command on the next edge, the head register one edge later and the
+  // issue register, whose hold flag sets bit 2, one after that. Bit 2 is
+  // then set on the edge after the flag rises.
+  localparam int HOLD_LATENCY = 4;
+
+  // CA_ERROR bit 2 set by a head held by a clear ready bit, its clear
+  // against a hold, and the writes that must leave it set
+  task automatic held_not_ready_cases(int page);
+    int id;
+    int distance;
+    longint beat_edge;
+    bit met [int];
+    string outcomes;
+
+    note("HELD_NOT_READY set by a held head");
+    reg_write(REG_CA_ERROR, 32'h4);
+    u_ref.clear_held();
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before a hold");
+    hold_head(2, page);
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR while the head is held by a ready bit");
+    release_head("data out held by a ready bit");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after the hold ended");
+
+    note("HELD_NOT_READY cleared once the hold has ended");
+    reg_write(REG_CA_ERROR, 32'h4);
+    u_ref.clear_held();
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after clearing bit 2");
+
+    // The clear is queued on an axi_clk edge and the data out sent from four
+    // clk cycles before it to one after, so that the clear meets the first
+    // edges of the hold. The hold goes on, so bit 2 must read set in every
+    // trial.
+    note("HELD_NOT_READY cleared beside a new hold");
+    outcomes = "";
+    for (int offset = -4; offset <= 1; offset++) begin
+      set_ready(4'hB);
+      @(posedge axi_clk);
+      @(negedge clk);
+      if (offset < 0) begin
+        send(OP_DATA_OUT, 2, page, 128 + 16 * offset, 15);
+        wait_cycles(-offset);
+      end
+      id = u_axi.start_write(REG_CA_ERROR, 32'h4, 4'hF, 0, 0, RESP_OKAY, "clear of bit 2 beside a new hold");
+      if (offset >= 0) begin
+        wait_cycles(offset);
+        send(OP_DATA_OUT, 2, page, 128 + 16 * offset, 15);
+      end
+      axi_wait(id);
+      while (send_q.size() != 0 || ca_q.size() != 0 || ca_valid) @(negedge clk);
+      beat_edge = (aw_beat_edge > w_beat_edge) ? aw_beat_edge : w_beat_edge;
+      distance = int'(beat_edge + ENGINE_TAKE - ca_last_cycle - HOLD_LATENCY);
+      met[distance] = 1;
+      outcomes = {outcomes, $sformatf(" %0d", distance)};
+      u_ref.hold_seen();
+      reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7,
+                 $sformatf("CA_ERROR after a clear %0d edges from the first edge of a hold", distance));
+      release_head("data out held beside a clear");
+      reg_write(REG_CA_ERROR, 32'h4);
+      u_ref.clear_held();
+    end
+    note($sformatf("clears of bit 2 against the first edge of a hold, edges after it:%s", outcomes));
+    if (!met.exists(0)) fail("no clear of bit 2 taken on the first edge of a hold");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after the clears beside holds");
+
+    note("HELD_NOT_READY kept by writes that do not clear it");
+    send(9, 0, 0);
+    send(OP_DATA_OUT, 1, page, 2000, 100);
+    hold_head(2, page);
+    release_head("data out held among errors");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR with all three bits set");
+    reg_write(REG_CA_ERROR, 32'h1);
+    u_ref.ca_error[0] = 1'b0;
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x1");
+    reg_write(REG_CA_ERROR, 32'h2);
+    u_ref.ca_error[1] = 1'b0;
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x2");
+    reg_write(REG_CA_ERROR, 32'h4, RESP_OKAY, 4'b1110);
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x4 without byte 0");
+    reg_write(REG_CA_ERROR, 32'h4);
+    u_ref.clear_held();
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x4");
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] pattern;
@@ -3231,7 +3559,7 @@
     reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS");
     reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY");
     reg_expect(REG_QUEUE_STATUS, 0, 32'h3_0F0F, "QUEUE_STATUS");
-    reg_expect(REG_CA_ERROR, 0, 32'h3, "CA_ERROR");
+    reg_expect(REG_CA_ERROR, 0, 32'h7, "CA_ERROR");
     reg_expect(REG_ISSUE_COUNT, 0, '1, "ISSUE_COUNT");
 
     note("accesses while the planes are off");
@@ -3286,7 +3614,8 @@
       reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0);
       reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, "FAIL_COUNT");
       reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, "FAIL_PAGE");
-      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1}, 32'hFF0F, "PLANE_STATUS");
+      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1} | u_ref.status_bits(p), 32'hFF7F,
+                 "PLANE_STATUS");
       reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'hF_FFFF, '1, "FAIL_LIMIT");
       reg_write_any(plane_addr(p, REG_FAIL_COUNT), '1, 4'hF, resp);
       reg_write_any(plane_addr(p, REG_FAIL_PAGE), '1, 4'hF, resp);
@@ -3301,7 +3630,7 @@
       reg_write(plane_addr(p, REG_FAIL_LIMIT), {12'hFFF, ~limit});
       reg_expect(plane_addr(p, REG_FAIL_LIMIT), {12'd0, ~limit}, '1, "FAIL_LIMIT after a write of its complement");
       u_ref.set_fail_limit(p, {12'd0, ~limit});
-      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1}, 32'hFF0F,
+      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1} | u_ref.status_bits(p), 32'hFF7F,
                  "PLANE_STATUS after a write");
     end
 
@@ -3354,20 +3683,21 @@
     send(OP_VERIFY, 2, page, 1, PAGE_COLS - 1);
     send(OP_READ_PAGE, 3, page);
     drain("commands among errors");
-    reg_expect(REG_CA_ERROR, 32'h3, 32'h3, "CA_ERROR after both errors");
+    reg_expect(REG_CA_ERROR, 32'h3, 32'h7, "CA_ERROR after both errors");
     check_counters();
     reg_write(REG_CA_ERROR, 32'h1, RESP_OKAY, 4'b0000);
-    reg_expect(REG_CA_ERROR, 32'h3, 32'h3, "CA_ERROR after a write with no strobe");
+    reg_expect(REG_CA_ERROR, 32'h3, 32'h7, "CA_ERROR after a write with no strobe");
     reg_write(REG_CA_ERROR, 32'h1);
-    reg_expect(REG_CA_ERROR, 32'h2, 32'h3, "CA_ERROR after clearing bit 0");
+    reg_expect(REG_CA_ERROR, 32'h2, 32'h7, "CA_ERROR after clearing bit 0");
     reg_write(REG_CA_ERROR, 32'h2);
-    reg_expect(REG_CA_ERROR, 32'h0, 32'h3, "CA_ERROR after clearing bit 1");
-    u_ref.ca_error = 0;
+    reg_expect(REG_CA_ERROR, 32'h0, 32'h7, "CA_ERROR after clearing bit 1");
+    u_ref.ca_error[1:0] = 2'b00;
     send(OP_NOP, 2, 0);
     send(OP_DATA_IN, 2, page, 40, 3);
     send(OP_NOP, 0, 0);
     send(OP_DATA_OUT, 2, page, 40, 3);
     drain("commands among no-operations");
+    held_not_ready_cases(page);
 
     note("QUEUE_STATUS");
     set_ready(4'hB);
@@ -3536,6 +3866,65 @@
     wait_cycles(4);
   endtask
 
+  // A core reset cuts a verify on plane 0 short, after a failing verify. The
+  // plane reset clears VERIFY_ENDS and bit 6, and the next verify steps the
+  // count from 0, at its end only.
+  task automatic reset_in_counted_verify();
+    int answers;
+    logic [31:0] old_status;
+    logic [31:0] new_status;
+    write_fail_limit(0, 32'(u_ref.verify_bits(0, 0, 15) - 1));
+    send(OP_VERIFY, 0, 16'h0C40, 0, 15);
+    drain("failing verify before a core reset");
+    old_status = u_ref.status_bits(0);
+    reg_expect(plane_addr(0, REG_PLANE_STATUS), old_status | 32'h1, 32'h71, "PLANE_STATUS after a failing verify");
+
+    // full-page verify, slowed so that the reset meets it
+    pb_ready_pct[0] = 20;
+    answers = verify_answers[0];
+    send(OP_VERIFY, 0, 16'h0C41, 0, PAGE_COLS - 1);
+    while (verify_answers[0] < answers + 64) @(negedge clk);
+    reg_expect(plane_addr(0, REG_PLANE_STATUS), old_status, 32'h70, "PLANE_STATUS in mid-verify");
+    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before the core reset");
+    core_reset_begin();
+    pb_ready_pct[0] = 100;
+    core_reset_end();
+    wait_power(PWR_ON);
+    reg_expect(plane_addr(0, REG_PLANE_STATUS), u_ref.status_bits(0) | 32'h1, 32'h71,
+               "PLANE_STATUS after a core reset in mid-verify");
+    load_tables(TABLE_RANDOM);
+    set_ready(4'hF);
+
+    // the first verify after the reset fails, so that bit 6 moves as well
+    old_status = u_ref.status_bits(0);
+    write_fail_limit(0, 32'h0);
+    pb_ready_pct[0] = 30;
+    send(OP_VERIFY, 0, 16'h0C42, 0, 127);
+    while (send_q.size() != 0) @(negedge clk);
+    new_status = u_ref.status_bits(0);
+    poll_verify_end(0, old_status, new_status, "first verify after a core reset");
+    pb_ready_pct[0] = 100;
+    write_fail_limit(0, 32'hF_FFFF);
+  endtask
+
+  // CA_ERROR bit 2 set by a hold, then a core reset. The first access after
+  // the release, queued during the reset, must find the bit clear.
+  task automatic held_core_reset();
+    int probe;
+    hold_head(1, 16'h0C50);
+    release_head("data out held before a core reset");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before a core reset");
+    core_reset_begin();
+    probe = u_axi.start_read(REG_CA_ERROR, 0, RESP_OKAY, 32'h0, 32'h7, "first read of CA_ERROR after a core reset");
+    wait_cycles(6);
+    core_reset_end();
+    axi_wait(probe);
+    note($sformatf("CA_ERROR read taken %0d edges after the release of rst_n", ar_beat_edge + ENGINE_TAKE - release_edge));
+    wait_power(PWR_ON);
+    load_tables(TABLE_RANDOM);
+    set_ready(4'hF);
+  endtask
+
   // A core reset with every plane idle and a fail count left by its last
   // verify. The counter's pipeline is empty on the reset edges, so only
   // the reset itself opens the count's clock gate, and FAIL_COUNT must
@@ -3693,6 +4082,12 @@
     note("core reset with fail counts left on every plane");
     reset_after_verifies();
 
+    note("core reset in mid-verify, PLANE_STATUS read after it");
+    reset_in_counted_verify();
+
+    note("core reset with HELD_NOT_READY set");
+    held_core_reset();
+
     note("traffic after the resets");
     random_backpressure();
     random_traffic(40, 4'hF, 0);
@@ -3701,6 +4096,26 @@
     check_counters();
   endtask
 
+  // CA_ERROR bit 2 set by a hold, then an AXI reset alone. The first access
+  // after the release, queued during the reset, must find the bit still set.
+  task automatic held_axi_reset();
+    int probe;
+    hold_head(0, 16'h0E60);
+    release_head("data out held before an AXI reset");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before an AXI reset");
+    reset_point();
+    axi_rst_n = 1'b0;
+    repeat (6) @(negedge clk);
+    probe = u_axi.start_read(REG_CA_ERROR, 0, RESP_OKAY, 32'(u_ref.ca_error), 32'h7,
+                             "first read of CA_ERROR after an AXI reset");
+    reset_point();
+    axi_rst_n = 1'b1;
+    axi_wait(probe);
+    reg_write(REG_CA_ERROR, 32'h4);
+    u_ref.clear_held();
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after clearing bit 2");
+  endtask
+
   task automatic test_reset_axi();
     int outstanding;
     int first;
@@ -3750,6 +4165,9 @@
     reg_expect(REG_PLANE_READY, 32'hF, 32'hF, "PLANE_READY after the AXI resets");
     stop_traffic();
     drain("traffic across the AXI resets");
+
+    note("AXI reset with HELD_NOT_READY set");
+    held_axi_reset();
     final_checks();
     check_counters();
   endtask
@@ -3805,7 +4223,7 @@
     reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after por_n");
     reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY after por_n");
     reg_expect(REG_QUEUE_STATUS, 32'h2_0001, 32'h3_0F0F, "QUEUE_STATUS after por_n");
-    reg_expect(REG_CA_ERROR, 0, 32'h3, "CA_ERROR after por_n");
+    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), u_ref.ca_error_mask(), "CA_ERROR after por_n");
     reg_expect(REG_ISSUE_COUNT, 0, '1, "ISSUE_COUNT after por_n");
     power_up();
     expect_empty_planes("after por_n");
diff -ruN a/tb/ref_model.sv b/tb/ref_model.sv
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -37,7 +37,13 @@
   bit fail_valid [PLANES];
   int fail_limit [PLANES];
   bit verify_fail [PLANES];
-  logic [1:0] ca_error;
+  logic [1:0] verify_ends [PLANES];
+  logic [2:0] ca_error;
+
+  // CA_ERROR bit 2 is set by holds at the queue head, whose cycles the bench
+  // cannot always place. While the bit is expected clear and a hold may have
+  // happened, compares leave it out.
+  bit hold_open;
   int issue_count;
   bit nop_sent;
   int serial;
@@ -94,6 +100,7 @@
     case_word.delete();
     case_source.delete();
     ca_error = 0;
+    hold_open = 0;
     issue_count = 0;
     nop_sent = 0;
   endfunction
@@ -106,6 +113,7 @@
     fail_valid[plane] = 0;
     fail_limit[plane] = FAIL_COUNT_MAX;
     verify_fail[plane] = 0;
+    verify_ends[plane] = 0;
   endfunction
 
   // FAIL_LIMIT keeps bits [19:0] of a write
@@ -126,6 +134,33 @@
     return total;
   endfunction
 
+  // PLANE_STATUS bits [6:4], VERIFY_FAIL and VERIFY_ENDS
+  function automatic logic [31:0] status_bits(int plane);
+    return {25'd0, verify_fail[plane], verify_ends[plane], 4'd0};
+  endfunction
+
+  // CA_ERROR bits that a compare can rely on
+  function automatic logic [31:0] ca_error_mask();
+    return (hold_open && !ca_error[2]) ? 32'h3 : 32'h7;
+  endfunction
+
+  // a command may have waited at the head for a ready bit
+  function automatic void hold_possible();
+    hold_open = 1;
+  endfunction
+
+  // a hold seen in QUEUE_STATUS bit 17 has set bit 2
+  function automatic void hold_seen();
+    ca_error[2] = 1;
+    hold_open = 0;
+  endfunction
+
+  // bit 2 cleared by a write of 1 while no command can wait for a ready bit
+  function automatic void clear_held();
+    ca_error[2] = 0;
+    hold_open = 0;
+  endfunction
+
   function automatic void clear_table(int plane);
     for (int i = 0; i < MAX_REMAP; i++) remap_table[plane][i] = 0;
     remap_count[plane] = 0;
@@ -240,6 +275,7 @@
       fail_page[plane] = page;
       fail_valid[plane] = 1;
       judge_verify(plane, fail_limit[plane]);
+      verify_ends[plane]++;
     end
     return 1;
   endfunction
