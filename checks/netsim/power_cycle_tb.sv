// Power cycle of the planes on the netlists

`timescale 1ns/1ps

module power_cycle_tb;

  import nif_bench_pkg::*;

  // The core clock's period comes from the make file (+period_ns), so that
  // the netlist runs at the period of the release being built
  function automatic real clock_period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      $fatal(1, "no +period_ns= given");
    return period;
  endfunction

  real PERIOD_NS = clock_period_ns();
  localparam int OFF_CYCLES = 300;
  localparam int SWITCH_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 200000;

  `include "nif_top_signals.svh"
  `include "clamps.svh"
  `include "outputs.svh"

  // ---------------------------------------------------------------------------
  // North ports as arrays, for the models of each plane

  wire        pb_tx_valid [PLANES];
  wire        pb_tx_ready [PLANES];
  wire [1:0]  pb_tx_kind [PLANES];
  wire [11:0] pb_tx_col [PLANES];
  wire [63:0] pb_tx_data [PLANES];
  wire        pb_rx_valid [PLANES];
  wire        pb_rx_ready [PLANES];
  wire        pb_rx_kind [PLANES];
  wire [63:0] pb_rx_data [PLANES];
  wire        pb_flush [PLANES];
  wire        ac_valid [PLANES];
  wire        ac_ready [PLANES];
  wire [1:0]  ac_op [PLANES];
  wire [15:0] ac_page [PLANES];
  wire        ac_busy [PLANES];

`define NETSIM_NORTH_ARRAYS(N) \
  assign pb_tx_valid[N] = pb``N``_tx_valid; \
  assign pb_tx_kind[N] = pb``N``_tx_kind; \
  assign pb_tx_col[N] = pb``N``_tx_col; \
  assign pb_tx_data[N] = pb``N``_tx_data; \
  assign pb_rx_ready[N] = pb``N``_rx_ready; \
  assign pb_flush[N] = pb``N``_flush; \
  assign ac_valid[N] = ac``N``_valid; \
  assign ac_op[N] = ac``N``_op; \
  assign ac_page[N] = ac``N``_page; \
  assign pb``N``_tx_ready = pb_tx_ready[N]; \
  assign pb``N``_rx_valid = pb_rx_valid[N]; \
  assign pb``N``_rx_kind = pb_rx_kind[N]; \
  assign pb``N``_rx_data = pb_rx_data[N]; \
  assign ac``N``_ready = ac_ready[N]; \
  assign ac``N``_busy = ac_busy[N];

  `NETSIM_NORTH_ARRAYS(0)
  `NETSIM_NORTH_ARRAYS(1)
  `NETSIM_NORTH_ARRAYS(2)
  `NETSIM_NORTH_ARRAYS(3)

  // clamp enables as the power controller drives them
  wire [3:0] iso_en = {dut.\u_power_ctrl.u_iso_force3 .Y, dut.\u_power_ctrl.u_iso_force2 .Y,
                       dut.\u_power_ctrl.u_iso_force1 .Y, dut.\u_power_ctrl.u_iso_force0 .Y};

  // ---------------------------------------------------------------------------
  // Models of the testbench

  bit checks_on = 1'b0;
  int pb_errors [PLANES];
  int ac_errors [PLANES];
  int tx_check_errors [PLANES];
  int ac_check_errors [PLANES];
  int tx_check_beats [PLANES];
  int ac_check_beats [PLANES];
  wire        pb_log_valid [PLANES];
  wire [1:0]  pb_log_kind [PLANES];
  wire [11:0] pb_log_col [PLANES];
  wire [63:0] pb_log_data [PLANES];
  int         pb_pending [PLANES];
  wire        ac_log_valid [PLANES];
  wire [1:0]  ac_log_op [PLANES];
  wire [15:0] ac_log_page [PLANES];
  int         ac_accepted [PLANES];

  ref_model u_ref ();

  for (genvar gp = 0; gp < PLANES; gp++) begin : g_plane
    wire        op_valid;
    wire [1:0]  op;
    wire [15:0] op_page;

    page_buffer_model #(.PLANE(gp)) u_pb (
      .clk(clk), .check_on(checks_on),
      .tx_valid(pb_tx_valid[gp]), .tx_ready(pb_tx_ready[gp]), .tx_kind(pb_tx_kind[gp]), .tx_col(pb_tx_col[gp]),
      .tx_data(pb_tx_data[gp]), .rx_valid(pb_rx_valid[gp]), .rx_ready(pb_rx_ready[gp]), .rx_kind(pb_rx_kind[gp]),
      .rx_data(pb_rx_data[gp]), .flush(pb_flush[gp]), .array_busy(ac_busy[gp]),
      .op_valid(op_valid), .op(op), .op_page(op_page),
      .latency_min(1), .latency_max(4), .ready_pct(85), .gap_pct(10),
      .log_valid(pb_log_valid[gp]), .log_kind(pb_log_kind[gp]), .log_col(pb_log_col[gp]),
      .log_data(pb_log_data[gp]), .pending(pb_pending[gp]), .errors(pb_errors[gp])
    );

    array_model #(.PLANE(gp)) u_ac (
      .clk(clk), .check_on(checks_on),
      .ac_valid(ac_valid[gp]), .ac_ready(ac_ready[gp]), .ac_op(ac_op[gp]), .ac_page(ac_page[gp]),
      .ac_busy(ac_busy[gp]), .busy_min(30), .busy_max(80), .ready_pct(80),
      .op_valid(op_valid), .op(op), .op_page(op_page),
      .log_valid(ac_log_valid[gp]), .log_op(ac_log_op[gp]), .log_page(ac_log_page[gp]),
      .accepted(ac_accepted[gp]), .errors(ac_errors[gp])
    );

    stream_checker #(.WIDTH(78), .NAME($sformatf("pb%0d_tx", gp))) u_tx_check (
      .clk(clk), .axi_clk(1'b0), .enable(checks_on), .valid(pb_tx_valid[gp]), .ready(pb_tx_ready[gp]),
      .payload({pb_tx_kind[gp], pb_tx_col[gp], pb_tx_data[gp]}), .beats(tx_check_beats[gp]),
      .errors(tx_check_errors[gp])
    );

    stream_checker #(.WIDTH(18), .NAME($sformatf("ac%0d", gp))) u_ac_check (
      .clk(clk), .axi_clk(1'b0), .enable(checks_on), .valid(ac_valid[gp]), .ready(ac_ready[gp]),
      .payload({ac_op[gp], ac_page[gp]}), .beats(ac_check_beats[gp]), .errors(ac_check_errors[gp])
    );
  end

  power_switch_model u_switch (
    .clk(clk), .req(pwr_sw_req), .ack(pwr_sw_ack), .on_delay(SWITCH_CYCLES), .off_delay(SWITCH_CYCLES)
  );

  int axi_errors;
  int dqo_check_errors;
  int dqo_check_beats;

  axi_master u_axi (
    .clk(clk), .axi_clk(axi_clk), .reset_n(axi_rst_n && por_n),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .awprot(axi_awprot),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb),
    .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .arprot(axi_arprot),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp),
    .check_on(checks_on), .ready_pct(100), .errors(axi_errors)
  );

  stream_checker #(.WIDTH(64), .NAME("dqo")) u_dqo_check (
    .clk(clk), .axi_clk(1'b0), .enable(checks_on), .valid(dqo_valid), .ready(dqo_ready), .payload(dqo_data),
    .beats(dqo_check_beats), .errors(dqo_check_errors)
  );

  // ---------------------------------------------------------------------------
  // Clock, errors and notes

  longint cycle = 0;
  int     failures = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // print each failure the first time it is seen
  int repeats [string];

  function automatic void fail(string text);
    failures++;
    if (repeats.exists(text)) repeats[text]++;
    else begin
      repeats[text] = 0;
      if (repeats.num() <= 60) $display("FAIL %.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("power: %9.1f ns  %s", $realtime, text);
  endfunction

  function automatic int model_errors();
    int total;
    total = axi_errors + dqo_check_errors;
    for (int p = 0; p < PLANES; p++) total += pb_errors[p] + ac_errors[p] + tx_check_errors[p] + ac_check_errors[p];
    return total;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // CA words, program data and read data

  logic [15:0] ca_q [$];
  logic        ca_ready_s = 1'b0;
  logic        dqi_ready_s = 1'b0;
  logic        dqo_valid_s = 1'b0;
  logic [63:0] dqo_data_s;
  logic [31:0] port_rng = 32'h1357_9BDF;

  function automatic int port_draw(int limit);
    port_rng = xorshift32(port_rng);
    return int'(port_rng % 32'(limit));
  endfunction

  // Drive on the falling edge, and count a beat there from the valid that
  // was driven and the ready that was sampled a cycle before.
  always @(negedge clk) begin
    string text;
    if (ca_valid && ca_ready_s === 1'b1) void'(ca_q.pop_front());
    ca_ready_s = ca_ready;
    ca_valid <= ca_q.size() != 0;
    ca_data <= ca_q.size() != 0 ? ca_q[0] : 16'd0;

    if (dqi_valid && dqi_ready_s === 1'b1) begin
      if (u_ref.dqi_q.size() != 0) begin
        void'(u_ref.dqi_q.pop_front());
        u_ref.seen_dqi++;
      end else fail("dqi word taken with no data in waiting");
    end
    dqi_ready_s = dqi_ready;
    if (!(dqi_valid && u_ref.dqi_q.size() != 0)) dqi_valid <= u_ref.dqi_q.size() != 0 && port_draw(100) >= 10;
    dqi_data <= u_ref.dqi_q.size() != 0 ? u_ref.dqi_q[0] : 64'd0;

    if (dqo_valid_s === 1'b1 && dqo_ready) begin
      text = u_ref.check_dqo(dqo_data_s);
      if (text != "") fail(text);
    end
    dqo_valid_s = dqo_valid;
    dqo_data_s = dqo_data;
    dqo_ready <= port_draw(100) < 90;

    for (int p = 0; p < PLANES; p++) begin
      if (pb_log_valid[p]) begin
        text = u_ref.check_pb(p, pb_log_kind[p], pb_log_col[p], pb_log_data[p]);
        if (text != "") fail(text);
      end
      if (ac_log_valid[p]) begin
        text = u_ref.check_ac(p, ac_log_op[p], ac_log_page[p]);
        if (text != "") fail(text);
      end
    end
  end

  // queue one command in the reference and its CA words behind the others
  function automatic void send(int op, int plane, int page, int col = 0, int count = 0);
    void'(u_ref.submit(op, plane, page, col, count, FILL_MIXED));
    ca_q.push_back({4'(op), 2'(plane), 10'd0});
    if (u_ref.words_of(op) >= 2) ca_q.push_back(16'(page));
    if (u_ref.words_of(op) == 4) begin
      ca_q.push_back(16'(col));
      ca_q.push_back(16'(count));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Registers

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, int want = RESP_OKAY);
    int id;
    id = u_axi.start_write(addr, data, 4'hF, 0, 0, want, $sformatf("write %h", addr));
    while (!u_axi.done(id)) @(negedge clk);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input int want = RESP_OKAY);
    int id;
    id = u_axi.start_read(addr, 0, want, '0, '0, $sformatf("read %h", addr));
    while (!u_axi.done(id)) @(negedge clk);
    data = u_axi.result_data[id];
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", what, data, want, mask));
  endtask

  task automatic wait_power(int want, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(REG_PWR_STATUS, status);
      if (cycle - start > 5000) begin
        fail($sformatf("%s: PWR_STATUS %h never reached state %0d", what, status, want));
        finish_run();
      end
    end while (status[1:0] != 2'(want));
  endtask

  // bad columns of each plane, with runs of one to four
  function automatic void plan_table(int plane, ref int table_cols [$]);
    case (plane)
      0: table_cols = '{3, 4, 60, 61, 62, 200, 733, 1400, 1401, 2175};
      1: table_cols = '{0, 97, 98, 99, 100, 512, 1023, 1800};
      2: table_cols = '{10, 11, 300, 301, 302, 303, 304, 900, 2000, 2001};
      default: table_cols = '{150, 151, 152, 340, 341, 1100, 1500, 1501, 1502, 2170};
    endcase
  endfunction

  task automatic load_tables();
    int table_cols [$];
    for (int p = 0; p < PLANES; p++) begin
      plan_table(p, table_cols);
      foreach (table_cols[i]) begin
        reg_write(plane_addr(p, REG_REMAP + 12'(4 * i)), 32'(table_cols[i]));
        u_ref.set_entry(p, i, 12'(table_cols[i]));
      end
      reg_write(plane_addr(p, REG_REMAP_COUNT), 32'(table_cols.size()));
      if (!u_ref.set_count(p, table_cols.size())) fail($sformatf("table of plane %0d is unusable", p));
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'(table_cols.size()), 32'h7F, $sformatf("REMAP_COUNT %0d", p));
    end
  endtask

  // ---------------------------------------------------------------------------
  // The rail off: plane outputs unknown, clamps and top outputs known

  bit     rail_cycled = 1'b0;
  bit     outputs_forced = 1'b0;
  int     forced_periods = 0;
  longint forced_cycles = 0;
  longint clamped_checks = 0;

  // Every output pin of every plane goes unknown while the acknowledge
  // is low and is released when the rail is back.
  initial begin
    int reached;
    forever begin
      wait (pwr_sw_ack !== 1'b1);
      force_plane_outputs();
      outputs_forced = 1'b1;
      forced_periods++;
      if (checks_on) note("pwr_sw_ack low: every plane output forced unknown");
      #1;
      reached = 0;
      for (int i = 0; i < CLAMPS; i++)
        if (clamp_data[i] === 1'bx) reached++;
        else fail($sformatf("the force did not reach the clamp of %s", clamp_name[i]));
      if (checks_on) note($sformatf("%0d of %0d clamp inputs unknown", reached, CLAMPS));
      wait (pwr_sw_ack === 1'b1);
      release_plane_outputs();
      outputs_forced = 1'b0;
      rail_cycled = 1'b1;
      note("pwr_sw_ack high: plane outputs released");
    end
  end

  function automatic void check_clamps(string when);
    for (int i = 0; i < CLAMPS; i++) begin
      if (iso_en[clamp_plane[i]] !== 1'b1) continue;
      if (clamp_enable[i] !== 1'b1)
        fail($sformatf("%s: clamp of %s has its enable at %b while iso_en is high", when, clamp_name[i],
                     clamp_enable[i]));
      else if (clamp_output[i] !== clamp_value[i])
        fail($sformatf("%s: clamp of %s gives %b", when, clamp_name[i], clamp_output[i]));
    end
  endfunction

  function automatic string clamp_phase();
    if (outputs_forced) return rail_cycled ? "rail off" : "rail off before the first power-up";
    return "clamped with the rail on";
  endfunction

  // Data outputs may be unknown while the planes are on, as long as their
  // valid is low; they are only counted.
  longint open_unknown_cycles = 0;
  string  open_unknown = "";

  // once a cycle, and on every change in between
  always @(negedge clk) begin
    string unknown;
    if (checks_on && iso_en !== 4'b0000) begin
      clamped_checks++;
      if (outputs_forced) forced_cycles++;
      if (iso_en !== 4'b1111 && outputs_forced)
        fail($sformatf("%s: plane outputs unknown with iso_en at %b", clamp_phase(), iso_en));
      if (clamp_output !== clamp_value) check_clamps(clamp_phase());
      unknown = rail_cycled && outputs_forced ? unknown_outputs() : unknown_control_outputs();
      if (unknown != "") fail($sformatf("%s: unknown top outputs:%s", clamp_phase(), unknown));
    end else if (checks_on) begin
      unknown = unknown_control_outputs();
      if (unknown != "") fail($sformatf("planes on: unknown control outputs:%s", unknown));
      unknown = unknown_outputs();
      if (unknown != "") begin
        open_unknown_cycles++;
        if (unknown.len() > open_unknown.len()) open_unknown = unknown;
      end
    end
  end

  always @(clamp_output)
    if (checks_on && iso_en !== 4'b0000 && $isunknown(clamp_output)) check_clamps({clamp_phase(), ", between edges"});

  always @(top_outputs)
    if (checks_on && rail_cycled && outputs_forced && $isunknown(top_outputs))
      fail($sformatf("rail off, between edges: unknown top outputs:%s", unknown_outputs()));

  // ---------------------------------------------------------------------------
  // Traffic and its end

  // Data in and data out on every plane, interleaved, with a program of
  // the page between them.
  task automatic traffic(int page_base, int first_col, int count);
    for (int p = 0; p < PLANES; p++) send(OP_DATA_IN, p, page_base + p, first_col, count);
    for (int p = 0; p < PLANES; p++) send(OP_PROGRAM, p, page_base + p);
    for (int p = 0; p < PLANES; p++) send(OP_DATA_IN, p, page_base + p, 1024 + first_col, count / 2);
    for (int p = 0; p < PLANES; p++) send(OP_DATA_OUT, p, page_base + p, first_col, count);
    for (int p = 0; p < PLANES; p++) send(OP_DATA_OUT, p, page_base + p, 1024 + first_col, count / 2);
  endtask

  function automatic bit models_idle();
    for (int p = 0; p < PLANES; p++)
      if (ac_busy[p] !== 1'b0 || pb_pending[p] != 0) return 0;
    return 1;
  endfunction

  task automatic drain(string what);
    longint start;
    logic [31:0] status;
    start = cycle;
    while (ca_q.size() != 0 || !u_ref.streams_empty() || !models_idle()) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%s does not complete: %s", what, u_ref.stream_state()));
        finish_run();
      end
    end
    do reg_read(REG_QUEUE_STATUS, status);
    while (status[3:0] != 0 || status[11:8] != 0);
  endtask

  function automatic string beat_counts();
    return $sformatf("dqi %0d of %0d, dqo %0d of %0d, pb %0d %0d %0d %0d of %0d %0d %0d %0d, ac %0d %0d %0d %0d",
                     u_ref.seen_dqi, u_ref.expected_dqi, u_ref.seen_dqo, u_ref.expected_dqo,
                     u_ref.seen_pb[0], u_ref.seen_pb[1], u_ref.seen_pb[2], u_ref.seen_pb[3],
                     u_ref.expected_pb[0], u_ref.expected_pb[1], u_ref.expected_pb[2], u_ref.expected_pb[3],
                     u_ref.seen_ac[0], u_ref.seen_ac[1], u_ref.seen_ac[2], u_ref.seen_ac[3]);
  endfunction

  // page buffers and arrays of the models against the reference
`define NETSIM_COMPARE(P) \
    for (int c = 0; c < PHYS_COLS && text == ""; c++) \
      if (g_plane[P].u_pb.pbuf[c] !== u_ref.pbuf[P][c]) \
        text = $sformatf("plane %0d page buffer column %0d holds %h, expected %h", P, c, \
                         g_plane[P].u_pb.pbuf[c], u_ref.pbuf[P][c]); \
    if (text == "" && g_plane[P].u_pb.page_state.first(key)) \
      do \
        for (int c = 0; c < PHYS_COLS && text == ""; c++) \
          if (g_plane[P].u_pb.array_word(key, c) !== u_ref.array_word(P, key, c)) \
            text = $sformatf("plane %0d page %h column %0d holds %h, expected %h", P, key, c, \
                             g_plane[P].u_pb.array_word(key, c), u_ref.array_word(P, key, c)); \
      while (g_plane[P].u_pb.page_state.next(key)); \
    if (text != "") fail(text); \
    text = "";

  task automatic compare_storage();
    string text;
    int key;
    text = "";
    `NETSIM_COMPARE(0)
    `NETSIM_COMPARE(1)
    `NETSIM_COMPARE(2)
    `NETSIM_COMPARE(3)
  endtask

  task automatic finish_run();
    int total;
    @(negedge clk);
    total = failures + model_errors();
    note($sformatf("beats: %s", beat_counts()));
    note($sformatf("rail off %0d times with every plane output forced unknown", forced_periods));
    note($sformatf("clamps looked at in %0d cycles, %0d of them forced", clamped_checks, forced_cycles));
    if (open_unknown_cycles != 0)
      note($sformatf("with the planes on, data outputs unknown in %0d cycles, the most at once:%s",
                     open_unknown_cycles, open_unknown));
    if (total == 0)
      $display({"POWER PASS: no unknown passed a clamp while the rail was off, and every word read after the ",
                "power cycle was the word written"});
    else begin
      $display("POWER FAIL: %0d failures, %0d of them in the models and checkers, %0d different ones in the bench",
               total, model_errors(), repeats.num());
      $error("power cycle failed");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // The run

  initial begin
    logic [31:0] data;

    por_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ca_valid = 1'b0;
    ca_data = '0;
    dqi_valid = 1'b0;
    dqi_data = '0;
    dqo_ready = 1'b0;
    u_ref.reset_all();

    $display("power: nif_top netlist with four nif_plane netlists, four states, timing off, clk %.3f ns", PERIOD_NS);
    $display("power: models of the testbench: page buffers, array controllers, AXI master, rail switch, reference");
    $display("power: run: power-up, remap tables, traffic on every plane, power-down while it runs, %0d cycles off",
             OFF_CYCLES);
    $display("power:      with every plane output forced unknown, power-up, tables reloaded, read back, new traffic");
    $display("power: checks: clamp outputs and top outputs known while clamped, every beat against the reference");
    note("resets asserted, every register unknown, the rail off");
    repeat (10) @(posedge clk);
    #(PERIOD_NS / 4.0);
    por_n = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checks_on = 1'b1;
    note("resets released, checks on");

    // first power-up, tables and traffic
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power(PWR_ON, "first power-up");
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS when on");
    note("planes on");
    reg_read(plane_addr(0, REG_PLANE_STATUS), data);
    note($sformatf("REMAP_ENTRIES %0d", data[15:8]));
    load_tables();
    reg_write(REG_PLANE_READY, 32'hF);
    note("remap tables loaded, PLANE_READY set");

    traffic(16'h0100, 0, 383);
    note("traffic queued: data in, program, data in, data out and data out on every plane");
    do reg_read(REG_QUEUE_STATUS, data);
    while (data[3:0] != 0);
    note($sformatf("every command issued, %0d in flight, %0d of %0d dqo words out", data[11:8], u_ref.seen_dqo,
                   u_ref.expected_dqo));

    // power down in the middle of the traffic
    reg_write(REG_PWR_CTRL, 32'h0);
    note("PWR_CTRL written to off");
    reg_expect(REG_PLANE_READY, 32'h0, 32'hF, "PLANE_READY in the power-down");
    wait_power(PWR_OFF, "power-down");
    if (!u_ref.streams_empty()) fail($sformatf("rail off before the traffic completed: %s", u_ref.stream_state()));
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    note($sformatf("planes off after the traffic: %s", beat_counts()));
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);

    // the top keeps working while the planes are off
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS when off");
    reg_read(plane_addr(2, REG_PLANE_STATUS), data, RESP_SLVERR);
    reg_write(REG_PLANE_READY, 32'hF);
    reg_expect(REG_PLANE_READY, 32'h0, 32'hF, "PLANE_READY written while off");
    for (int p = 0; p < PLANES; p++) send(OP_READ_PAGE, p, 16'h0100 + p);
    repeat (OFF_CYCLES) @(negedge clk);
    reg_expect(REG_QUEUE_STATUS, 32'h2_0004, 32'h3_0F0F, "QUEUE_STATUS while off");
    note($sformatf("%0d cycles off, a read page for every plane held in the queue", OFF_CYCLES));

    // power up, reload the tables and read back what was written
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power(PWR_ON, "second power-up");
    note("planes on again");
    for (int p = 0; p < PLANES; p++) begin
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'h0, 32'h7F, $sformatf("REMAP_COUNT %0d after the power-up", p));
      reg_expect(plane_addr(p, REG_FAIL_PAGE), 32'h0, 32'h8000_0000, $sformatf("FAIL_PAGE %0d after the power-up", p));
    end
    load_tables();
    reg_write(REG_PLANE_READY, 32'hF);
    note("remap tables reloaded, PLANE_READY set");
    for (int p = 0; p < PLANES; p++) begin
      send(OP_DATA_OUT, p, 16'h0100 + p, 0, 383);
      send(OP_VERIFY, p, 16'h0100 + p, 0, 63);
    end
    note("programmed pages read back and verified on every plane");
    traffic(16'h0200, 100, 299);
    note("new traffic queued on every plane");
    drain("traffic after the power cycle");
    for (int p = 0; p < PLANES; p++)
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 32'(u_ref.fail_count[p]), 32'hF_FFFF, $sformatf("FAIL_COUNT %0d", p));
    if (u_ref.seen_dqo != u_ref.expected_dqo || u_ref.seen_dqi != u_ref.expected_dqi)
      fail($sformatf("beats missing: %s", beat_counts()));
    for (int p = 0; p < PLANES; p++)
      if (u_ref.seen_pb[p] != u_ref.expected_pb[p] || u_ref.seen_ac[p] != u_ref.expected_ac[p])
        fail($sformatf("plane %0d beats missing: %s", p, beat_counts()));
    compare_storage();
    note("page buffers and arrays of the models compared with the reference");
    finish_run();
  end

endmodule
