diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,13 +11,14 @@
 ``power_switch_model``   VDD_PL switch, acknowledge after ``on_delay`` or ``off_delay`` cycles
 ``axi_master``           AXI4-Lite master, changes address and data lines outside a beat
 ``stream_checker``       valid/ready rules of every stream the block drives
-``ref_model``            expected CA, DQ, page-buffer and array traffic, column maps and counters
+``ref_model``            expected CA, DQ, page-buffer and array traffic, column maps, counters and
+                         fail-bit limits
 ======================== ============================================================================
 
 Runs
 ----
 
-Each run is one ``+test=`` plusargs entry. The sign-off command runs them all in Verilator, and ``make bench-4state`` runs them in four states. The twelve runs take about 18 s together in the sign-off command's bench check, well inside its 40 s.
+Each run is one ``+test=`` plusargs entry. The sign-off command runs them all in Verilator, and ``make bench-4state`` runs them in four states. The twelve runs take about 15 s together in the sign-off command's bench check, well inside its 40 s.
 
 =============== ================================================================================
 Run             What it checks
@@ -28,19 +29,26 @@
                 verifies behind a full cache
 hazards         hazard holds, the ordering cases in ``tests/cases``
 remap           bad-column tables, refused table writes, tables of one long run
-failcount       verify counts, saturation, ends beside drains
-registers       register map, strobes, accesses around power sequences, the cycle in which
-                ``pwr_sw_req`` rises after a power-up write, test mode while off
-reset_core      core reset in every power state and with requests waiting
+failcount       verify counts, saturation, ends beside drains, VERIFY_FAIL with the count
+                above, at and below FAIL_LIMIT, a new page after a failing verify, the limit
+                written during a verify and around the edge that judges it
+registers       register map, strobes (also on FAIL_LIMIT through the top's read-merge-write),
+                accesses around power sequences, the cycle in which ``pwr_sw_req`` rises after
+                a power-up write, test mode while off
+reset_core      core reset in every power state and with requests waiting, core reset in
+                mid-verify with FAIL_LIMIT or FAIL_PAGE read by the first access after it
 reset_axi       AXI resets with plane accesses outstanding
 reset_por       power-on reset in mid-traffic, test mode with the planes on, power-on reset
                 with a write response waiting (in and out of test mode)
 power_cycle     power sequences, races, flush timing of a power down written during a power up
-random          random traffic and back-pressure, array busy rising late in later phases
+random          random traffic and back-pressure, array busy rising late in later phases, a
+                different FAIL_LIMIT on each plane
 =============== ================================================================================
 
 Every run also checks the reset rules at the ports, the clamps, the ``axi_clk`` rhythm and the start of ``axi_clk`` on the third clk edge after ``por_n`` is released.
 
+The limit cases place their accesses by cycle counts taken from the RTL, which are derived beside them in ``nif_top_tb``. In ``failcount`` 16 trials move a FAIL_LIMIT write against the end of a short verify, and the edges of the write beats and of the last verify answer at the ports tell which limit the verify had to meet. A verify is judged at the edge after the one that counts its last word, against the limit held before that edge, so a write that takes effect on the counting edge applies to it and one on the judging edge does not. The run fails unless some trials change the limit one edge before the counting edge, on it, and on the judging edge. In ``reset_core`` the release of ``rst_n`` is placed so that the engine can take the first read at the edge after the plane leaves reset, which is the earliest that the top lets a plane access through. The run fails if the plane leaves reset or the read is taken at another edge, so a change of latency shows as a named failure and not as a case that misses its edge.
+
 Mutants
 -------
 
diff -ruN a/tb/nif_bench_pkg.sv b/tb/nif_bench_pkg.sv
--- a/tb/nif_bench_pkg.sv
+++ b/tb/nif_bench_pkg.sv
@@ -43,6 +43,7 @@
   localparam logic [11:0] REG_FAIL_COUNT = 12'h404;
   localparam logic [11:0] REG_FAIL_PAGE = 12'h408;
   localparam logic [11:0] REG_PLANE_STATUS = 12'h40C;
+  localparam logic [11:0] REG_FAIL_LIMIT = 12'h410;
 
   // power states in PWR_STATUS[1:0]
   localparam int PWR_OFF = 0;
diff -ruN a/tb/nif_top_tb.sv b/tb/nif_top_tb.sv
--- a/tb/nif_top_tb.sv
+++ b/tb/nif_top_tb.sv
@@ -1096,8 +1096,10 @@
     for (int p = 0; p < PLANES; p++) begin
       if ((ready_mask & (1 << p)) == 0) continue;
       reg_expect(plane_addr(p, REG_FAIL_COUNT), 32'(u_ref.fail_count[p]), 32'hF_FFFF, $sformatf("FAIL_COUNT %0d", p));
-      reg_expect(plane_addr(p, REG_FAIL_PAGE), {u_ref.fail_valid[p], 15'd0, 16'(u_ref.fail_page[p])},
-                 u_ref.fail_valid[p] ? 32'h8000_FFFF : 32'h8000_0000, $sformatf("FAIL_PAGE %0d", p));
+      reg_expect(plane_addr(p, REG_FAIL_PAGE),
+                 {u_ref.fail_valid[p], u_ref.verify_fail[p], 14'd0, 16'(u_ref.fail_page[p])},
+                 u_ref.fail_valid[p] ? 32'hFFFF_FFFF : 32'hFFFF_0000, $sformatf("FAIL_PAGE %0d", p));
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(u_ref.fail_limit[p]), '1, $sformatf("FAIL_LIMIT %0d", p));
     end
     reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h3, "CA_ERROR");
     if (!u_ref.nop_sent) reg_expect(REG_ISSUE_COUNT, 32'(u_ref.issue_count), '1, "ISSUE_COUNT");
@@ -2934,6 +2936,21 @@
     send(OP_VERIFY, 2, 16'h0102, 0, 63);
     drain("erase and verify");
     check_counters();
+
+    note("verifies against FAIL_LIMIT");
+    for (int p = 0; p < PLANES; p++) begin
+      pb_latency_min[p] = 1;
+      pb_latency_max[p] = 1;
+      pb_ready_pct[p] = 100;
+      pb_gap_pct[p] = 0;
+    end
+    limit_cases();
+
+    note("FAIL_LIMIT written while a verify runs");
+    limit_in_verify();
+
+    note("FAIL_LIMIT written around the count of a verify's last word");
+    limit_race();
     final_checks();
 
     // a command that never retired would hold the power down
@@ -2965,9 +2982,10 @@
       fail($sformatf("PWR_STATUS %h in state %0d, expected %h under mask 73", status, want, status_want));
   endtask
 
-  // edges of the last write beats and of the last rise of pwr_sw_req
+  // edges of the last AXI beats and of the last rise of pwr_sw_req
   longint aw_beat_edge = 0;
   longint w_beat_edge = 0;
+  longint ar_beat_edge = 0;
   longint request_rise_edge = 0;
   logic   request_before = 1'b0;
 
@@ -2975,6 +2993,7 @@
     if (axi_clk === 1'b0 && test_mode !== 1'b1) begin
       if (axi_awvalid === 1'b1 && axi_awready === 1'b1) aw_beat_edge = cycle + 1;
       if (axi_wvalid === 1'b1 && axi_wready === 1'b1) w_beat_edge = cycle + 1;
+      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) ar_beat_edge = cycle + 1;
     end
     if (pwr_sw_req === 1'b1 && request_before !== 1'b1) request_rise_edge = cycle;
     request_before = pwr_sw_req;
@@ -2995,6 +3014,207 @@
                      request_rise_edge - beat_edge, REQUEST_LATENCY));
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Fail-bit limit
+
+  // edges seen at the ports: verify answers taken by each plane, the release
+  // of rst_n and the fall of each plane's flush
+  longint verify_answer_edge [PLANES];
+  int     verify_answers [PLANES];
+  logic   rx_ready_before [PLANES];
+  longint flush_fall_edge [PLANES];
+  logic   flush_before [PLANES];
+  longint release_edge = 0;
+  logic   rst_before = 1'b0;
+
+  always @(negedge clk) begin
+    for (int p = 0; p < PLANES; p++) begin
+      if (pb_rx_valid[p] === 1'b1 && pb_rx_kind[p] === 1'b1 && rx_ready_before[p] === 1'b1) begin
+        verify_answer_edge[p] = cycle;
+        verify_answers[p]++;
+      end
+      rx_ready_before[p] = pb_rx_ready[p];
+      if (pb_flush[p] === 1'b0 && flush_before[p] === 1'b1) flush_fall_edge[p] = cycle;
+      flush_before[p] = pb_flush[p];
+    end
+    if (rst_n === 1'b1 && rst_before !== 1'b1) release_edge = cycle;
+    rst_before = rst_n;
+  end
+
+  // The cycle counts below follow from the RTL. A FAIL_LIMIT write with every
+  // strobe set is taken by the engine four edges after its later write beat,
+  // as a PWR_CTRL write is, and the limit changes two edges later, once the
+  // plane has registered the access. The plane counts a verify answer three
+  // edges after it takes it from pb_rx, through its receive buffer and the
+  // two counter stages. After a core reset with the rail on, the plane leaves
+  // reset 19 edges after the release of rst_n: two in the synchronizer, one
+  // in the power controller's reset state and 16 in the power-up tail.
+  localparam int ENGINE_TAKE = 4;
+  localparam int LIMIT_LATENCY = 6;
+  localparam int COUNT_LATENCY = 3;
+  localparam int PLANE_RESET_TAIL = 19;
+
+  task automatic write_fail_limit(int plane, logic [31:0] value);
+    reg_write(plane_addr(plane, REG_FAIL_LIMIT), value);
+    u_ref.set_fail_limit(plane, value);
+  endtask
+
+  // Verifies on every plane at once, each on a page of its own so that its
+  // count starts from zero, with the limits one below, at and one above the
+  // count, rotated over the planes.
+  task automatic limit_cases();
+    int bits;
+    for (int p = 0; p < PLANES; p++) send(OP_DATA_IN, p, 16'h0500 + p, 0, 63, FILL_MIXED);
+    drain("data ins for the limit cases");
+    for (int round = 0; round < 3; round++) begin
+      for (int p = 0; p < PLANES; p++) begin
+        bits = u_ref.verify_bits(p, 0, 31);
+        write_fail_limit(p, 32'(bits - 1 + (round + p) % 3));
+      end
+      for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0510 + 16 * round + p, 0, 31);
+      drain("verifies against FAIL_LIMIT");
+      check_counters();
+    end
+
+    note("verify of a new page after a failing one");
+    for (int p = 0; p < PLANES; p++) begin
+      write_fail_limit(p, 32'(u_ref.verify_bits(p, 32, 1)));
+      send(OP_VERIFY, p, 16'h0540 + p, 0, 31);
+    end
+    drain("failing verifies");
+    check_counters();
+    for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0550 + p, 32, 1);
+    drain("verifies of new pages at the limit");
+    check_counters();
+    for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0550 + p, 34, 0);
+    drain("verifies that carry the count past the limit");
+    check_counters();
+  endtask
+
+  // The limit lowered while a full-page verify runs on plane 0, which must
+  // then fail. The write is taken while the plane is busy.
+  task automatic limit_in_verify();
+    int bits;
+    int answers;
+    bits = u_ref.verify_bits(0, 0, PAGE_COLS - 1);
+    write_fail_limit(0, 32'(bits));
+    pb_ready_pct[0] = 25;
+    answers = verify_answers[0];
+    send(OP_VERIFY, 0, 16'h0560, 0, PAGE_COLS - 1);
+    while (verify_answers[0] < answers + 256) @(negedge clk);
+    write_fail_limit(0, 32'(bits - 1));
+    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before FAIL_LIMIT was written");
+    note($sformatf("FAIL_LIMIT written after %0d of %0d verify words", verify_answers[0] - answers, PAGE_COLS));
+    pb_ready_pct[0] = 100;
+    drain("verify with FAIL_LIMIT written during it");
+    u_ref.judge_verify(0, bits - 1);
+    check_counters();
+  endtask
+
+  // FAIL_LIMIT written around the end of a short verify on plane 0. Every
+  // second trial moves the write by one axi_clk cycle, and the trials
+  // between move the verify by one clk cycle, so the write meets the edge
+  // that counts the last word and the edge after it, at which the verify is
+  // judged. The old and new limits lie on either side of the count, so
+  // VERIFY_FAIL shows which one the verify met, and the beat edges at the
+  // ports tell which one it had to meet. A limit that changes on the judging
+  // edge itself is for later verifies only.
+  task automatic limit_race();
+    int bits;
+    int old_limit;
+    int new_limit;
+    int distance;
+    int id;
+    longint beat_edge;
+    string outcomes;
+    bit met [int];
+    outcomes = "";
+    for (int trial = 0; trial < 16; trial++) begin
+      bits = u_ref.verify_bits(0, 40, 5);
+      old_limit = (trial % 4 < 2) ? bits : bits - 1;
+      new_limit = (trial % 4 < 2) ? bits - 1 : bits;
+      write_fail_limit(0, 32'(old_limit));
+
+      // write queued a cycle after an axi_clk edge, verify sent with it or a cycle later
+      @(posedge axi_clk);
+      @(negedge clk);
+      wait_cycles(1);
+      id = u_axi.start_write(plane_addr(0, REG_FAIL_LIMIT), 32'(new_limit), 4'hF, 2 + trial / 2, 2 + trial / 2,
+                             RESP_OKAY, "FAIL_LIMIT write around the end of a verify");
+      wait_cycles(trial % 2);
+      send(OP_VERIFY, 0, 16'h0600 + trial, 40, 5);
+      axi_wait(id);
+      drain("verify around a FAIL_LIMIT write");
+
+      // the limit that the verify had to meet
+      beat_edge = (aw_beat_edge > w_beat_edge) ? aw_beat_edge : w_beat_edge;
+      distance = int'(beat_edge + LIMIT_LATENCY - verify_answer_edge[0] - COUNT_LATENCY);
+      met[distance] = 1;
+      outcomes = {outcomes, (distance <= 0) ? "N" : (distance == 1) ? "=" : "O"};
+      u_ref.judge_verify(0, (distance <= 0) ? new_limit : old_limit);
+      u_ref.set_fail_limit(0, 32'(new_limit));
+      reg_expect(plane_addr(0, REG_FAIL_PAGE), {1'b1, u_ref.verify_fail[0], 14'd0, 16'h0600 + 16'(trial)}, '1,
+                 $sformatf("FAIL_PAGE with FAIL_LIMIT changed %0d edges from the count of the last word", distance));
+      reg_expect(plane_addr(0, REG_FAIL_LIMIT), 32'(new_limit), '1, "FAIL_LIMIT after a write around a verify");
+    end
+    note($sformatf("FAIL_LIMIT changes against the end of a verify: %s (N new limit met, = on the judging edge, O old)",
+                   outcomes));
+    if (!met.exists(-1) || !met.exists(0) || !met.exists(1))
+      fail("FAIL_LIMIT writes never changed the limit on the count edge, on the judging edge and one edge before");
+  endtask
+
+  // A core reset while plane 0 counts a verify, after a failing verify and
+  // with a FAIL_LIMIT write below the count as the plane's last access, so
+  // that a limit or stale access kept through the reset shows as a wrong
+  // FAIL_LIMIT or as VERIFY_FAIL set after it. The release of rst_n
+  // is placed so that an axi_clk edge follows the edge at which the plane
+  // leaves reset, and the first read is queued so that the engine takes it
+  // there. No plane access can be taken earlier, since the engine refuses
+  // plane accesses until the power state is on.
+  task automatic reset_in_verify(logic [11:0] first, logic [11:0] second);
+    int answers;
+    int id;
+    longint reset_end;
+    send(OP_DATA_IN, 0, 16'h0C20, 0, 15, FILL_MIXED);
+    write_fail_limit(0, 32'(u_ref.verify_bits(0, 0, 15) - 1));
+    send(OP_VERIFY, 0, 16'h0C20, 0, 15);
+    drain("failing verify before the core reset");
+    check_counters();
+
+    // full-page verify, slowed so that the reset meets it
+    pb_ready_pct[0] = 20;
+    answers = verify_answers[0];
+    send(OP_VERIFY, 0, 16'h0C21, 0, PAGE_COLS - 1);
+    while (verify_answers[0] < answers + 64) @(negedge clk);
+    write_fail_limit(0, 32'h0000_0010);
+    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before the core reset");
+    core_reset_begin();
+    pb_ready_pct[0] = 100;
+    while ((axi_clk === 1'b1) != (PLANE_RESET_TAIL % 2 == 0)) @(negedge clk);
+    core_reset_end();
+
+    // address beat four edges ahead of the take, the read queued a cycle
+    // before the master's step that raises arvalid
+    reset_end = release_edge + PLANE_RESET_TAIL;
+    while (cycle < reset_end + 1 - ENGINE_TAKE - 3) @(negedge clk);
+    id = u_axi.start_read(plane_addr(0, first), 0, RESP_OKAY, (first == REG_FAIL_LIMIT) ? 32'hF_FFFF : 32'h0, '1,
+                          "first read after a core reset in mid-verify");
+    axi_wait(id);
+    if (flush_fall_edge[0] != reset_end)
+      fail($sformatf("plane 0 left reset %0d edges after the release of rst_n, expected %0d",
+                     flush_fall_edge[0] - release_edge, PLANE_RESET_TAIL));
+    if (ar_beat_edge + ENGINE_TAKE != reset_end + 1)
+      fail($sformatf("first read after the core reset taken %0d edges after the plane left reset, expected 1",
+                     ar_beat_edge + ENGINE_TAKE - reset_end));
+    note($sformatf("read of %h taken %0d edges after plane 0 left reset", first, ar_beat_edge + ENGINE_TAKE - reset_end));
+    reg_expect(plane_addr(0, second), (second == REG_FAIL_LIMIT) ? 32'hF_FFFF : 32'h0, '1,
+               "second read after a core reset in mid-verify");
+    wait_power(PWR_ON);
+    expect_empty_planes("after a core reset in mid-verify");
+    load_tables(TABLE_RANDOM);
+    set_ready(4'hF);
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] pattern;
@@ -3002,7 +3222,8 @@
     int write_a, write_b, read_c;
     int page;
     logic [15:0] top_holes [7] = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h5000, 16'h9004, 16'hF40C};
-    logic [11:0] plane_holes [4] = '{12'h410, 12'h414, 12'h800, 12'hFFC};
+    logic [11:0] plane_holes [4] = '{12'h414, 12'h418, 12'h800, 12'hFFC};
+    logic [19:0] limit;
 
     note("reset values");
     reg_expect(REG_ID, ID_VALUE, '1, "ID");
@@ -3064,13 +3285,22 @@
       reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'(remap_entries), 32'h7F, "REMAP_COUNT after a refused write");
       reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0);
       reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, "FAIL_COUNT");
-      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, 32'h8000_0000, "FAIL_PAGE");
+      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, "FAIL_PAGE");
       reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1}, 32'hFF0F, "PLANE_STATUS");
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'hF_FFFF, '1, "FAIL_LIMIT");
       reg_write_any(plane_addr(p, REG_FAIL_COUNT), '1, 4'hF, resp);
       reg_write_any(plane_addr(p, REG_FAIL_PAGE), '1, 4'hF, resp);
       reg_write_any(plane_addr(p, REG_PLANE_STATUS), '0, 4'hF, resp);
       reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, "FAIL_COUNT after a write");
-      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, 32'h8000_0000, "FAIL_PAGE after a write");
+      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, "FAIL_PAGE after a write");
+
+      // bits above 19 are dropped, and every limit bit takes both values
+      limit = 20'hA5A5A ^ 20'(p * 20'h11111);
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), {12'hFFF, limit});
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), {12'hFFF, ~limit});
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), {12'd0, ~limit}, '1, "FAIL_LIMIT after a write of its complement");
+      u_ref.set_fail_limit(p, {12'd0, ~limit});
       reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1}, 32'hFF0F,
                  "PLANE_STATUS after a write");
     end
@@ -3087,6 +3317,27 @@
     reg_write(REG_PLANE_READY, 32'h5, RESP_OKAY, 4'b0001);
     reg_expect(REG_PLANE_READY, 32'h5, 32'hF, "PLANE_READY after a write of byte 0");
     for (int p = 0; p < PLANES; p++) begin
+      limit = 20'h12345 ^ 20'(p);
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'(limit));
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b0010);
+      limit[15:8] = 8'hBA;
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 1");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b0100);
+      limit[19:16] = 4'hC;
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 2");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b1000);
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 3");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'h0000_0067, RESP_OKAY, 4'b0001);
+      limit[7:0] = 8'h67;
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 0");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), '0, RESP_OKAY, 4'b0000);
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write with no strobe");
+      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'h0003_A000, RESP_OKAY, 4'b0110);
+      limit[19:8] = 12'h3A0;
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of bytes 1 and 2");
+      u_ref.set_fail_limit(p, 32'(limit));
+    end
+    for (int p = 0; p < PLANES; p++) begin
       plan_table(p, TABLE_RANDOM);
       load_table(p);
     end
@@ -3146,6 +3397,15 @@
     write_b = u_axi.start_write(plane_addr(1, REG_REMAP + 12'd8), 32'h222, 4'hF, 3, 0);
     axi_wait(write_b);
     reg_expect(plane_addr(1, REG_REMAP + 12'd8), 32'h222, 32'hFFF, "REMAP[2] after two writes");
+
+    // the second merge must read the limit that the first one wrote
+    write_fail_limit(3, 32'h000F_F00F);
+    write_a = u_axi.start_write(plane_addr(3, REG_FAIL_LIMIT), 32'h0000_2200, 4'b0010, 0, 0, RESP_OKAY);
+    write_b = u_axi.start_write(plane_addr(3, REG_FAIL_LIMIT), 32'h0004_0044, 4'b0101, 0, 0, RESP_OKAY);
+    axi_wait(write_a);
+    axi_wait(write_b);
+    reg_expect(plane_addr(3, REG_FAIL_LIMIT), 32'h0004_2244, '1, "FAIL_LIMIT after two byte writes back to back");
+    u_ref.set_fail_limit(3, 32'h0004_2244);
     read_c = u_axi.start_read(plane_addr(1, REG_REMAP + 12'd8), 0);
     write_a = u_axi.start_write(plane_addr(1, REG_REMAP + 12'd8), 32'h333, 4'hF, 0, 0);
     axi_wait(read_c);
@@ -3177,6 +3437,7 @@
     catch_power_state(PWR_DOWN, 32'h73);
     reg_read(plane_addr(3, REG_FAIL_PAGE), data, RESP_SLVERR);
     reg_write(plane_addr(3, REG_REMAP), 32'd1, RESP_SLVERR);
+    reg_write(plane_addr(2, REG_FAIL_LIMIT), 32'd1, RESP_SLVERR);
     wait_power(PWR_OFF);
     reg_read(plane_addr(2, REG_PLANE_STATUS), data, RESP_SLVERR);
     reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL when off");
@@ -3251,7 +3512,8 @@
     for (int p = 0; p < PLANES; p++) begin
       reg_expect(plane_addr(p, REG_REMAP_COUNT), 0, 32'h7F, $sformatf("REMAP_COUNT %s", what));
       reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, $sformatf("FAIL_COUNT %s", what));
-      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, 32'h8000_0000, $sformatf("FAIL_PAGE %s", what));
+      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, $sformatf("FAIL_PAGE %s", what));
+      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'hF_FFFF, '1, $sformatf("FAIL_LIMIT %s", what));
       u_ref.plane_reset(p);
     end
   endtask
@@ -3280,6 +3542,7 @@
     logic [31:0] data;
 
     bring_up(TABLE_RANDOM);
+    for (int p = 0; p < PLANES; p++) write_fail_limit(p, 32'(1000 * (p + 1)));
     random_backpressure();
     axi_ready_pct = 100;
 
@@ -3401,6 +3664,13 @@
     load_tables(TABLE_RANDOM);
     set_ready(4'hF);
 
+    note("core reset in mid-verify, FAIL_LIMIT read first after it");
+    quiet_backpressure();
+    reset_in_verify(REG_FAIL_LIMIT, REG_FAIL_PAGE);
+
+    note("core reset in mid-verify, FAIL_PAGE read first after it");
+    reset_in_verify(REG_FAIL_PAGE, REG_FAIL_LIMIT);
+
     note("traffic after the resets");
     random_backpressure();
     random_traffic(40, 4'hF, 0);
@@ -3920,6 +4190,9 @@
 
   task automatic test_random();
     bring_up(TABLE_RANDOM);
+
+    // limits that random verifies fall on either side of
+    for (int p = 0; p < PLANES; p++) write_fail_limit(p, 32'(400 << (2 * p)));
     poll_stop = 0;
     fork
       register_poller();
diff -ruN a/tb/ref_model.sv b/tb/ref_model.sv
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -35,6 +35,8 @@
   int fail_count [PLANES];
   int fail_page [PLANES];
   bit fail_valid [PLANES];
+  int fail_limit [PLANES];
+  bit verify_fail [PLANES];
   logic [1:0] ca_error;
   int issue_count;
   bit nop_sent;
@@ -66,7 +68,7 @@
       seen_pb[p] = 0;
       expected_ac[p] = 0;
       seen_ac[p] = 0;
-      clear_table(p);
+      plane_reset(p);
     end
     expected_dqi = 0;
     expected_dqo = 0;
@@ -102,6 +104,26 @@
     fail_count[plane] = 0;
     fail_page[plane] = 0;
     fail_valid[plane] = 0;
+    fail_limit[plane] = FAIL_COUNT_MAX;
+    verify_fail[plane] = 0;
+  endfunction
+
+  // FAIL_LIMIT keeps bits [19:0] of a write
+  function automatic void set_fail_limit(int plane, logic [31:0] value);
+    fail_limit[plane] = int'(value[19:0]);
+  endfunction
+
+  // VERIFY_FAIL of the last verify, judged against the limit it met
+  function automatic void judge_verify(int plane, int limit);
+    verify_fail[plane] = fail_count[plane] > limit;
+  endfunction
+
+  // fail bits that a verify of the page buffer would count, before it is sent
+  function automatic int verify_bits(int plane, int col, int count);
+    int total;
+    total = 0;
+    for (int i = 0; i <= count; i++) total += $countones(~pbuf[plane][phys_of[plane][col + i]]);
+    return total;
   endfunction
 
   function automatic void clear_table(int plane);
@@ -217,6 +239,7 @@
       if (fail_count[plane] > FAIL_COUNT_MAX) fail_count[plane] = FAIL_COUNT_MAX;
       fail_page[plane] = page;
       fail_valid[plane] = 1;
+      judge_verify(plane, fail_limit[plane]);
     end
     return 1;
   endfunction
