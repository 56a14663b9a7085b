// Top-level testbench of nif_top

module nif_top_tb;

  import nif_bench_pkg::*;

  // clock, resets and test
  real         period_ns;
  logic        clk;
  logic        por_n;
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // command-address and DQ
  logic        ca_valid;
  wire         ca_ready;
  logic [15:0] ca_data;
  logic        dqi_valid;
  wire         dqi_ready;
  logic [63:0] dqi_data;
  wire         dqo_valid;
  logic        dqo_ready;
  wire  [63:0] dqo_data;

  // AXI4-Lite and power switch
  wire         axi_clk;
  wire         axi_awvalid;
  wire         axi_awready;
  wire  [15:0] axi_awaddr;
  wire  [2:0]  axi_awprot;
  wire         axi_wvalid;
  wire         axi_wready;
  wire  [31:0] axi_wdata;
  wire  [3:0]  axi_wstrb;
  wire         axi_bvalid;
  wire         axi_bready;
  wire  [1:0]  axi_bresp;
  wire         axi_arvalid;
  wire         axi_arready;
  wire  [15:0] axi_araddr;
  wire  [2:0]  axi_arprot;
  wire         axi_rvalid;
  wire         axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         pwr_sw_req;
  wire         pwr_sw_ack;

  // north ports of the four planes
  wire         pb_tx_valid [PLANES];
  wire         pb_tx_ready [PLANES];
  wire  [1:0]  pb_tx_kind [PLANES];
  wire  [11:0] pb_tx_col [PLANES];
  wire  [63:0] pb_tx_data [PLANES];
  wire         pb_rx_valid [PLANES];
  wire         pb_rx_ready [PLANES];
  wire         pb_rx_kind [PLANES];
  wire  [63:0] pb_rx_data [PLANES];
  wire         pb_flush [PLANES];
  wire         ac_valid [PLANES];
  wire         ac_ready [PLANES];
  wire  [1:0]  ac_op [PLANES];
  wire  [15:0] ac_page [PLANES];
  wire         ac_busy [PLANES];

  nif_top dut (
    .clk          (clk),
    .por_n        (por_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ca_valid     (ca_valid),
    .ca_ready     (ca_ready),
    .ca_data      (ca_data),
    .dqi_valid    (dqi_valid),
    .dqi_ready    (dqi_ready),
    .dqi_data     (dqi_data),
    .dqo_valid    (dqo_valid),
    .dqo_ready    (dqo_ready),
    .dqo_data     (dqo_data),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .pwr_sw_req   (pwr_sw_req),
    .pwr_sw_ack   (pwr_sw_ack),
    .pb0_tx_valid (pb_tx_valid[0]),
    .pb0_tx_ready (pb_tx_ready[0]),
    .pb0_tx_kind  (pb_tx_kind[0]),
    .pb0_tx_col   (pb_tx_col[0]),
    .pb0_tx_data  (pb_tx_data[0]),
    .pb0_rx_valid (pb_rx_valid[0]),
    .pb0_rx_ready (pb_rx_ready[0]),
    .pb0_rx_kind  (pb_rx_kind[0]),
    .pb0_rx_data  (pb_rx_data[0]),
    .pb0_flush    (pb_flush[0]),
    .ac0_valid    (ac_valid[0]),
    .ac0_ready    (ac_ready[0]),
    .ac0_op       (ac_op[0]),
    .ac0_page     (ac_page[0]),
    .ac0_busy     (ac_busy[0]),
    .pb1_tx_valid (pb_tx_valid[1]),
    .pb1_tx_ready (pb_tx_ready[1]),
    .pb1_tx_kind  (pb_tx_kind[1]),
    .pb1_tx_col   (pb_tx_col[1]),
    .pb1_tx_data  (pb_tx_data[1]),
    .pb1_rx_valid (pb_rx_valid[1]),
    .pb1_rx_ready (pb_rx_ready[1]),
    .pb1_rx_kind  (pb_rx_kind[1]),
    .pb1_rx_data  (pb_rx_data[1]),
    .pb1_flush    (pb_flush[1]),
    .ac1_valid    (ac_valid[1]),
    .ac1_ready    (ac_ready[1]),
    .ac1_op       (ac_op[1]),
    .ac1_page     (ac_page[1]),
    .ac1_busy     (ac_busy[1]),
    .pb2_tx_valid (pb_tx_valid[2]),
    .pb2_tx_ready (pb_tx_ready[2]),
    .pb2_tx_kind  (pb_tx_kind[2]),
    .pb2_tx_col   (pb_tx_col[2]),
    .pb2_tx_data  (pb_tx_data[2]),
    .pb2_rx_valid (pb_rx_valid[2]),
    .pb2_rx_ready (pb_rx_ready[2]),
    .pb2_rx_kind  (pb_rx_kind[2]),
    .pb2_rx_data  (pb_rx_data[2]),
    .pb2_flush    (pb_flush[2]),
    .ac2_valid    (ac_valid[2]),
    .ac2_ready    (ac_ready[2]),
    .ac2_op       (ac_op[2]),
    .ac2_page     (ac_page[2]),
    .ac2_busy     (ac_busy[2]),
    .pb3_tx_valid (pb_tx_valid[3]),
    .pb3_tx_ready (pb_tx_ready[3]),
    .pb3_tx_kind  (pb_tx_kind[3]),
    .pb3_tx_col   (pb_tx_col[3]),
    .pb3_tx_data  (pb_tx_data[3]),
    .pb3_rx_valid (pb_rx_valid[3]),
    .pb3_rx_ready (pb_rx_ready[3]),
    .pb3_rx_kind  (pb_rx_kind[3]),
    .pb3_rx_data  (pb_rx_data[3]),
    .pb3_flush    (pb_flush[3]),
    .ac3_valid    (ac_valid[3]),
    .ac3_ready    (ac_ready[3]),
    .ac3_op       (ac_op[3]),
    .ac3_page     (ac_page[3]),
    .ac3_busy     (ac_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Models

  bit checks_on = 1'b0;
  bit stream_on = 1'b0;
  bit score_on = 1'b0;

  int pb_latency_min [PLANES];
  int pb_latency_max [PLANES];
  int pb_ready_pct [PLANES];
  int pb_gap_pct [PLANES];
  int ac_busy_min [PLANES];
  int ac_busy_max [PLANES];
  int ac_rise_delay [PLANES];
  int ac_ready_pct [PLANES];

  wire        pb_log_valid [PLANES];
  wire [1:0]  pb_log_kind [PLANES];
  wire [11:0] pb_log_col [PLANES];
  wire [63:0] pb_log_data [PLANES];
  int         pb_pending [PLANES];
  int         pb_errors [PLANES];
  wire        ac_log_valid [PLANES];
  wire [1:0]  ac_log_op [PLANES];
  wire [15:0] ac_log_page [PLANES];
  int         ac_accepted [PLANES];
  int         ac_errors [PLANES];
  int         tx_check_errors [PLANES];
  int         tx_check_beats [PLANES];
  int         ac_check_errors [PLANES];
  int         ac_check_beats [PLANES];

  ref_model u_ref ();

  for (genvar gp = 0; gp < PLANES; gp++) begin : g_plane
    wire        op_valid;
    wire [1:0]  op;
    wire [15:0] op_page;

    page_buffer_model #(.PLANE(gp)) u_pb (
      .clk         (clk),
      .check_on    (checks_on),
      .tx_valid    (pb_tx_valid[gp]),
      .tx_ready    (pb_tx_ready[gp]),
      .tx_kind     (pb_tx_kind[gp]),
      .tx_col      (pb_tx_col[gp]),
      .tx_data     (pb_tx_data[gp]),
      .rx_valid    (pb_rx_valid[gp]),
      .rx_ready    (pb_rx_ready[gp]),
      .rx_kind     (pb_rx_kind[gp]),
      .rx_data     (pb_rx_data[gp]),
      .flush       (pb_flush[gp]),
      .array_busy  (ac_busy[gp]),
      .op_valid    (op_valid),
      .op          (op),
      .op_page     (op_page),
      .latency_min (pb_latency_min[gp]),
      .latency_max (pb_latency_max[gp]),
      .ready_pct   (pb_ready_pct[gp]),
      .gap_pct     (pb_gap_pct[gp]),
      .log_valid   (pb_log_valid[gp]),
      .log_kind    (pb_log_kind[gp]),
      .log_col     (pb_log_col[gp]),
      .log_data    (pb_log_data[gp]),
      .pending     (pb_pending[gp]),
      .errors      (pb_errors[gp])
    );

    array_model #(.PLANE(gp)) u_ac (
      .clk       (clk),
      .check_on  (checks_on),
      .ac_valid  (ac_valid[gp]),
      .ac_ready  (ac_ready[gp]),
      .ac_op     (ac_op[gp]),
      .ac_page   (ac_page[gp]),
      .ac_busy   (ac_busy[gp]),
      .busy_min  (ac_busy_min[gp]),
      .busy_max  (ac_busy_max[gp]),
      .rise_delay(ac_rise_delay[gp]),
      .ready_pct (ac_ready_pct[gp]),
      .op_valid  (op_valid),
      .op        (op),
      .op_page   (op_page),
      .log_valid (ac_log_valid[gp]),
      .log_op    (ac_log_op[gp]),
      .log_page  (ac_log_page[gp]),
      .accepted  (ac_accepted[gp]),
      .errors    (ac_errors[gp])
    );

    stream_checker #(.WIDTH(78), .NAME($sformatf("pb%0d_tx", gp))) u_tx_check (
      .clk     (clk),
      .axi_clk (1'b0),
      .enable  (stream_on),
      .valid   (pb_tx_valid[gp]),
      .ready   (pb_tx_ready[gp]),
      .payload ({pb_tx_kind[gp], pb_tx_col[gp], pb_tx_data[gp]}),
      .beats   (tx_check_beats[gp]),
      .errors  (tx_check_errors[gp])
    );

    stream_checker #(.WIDTH(18), .NAME($sformatf("ac%0d", gp))) u_ac_check (
      .clk     (clk),
      .axi_clk (1'b0),
      .enable  (stream_on),
      .valid   (ac_valid[gp]),
      .ready   (ac_ready[gp]),
      .payload ({ac_op[gp], ac_page[gp]}),
      .beats   (ac_check_beats[gp]),
      .errors  (ac_check_errors[gp])
    );
  end

  int on_delay;
  int off_delay;

  power_switch_model u_switch (
    .clk       (clk),
    .req       (pwr_sw_req),
    .ack       (pwr_sw_ack),
    .on_delay  (on_delay),
    .off_delay (off_delay)
  );

  int axi_ready_pct;
  int axi_errors;
  int b_check_errors, r_check_errors, dqo_check_errors;
  int b_check_beats, r_check_beats, dqo_check_beats;

  axi_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .reset_n   (axi_rst_n && por_n),
    .test_mode (test_mode),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .awprot    (axi_awprot),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .arprot    (axi_arprot),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .check_on  (checks_on),
    .ready_pct (axi_ready_pct),
    .errors    (axi_errors)
  );

  stream_checker #(.WIDTH(2), .NAME("axi_b"), .ON_AXI_CLOCK(1'b1)) u_b_check (
    .clk     (clk),
    .axi_clk (axi_clk),
    .enable  (stream_on && axi_rst_n),
    .valid   (axi_bvalid),
    .ready   (axi_bready),
    .payload (axi_bresp),
    .beats   (b_check_beats),
    .errors  (b_check_errors)
  );

  stream_checker #(.WIDTH(34), .NAME("axi_r"), .ON_AXI_CLOCK(1'b1)) u_r_check (
    .clk     (clk),
    .axi_clk (axi_clk),
    .enable  (stream_on && axi_rst_n),
    .valid   (axi_rvalid),
    .ready   (axi_rready),
    .payload ({axi_rresp, axi_rdata}),
    .beats   (r_check_beats),
    .errors  (r_check_errors)
  );

  stream_checker #(.WIDTH(64), .NAME("dqo")) u_dqo_check (
    .clk     (clk),
    .axi_clk (1'b0),
    .enable  (stream_on),
    .valid   (dqo_valid),
    .ready   (dqo_ready),
    .payload (dqo_data),
    .beats   (dqo_check_beats),
    .errors  (dqo_check_errors)
  );

  // ---------------------------------------------------------------------------
  // Clock, errors and progress

  string  test_name;
  int     seed;
  longint cycle;
  int     errors;
  string  first_error;
  bit     stop_requested = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle++;

  // Each process draws from a stream of its own, so a run is the same in
  // every simulator whatever order it gives processes within a time step.
  localparam int STREAM_RUN = 0;
  localparam int STREAM_PORTS = 1;
  localparam int STREAM_TRAFFIC = 2;
  localparam int STREAM_POLL = 3;

  logic [31:0] rng [4];

  function automatic int draw(int stream, int limit);
    rng[stream] = xorshift32(rng[stream]);
    return (limit <= 0) ? 0 : int'(rng[stream] % 32'(limit));
  endfunction

  function automatic int draw_range(int stream, int low, int high);
    return low + draw(stream, high - low + 1);
  endfunction

  function automatic int random_below(int limit);
    return draw(STREAM_RUN, limit);
  endfunction

  function automatic int random_range(int low, int high);
    return draw_range(STREAM_RUN, low, high);
  endfunction

  string error_log [$];

  function automatic void fail(string text);
    error_log.push_back(text);
  endfunction

  // print the first errors, and end a run that has shown enough of them
  always @(posedge clk) begin
    while (error_log.size() != 0) begin
      errors++;
      if (first_error == "") first_error = error_log[0];
      if (errors <= 30) $display("ERROR %0d ns: %s", longint'($realtime), error_log[0]);
      void'(error_log.pop_front());
    end
    if (errors + model_errors() >= 100) stop_requested = 1;
  end

  function automatic void note(string text);
    $display("[%0d ns] %s: %s", longint'($realtime), test_name, text);
  endfunction

  function automatic int model_errors();
    int total;
    total = axi_errors + b_check_errors + r_check_errors + dqo_check_errors;
    for (int p = 0; p < PLANES; p++)
      total += pb_errors[p] + ac_errors[p] + tx_check_errors[p] + ac_check_errors[p];
    return total;
  endfunction

  task automatic finish_run();
    int total;
    @(posedge clk);
    #(period_ns / 4.0);
    total = errors + error_log.size() + model_errors();
    if (first_error == "" && error_log.size() != 0) first_error = error_log[0];
    if (first_error == "") first_error = u_axi.first_error;
    if (total == 0) begin
      note("done");
      $display("BENCH PASS");
    end else begin
      if (first_error == "") first_error = "a model or checker reported an error";
      $display("BENCH FAIL %s (%0d errors)", first_error, total);
    end
    $finish;
  endtask

  // end the run from anywhere; the closing process prints the verdict

  task automatic give_up();
    stop_requested = 1;
    forever @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // a quarter cycle after the next rising edge, where the resets move
  task automatic reset_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // ---------------------------------------------------------------------------
  // South ports: CA source, DQ sources and sink, beat checks

  typedef struct {
    logic [15:0] word;
    bit          last;
    int          din_words;
  } ca_item_t;

  ca_item_t ca_q [$];
  int       ca_gap_pct;
  int       dqi_gap_pct;
  int       dqo_ready_pct;
  bit       dqo_ready_waits = 1'b0;
  logic     ca_ready_s;
  logic     dqi_ready_s;
  logic     dqo_valid_s;
  logic [63:0] dqo_data_s;
  longint   ca_last_cycle;
  longint   din_words_allowed;
  longint   dqi_moved;
  longint   dqo_moved;
  longint   ca_moved;

  // beat log of the throughput window
  bit       log_dqi;
  bit       log_dqo;
  longint   beat_cycle [$];
  realtime  beat_time [$];

  // latency probe
  bit       probe_armed;
  longint   probe_first;

  // reset bookkeeping, counted in falling edges
  int       core_low;
  int       core_low_last;
  int       core_high;
  int       por_low;
  int       axi_low;
  int       axi_low_last;
  int       axi_high;
  int       ack_high;
  logic     axi_clk_s;

  always @(negedge clk) begin
    bit fire;
    bit tick;
    string text;

    // command-address words
    fire = ca_valid && (ca_ready_s === 1'b1);
    if (fire) begin
      ca_moved++;
      if (ca_q.size() != 0) begin
        if (ca_q[0].last) begin
          ca_last_cycle = cycle;
          din_words_allowed += ca_q[0].din_words;
        end
        void'(ca_q.pop_front());
      end
    end
    ca_ready_s = ca_ready;
    if (!(ca_valid && !fire && ca_q.size() != 0)) ca_valid <= ca_q.size() != 0 && draw(STREAM_PORTS, 100) >= ca_gap_pct;
    ca_data <= (ca_q.size() != 0) ? ca_q[0].word : 16'd0;

    // program data
    fire = dqi_valid && (dqi_ready_s === 1'b1);
    if (fire) begin
      dqi_moved++;
      if (u_ref.dqi_q.size() != 0) begin
        void'(u_ref.dqi_q.pop_front());
        u_ref.seen_dqi++;
      end else if (score_on) fail("dqi word accepted with no data-in command");
      if (score_on && dqi_moved > din_words_allowed)
        fail($sformatf("dqi word %0d accepted before its data-in command", dqi_moved));
      if (log_dqi) begin
        beat_cycle.push_back(cycle);
        beat_time.push_back($realtime);
      end
    end
    dqi_ready_s = dqi_ready;
    if (!(dqi_valid && !fire && u_ref.dqi_q.size() != 0))
      dqi_valid <= u_ref.dqi_q.size() != 0 && draw(STREAM_PORTS, 100) >= dqi_gap_pct;
    dqi_data <= (u_ref.dqi_q.size() != 0) ? u_ref.dqi_q[0] : 64'd0;

    // read data
    fire = (dqo_valid_s === 1'b1) && dqo_ready;
    if (fire) begin
      dqo_moved++;
      if (score_on) begin
        text = u_ref.check_dqo(dqo_data_s);
        if (text != "") fail(text);
      end
      if (log_dqo) begin
        beat_cycle.push_back(cycle);
        beat_time.push_back($realtime);
      end
    end
    if (probe_armed && dqo_valid === 1'b1 && probe_first < 0) probe_first = cycle + 1;
    dqo_valid_s = dqo_valid;
    dqo_data_s = dqo_data;
    dqo_ready <= draw(STREAM_PORTS, 100) < dqo_ready_pct && (!dqo_ready_waits || dqo_valid === 1'b1);

    // page-buffer requests and array commands against the reference
    for (int p = 0; p < PLANES; p++) begin
      if (pb_log_valid[p] && score_on) begin
        text = u_ref.check_pb(p, pb_log_kind[p], pb_log_col[p], pb_log_data[p]);
        if (text != "") fail(text);
      end
      if (ac_log_valid[p] && score_on) begin
        text = u_ref.check_ac(p, ac_log_op[p], ac_log_page[p]);
        if (text != "") fail(text);
      end
    end

    // reset ages
    tick = (axi_clk === 1'b1 && axi_clk_s !== 1'b1);
    axi_clk_s = axi_clk;
    if (rst_n === 1'b0 || por_n === 1'b0) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low != 0) core_low_last = core_low;
      core_low = 0;
      core_high++;
    end
    por_low = (por_n === 1'b0) ? por_low + 1 : 0;
    if (tick) begin
      if (axi_rst_n === 1'b0 || por_n === 1'b0) begin
        axi_low++;
        axi_high = 0;
      end else begin
        if (axi_low != 0) axi_low_last = axi_low;
        axi_low = 0;
        axi_high++;
      end
    end
    ack_high = (pwr_sw_ack === 1'b1) ? ack_high + 1 : 0;

    if (checks_on) check_reset_ports(tick);
  end

  // AXI clock rhythm
  // The divider is reset by por_n alone, so axi_clk must change at every
  // falling clk edge through a core or AXI reset as well. Test mode runs it
  // on clk, so the rhythm is judged again from the second edge after test
  // mode ends, when the clock select has settled.
  logic     axi_clk_last;
  int       por_high;
  int       test_low;

  always @(negedge clk) begin
    por_high = (por_n === 1'b1) ? por_high + 1 : 0;
    test_low = (test_mode === 1'b0) ? test_low + 1 : 0;
    if (checks_on && por_high > 4 && test_low > 2 && axi_clk === axi_clk_last)
      fail($sformatf("axi_clk missed a cycle (rst_n %b, axi_rst_n %b)", rst_n, axi_rst_n));
    axi_clk_last = axi_clk;

    // The bench releases por_n a quarter cycle after a rising edge, so the
    // divider's first rising edge is the third clk edge after the release:
    // two for the power-on synchronizer and one for the divider itself.
    if (por_high >= 1 && por_high <= 4 && test_low > por_high && axi_clk !== (por_high == 4))
      fail($sformatf("axi_clk is %b at falling edge %0d after the release of por_n", axi_clk, por_high));
  end

  // No port takes a beat while the logic behind it is in reset. The resets
  // move a quarter cycle after a rising edge, so the first falling edge that
  // sees one is before the first rising edge that can. The two edges after an
  // assertion of rst_n are the synchronizer's, and so are the two after a
  // release. The AXI side gets two more cycles of its own clock, since no
  // number is given for it.
  function automatic void check_reset_ports(bit tick);
    bit core_held;
    bit north_held;
    bit axi_core_held;
    bit axi_held;
    bit released;
    released = core_high >= 1 && core_high <= 2 && test_mode !== 1'b1;
    core_held = core_low >= 3 || por_low >= 1 || (released && core_low_last >= 3);
    north_held = core_low >= 4 || por_low >= 1;
    axi_core_held = core_low >= 6 || por_low >= 1 || (released && core_low_last >= 6);
    axi_held = tick && (axi_low >= 4 || (axi_high >= 1 && axi_high <= 2 && axi_low_last >= 4));
    if (core_held) begin
      if (ca_ready !== 1'b0) fail("ca_ready high while the core is in reset");
      if (dqi_ready !== 1'b0) fail("dqi_ready high while the core is in reset");
    end
    if (axi_core_held || axi_held) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail($sformatf("AXI ready high (aw %b w %b ar %b) while in reset", axi_awready, axi_wready, axi_arready));
    end
    if (north_held && test_mode !== 1'b1) begin
      for (int p = 0; p < PLANES; p++) begin
        if (pb_rx_ready[p] !== 1'b0) fail($sformatf("pb%0d_rx_ready high while the core is in reset", p));
        if (pb_flush[p] !== 1'b1) fail($sformatf("pb%0d_flush low while the core is in reset", p));
      end
    end
    check_clamps(north_held);
  endfunction

  // While the rail is off or being switched, flush is high and every plane
  // output is at its clamp value. Test mode opens the clamps.
  function automatic void check_clamps(bit in_reset);
    bit clamped;
    if (test_mode !== 1'b0) return;
    clamped = in_reset || pwr_sw_req !== 1'b1 || pwr_sw_ack !== 1'b1;
    for (int p = 0; p < PLANES; p++) begin
      if (clamped) begin
        if (pb_flush[p] !== 1'b1) fail($sformatf("pb%0d_flush low while the rail is not on", p));
        if (pb_tx_valid[p] !== 1'b0 || pb_tx_kind[p] !== 2'd0 || pb_tx_col[p] !== 12'd0 || pb_tx_data[p] !== 64'd0 ||
            pb_rx_ready[p] !== 1'b0 || ac_valid[p] !== 1'b0 || ac_op[p] !== 2'd0 || ac_page[p] !== 16'd0)
          fail($sformatf("plane %0d outputs not clamped: tx %b %0d %0d %h rx_ready %b ac %b %0d %h", p,
                         pb_tx_valid[p], pb_tx_kind[p], pb_tx_col[p], pb_tx_data[p], pb_rx_ready[p], ac_valid[p],
                         ac_op[p], ac_page[p]));
        if (scan_out[4*p+7 -: 4] !== 4'd0) fail($sformatf("plane %0d scan outputs not clamped", p));
      end else if (pb_flush[p] === 1'b0 && ack_high < 16) begin
        fail($sformatf("pb%0d_flush released %0d cycles after the acknowledge", p, ack_high));
      end
    end
  endfunction

  // Request spacing on pb_tx: the idle cycles before each request that
  // moved, counted from the one before it. A request held by a low ready
  // is not idle.
  bit          spacing_on = 1'b0;
  logic        spacing_valid [PLANES];
  logic [11:0] spacing_col_s [PLANES];
  logic [1:0]  spacing_kind_s [PLANES];
  int          spacing_idle [PLANES];
  int          spacing_gap [PLANES][$];
  int          spacing_col [PLANES][$];
  logic [1:0]  spacing_kind [PLANES][$];

  always @(negedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (spacing_on) begin
        if (spacing_valid[p] !== 1'b1) spacing_idle[p]++;
        else if (pb_tx_ready[p] === 1'b1) begin
          spacing_gap[p].push_back(spacing_idle[p]);
          spacing_col[p].push_back(spacing_col_s[p]);
          spacing_kind[p].push_back(spacing_kind_s[p]);
          spacing_idle[p] = 0;
        end
      end
      spacing_valid[p] = pb_tx_valid[p];
      spacing_col_s[p] = pb_tx_col[p];
      spacing_kind_s[p] = pb_tx_kind[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Register access

  // The master checks the answers and gives up on a lost one, so these wait
  // only.
  task automatic axi_wait(int id);
    while (!u_axi.done(id)) @(negedge clk);
  endtask

  // Register accesses of the runs go through one queue, served by one
  // process, which keeps each call small in the build.
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          want;
    logic [31:0] mask;
    string       what;
  } reg_request_t;

  reg_request_t reg_q [$];
  int           reg_taken = 0;
  int           reg_served = 0;
  logic [31:0]  reg_data [int];

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int want,
                            logic [31:0] mask, string what, output logic [31:0] result);
    int ticket;
    ticket = reg_taken++;
    reg_q.push_back('{write, addr, data, strb, want, mask, what});
    while (reg_served <= ticket) @(negedge clk);
    result = reg_data[ticket];
    reg_data.delete(ticket);
  endtask

  initial begin
    reg_request_t request;
    int id;
    forever begin
      @(negedge clk);
      while (reg_q.size() != 0) begin
        request = reg_q.pop_front();
        if (request.write) id = u_axi.start_write(request.addr, request.data, request.strb, 0, 0, request.want,
                                                  request.what);
        else id = u_axi.start_read(request.addr, 0, request.want, request.data, request.mask, request.what);
        axi_wait(id);
        reg_data[reg_served] = u_axi.result_data[id];
        reg_served++;
      end
    end
  end

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, int want = RESP_OKAY, logic [3:0] strb = 4'hF);
    logic [31:0] result;
    reg_access(1, addr, data, strb, want, '0, "write", result);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input int want = RESP_OKAY);
    reg_access(0, addr, '0, '0, want, '0, "read", data);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] result;
    reg_access(0, addr, want, '0, RESP_OKAY, mask, what, result);
  endtask

  // ---------------------------------------------------------------------------
  // Power, tables and ready bits

  int remap_entries;
  int ready_mask;
  int table_plan [PLANES][$];

  task automatic read_power(output int state, output logic [31:0] status);
    reg_read(REG_PWR_STATUS, status);
    state = int'(status[1:0]);
  endtask

  task automatic wait_power(int want, int limit = 20000);
    int state;
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_power(state, status);
      if (state == want) break;
      if (cycle - start > limit) begin
        fail($sformatf("power state %0d not reached, PWR_STATUS %h", want, status));
        give_up();
      end
    end
  endtask

  task automatic do_power_up();
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power(PWR_ON);
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS when on");
    note("planes on");
  endtask

  task automatic do_power_down();
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_power(PWR_OFF);
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS when off");
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    ready_mask = 0;
    note("planes off");
  endtask

  task automatic set_ready(int mask);
    reg_write(REG_PLANE_READY, 32'(mask));
    ready_mask = mask;
  endtask

  task automatic read_remap_entries();
    logic [31:0] data;
    for (int p = 0; p < PLANES; p++) begin
      reg_read(plane_addr(p, REG_PLANE_STATUS), data);
      if (p == 0) remap_entries = int'(data[15:8]);
      else if (int'(data[15:8]) != remap_entries)
        fail($sformatf("plane %0d reports %0d REMAP entries, plane 0 %0d", p, data[15:8], remap_entries));
    end
    if (remap_entries < 32 || remap_entries > 96) begin
      fail($sformatf("REMAP_ENTRIES reads %0d, outside 32 to 96", remap_entries));
      if (remap_entries < 1 || remap_entries > MAX_REMAP) remap_entries = 32;
    end
  endtask

  // table kinds
  localparam int TABLE_EMPTY = 0;
  localparam int TABLE_RANDOM = 1;
  localparam int TABLE_FULL = 2;
  localparam int TABLE_PAIRS = 3;
  localparam int TABLE_RUNS = 4;

  // Plan a table of bad columns. A full table has a bad column at 0, runs of
  // one, two, three and more, the column where logical 2047 would land, and
  // the last physical column.
  function automatic void plan_table(int plane, int kind);
    bit used [int];
    int column;
    int run;
    int want;
    int key;
    table_plan[plane].delete();
    case (kind)
      TABLE_EMPTY: want = 0;
      TABLE_RANDOM: want = random_range(0, remap_entries);
      default: want = remap_entries;
    endcase
    if (kind == TABLE_FULL) begin
      used[0] = 1;
      used[9] = 1;
      used[10] = 1;
      used[30] = 1;
      used[31] = 1;
      used[32] = 1;
      for (int c = 100; c < 106; c++) used[c] = 1;
      for (int c = 259; c < 262; c++) used[c] = 1;
      used[PAGE_COLS - 1 + want - 2] = 1;
      used[PHYS_COLS - 1] = 1;
    end
    if (kind == TABLE_PAIRS) begin
      for (int c = 1500; c < 1508; c++) used[c] = 1;
      for (int c = 1; c < 1400 && used.num() < want; c += 40) begin
        used[c] = 1;
        used[c + 1] = 1;
      end
    end
    if (kind == TABLE_RUNS) begin
      column = random_range(20, 60);
      for (int r = 0; used.num() < want; r++) begin
        run = (r % 2 == 0) ? 3 : 1 + (r / 2) % 5;
        for (int c = column; c < column + run && used.num() < want; c++) used[c] = 1;
        column += run + random_range(4, 40);
      end
    end
    while (used.num() < want) begin
      column = random_range(300, 1990);
      run = (kind == TABLE_FULL) ? random_range(1, 5) : random_range(1, 3);
      for (int c = column; c < column + run && used.num() < want; c++) used[c] = 1;
    end
    while (used.num() > want) begin
      void'(used.last(key));
      used.delete(key);
    end
    if (used.first(key))
      do table_plan[plane].push_back(key);
      while (used.next(key));
  endfunction

  // write the planned table, then its count, as software does
  task automatic load_table(int plane);
    for (int i = 0; i < table_plan[plane].size(); i++) begin
      reg_write(plane_addr(plane, REG_REMAP + 12'(4 * i)), 32'(table_plan[plane][i]));
      u_ref.set_entry(plane, i, 12'(table_plan[plane][i]));
    end
    reg_write(plane_addr(plane, REG_REMAP_COUNT), 32'(table_plan[plane].size()));
    if (!u_ref.set_count(plane, table_plan[plane].size()))
      fail($sformatf("bench planned an unusable table for plane %0d", plane));
  endtask

  task automatic do_load_tables(int kind);
    for (int p = 0; p < PLANES; p++) begin
      plan_table(p, kind);
      load_table(p);
    end
    note($sformatf("tables loaded: %0d %0d %0d %0d entries of %0d", table_plan[0].size(), table_plan[1].size(),
                   table_plan[2].size(), table_plan[3].size(), remap_entries));
  endtask

  // power the planes up, load the tables and set the ready bits
  task automatic do_bring_up(int kind);
    do_power_up();
    read_remap_entries();
    do_load_tables(kind);
    set_ready(4'hF);
  endtask

  // ---------------------------------------------------------------------------
  // Commands

  int cur_page [PLANES];
  bit traffic_stop;
  bit traffic_running = 1'b0;

  typedef struct {
    int op;
    int plane;
    int page;
    int col;
    int count;
    int fill;
  } command_t;

  command_t send_q [$];
  int       ca_serial = 0;

  // queue a command; the reference takes it and its CA words are queued
  // at the next falling edge, in order
  function automatic void send(int op, int plane, int page, int col = 0, int count = 0, int fill = FILL_MIXED);
    send_q.push_back('{op, plane, page, col, count, fill});
  endfunction

  // CA words of one command, in order
  function automatic void queue_words(command_t command);
    ca_item_t item;
    int words;
    words = u_ref.words_of(command.op);
    item.word = {4'(command.op), 2'(command.plane), 10'(mix64(64'(ca_serial++)))};
    item.last = words == 1;
    item.din_words = 0;
    ca_q.push_back(item);
    if (words >= 2) begin
      item.word = 16'(command.page);
      item.last = words == 2;
      ca_q.push_back(item);
    end
    if (words == 4) begin
      item.word = 16'(command.col);
      item.last = 0;
      ca_q.push_back(item);
      item.word = 16'(command.count);
      item.last = 1;
      item.din_words = (command.op == OP_DATA_IN && command.col + command.count <= PAGE_COLS - 1) ?
                       command.count + 1 : 0;
      ca_q.push_back(item);
    end
  endfunction

  // PLANE_READY as the writes at the ports leave it. A cleared bit counts
  // from the write beats, a set bit only from the write response, by which
  // the register engine has taken the write. A write of PWR_CTRL 0 clears
  // every bit, since the power down starts. Either kind of write with
  // commands outstanding may hold the queue head.
  logic [3:0]  port_ready = '0;
  logic [3:0]  port_ready_next;
  bit          port_ready_pending = 1'b0;
  logic [15:0] beat_addr;
  logic [31:0] beat_data;
  logic [3:0]  beat_strb;
  bit          beat_addr_seen = 1'b0;
  bit          beat_data_seen = 1'b0;

  always @(negedge clk) begin
    if (axi_rst_n !== 1'b1 || por_n !== 1'b1) begin
      beat_addr_seen = 0;
      beat_data_seen = 0;
      port_ready_pending = 0;
    end else if (axi_clk === 1'b0 || test_mode === 1'b1) begin
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && port_ready_pending) begin
        port_ready = port_ready_next;
        port_ready_pending = 0;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        beat_addr = axi_awaddr;
        beat_addr_seen = 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        beat_data = axi_wdata;
        beat_strb = axi_wstrb;
        beat_data_seen = 1;
      end
      if (beat_addr_seen && beat_data_seen) begin
        if (beat_strb[0] && beat_addr == REG_PLANE_READY) begin
          if ((port_ready & ~beat_data[3:0]) != 0 && !bench_idle()) u_ref.hold_possible();
          port_ready &= beat_data[3:0];
          port_ready_next = beat_data[3:0];
          port_ready_pending = 1;
        end
        if (beat_strb[0] && beat_addr == REG_PWR_CTRL && !beat_data[0]) begin
          if (port_ready != 0 && !bench_idle()) u_ref.hold_possible();
          port_ready = '0;
          port_ready_pending = 0;
        end
        beat_addr_seen = 0;
        beat_data_seen = 0;
      end
    end
  end

  always @(negedge clk) begin
    command_t command;
    while (send_q.size() != 0) begin
      command = send_q.pop_front();
      if (u_ref.submit(command.op, command.plane, command.page, command.col, command.count, command.fill) &&
          command.op != OP_NOP && (ready_mask & port_ready & (1 << command.plane)) == 0)
        u_ref.hold_possible();
      queue_words(command);
    end
  end

  // keep the bench's own queues short
  task automatic throttle();
    while (!traffic_stop && (ca_q.size() > 24 || u_ref.dqi_q.size() > 4096 || u_ref.dqo_q.size() > 4096))
      @(negedge clk);
  endtask

  function automatic bit models_idle();
    for (int p = 0; p < PLANES; p++)
      if (ac_busy[p] !== 1'b0 || pb_pending[p] != 0) return 0;
    return 1;
  endfunction

  function automatic bit bench_idle();
    return send_q.size() == 0 && ca_q.size() == 0 && !ca_valid && u_ref.streams_empty() && models_idle();
  endfunction

  // wait until every command has completed and the block reads idle
  task automatic do_drain(string what, int limit);
    longint start;
    logic [31:0] data;
    bit busy;
    start = cycle;
    while (!bench_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s does not complete: %s", what, u_ref.stream_state()));
        give_up();
      end
    end
    do begin
      busy = 0;
      reg_read(REG_QUEUE_STATUS, data);
      if (data[3:0] != 0 || data[11:8] != 0) busy = 1;
      for (int p = 0; p < PLANES && !busy; p++) begin
        if ((ready_mask & (1 << p)) == 0) continue;
        reg_read(plane_addr(p, REG_PLANE_STATUS), data);
        if (!data[0]) busy = 1;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: block not idle, QUEUE_STATUS %h", what, data));
        give_up();
      end
    end while (busy);
    if (!bench_idle()) fail($sformatf("%s: traffic after the block read idle: %s", what, u_ref.stream_state()));
  endtask

  // The models' contents against the reference, and back after a reset. The
  // macros name each plane's models, since generate blocks take constant
  // indices only.
`define NIF_TB_COMPARE(P) \
    for (int c = 0; c < PHYS_COLS && text == ""; c++) \
      if (g_plane[P].u_pb.pbuf[c] !== u_ref.pbuf[P][c]) \
        text = $sformatf("plane %0d page buffer column %0d holds %h, expected %h", P, c, g_plane[P].u_pb.pbuf[c], \
                         u_ref.pbuf[P][c]); \
    if (text == "" && g_plane[P].u_pb.page_state.first(key)) \
      do \
        for (int c = 0; c < PHYS_COLS && text == ""; c++) \
          if (g_plane[P].u_pb.array_word(key, c) !== u_ref.array_word(P, key, c)) \
            text = $sformatf("plane %0d page %h column %0d holds %h, expected %h", P, key, c, \
                             g_plane[P].u_pb.array_word(key, c), u_ref.array_word(P, key, c)); \
      while (g_plane[P].u_pb.page_state.next(key)); \
    if (text == "" && u_ref.page_state[P].num() != g_plane[P].u_pb.page_state.num()) \
      text = $sformatf("plane %0d has %0d pages written, expected %0d", P, g_plane[P].u_pb.page_state.num(), \
                       u_ref.page_state[P].num()); \
    if (text != "") fail(text); \
    text = "";

`define NIF_TB_RESYNC(P) \
    u_ref.cells[P] = g_plane[P].u_pb.cells; \
    u_ref.page_state[P] = g_plane[P].u_pb.page_state; \
    for (int c = 0; c < PHYS_COLS; c++) u_ref.pbuf[P][c] = g_plane[P].u_pb.pbuf[c];

  task automatic compare_storage();
    string text;
    int key;
    text = "";
    `NIF_TB_COMPARE(0)
    `NIF_TB_COMPARE(1)
    `NIF_TB_COMPARE(2)
    `NIF_TB_COMPARE(3)
  endtask

  task automatic resync_storage();
    `NIF_TB_RESYNC(0)
    `NIF_TB_RESYNC(1)
    `NIF_TB_RESYNC(2)
    `NIF_TB_RESYNC(3)
  endtask

  // registers of the reference after the block went idle
  task automatic do_check_counters();
    logic [31:0] data;
    for (int p = 0; p < PLANES; p++) begin
      if ((ready_mask & (1 << p)) == 0) continue;
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 32'(u_ref.fail_count[p]), 32'hF_FFFF, $sformatf("FAIL_COUNT %0d", p));
      reg_expect(plane_addr(p, REG_FAIL_PAGE),
                 {u_ref.fail_valid[p], u_ref.verify_fail[p], 14'd0, 16'(u_ref.fail_page[p])},
                 u_ref.fail_valid[p] ? 32'hFFFF_FFFF : 32'hFFFF_0000, $sformatf("FAIL_PAGE %0d", p));
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(u_ref.fail_limit[p]), '1, $sformatf("FAIL_LIMIT %0d", p));
    end
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), u_ref.ca_error_mask(), "CA_ERROR");
    if (!u_ref.nop_sent) reg_expect(REG_ISSUE_COUNT, 32'(u_ref.issue_count), '1, "ISSUE_COUNT");
  endtask

  // the end of every run: beat counts, contents and counters
  task automatic do_final_checks();
    note($sformatf("beats: ca %0d dqi %0d dqo %0d, pb %0d %0d %0d %0d, ac %0d %0d %0d %0d", ca_moved, dqi_moved,
                   dqo_moved, tx_check_beats[0], tx_check_beats[1], tx_check_beats[2], tx_check_beats[3],
                   ac_accepted[0], ac_accepted[1], ac_accepted[2], ac_accepted[3]));
    if (u_ref.seen_dqi != u_ref.expected_dqi || u_ref.seen_dqo != u_ref.expected_dqo)
      fail($sformatf("DQ beats: in %0d of %0d, out %0d of %0d", u_ref.seen_dqi, u_ref.expected_dqi, u_ref.seen_dqo,
                     u_ref.expected_dqo));
    for (int p = 0; p < PLANES; p++)
      if (u_ref.seen_pb[p] != u_ref.expected_pb[p] || u_ref.seen_ac[p] != u_ref.expected_ac[p])
        fail($sformatf("plane %0d beats: pb %0d of %0d, ac %0d of %0d", p, u_ref.seen_pb[p], u_ref.expected_pb[p],
                       u_ref.seen_ac[p], u_ref.expected_ac[p]));
    compare_storage();
  endtask

  // The long checks run in one process, so each stands once in the build.
  localparam int SERVE_DRAIN = 1;
  localparam int SERVE_COUNTERS = 2;
  localparam int SERVE_FINAL = 3;
  localparam int SERVE_POWER_UP = 4;
  localparam int SERVE_POWER_DOWN = 5;
  localparam int SERVE_TABLES = 6;
  localparam int SERVE_BRING_UP = 7;

  int    serve_code;
  string serve_what;
  int    serve_limit;
  bit    serve_busy = 1'b0;

  task automatic serve(int code, string what, int limit);
    while (serve_busy) @(negedge clk);
    serve_code = code;
    serve_what = what;
    serve_limit = limit;
    serve_busy = 1;
    while (serve_busy) @(negedge clk);
  endtask

  task automatic drain(string what, int limit = 100000);
    serve(SERVE_DRAIN, what, limit);
  endtask

  task automatic check_counters();
    serve(SERVE_COUNTERS, "", 0);
  endtask

  task automatic final_checks();
    serve(SERVE_FINAL, "", 0);
  endtask

  task automatic power_up();
    serve(SERVE_POWER_UP, "", 0);
  endtask

  task automatic power_down();
    serve(SERVE_POWER_DOWN, "", 0);
  endtask

  task automatic load_tables(int kind);
    serve(SERVE_TABLES, "", kind);
  endtask

  task automatic bring_up(int kind);
    serve(SERVE_BRING_UP, "", kind);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (serve_busy) begin
        case (serve_code)
          SERVE_DRAIN: do_drain(serve_what, serve_limit);
          SERVE_COUNTERS: do_check_counters();
          SERVE_POWER_UP: do_power_up();
          SERVE_POWER_DOWN: do_power_down();
          SERVE_TABLES: do_load_tables(serve_limit);
          SERVE_BRING_UP: do_bring_up(serve_limit);
          default: do_final_checks();
        endcase
        serve_busy = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Throughput

  task automatic start_beat_log(bit dq_out);
    beat_cycle.delete();
    beat_time.delete();
    log_dqi = !dq_out;
    log_dqo = dq_out;
  endtask

  // Beats per cycle over the steady window, from the first beat of the second
  // transfer to some way before the end. The first transfer has no stream
  // ahead of it to fill its cache behind, so a bad-column run shows there.
  task automatic report_throughput(string what, int skip_start, int skip_end, bit power_window);
    int first;
    int last;
    int gaps;
    int longest;
    real rate;
    log_dqi = 0;
    log_dqo = 0;
    first = skip_start;
    last = beat_cycle.size() - 1 - skip_end;
    if (last - first < 1000) begin
      fail($sformatf("%s: only %0d beats logged", what, beat_cycle.size()));
      return;
    end
    rate = real'(last - first) / real'(beat_cycle[last] - beat_cycle[first]);
    gaps = 0;
    longest = 0;
    for (int i = first + 1; i <= last; i++)
      if (beat_cycle[i] - beat_cycle[i-1] > 1) begin
        gaps++;
        if (beat_cycle[i] - beat_cycle[i-1] - 1 > longest) longest = int'(beat_cycle[i] - beat_cycle[i-1] - 1);
        if (gaps <= 12) note($sformatf("%s: %0d idle cycles after beat %0d", what, beat_cycle[i] - beat_cycle[i-1] - 1,
                                       i - 1));
      end
    note($sformatf("%s: %0d beats in %0d cycles, %.5f per cycle, %0d gaps, the longest %0d cycles", what,
                   last - first, beat_cycle[last] - beat_cycle[first], rate, gaps, longest));
    $display("FIGURE dq_beats_per_cycle %.2f", rate);
    if (power_window) begin
      $display("FIGURE power_from_ns %.1f", beat_time[first]);
      $display("FIGURE power_to_ns %.1f", beat_time[last]);
    end
    if (rate < 0.995) fail($sformatf("%s: %.4f DQ beats per cycle, below 1.0", what, rate));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic

  function automatic int random_count();
    int pick;
    pick = draw(STREAM_TRAFFIC, 100);
    if (pick < 55) return draw(STREAM_TRAFFIC, 64);
    if (pick < 90) return draw_range(STREAM_TRAFFIC, 64, 511);
    return draw_range(STREAM_TRAFFIC, 512, PAGE_COLS - 1);
  endfunction

  function automatic int random_plane(int mask);
    int plane;
    do plane = draw(STREAM_TRAFFIC, PLANES);
    while ((mask & (1 << plane)) == 0);
    return plane;
  endfunction

  // One command. Transfers use the plane's current page, which only an array
  // command changes, so a data out never races a data in to another page.
  task automatic random_command(int mask, bit with_errors);
    int plane;
    int pick;
    int count;
    int col;
    plane = random_plane(mask);
    pick = draw(STREAM_TRAFFIC, 100);
    count = random_count();
    col = draw(STREAM_TRAFFIC, PAGE_COLS - count);
    if (pick < 30) send(OP_DATA_IN, plane, cur_page[plane], col, count, draw(STREAM_TRAFFIC, 4));
    else if (pick < 57) send(OP_DATA_OUT, plane, cur_page[plane], col, count);
    else if (pick < 65) send(OP_VERIFY, plane, cur_page[plane], col, count);
    else if (pick < 77) begin
      cur_page[plane] = draw(STREAM_TRAFFIC, 65536);
      send(OP_READ_PAGE, plane, cur_page[plane]);
    end else if (pick < 89) send(OP_PROGRAM, plane, cur_page[plane]);
    else if (pick < 93) send(OP_ERASE, plane, draw(STREAM_TRAFFIC, 2) ? cur_page[plane] : draw(STREAM_TRAFFIC, 65536));
    else if (pick < 96 || !with_errors) send(OP_DATA_IN, plane, cur_page[plane], col, draw(STREAM_TRAFFIC, 8));
    else if (pick < 98) send(draw_range(STREAM_TRAFFIC, 7, 15), plane, 0);
    else send(draw_range(STREAM_TRAFFIC, OP_DATA_IN, OP_VERIFY), plane, cur_page[plane], draw_range(STREAM_TRAFFIC, 1, PAGE_COLS - 1),
              PAGE_COLS - 1);
  endtask

  // Random traffic runs in a process of its own, started here and stopped by
  // stop_traffic.
  int traffic_commands;
  int traffic_mask;
  bit traffic_errors;
  int traffic_pause;

  task automatic start_traffic(int commands, int mask, bit with_errors, int pause_pct = 20);
    while (traffic_running) @(negedge clk);
    traffic_commands = commands;
    traffic_mask = mask;
    traffic_errors = with_errors;
    traffic_pause = pause_pct;
    traffic_running = 1;
  endtask

  task automatic random_traffic(int commands, int mask, bit with_errors, int pause_pct = 20);
    start_traffic(commands, mask, with_errors, pause_pct);
    while (traffic_running) @(negedge clk);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_running) begin
        for (int n = 0; n < traffic_commands && !traffic_stop; n++) begin
          random_command(traffic_mask, traffic_errors);
          throttle();
          if (draw(STREAM_TRAFFIC, 100) < traffic_pause) wait_cycles(draw_range(STREAM_TRAFFIC, 1, 40));
        end
        traffic_running = 0;
      end
    end
  end

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) @(negedge clk);
    traffic_stop = 0;
  endtask

  // backpressure on every port
  task automatic random_backpressure();
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = random_range(1, 3);
      pb_latency_max[p] = pb_latency_min[p] + random_below(8);
      pb_ready_pct[p] = random_range(40, 95);
      pb_gap_pct[p] = random_below(40);
      ac_busy_min[p] = random_range(1, 20);
      ac_busy_max[p] = ac_busy_min[p] + random_below(300);
      ac_ready_pct[p] = random_range(30, 100);
    end
    ca_gap_pct = random_below(40);
    dqi_gap_pct = random_below(40);
    dqo_ready_pct = random_range(40, 95);
    axi_ready_pct = random_range(30, 100);
  endtask

  task automatic quiet_backpressure();
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 2;
      pb_latency_max[p] = 2;
      pb_ready_pct[p] = 100;
      pb_gap_pct[p] = 0;
      ac_busy_min[p] = 40;
      ac_busy_max[p] = 40;
      ac_ready_pct[p] = 100;
    end
    ca_gap_pct = 0;
    dqi_gap_pct = 0;
    dqo_ready_pct = 100;
    axi_ready_pct = 100;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // The reset of a run: every reset asserted, por_n released first.
  task automatic power_on_reset();
    por_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    checks_on = 0;
    stream_on = 0;
    score_on = 0;
    wait_cycles(10);
    reset_point();
    por_n = 1'b1;
    wait_cycles(4);
    reset_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    checks_on = 1;
    stream_on = 1;
    score_on = 1;
    note("reset released");
  endtask

  // forget the traffic of the bench, as a core reset does in the block
  task automatic drop_traffic();
    stop_traffic();
    @(posedge clk);
    send_q.delete();
    ca_q.delete();
    ca_valid = 1'b0;
    dqi_valid = 1'b0;
    u_ref.core_reset();
    din_words_allowed = 0;
    dqi_moved = 0;
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    ready_mask = 0;
    port_ready = '0;
    port_ready_pending = 0;
  endtask

  // wait for the array controllers and page buffers, then take their contents
  task automatic settle_models();
    longint start;
    start = cycle;
    while (!models_idle()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("array or page buffer does not settle during a reset");
        give_up();
      end
    end
    resync_storage();
  endtask

  // Assert rst_n in the middle of whatever runs. The beats of the next two
  // edges may still move; after that nothing is scored until the release.
  task automatic core_reset_begin();
    note("core reset asserted");
    reset_point();
    rst_n = 1'b0;
    wait_cycles(3);
    stream_on = 0;
    score_on = 0;
    drop_traffic();
    wait_cycles(16);
    settle_models();
  endtask

  task automatic core_reset_end();
    reset_point();
    rst_n = 1'b1;
    wait_cycles(3);
    stream_on = 1;
    score_on = 1;
    note("core reset released");
  endtask

  task automatic axi_reset_pulse(int ticks);
    reset_point();
    axi_rst_n = 1'b0;
    repeat (2 * ticks) @(negedge clk);
    reset_point();
    axi_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // four-plane interleaved program stream with full-page data ins
  task automatic test_workload();
    int page;
    bring_up(TABLE_RANDOM);
    for (int p = 0; p < PLANES; p++) begin
      ac_busy_min[p] = 300;
      ac_busy_max[p] = 300;
    end
    start_beat_log(0);
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PLANES; p++) begin
        page = 64 * (round + 1) + p;
        send(OP_DATA_IN, p, page, 0, PAGE_COLS - 1);
        send(OP_PROGRAM, p, page);
      end
    note("8 data ins of 2048 words and their programs queued");
    drain("program stream");
    report_throughput("program stream", PAGE_COLS, 512, 1);
    final_checks();
    check_counters();
  endtask

  // four-plane interleaved read stream, then the same with stalls
  task automatic test_readstream();
    int page;
    int count;
    bring_up(TABLE_RANDOM);
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 3;
      pb_latency_max[p] = 3;
      ac_busy_min[p] = 150;
      ac_busy_max[p] = 150;
    end
    start_beat_log(1);
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PLANES; p++) begin
        page = 16'h0200 + 16 * round + p;
        send(OP_READ_PAGE, p, page);
        send(OP_DATA_OUT, p, page, 0, PAGE_COLS - 1);
      end
    note("8 read pages with full-page data outs queued");
    drain("read stream");
    report_throughput("read stream", PAGE_COLS, 512, 0);

    // The sink raises dqo_ready only after it sees dqo_valid, which a
    // valid that waits for ready would lock.
    note("read stream with stalls");
    dqo_ready_pct = 55;
    dqo_ready_waits = 1;
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 8;
      pb_gap_pct[p] = 20;
      pb_ready_pct[p] = 70;
      ac_busy_min[p] = 20;
      ac_busy_max[p] = 200;
      ac_ready_pct[p] = 70;
    end
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PLANES; p++) begin
        page = 16'h0300 + 16 * round + p;
        send(OP_READ_PAGE, p, page);
        count = random_range(100, 1200);
        send(OP_DATA_OUT, p, page, random_below(PAGE_COLS - count), count);
        send(OP_DATA_OUT, p, page, random_below(PAGE_COLS - 64), 63);
        throttle();
      end
    drain("read stream with stalls");
    dqo_ready_waits = 0;
    final_checks();
  endtask

  // data-out latency without contention
  task automatic test_latency();
    int worst;
    int latency;
    int col;
    power_up();
    read_remap_entries();
    plan_table(0, TABLE_EMPTY);
    plan_table(1, TABLE_EMPTY);
    plan_table(2, TABLE_FULL);
    plan_table(3, TABLE_RANDOM);
    for (int p = 0; p < PLANES; p++) load_table(p);
    set_ready(4'hF);
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
      send(OP_READ_PAGE, p, 16'h0100 + p);
    end
    drain("read pages");
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      col = (trial * 263) % (PAGE_COLS - 16);
      probe_first = -1;
      probe_armed = 1;
      send(OP_DATA_OUT, trial % PLANES, 16'h0100 + trial % PLANES, col, 15);
      drain("latency probe");
      probe_armed = 0;
      latency = int'(probe_first - ca_last_cycle);
      note($sformatf("plane %0d column %0d: first dqo beat %0d cycles after the last CA word", trial % PLANES, col,
                     latency));
      if (probe_first < 0) fail("latency probe saw no dqo beat");
      else if (latency != 11) fail($sformatf("data-out latency %0d cycles, the RTL takes 11", latency));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 12) fail($sformatf("data-out latency %0d cycles, above 12", worst));
    turn_cases();
    verify_behind_full_cache();
    final_checks();
  endtask

  // Clear the request log of pb_tx and start it
  task automatic start_spacing();
    for (int p = 0; p < PLANES; p++) begin
      spacing_gap[p].delete();
      spacing_col[p].delete();
      spacing_kind[p].delete();
      spacing_idle[p] = 0;
    end
    spacing_on = 1;
  endtask

  // Each plane holds a data in at its page buffer until the data is cached
  // and the reads of a data out to other columns wait behind it. Once the
  // stall ends both sides want pb_tx in every cycle, so writes and reads must
  // alternate. A cycle in which the fill walker stops in front of a run of
  // bad columns lets the drain side go twice, hence a run of up to three.
  task automatic turn_cases();
    int run;
    int longest;
    int last_write;
    int last_read;
    note("writes and reads taking turns on pb_tx");
    for (int p = 0; p < PLANES; p++) begin
      pb_ready_pct[p] = 0;
      send(OP_DATA_IN, p, 16'h0D00 + 16'(p), 64, 127);
      send(OP_DATA_OUT, p, 16'h0D00 + 16'(p), 1024, 127);
    end
    wait_dqi_taken();
    wait_cycles(50);
    start_spacing();
    for (int p = 0; p < PLANES; p++) pb_ready_pct[p] = 100;
    drain("turns on pb_tx");
    spacing_on = 0;
    for (int p = 0; p < PLANES; p++) begin
      last_write = -1;
      last_read = -1;
      foreach (spacing_kind[p][i]) begin
        if (spacing_kind[p][i] == KIND_WRITE) last_write = i;
        else last_read = i;
      end
      run = 0;
      longest = 0;
      for (int i = 0; i <= last_write && i <= last_read; i++) begin
        run = (i > 0 && spacing_kind[p][i] == spacing_kind[p][i-1]) ? run + 1 : 1;
        if (run > longest) longest = run;
      end
      note($sformatf("plane %0d: %0d requests, last write %0d, last read %0d, longest run of one kind %0d", p,
                     spacing_kind[p].size(), last_write, last_read, longest));
      if (last_write < 64 || last_read < 64)
        fail($sformatf("plane %0d: data in and data out did not meet on pb_tx", p));
      if (longest > 3) fail($sformatf("plane %0d: %0d requests of one kind in a row while both sides wait", p, longest));
    end
  endtask

  // A verify needs no cache space, so its first request leaves from the
  // head even when a stalled data out has filled the cache, and the walker
  // follows after one idle cycle. A plane holds 519 words of a stalled data
  // out before its fill stops (520 for the plane at the head of the read
  // order, which has the dqo register too), so the sizes are swept across
  // that and the verify is judged wherever it ran.
  task automatic verify_behind_full_cache();
    int first;
    note("verifies behind a full cache");
    for (int words = 517; words <= 521; words++) begin
      dqo_ready_pct = 0;
      start_spacing();
      for (int p = 0; p < PLANES; p++) begin
        send(OP_DATA_OUT, p, 16'h0100 + 16'(p), 0, words - 1);
        send(OP_VERIFY, p, 16'h0100 + 16'(p), 1536, 7);
      end
      wait_cycles(words + 300);
      spacing_on = 0;
      for (int p = 0; p < PLANES; p++) begin
        first = -1;
        foreach (spacing_kind[p][i])
          if (first < 0 && spacing_kind[p][i] == KIND_VERIFY) first = i;
        if (first >= 0 && first + 1 < spacing_kind[p].size()) begin
          if (spacing_gap[p][first + 1] < 1)
            fail($sformatf("plane %0d: second verify request right behind the first, behind %0d words", p, words));
        end else if (words <= 518) begin
          fail($sformatf("plane %0d: verify behind a data out of %0d words did not run while DQ stalled", p, words));
        end
      end
      dqo_ready_pct = 100;
      drain("verifies behind a full cache");
    end

    // A data out behind it must wait for space before its first request,
    // or its answer overwrites a word that DQ has not taken yet.
    note("data outs behind a full cache");
    for (int words = 517; words <= 521; words++) begin
      dqo_ready_pct = 0;
      for (int p = 0; p < PLANES; p++) begin
        send(OP_DATA_OUT, p, 16'h0100 + 16'(p), 0, words - 1);
        send(OP_DATA_OUT, p, 16'h0100 + 16'(p), 1800, 7);
      end
      wait_cycles(words + 300);
      dqo_ready_pct = 100;
      drain("data outs behind a full cache");
    end
  endtask

  typedef string words_t [$];

  // Tab, line feed and carriage return are compared as byte values, because
  // one simulator reads "\t" in a comparison as the letter t.
  localparam byte CHAR_TAB = 8'd9;
  localparam byte CHAR_LF = 8'd10;
  localparam byte CHAR_CR = 8'd13;

  function automatic words_t split_line(string line);
    words_t words;
    string word;
    byte c;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c == " " || c == CHAR_TAB || c == CHAR_LF || c == CHAR_CR) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() != 0) words.push_back(word);
    return words;
  endfunction

  // a word of decimal or hex digits, -1 for anything else
  function automatic int number_of(string word, bit hex = 0);
    int value;
    int digit;
    byte c;
    if (word.len() == 0 || word.len() > 8) return -1;
    value = 0;
    for (int i = 0; i < word.len(); i++) begin
      c = word.getc(i);
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (hex && c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (hex && c >= "A" && c <= "F") digit = c - "A" + 10;
      else return -1;
      value = value * (hex ? 16 : 10) + digit;
    end
    return value;
  endfunction

  function automatic int plane_of(string word);
    int plane;
    plane = number_of(word);
    return (plane >= 0 && plane < PLANES) ? plane : -1;
  endfunction

  function automatic int op_by_name(string name);
    case (name)
      "rp": return OP_READ_PAGE;
      "pp": return OP_PROGRAM;
      "er": return OP_ERASE;
      "di": return OP_DATA_IN;
      "do": return OP_DATA_OUT;
      "vf": return OP_VERIFY;
      "nop": return OP_NOP;
      default: return number_of(name) <= 15 ? number_of(name) : -1;
    endcase
  endfunction

  function automatic bit issues(command_t command);
    if (command.op < OP_READ_PAGE || command.op > OP_VERIFY) return 0;
    return command.op < OP_DATA_IN || command.col + command.count <= PAGE_COLS - 1;
  endfunction

  // The case that runs. Its commands are numbered from 0, and the block
  // counts only those it issues, so each command keeps the issue count at
  // which it is the queue head, and the count once it has issued.
  string       case_name;
  command_t    case_cmd [$];
  int          case_head_at [$];
  int          case_issued_at [$];
  int          case_sent;
  logic [31:0] case_issue_base;
  int          case_power_offs;
  bit          case_watch = 1'b0;

  // what the case expects, by command
  bit          case_held_want [int];
  bit          case_held_seen [int];
  int          case_data_from [int];
  bit          case_keep [int];
  bit          case_off_want [int];
  bit          case_off_judged [int];
  longint      case_ac_index [int];
  int          case_fail_want [int];
  int          case_fail_offs [int];
  logic [63:0] case_store [int];

  // page-buffer stalls, each ended on a rising edge by the process below
  longint      stall_end [PLANES];
  int          stall_pct [PLANES];

  always @(posedge clk)
    for (int p = 0; p < PLANES; p++)
      if (stall_end[p] != 0 && cycle >= stall_end[p]) begin
        pb_ready_pct[p] = stall_pct[p];
        stall_end[p] = 0;
      end

  // Watch the queue head while a case expects a hold. The head is the
  // command whose place in issue order equals the issue count, taken when
  // two reads of the count around QUEUE_STATUS agree.
  initial begin
    logic [31:0] first_count;
    logic [31:0] status;
    logic [31:0] second_count;
    int head;
    forever begin
      @(negedge clk);
      while (case_watch) begin
        reg_read(REG_ISSUE_COUNT, first_count);
        reg_read(REG_QUEUE_STATUS, status);
        reg_read(REG_ISSUE_COUNT, second_count);
        head = int'(first_count - case_issue_base);
        if (case_watch && first_count == second_count && status[16] && status[3:0] != 0)
          foreach (case_held_want[n])
            if (n < case_sent && case_head_at[n] == head) case_held_seen[n] = 1;
      end
    end
  end

  // wait until the commands of the case have reached an issue count
  task automatic wait_issued(int count, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_ISSUE_COUNT, data);
      if (int'(data - case_issue_base) >= count) break;
      if (cycle - start > 20000) begin
        fail($sformatf("case %s: %s never issued", case_name, what));
        give_up();
      end
    end
  endtask

  // Read a case and check its lines. Returns the number of lines that
  // cannot be run.
  function automatic int scan_case(string path, words_t lines, output bit ordered);
    words_t words;
    command_t command;
    int bad_lines;
    int verifies [PLANES];
    int head;
    int n, m;
    bit bad;
    bit race_open;
    bit follows_race;
    int expect_n [$];
    int expect_m [$];
    string expect_kind [$];
    string expect_line [$];
    case_cmd.delete();
    case_head_at.delete();
    case_issued_at.delete();
    case_held_want.delete();
    case_held_seen.delete();
    case_data_from.delete();
    case_keep.delete();
    case_off_want.delete();
    case_off_judged.delete();
    case_ac_index.delete();
    case_fail_want.delete();
    case_fail_offs.delete();
    case_store.delete();
    ordered = 0;
    bad_lines = 0;
    head = 0;
    race_open = 0;
    foreach (lines[i]) begin
      words = split_line(lines[i]);
      follows_race = race_open;
      bad = 0;
      case (words[0])
        "pb": bad = words.size() != 5 || plane_of(words[1]) < 0 || number_of(words[2]) < 1 ||
                    number_of(words[3]) < number_of(words[2]) || number_of(words[4]) < 0 || number_of(words[4]) > 100;
        "busy": bad = words.size() != 3 || number_of(words[1]) < 1 || number_of(words[2]) < number_of(words[1]);
        "dqo": bad = words.size() != 2 || number_of(words[1]) < 1 || number_of(words[1]) > 100;
        "remap": begin
          bad = words.size() < 2 || plane_of(words[1]) < 0 || case_cmd.size() != 0;
          for (int w = 2; w < words.size(); w++) if (number_of(words[w]) < 0) bad = 1;
        end
        "stall": bad = words.size() != 3 || plane_of(words[1]) < 0 || number_of(words[2]) < 1 || case_cmd.size() == 0;
        "power": begin
          bad = !(words.size() == 2 && (words[1] == "on" || words[1] == "off")) &&
                !(words.size() == 3 && words[1] == "off" && number_of(words[2]) >= 0);
          if (!bad && words.size() == 3) race_open = 1;
        end
        "ready": bad = words.size() != 2 || plane_of(words[1]) < 0;
        "drain": bad = words.size() != 1;
        "cmd": begin
          command = '{op_by_name(words.size() > 1 ? words[1] : ""), -1, -1, 0, 0, FILL_MIXED};
          bad = command.op < 0 || words.size() != (command.op >= OP_DATA_IN && command.op <= OP_VERIFY ? 6 : 4);
          if (!bad) begin
            command.plane = plane_of(words[2]);
            command.page = number_of(words[3], 1);
            if (words.size() == 6) begin
              command.col = number_of(words[4]);
              command.count = number_of(words[5]);
            end
            bad = command.plane < 0 || command.page < 0 || command.page > 16'hFFFF || command.col < 0 ||
                  command.count < 0;
          end
          if (!bad) begin
            race_open = 0;
            case_cmd.push_back(command);
            case_head_at.push_back(head);
            head += issues(command);
            case_issued_at.push_back(head);
          end
        end
        "expect": begin
          ordered = 1;
          if (words.size() == 2 && words[1] == "complete") bad = 0;
          else if (words.size() == 3 && (words[1] == "held" || words[1] == "before_off") && number_of(words[2]) >= 0) begin
            expect_line.push_back(lines[i]);
            expect_kind.push_back(words[1]);
            expect_n.push_back(number_of(words[2]));
            expect_m.push_back(0);
          end else if (words.size() == 4 && words[1] == "data" && number_of(words[2]) >= 0 && number_of(words[3]) >= 0) begin
            expect_line.push_back(lines[i]);
            expect_kind.push_back(words[1]);
            expect_n.push_back(number_of(words[2]));
            expect_m.push_back(number_of(words[3]));
          end else begin
            bad = 1;
          end
        end
        default: bad = 1;
      endcase
      if (follows_race && words[0] != "cmd") bad = 1;
      if (bad) begin
        fail($sformatf("%s: cannot run '%s'", path, lines[i]));
        bad_lines++;
      end
    end
    if (race_open) begin
      fail($sformatf("%s: no command after the timed power off", path));
      bad_lines++;
    end

    // A held command must issue, a compared transfer must read the page
    // buffer of the command named, a verify is compared through FAIL_COUNT
    // so it must be the last on its plane, and only an array command goes on
    // ac before the rail goes off.
    foreach (verifies[p]) verifies[p] = -1;
    foreach (case_cmd[c]) if (case_cmd[c].op == OP_VERIFY) verifies[case_cmd[c].plane] = c;
    foreach (expect_n[e]) begin
      n = expect_n[e];
      m = expect_m[e];
      bad = n >= case_cmd.size();
      if (!bad) begin
        case (expect_kind[e])
          "held": begin
            bad = !issues(case_cmd[n]);
            case_held_want[n] = 1;
          end
          "before_off": begin
            bad = case_cmd[n].op < OP_READ_PAGE || case_cmd[n].op > OP_ERASE;
            case_off_want[n] = 1;
          end
          default: begin
            bad = m >= n || !issues(case_cmd[n]) || case_cmd[n].plane != case_cmd[m].plane ||
                  (case_cmd[n].op != OP_DATA_OUT && case_cmd[n].op != OP_VERIFY) ||
                  (case_cmd[n].op == OP_VERIFY && verifies[case_cmd[n].plane] != n);
            case_data_from[n] = m;
            case_keep[m] = 1;
          end
        endcase
      end
      if (bad) begin
        fail($sformatf("%s: cannot check '%s' against the commands", path, expect_line[e]));
        bad_lines++;
      end
    end
    return bad_lines;
  endfunction

  // An ordering case starts with the planes on and ready and their tables
  // empty, so the page buffer holds each word where the case's columns say.
  task automatic start_ordered_case();
    int state;
    logic [31:0] status;
    read_power(state, status);
    if (state != PWR_ON) power_up();
    for (int p = 0; p < PLANES; p++)
      if (u_ref.remap_count[p] != 0) begin
        reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0);
        void'(u_ref.set_count(p, 0));
      end
    if (ready_mask != 4'hF) set_ready(4'hF);
  endtask

  task automatic load_case_table(string path, words_t words);
    int plane;
    plane = plane_of(words[1]);
    if (words.size() - 2 > remap_entries) begin
      fail($sformatf("%s: %0d bad columns for plane %0d, the table holds %0d", path, words.size() - 2, plane,
                     remap_entries));
      return;
    end
    for (int w = 2; w < words.size(); w++) begin
      reg_write(plane_addr(plane, REG_REMAP + 12'(4 * (w - 2))), 32'(number_of(words[w])));
      u_ref.set_entry(plane, w - 2, 12'(number_of(words[w])));
    end
    reg_write(plane_addr(plane, REG_REMAP_COUNT), 32'(words.size() - 2));
    if (!u_ref.set_count(plane, words.size() - 2)) fail($sformatf("%s: unusable table for plane %0d", path, plane));
    note($sformatf("case %s: %0d bad columns on plane %0d", case_name, words.size() - 2, plane));
  endtask

  // Send the next command of the case, and note what its expectations need
  // from the reference before and after it takes the command.
  task automatic send_case_command();
    command_t command;
    longint dqo_base;
    longint ac_base;
    int fail_base;
    int n, m, total;
    n = case_sent;
    command = case_cmd[n];
    dqo_base = u_ref.expected_dqo;
    ac_base = u_ref.expected_ac[command.plane];
    fail_base = (u_ref.fail_valid[command.plane] && u_ref.fail_page[command.plane] == command.page) ?
                u_ref.fail_count[command.plane] : 0;
    send(command.op, command.plane, command.page, command.col, command.count);
    while (send_q.size() != 0) @(negedge clk);
    case_sent++;
    if (case_off_want.exists(n)) case_ac_index[n] = ac_base;
    if (case_keep.exists(n))
      for (int c = 0; c < PHYS_COLS; c++) case_store[(n << 12) | c] = u_ref.pbuf[command.plane][c];
    if (!case_data_from.exists(n)) return;
    m = case_data_from[n];
    total = 0;
    for (int i = 0; i <= command.count; i++) begin
      if (command.op == OP_DATA_OUT)
        u_ref.expect_case_word(dqo_base + i, case_store[(m << 12) | u_ref.phys_of[command.plane][command.col + i]], m);
      else total += $countones(~case_store[(m << 12) | u_ref.phys_of[command.plane][command.col + i]]);
    end
    if (command.op == OP_VERIFY) begin
      case_fail_want[n] = fail_base + total > 2 ** 20 - 1 ? 2 ** 20 - 1 : fail_base + total;
      case_fail_offs[n] = case_power_offs;
    end
  endtask

  // The clamps hold ac_valid low from the rise of iso_en, so an array
  // command seen on ac once the rail is off moved before the clamps closed.
  task automatic case_power_off();
    longint waiting;
    waiting = 0;
    for (int p = 0; p < PLANES; p++) waiting += u_ref.expected_ac[p] - u_ref.seen_ac[p];
    note($sformatf("case %s: power off with %0d array commands not yet on ac", case_name, waiting));
    power_down();
    case_power_offs++;
    foreach (case_off_want[n])
      if (n < case_sent && !case_off_judged.exists(n)) begin
        case_off_judged[n] = 1;
        if (u_ref.seen_ac[case_cmd[n].plane] > case_ac_index[n])
          note($sformatf("case %s: command %0d moved on ac before the clamps closed", case_name, n));
        else fail($sformatf("case %s: command %0d not on ac when the rail went off", case_name, n));
      end
  endtask

  // Start the PWR_CTRL write on an axi_clk edge and queue the command's CA
  // words a set number of cycles later, so that the write can reach the
  // power controller just as the command issues. The write is queued on a
  // rising edge, so that the master takes it on the same falling edge in the
  // two-state and the four-state run. The CA words still reach the port one
  // cycle later in the four-state run, because the send queue and the CA
  // source share a falling edge. The write in the power down that follows
  // finds ON already clear and changes nothing.
  task automatic race_case_command(int offset);
    int id;
    @(posedge axi_clk);
    id = u_axi.start_write(REG_PWR_CTRL, 32'h0, 4'hF);
    repeat (offset) @(posedge clk);
    send_case_command();
    axi_wait(id);
    case_power_off();
  endtask

  // Drain the case, and once every command is sent judge what it expects.
  task automatic complete_case();
    drain($sformatf("case %s", case_name));
    case_watch = 0;
    quiet_backpressure();
    for (int p = 0; p < PLANES; p++) stall_end[p] = 0;
    if (case_sent < case_cmd.size()) begin
      case_watch = case_held_want.num() != 0;
      return;
    end
    foreach (case_held_want[n])
      if (case_held_seen.exists(n)) note($sformatf("case %s: command %0d held at the queue head", case_name, n));
      else fail($sformatf("case %s: command %0d never seen held at the queue head", case_name, n));
    foreach (case_off_want[n])
      if (!case_off_judged.exists(n)) fail($sformatf("case %s: no power off after command %0d", case_name, n));
    foreach (case_fail_want[n])
      if (case_fail_offs[n] != case_power_offs)
        fail($sformatf("case %s: the count of verify %0d was lost to a power off", case_name, n));
      else reg_expect(plane_addr(case_cmd[n].plane, REG_FAIL_COUNT), 32'(case_fail_want[n]), 32'hF_FFFF,
                      $sformatf("case %s: FAIL_COUNT after verify %0d", case_name, n));
    case_held_want.delete();
    case_off_want.delete();
    case_fail_want.delete();
  endtask

  // Run the lines of one case: pb, busy, dqo and remap set it up, cmd sends
  // a command, stall, power and ready act once the command before has issued,
  // a timed power off goes with the next cmd, and drain or expect complete
  // finish it.
  task automatic run_case(string path, string name, words_t lines);
    words_t words;
    bit ordered;
    int plane;
    int completed;
    int race_offset;
    case_name = name;
    if (scan_case(path, lines, ordered) != 0) return;
    note($sformatf("case %s: %0d commands", name, case_cmd.size()));
    if (ordered) start_ordered_case();
    reg_read(REG_ISSUE_COUNT, case_issue_base);
    case_sent = 0;
    case_power_offs = 0;
    completed = 0;
    race_offset = -1;
    case_watch = case_held_want.num() != 0;
    foreach (lines[i]) begin
      words = split_line(lines[i]);
      plane = words.size() > 1 ? plane_of(words[1]) : -1;
      case (words[0])
        "pb": begin
          pb_latency_min[plane] = number_of(words[2]);
          pb_latency_max[plane] = number_of(words[3]);
          pb_ready_pct[plane] = number_of(words[4]);
        end
        "busy":
          for (int p = 0; p < PLANES; p++) begin
            ac_busy_min[p] = number_of(words[1]);
            ac_busy_max[p] = number_of(words[2]);
          end
        "dqo": dqo_ready_pct = number_of(words[1]);
        "remap": load_case_table(path, words);
        "cmd":
          if (race_offset >= 0) begin
            race_case_command(race_offset);
            race_offset = -1;
          end else begin
            send_case_command();
          end
        "stall": begin
          if (stall_end[plane] == 0) stall_pct[plane] = pb_ready_pct[plane];
          pb_ready_pct[plane] = 0;
          wait_issued(case_issued_at[case_sent - 1], $sformatf("command %0d", case_sent - 1));
          stall_end[plane] = cycle + number_of(words[2]);
        end
        "power": begin
          if (case_sent > 0) wait_issued(case_issued_at[case_sent - 1], $sformatf("command %0d", case_sent - 1));
          if (words.size() == 3) race_offset = number_of(words[2]);
          else if (words[1] == "off") case_power_off();
          else power_up();
        end
        "ready": set_ready(ready_mask | (1 << plane));
        default:
          if (words[0] == "drain" || words[1] == "complete") begin
            complete_case();
            completed = case_sent;
          end
      endcase
    end
    if (completed != case_sent || case_sent == 0) complete_case();
    case_watch = 0;
  endtask

  // A case file holds cases that each start with "case NAME", or one case
  // named after the file.
  task automatic run_case_file(string path);
    int fd;
    int cases;
    string line;
    string name;
    words_t words;
    words_t lines;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    name = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path.getc(i) == "/") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    if (name.len() > 4 && name.substr(name.len() - 4, name.len() - 1) == ".txt") name = name.substr(0, name.len() - 5);
    cases = 0;
    while ($fgets(line, fd) != 0) begin
      words = split_line(line);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      if (words[0] == "case") begin
        if (lines.size() != 0) begin
          run_case(path, name, lines);
          cases++;
        end
        lines.delete();
        name = words.size() > 1 ? words[1] : "";
        continue;
      end
      while (line.len() != 0 && (line.getc(line.len() - 1) == CHAR_LF || line.getc(line.len() - 1) == CHAR_CR))
        line = line.substr(0, line.len() - 2);
      lines.push_back(line);
    end
    $fclose(fd);
    if (lines.size() != 0) begin
      run_case(path, name, lines);
      cases++;
    end
    if (cases == 0) fail($sformatf("%s holds no case", path));
    note($sformatf("%0d cases from %s", cases, path));
  endtask

  task automatic wait_dqi_taken();
    longint start;
    start = cycle;
    while (u_ref.dqi_q.size() != 0 || send_q.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("program data not taken");
        give_up();
      end
    end
  endtask

  // let a stalled page buffer take a number of requests, then stall it again
  task automatic release_requests(int plane, int count);
    longint target;
    target = u_ref.seen_pb[plane] + count;
    pb_ready_pct[plane] = 100;
    while (u_ref.seen_pb[plane] < target) @(negedge clk);
    pb_ready_pct[plane] = 0;
    wait_cycles(60);
  endtask

  // The queue head is held or issued as the drain pointer of the data in
  // ahead of it says. QUEUE_STATUS shows which, with the page buffer stalled.
  task automatic pointer_cases();
    pb_ready_pct[2] = 0;
    send(OP_DATA_IN, 2, 16'h00A0, 0, 255);
    wait_dqi_taken();
    release_requests(2, 100);
    send(OP_DATA_OUT, 2, 16'h00A0, 0, 63);
    wait_cycles(60);
    reg_expect(REG_QUEUE_STATUS, 32'h0_0200, 32'h3_0F0F, "QUEUE_STATUS, data out behind the drain pointer");
    send(OP_DATA_OUT, 2, 16'h00A0, 200, 10);
    wait_cycles(60);
    reg_expect(REG_QUEUE_STATUS, 32'h1_0201, 32'h3_0F0F, "QUEUE_STATUS, data out ahead of the drain pointer");
    pb_ready_pct[2] = 100;
    drain("data outs around the drain pointer");

    // the pointer belongs to the first data in only
    pb_ready_pct[3] = 0;
    send(OP_DATA_IN, 3, 16'h00A1, 200, 99);
    wait_dqi_taken();
    release_requests(3, 50);
    send(OP_DATA_IN, 3, 16'h00A1, 0, 99);
    wait_dqi_taken();
    send(OP_DATA_OUT, 3, 16'h00A1, 10, 10);
    wait_cycles(60);
    reg_expect(REG_QUEUE_STATUS, 32'h1_0201, 32'h3_0F0F, "QUEUE_STATUS, data out on the second data in");
    pb_ready_pct[3] = 100;
    drain("data out on the second data in");

    // a program waiting in the plane holds commands to its page only
    pb_ready_pct[1] = 0;
    send(OP_DATA_IN, 1, 16'h00A2, 0, 63);
    send(OP_PROGRAM, 1, 16'h00A2);
    send(OP_DATA_IN, 1, 16'h00A3, 0, 7);
    wait_cycles(80);
    reg_expect(REG_QUEUE_STATUS, 32'h0_0300, 32'h3_0F0F, "QUEUE_STATUS, transfer to another page");
    send(OP_DATA_IN, 1, 16'h00A2, 1000, 7);
    wait_cycles(60);
    reg_expect(REG_QUEUE_STATUS, 32'h1_0301, 32'h3_0F0F, "QUEUE_STATUS, transfer to the page of a waiting program");
    pb_ready_pct[1] = 100;
    drain("transfers behind a waiting program");
  endtask

  // A data in whose drain lags, then a read of a few columns at one of its
  // edges, mostly on the edge column itself, so that any bit lost in a
  // comparison of the hazard check shows.
  task automatic boundary_pairs();
    int plane;
    int first, last;
    int head_first, head_last;
    int edge_offset;
    for (int pair = 0; pair < 48; pair++) begin
      plane = pair % PLANES;
      pb_ready_pct[plane] = 15;
      first = random_range(0, PAGE_COLS - 64);
      last = first + random_range(8, 40);
      case (random_below(5))
        0, 1, 2: edge_offset = 0;
        3: edge_offset = random_range(1, 3);
        default: edge_offset = random_range(4, 40);
      endcase
      case (pair % 4)
        0: begin
          head_first = last - edge_offset;
          head_last = head_first + random_below(12);
        end
        1: begin
          head_first = last + 1 + edge_offset % 3;
          head_last = head_first + random_below(12);
        end
        2: begin
          head_last = first + edge_offset;
          head_first = head_last - random_below(12);
        end
        default: begin
          head_last = first - 1 - edge_offset % 3;
          head_first = head_last - random_below(12);
        end
      endcase
      if (head_first < 0) head_first = 0;
      if (head_last < 0) head_last = 0;
      if (head_last > PAGE_COLS - 1) head_last = PAGE_COLS - 1;
      if (head_first > head_last) head_first = head_last;
      send(OP_DATA_IN, plane, 16'h00B0 + plane, first, last - first);
      send(pair % 8 < 4 ? OP_DATA_OUT : OP_VERIFY, plane, 16'h00B0 + plane, head_first, head_last - head_first);
      if (plane == PLANES - 1) drain("reads at the edges of data ins");
    end
    check_counters();
  endtask

  // open a stalled page buffer for a number of cycles and return the
  // requests that moved; the model reads its ready percentage on the
  // falling edge, so it changes here on the rising one
  task automatic pass_requests(int plane, int cycles, output int moved);
    longint base;
    base = u_ref.seen_pb[plane];
    if (cycles > 0) begin
      @(posedge clk);
      pb_ready_pct[plane] = 100;
      repeat (cycles) @(posedge clk);
      pb_ready_pct[plane] = 0;
    end
    wait_cycles(4);
    moved = int'(u_ref.seen_pb[plane] - base);
  endtask

  // wait until the bench has nothing outstanding, without register reads
  task automatic settle(string what, int limit = 20000);
    longint start;
    start = cycle;
    while (!bench_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s does not complete: %s", what, u_ref.stream_state()));
        give_up();
      end
    end
    wait_cycles(12);
  endtask

  // a small offset from an edge, mostly the edge itself
  function automatic int edge_offset();
    int pick;
    pick = random_below(100);
    if (pick < 70) return 0;
    if (pick < 80) return 1;
    if (pick < 90) return random_range(2, 3);
    return random_range(4, 63);
  endfunction

  // The head is held or issued as the undrained ranges of the data ins on
  // its plane say, whatever page it names, read from QUEUE_STATUS while that
  // plane's page buffer is stalled. The data in drains with some of its words
  // passed, or waits behind a one-column data in to another page and has not
  // started to drain.
  // The head's range ends at one edge of the undrained range, on either
  // side of it. One-column verifies stalled on the other planes take
  // in-flight entries first, up to three a plane, so the data in lands on
  // every entry in turn. The data in that it waits behind takes an entry
  // too, so a verify alone on a plane goes out before that one and is let
  // go after it, which opens the lower entry.
  task automatic hold_sweep(int cases);
    int plane, target, fillers, count, first, last, passed, undrained, moved;
    int head_first, head_last, head_page, op, page, ahead, held, held_other, spare, behind_col;
    int others [$];
    bit behind, hole, at_last, overlapping, hold;
    string what;
    held = 0;
    held_other = 0;
    for (int n = 0; n < cases; n++) begin
      plane = n % PLANES;
      target = (n / PLANES) % 8;
      behind = (n / 32) % 2;
      at_last = (n / 64) % 2;
      overlapping = (n / 128) % 2;
      hole = behind && target < 7;
      fillers = (behind && !hole) ? target - 1 : target;
      page = 16'h00D0 + plane;
      for (int p = 0; p < PLANES; p++) pb_ready_pct[p] = 0;

      // entries ahead of the data in
      others.delete();
      for (int p = 0; p < PLANES; p++) if (p != plane) others.push_back(p);
      for (int i = 0; i < fillers; i++)
        send(OP_VERIFY, others[hole ? i % 2 : i % 3], 16'h00E0, random_below(PAGE_COLS), 0);
      if (hole) send(OP_VERIFY, others[2], 16'h00E0, random_below(PAGE_COLS), 0);
      if (behind) begin
        behind_col = random_below(PAGE_COLS);
        send(OP_DATA_IN, plane, page ^ 16'hC000, behind_col, 0);
      end
      if (hole) begin
        while (send_q.size() != 0 || ca_q.size() != 0 || ca_valid) @(negedge clk);
        wait_cycles(16);
        pass_requests(others[2], 1, moved);
        wait_cycles(16);
      end
      ahead = fillers + behind;

      count = random_below(4) == 0 ? random_range(41, 300) : random_below(41);
      first = random_below(PAGE_COLS - count);
      last = first + count;
      send(OP_DATA_IN, plane, page, first, count);
      wait_dqi_taken();
      wait_cycles(12);

      // the word held in pb_tx counts as drained, and the pointer stops on the last column
      if (behind) begin
        undrained = first;
      end else begin
        pass_requests(plane, random_below(3) == 0 ? count : random_below(count + 1), passed);
        undrained = (first + passed + 1 > last) ? last : first + passed + 1;
      end

      // the head's first column at the data in's last, or its last at the undrained start
      spare = random_below(2) ? random_below(4) : random_below(64);
      if (at_last) begin
        head_first = overlapping ? last - edge_offset() : last + 1 + edge_offset();
        head_last = head_first + spare;
      end else begin
        head_last = overlapping ? undrained + edge_offset() : undrained - 1 - edge_offset();
        head_first = head_last - spare;
      end
      if (head_first < 0) head_first = 0;
      if (head_last > PAGE_COLS - 1) head_last = PAGE_COLS - 1;
      if (head_first > PAGE_COLS - 1) head_first = PAGE_COLS - 1;
      if (head_last < head_first) head_last = head_first;

      // A data out to another page is held all the same and returns the data
      // in's words, because the page buffer holds one page.
      head_page = random_below(8) == 0 ? page ^ (1 << random_below(16)) : page;
      op = (n % 2 && head_page == page) ? OP_VERIFY : OP_DATA_OUT;
      send(op, plane, head_page, head_first, head_last - head_first);
      while (send_q.size() != 0 || ca_q.size() != 0 || ca_valid) @(negedge clk);
      wait_cycles(16);

      // the pointer of the data in ahead stays on its one column until it is accepted
      hold = (head_first <= last && head_last >= undrained) ||
             (behind && head_first <= behind_col && head_last >= behind_col);
      held += hold;
      held_other += hold && head_page != page;
      what = op == OP_VERIFY ? "verify" : "data out";
      reg_expect(REG_QUEUE_STATUS, {15'd0, hold, 12'd0, 4'(hold || ahead + 1 >= 8)}, 32'h3_000F,
                 $sformatf("QUEUE_STATUS, %s %0d..%0d page %h behind data in %0d..%0d undrained from %0d, %0d entries ahead",
                           what, head_first, head_last, head_page, first, last, undrained, ahead));
      for (int p = 0; p < PLANES; p++) pb_ready_pct[p] = 100;
      settle("hold sweep case");
    end
    note($sformatf("%0d heads against undrained data ins, %0d of them held, %0d of those to another page", cases, held,
                   held_other));
    if (held_other == 0) fail("hold sweep held no data out to another page");
    drain("hold sweep");
  endtask

  task automatic test_hazards();
    string path;
    bring_up(TABLE_RANDOM);

    // +case=FILE runs that case file alone
    if ($value$plusargs("case=%s", path)) begin
      run_case_file(path);
      final_checks();
      check_counters();
      return;
    end

    note("data out and verify behind an undrained data in to the same page");
    pb_ready_pct[0] = 20;
    send(OP_DATA_IN, 0, 16'h0040, 100, 300);
    send(OP_DATA_OUT, 0, 16'h0040, 200, 100);
    send(OP_VERIFY, 0, 16'h0040, 350, 100);
    send(OP_DATA_OUT, 0, 16'h0040, 390, 20);
    send(OP_DATA_IN, 0, 16'h0041, 0, 700);
    send(OP_DATA_OUT, 0, 16'h0041, 700, 0);
    send(OP_DATA_OUT, 0, 16'h0041, 0, 0);
    drain("overlapping ranges");

    note("data out behind a data in to other columns");
    pb_ready_pct[1] = 20;
    send(OP_DATA_IN, 1, 16'h0050, 0, 255);
    send(OP_DATA_OUT, 1, 16'h0050, 256, 255);
    send(OP_DATA_OUT, 1, 16'h0050, 1000, 10);
    drain("separate ranges");
    quiet_backpressure();

    note("read page followed at once by data out, every plane");
    for (int p = 0; p < PLANES; p++) begin
      ac_busy_min[p] = 150;
      ac_busy_max[p] = 250;
    end
    for (int p = 0; p < PLANES; p++) begin
      send(OP_READ_PAGE, p, 16'h0060 + p);
      send(OP_DATA_OUT, p, 16'h0060 + p, 0, 511);
    end
    for (int p = 0; p < PLANES; p++) begin
      send(OP_DATA_IN, p, 16'h0070, 0, 63);
      send(OP_PROGRAM, p, 16'h0070);
      send(OP_READ_PAGE, p, 16'h0061);
      send(OP_READ_PAGE, p, 16'h0070);
      send(OP_DATA_OUT, p, 16'h0070, 0, 63);
    end
    drain("read page then data out");

    note("transfers behind array commands");
    for (int p = 0; p < PLANES; p++) begin
      ac_busy_min[p] = 100;
      ac_busy_max[p] = 300;
      ac_ready_pct[p] = 60;
      pb_ready_pct[p] = 80;
    end
    for (int p = 0; p < PLANES; p++) begin
      send(OP_PROGRAM, p, 16'h0080);
      send(OP_DATA_IN, p, 16'h0081, 0, 31);
      send(OP_ERASE, p, 16'h0080);
      send(OP_DATA_OUT, p, 16'h0081, 0, 31);
      send(OP_READ_PAGE, p, 16'h0080);
      send(OP_DATA_OUT, p, 16'h0080, 5, 10);
      send(OP_VERIFY, p, 16'h0080, 0, 99);
    end
    drain("array commands");
    quiet_backpressure();

    note("two data ins on one page, drain of the first under the fill of the second");
    pb_ready_pct[3] = 30;
    send(OP_DATA_IN, 3, 16'h0090, 0, 511);
    send(OP_DATA_IN, 3, 16'h0090, 600, 511);
    send(OP_DATA_OUT, 3, 16'h0090, 0, 511);
    send(OP_DATA_OUT, 3, 16'h0090, 600, 511);
    send(OP_DATA_IN, 3, 16'h0091, 0, 400);
    send(OP_DATA_IN, 3, 16'h0091, 200, 400);
    send(OP_DATA_OUT, 3, 16'h0091, 0, 600);
    send(OP_VERIFY, 3, 16'h0091, 100, 300);
    drain("two data ins");
    quiet_backpressure();

    note("data outs and verifies at the edges of an undrained data in");
    boundary_pairs();
    quiet_backpressure();

    note("data outs against the live drain pointer");
    pointer_cases();
    quiet_backpressure();

    note("heads against undrained data ins on every in-flight entry");
    hold_sweep(256);
    quiet_backpressure();

    run_case_file("tests/cases/hazards.txt");

    note("ordering cases from the models' counterexamples");
    for (int n = 1; n <= 9; n++) run_case_file($sformatf("tests/cases/ordering_%02d.txt", n));
    final_checks();
    check_counters();
  endtask

  // logical columns next to the bad-column runs of a plane's table
  function automatic void run_edges(int plane, ref int starts[$]);
    int entry;
    starts.delete();
    for (int i = 0; i < u_ref.remap_count[plane]; i++) begin
      entry = int'(u_ref.remap_table[plane][i]);
      if (i == 0 || int'(u_ref.remap_table[plane][i-1]) != entry - 1) begin
        starts.push_back(entry - i - 1);
        starts.push_back(entry - i);
      end
    end
  endfunction

  // A REMAP write and a data out to one plane, the offset between them
  // swept so that in one case both reach the plane in the same cycle. The
  // write completes OKAY and the command follows the new table, or it
  // completes with SLVERR and the command follows the old one. The first
  // entry moves across the command's first column, so the two tables give
  // other columns from the first on. The page buffer holds the requests
  // until the answer tells the reference which table to use.
  task automatic remap_race(int plane, int low, int high);
    command_t command;
    int column;
    int other;
    int id;
    int resp;
    int okay;
    int refused;
    string outcomes;
    table_plan[plane] = '{400, 2000};
    load_table(plane);
    column = 400;
    okay = 0;
    refused = 0;
    outcomes = "";
    for (int offset = low; offset <= high; offset++) begin
      other = column == 400 ? 600 : 400;
      command = '{OP_DATA_OUT, plane, 16'h0A00 + plane, 500, 3, FILL_MIXED};
      pb_ready_pct[plane] = 0;
      @(posedge axi_clk);
      @(negedge clk);
      if (offset < 0) begin
        queue_words(command);
        wait_cycles(-offset);
      end
      id = u_axi.start_write(plane_addr(plane, REG_REMAP), 32'(other), 4'hF);
      if (offset >= 0) begin
        wait_cycles(offset);
        queue_words(command);
      end
      axi_wait(id);
      resp = u_axi.result_resp[id];
      if (resp == RESP_OKAY) begin
        okay++;
        column = other;
        u_ref.set_entry(plane, 0, 12'(column));
        void'(u_ref.set_count(plane, 2));
      end else if (resp == RESP_SLVERR) begin
        refused++;
      end else begin
        fail($sformatf("REMAP write beside a command on plane %0d answered %0d", plane, resp));
      end
      outcomes = {outcomes, resp == RESP_OKAY ? "O" : "S"};
      void'(u_ref.submit(command.op, command.plane, command.page, command.col, command.count, command.fill));
      pb_ready_pct[plane] = 100;
      settle("data out beside a REMAP write");
      reg_expect(plane_addr(plane, REG_REMAP), 32'(column), 32'hFFF, "REMAP[0] after a write beside a command");
    end
    table_plan[plane] = '{column, 2000};
    note($sformatf("plane %0d, data out from %0d cycles before to %0d after the REMAP write: %s (O OKAY, S SLVERR)",
                   plane, -low, high, outcomes));
    if (okay == 0 || refused == 0)
      fail($sformatf("REMAP writes on plane %0d never met the command: %0d OKAY, %0d SLVERR", plane, okay, refused));
  endtask

  // Gaps between the requests of one transfer. A run of n bad columns
  // between two requests allows n - 2 idle cycles, a shorter run none. The
  // walker takes one cycle to check the column after a first request sent
  // straight from the command, so one idle cycle may follow that request.
  function automatic void check_spacing(int plane, string what);
    int bad;
    int allowed;
    for (int i = 1; i < spacing_gap[plane].size(); i++) begin
      bad = int'(spacing_col[plane][i]) - int'(spacing_col[plane][i-1]) - 1;
      allowed = bad > 2 ? bad - 2 : 0;
      if (i == 1) allowed++;
      if (spacing_gap[plane][i] > allowed)
        fail($sformatf("%s on plane %0d: %0d idle cycles between columns %0d and %0d, %0d allowed", what, plane,
                       spacing_gap[plane][i], spacing_col[plane][i-1], spacing_col[plane][i], allowed));
    end
  endfunction

  // Verifies and data outs across runs of one to five bad columns, one at a
  // time on each plane, with the page buffers stalling at random.
  task automatic spacing_cases(int trials);
    int op [PLANES];
    int start;
    int count;
    for (int p = 0; p < PLANES; p++) begin
      plan_table(p, TABLE_RUNS);
      load_table(p);
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 4;
      pb_ready_pct[p] = 50;
    end
    for (int trial = 0; trial < trials; trial++) begin
      for (int p = 0; p < PLANES; p++) begin
        spacing_gap[p].delete();
        spacing_col[p].delete();
        spacing_idle[p] = 0;
      end
      spacing_on = 1;
      for (int p = 0; p < PLANES; p++) begin
        op[p] = (trial + p) % 2 ? OP_VERIFY : OP_DATA_OUT;
        count = random_range(20, 150);
        start = random_below(table_plan[p][table_plan[p].size() - 1] - table_plan[p].size());
        send(op[p], p, 16'h0A00 + p, start, count);
      end
      settle("transfers across bad-column runs");
      spacing_on = 0;
      for (int p = 0; p < PLANES; p++) check_spacing(p, op[p] == OP_VERIFY ? "verify" : "data out");
    end
    drain("transfers across bad-column runs");
  endtask

  task automatic test_remap();
    int starts [$];
    int start;
    int count;
    int page;
    int chosen;
    logic [31:0] data;
    logic [31:0] old_value;
    power_up();
    read_remap_entries();
    note($sformatf("REMAP_ENTRIES %0d", remap_entries));

    // full tables on planes 0 and 3, pairs and a long run on 1, and on 2 a
    // full table cut short, with stale entries behind its count
    plan_table(0, TABLE_FULL);
    plan_table(1, TABLE_PAIRS);
    plan_table(2, TABLE_FULL);
    plan_table(3, TABLE_FULL);
    for (int i = 0; i < 4; i++) void'(table_plan[2].pop_back());
    for (int i = table_plan[2].size(); i < remap_entries; i++)
      reg_write(plane_addr(2, REG_REMAP + 12'(4 * i)), 32'(12'hFFF - i));
    for (int p = 0; p < PLANES; p++) load_table(p);
    for (int i = 0; i < remap_entries; i++)
      reg_expect(plane_addr(0, REG_REMAP + 12'(4 * i)), 32'(table_plan[0][i]), 32'hFFF, $sformatf("REMAP[%0d]", i));
    reg_expect(plane_addr(0, REG_REMAP_COUNT), 32'(remap_entries), 32'h7F, "REMAP_COUNT");
    for (int p = 0; p < PLANES; p++)
      for (int l = 0; l < PAGE_COLS; l++)
        if (int'(u_ref.phys_of[p][l]) != u_ref.phys_by_count(p, l))
          fail($sformatf("reference column map of plane %0d differs at %0d", p, l));
    note($sformatf("plane 0 maps logical 0 to %0d and 2047 to %0d", u_ref.phys_of[0][0],
                   u_ref.phys_of[0][PAGE_COLS-1]));
    set_ready(4'hF);

    // Transfers start at and around every run and at the page ends. The
    // stalls stop the walkers in front of runs now and then.
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 4;
      pb_ready_pct[p] = 60;
    end
    for (int p = 0; p < PLANES; p++) begin
      page = 16'h0A00 + p;
      send(OP_DATA_IN, p, page, 0, PAGE_COLS - 1);
      send(OP_DATA_OUT, p, page, 0, PAGE_COLS - 1);
      send(OP_VERIFY, p, page, 0, PAGE_COLS - 1);
      send(OP_DATA_OUT, p, page, 0, 0);
      send(OP_DATA_OUT, p, page, PAGE_COLS - 1, 0);
      send(OP_DATA_IN, p, page, PAGE_COLS - 8, 7);
      send(OP_VERIFY, p, page, PAGE_COLS - 8, 7);
    end
    for (int p = 0; p < PLANES; p++) begin
      page = 16'h0A00 + p;
      run_edges(p, starts);
      chosen = 0;
      foreach (starts[i]) begin
        start = starts[i];
        if (start < 0 || start >= PAGE_COLS) continue;
        count = random_below(4) == 0 ? random_range(8, 40) : random_below(4);
        if (start + count > PAGE_COLS - 1) count = PAGE_COLS - 1 - start;
        send(OP_DATA_IN, p, page, start, count);
        send(OP_DATA_OUT, p, page, start, count);
        send(OP_VERIFY, p, page, start, count);
        chosen++;
        throttle();
      end
      note($sformatf("plane %0d: %0d ranges at bad-column runs", p, chosen));
    end
    drain("ranges at bad columns");

    note("table writes while the planes are busy");
    for (int p = 0; p < PLANES; p++) begin
      pb_ready_pct[p] = 0;
      send(OP_DATA_IN, p, 16'h0B00, 0, 1023);
    end
    wait_cycles(3000);
    for (int p = 0; p < PLANES; p++) begin
      reg_expect(plane_addr(p, REG_PLANE_STATUS), 32'h6 | u_ref.status_bits(p), 32'h7F,
                 "PLANE_STATUS while filling and draining");
      reg_read(plane_addr(p, REG_REMAP + 12'd12), old_value);
      reg_write(plane_addr(p, REG_REMAP + 12'd12), old_value + 1, RESP_SLVERR);
      reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0, RESP_SLVERR);
      reg_expect(plane_addr(p, REG_REMAP + 12'd12), old_value, 32'hFFF, "REMAP[3] after a refused write");
      pb_ready_pct[p] = 100;
    end
    drain("stalled data ins");
    for (int p = 0; p < PLANES; p++)
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'(table_plan[p].size()), 32'h7F, "REMAP_COUNT after a refused write");

    ac_busy_min[2] = 1500;
    ac_busy_max[2] = 1500;
    send(OP_READ_PAGE, 2, 16'h0B10);
    wait_cycles(200);
    reg_expect(plane_addr(2, REG_PLANE_STATUS), 32'h8 | u_ref.status_bits(2), 32'h7F,
               "PLANE_STATUS while the array is busy");
    reg_write(plane_addr(2, REG_REMAP), 32'd1, RESP_SLVERR);
    drain("array busy");
    reg_expect(plane_addr(2, REG_REMAP), 32'(table_plan[2].size() != 0 ? table_plan[2][0] : 12'hFFF), 32'hFFF,
               "REMAP[0] after a refused write");

    // the cut entries are the highest columns, so the upper half shows them
    note("tables cut to other counts");
    for (int cut = 0; cut < 4; cut++) begin
      for (int p = 0; p < PLANES; p++) begin
        case (cut)
          0: count = table_plan[p].size() - 1 - p;
          1: count = table_plan[p].size() - 16 - p;
          2: count = table_plan[p].size() - 17 - p;
          default: count = table_plan[p].size();
        endcase
        if (count < 0) count = 0;
        reg_write(plane_addr(p, REG_REMAP_COUNT), 32'(count));
        if (!u_ref.set_count(p, count)) fail($sformatf("bench cut the table of plane %0d badly", p));
        send(OP_DATA_OUT, p, 16'h0A00 + p, PAGE_COLS / 2, PAGE_COLS / 2 - 1);
      end
      drain("upper half pages through a cut table");
    end

    note("REMAP writes beside commands");
    for (int p = 0; p < PLANES; p++) remap_race(p, -8, 8);
    quiet_backpressure();

    note("requests across runs of bad columns");
    spacing_cases(16);
    quiet_backpressure();

    note("REMAP_COUNT above REMAP_ENTRIES");
    reg_write(plane_addr(0, REG_REMAP_COUNT), 32'(remap_entries + 1), RESP_SLVERR);
    reg_expect(plane_addr(0, REG_REMAP_COUNT), 32'(remap_entries), 32'h7F, "REMAP_COUNT after a refused write");
    send(OP_DATA_OUT, 0, 16'h0A00, 0, PAGE_COLS - 1);
    drain("read back");
    quiet_backpressure();
    long_runs();
    final_checks();
    check_counters();
  endtask

  // Every entry but the first zero, one or two lies in one run of adjacent
  // bad columns, whose key is 555 or 2AA (hex). A walker reads the run flag
  // of two entries in every three, so the three leads together make it read
  // every flag, and the two keys give every key bit below bit 11 as 0 and
  // as 1 in each compare of neighbouring keys.
  task automatic long_runs();
    int shape;
    int key;
    int lead;
    int page;
    note("tables of one long run");
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PLANES; p++) begin
        shape = round * PLANES + p;
        key = (shape % 2 == 0) ? 'h555 : 'h2AA;
        lead = (shape / 2) % 3;
        table_plan[p].delete();
        for (int i = 0; i < lead; i++) table_plan[p].push_back(16 + 8 * i);
        for (int i = lead; i < remap_entries; i++) table_plan[p].push_back(key + i);
        load_table(p);
      end
      for (int p = 0; p < PLANES; p++) begin
        shape = round * PLANES + p;
        key = (shape % 2 == 0) ? 'h555 : 'h2AA;
        page = 16'h0A40 + 16'(shape);
        send(OP_DATA_IN, p, page, key - 6, 11);
        send(OP_DATA_OUT, p, page, key - 6, 11);
        send(OP_VERIFY, p, page, key - 6, 11);
        send(OP_DATA_OUT, p, page, key - 1, 1);
      end
      drain("transfers across a long run");
    end
  endtask

  // A verify behind a data in on each plane, both in the plane before its
  // stalled page buffer is let go. The verify's requests then alternate with
  // the drain's writes, and its end moves past the drain's end as its
  // length and the answer latency change, so that some pairs end in the
  // same cycle.
  task automatic end_sweep();
    for (int latency = 1; latency <= 3; latency++)
      for (int length = 0; length < 12; length++) begin
        for (int p = 0; p < PLANES; p++) begin
          pb_latency_min[p] = latency;
          pb_latency_max[p] = latency;
          pb_ready_pct[p] = 0;
          send(OP_DATA_IN, p, 16'h0180 + p, 64 * length, 11, FILL_SPARSE);
          send(OP_VERIFY, p, 16'h0180 + p, 1024 + 64 * length, length);
        end
        wait_dqi_taken();
        wait_cycles(20);
        @(posedge clk);
        for (int p = 0; p < PLANES; p++) pb_ready_pct[p] = 100;
        settle("data in and verify");
      end
    drain("data ins and verifies", 20000);
    check_counters();
  endtask

  task automatic test_failcount();
    bring_up(TABLE_RANDOM);
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 5;
      pb_ready_pct[p] = 80;
    end

    note("accumulation on one page and restart on another");
    send(OP_DATA_IN, 0, 5, 0, PAGE_COLS - 1, FILL_SPARSE);
    send(OP_VERIFY, 0, 5, 0, 99);
    drain("first verify");
    check_counters();
    send(OP_VERIFY, 0, 5, 100, 199);
    drain("second verify");
    check_counters();
    send(OP_VERIFY, 0, 6, 0, 9);
    drain("verify of another page");
    check_counters();
    send(OP_VERIFY, 0, 5, 0, PAGE_COLS - 1);
    drain("verify back on the first page");
    check_counters();

    note("full pages on three planes at once");
    for (int p = 1; p < PLANES; p++) begin
      send(OP_DATA_IN, p, 16'h0100 + p, 0, PAGE_COLS - 1, FILL_ZERO);
      send(OP_VERIFY, p, 16'h0100 + p, 0, PAGE_COLS - 1);
    end
    for (int p = 1; p < PLANES; p++) send(OP_VERIFY, p, 16'h0100 + p, 0, PAGE_COLS - 1);
    drain("full-page verifies");
    check_counters();

    note("fail counts stop at 2^20 - 1");
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
      pb_ready_pct[p] = 100;
    end
    send(OP_DATA_IN, 0, 16'h0100, 0, PAGE_COLS - 1, FILL_ZERO);
    for (int round = 0; round < 8; round++)
      for (int p = 0; p < PLANES; p++)
        if (p == 0 || round < 6) send(OP_VERIFY, p, 16'h0100 + p, 0, PAGE_COLS - 1);
    drain("verifies past the top of the count");
    for (int p = 0; p < PLANES; p++)
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 32'hF_FFFF, 32'hF_FFFF, $sformatf("FAIL_COUNT %0d at its top", p));
    check_counters();
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 5;
      pb_ready_pct[p] = 80;
    end
    send(OP_VERIFY, 2, 16'h0102, 7, 0);
    send(OP_VERIFY, 3, 16'h0200, 0, 0);
    drain("one-column verifies");
    check_counters();

    note("verify ends beside data-out and data-in ends");
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
      pb_ready_pct[p] = 100;
    end
    for (int round = 0; round < 8; round++)
      for (int p = 0; p < PLANES; p++) begin
        send(OP_DATA_OUT, p, 16'h0100 + p, 16 * round, 12 + round);
        send(OP_VERIFY, p, 16'h0100 + p, 300 + round, round);
        send(OP_DATA_IN, p, 16'h0100 + p, 600 + 16 * round, 12 + round, FILL_SPARSE);
        send(OP_VERIFY, p, 16'h0100 + p, 900 + round, round / 2);
      end
    drain("verify ends");
    check_counters();

    note("verify ends against data-in drain ends");
    end_sweep();

    note("erased page");
    send(OP_ERASE, 1, 16'h0140);
    send(OP_READ_PAGE, 1, 16'h0141);
    send(OP_VERIFY, 1, 16'h0141, 0, PAGE_COLS - 1);
    send(OP_DATA_IN, 2, 16'h0102, 0, 63, FILL_SPARSE);
    send(OP_VERIFY, 2, 16'h0102, 0, 63);
    drain("erase and verify");
    check_counters();

    note("verifies against FAIL_LIMIT");
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
      pb_ready_pct[p] = 100;
      pb_gap_pct[p] = 0;
    end
    limit_cases();

    note("FAIL_LIMIT written while a verify runs");
    limit_in_verify();

    note("FAIL_LIMIT written around the count of a verify's last word");
    limit_race();

    note("PLANE_STATUS read around the end of a verify");
    verify_end_reads();

    note("PLANE_STATUS while a verify waits behind a held head");
    held_verify_reads();
    final_checks();

    // a command that never retired would hold the power down
    note("power down after the verifies");
    power_down();
  endtask

  task automatic reg_write_any(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output int resp);
    int id;
    id = u_axi.start_write(addr, data, strb);
    axi_wait(id);
    resp = u_axi.result_resp[id];
  endtask

  // poll PWR_STATUS until a state shows, and check the other bits with it
  task automatic catch_power_state(int want, logic [31:0] status_want, int limit = 3000);
    int state;
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_power(state, status);
      if (cycle - start > limit) begin
        fail($sformatf("power state %0d never seen, PWR_STATUS %h", want, status));
        return;
      end
    end while (state != want);
    if ((status & 32'h73) !== status_want)
      fail($sformatf("PWR_STATUS %h in state %0d, expected %h under mask 73", status, want, status_want));
  endtask

  // edges of the last AXI beats and of the last rise of pwr_sw_req
  longint aw_beat_edge = 0;
  longint w_beat_edge = 0;
  longint ar_beat_edge = 0;
  longint request_rise_edge = 0;
  logic   request_before = 1'b0;

  always @(negedge clk) begin
    if (axi_clk === 1'b0 && test_mode !== 1'b1) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) aw_beat_edge = cycle + 1;
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) w_beat_edge = cycle + 1;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) ar_beat_edge = cycle + 1;
    end
    if (pwr_sw_req === 1'b1 && request_before !== 1'b1) request_rise_edge = cycle;
    request_before = pwr_sw_req;
  end

  // A power up written while off raises pwr_sw_req exactly five clk cycles
  // after the later write beat. The port hands the write on at the next
  // axi_clk edge, the engine takes it at the one after, which is a clk edge
  // as well, and the power controller raises the request one cycle later.
  // An engine that takes on the other clk edge is one cycle early.
  localparam int REQUEST_LATENCY = 5;

  function automatic void check_request_latency(string what);
    longint beat_edge;
    beat_edge = (aw_beat_edge > w_beat_edge) ? aw_beat_edge : w_beat_edge;
    if (request_rise_edge - beat_edge != REQUEST_LATENCY)
      fail($sformatf("%s: pwr_sw_req rose %0d cycles after the write beats, expected %0d", what,
                     request_rise_edge - beat_edge, REQUEST_LATENCY));
  endfunction

  // ---------------------------------------------------------------------------
  // Fail-bit limit

  // edges seen at the ports: verify answers taken by each plane, the release
  // of rst_n and the fall of each plane's flush
  longint verify_answer_edge [PLANES];
  int     verify_answers [PLANES];
  logic   rx_ready_before [PLANES];
  longint flush_fall_edge [PLANES];
  logic   flush_before [PLANES];
  longint release_edge = 0;
  logic   rst_before = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (pb_rx_valid[p] === 1'b1 && pb_rx_kind[p] === 1'b1 && rx_ready_before[p] === 1'b1) begin
        verify_answer_edge[p] = cycle;
        verify_answers[p]++;
      end
      rx_ready_before[p] = pb_rx_ready[p];
      if (pb_flush[p] === 1'b0 && flush_before[p] === 1'b1) flush_fall_edge[p] = cycle;
      flush_before[p] = pb_flush[p];
    end
    if (rst_n === 1'b1 && rst_before !== 1'b1) release_edge = cycle;
    rst_before = rst_n;
  end

  // The cycle counts below follow from the RTL. A FAIL_LIMIT write with every
  // strobe set is taken by the engine four edges after its later write beat,
  // as a PWR_CTRL write is, and the limit changes two edges later, once the
  // plane has registered the access. The plane counts a verify answer three
  // edges after it takes it from pb_rx, through its receive buffer and the
  // two counter stages. After a core reset with the rail on, the plane leaves
  // reset 19 edges after the release of rst_n: two in the synchronizer, one
  // in the power controller's reset state and 16 in the power-up tail.
  localparam int ENGINE_TAKE = 4;
  localparam int LIMIT_LATENCY = 6;
  localparam int COUNT_LATENCY = 3;
  localparam int PLANE_RESET_TAIL = 19;

  task automatic write_fail_limit(int plane, logic [31:0] value);
    reg_write(plane_addr(plane, REG_FAIL_LIMIT), value);
    u_ref.set_fail_limit(plane, value);
  endtask

  // Verifies on every plane at once, each on a page of its own so that its
  // count starts from zero, with the limits one below, at and one above the
  // count, rotated over the planes.
  task automatic limit_cases();
    int bits;
    for (int p = 0; p < PLANES; p++) send(OP_DATA_IN, p, 16'h0500 + p, 0, 63, FILL_MIXED);
    drain("data ins for the limit cases");
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PLANES; p++) begin
        bits = u_ref.verify_bits(p, 0, 31);
        write_fail_limit(p, 32'(bits - 1 + (round + p) % 3));
      end
      for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0510 + 16 * round + p, 0, 31);
      drain("verifies against FAIL_LIMIT");
      check_counters();
    end

    note("verify of a new page after a failing one");
    for (int p = 0; p < PLANES; p++) begin
      write_fail_limit(p, 32'(u_ref.verify_bits(p, 32, 1)));
      send(OP_VERIFY, p, 16'h0540 + p, 0, 31);
    end
    drain("failing verifies");
    check_counters();
    for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0550 + p, 32, 1);
    drain("verifies of new pages at the limit");
    check_counters();
    for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0550 + p, 34, 0);
    drain("verifies that carry the count past the limit");
    check_counters();
  endtask

  // The limit lowered while a full-page verify runs on plane 0, which must
  // then fail. The write is taken while the plane is busy.
  task automatic limit_in_verify();
    int bits;
    int answers;
    bits = u_ref.verify_bits(0, 0, PAGE_COLS - 1);
    write_fail_limit(0, 32'(bits));
    pb_ready_pct[0] = 25;
    answers = verify_answers[0];
    send(OP_VERIFY, 0, 16'h0560, 0, PAGE_COLS - 1);
    while (verify_answers[0] < answers + 256) @(negedge clk);
    write_fail_limit(0, 32'(bits - 1));
    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before FAIL_LIMIT was written");
    note($sformatf("FAIL_LIMIT written after %0d of %0d verify words", verify_answers[0] - answers, PAGE_COLS));
    pb_ready_pct[0] = 100;
    drain("verify with FAIL_LIMIT written during it");
    u_ref.judge_verify(0, bits - 1);
    check_counters();
  endtask

  // FAIL_LIMIT written around the end of a short verify on plane 0. Every
  // second trial moves the write by one axi_clk cycle, and the trials
  // between move the verify by one clk cycle, so the write meets the edge
  // that counts the last word and the edge after it, at which the verify is
  // judged. The old and new limits lie on either side of the count, so
  // VERIFY_FAIL shows which one the verify met, and the beat edges at the
  // ports tell which one it had to meet. A limit that changes on the judging
  // edge itself is for later verifies only.
  task automatic limit_race();
    int bits;
    int old_limit;
    int new_limit;
    int distance;
    int id;
    longint beat_edge;
    string outcomes;
    bit met [int];
    outcomes = "";
    for (int trial = 0; trial < 16; trial++) begin
      bits = u_ref.verify_bits(0, 40, 5);
      old_limit = (trial % 4 < 2) ? bits : bits - 1;
      new_limit = (trial % 4 < 2) ? bits - 1 : bits;
      write_fail_limit(0, 32'(old_limit));

      // write queued a cycle after an axi_clk edge, verify sent with it or a cycle later
      @(posedge axi_clk);
      @(negedge clk);
      wait_cycles(1);
      id = u_axi.start_write(plane_addr(0, REG_FAIL_LIMIT), 32'(new_limit), 4'hF, 2 + trial / 2, 2 + trial / 2,
                             RESP_OKAY, "FAIL_LIMIT write around the end of a verify");
      wait_cycles(trial % 2);
      send(OP_VERIFY, 0, 16'h0600 + trial, 40, 5);
      axi_wait(id);
      drain("verify around a FAIL_LIMIT write");

      // the limit that the verify had to meet
      beat_edge = (aw_beat_edge > w_beat_edge) ? aw_beat_edge : w_beat_edge;
      distance = int'(beat_edge + LIMIT_LATENCY - verify_answer_edge[0] - COUNT_LATENCY);
      met[distance] = 1;
      outcomes = {outcomes, (distance <= 0) ? "N" : (distance == 1) ? "=" : "O"};
      u_ref.judge_verify(0, (distance <= 0) ? new_limit : old_limit);
      u_ref.set_fail_limit(0, 32'(new_limit));
      reg_expect(plane_addr(0, REG_FAIL_PAGE), {1'b1, u_ref.verify_fail[0], 14'd0, 16'h0600 + 16'(trial)}, '1,
                 $sformatf("FAIL_PAGE with FAIL_LIMIT changed %0d edges from the count of the last word", distance));
      reg_expect(plane_addr(0, REG_FAIL_LIMIT), 32'(new_limit), '1, "FAIL_LIMIT after a write around a verify");
    end
    note($sformatf("FAIL_LIMIT changes against the end of a verify: %s (N new limit met, = on the judging edge, O old)",
                   outcomes));
    if (!met.exists(-1) || !met.exists(0) || !met.exists(1))
      fail("FAIL_LIMIT writes never changed the limit on the count edge, on the judging edge and one edge before");
  endtask

  // PLANE_STATUS read around the end of a short verify on plane 0. The read
  // is started on an axi_clk edge and the verify one clk cycle later in each
  // step, and every step runs a failing and a passing verify, so that the
  // count and bit 6 differ before and after each end. The plane takes bits
  // [6:4] two edges after the engine takes the read, and the verify ends on
  // the edge after the one that counts its last word, so the beat edges at
  // the ports give the distance D from the end edge to the edge that takes
  // the bits. D of 1 is a read whose reg_valid is high in the cycle in which
  // the verify ends, and it must see the new count. Idle and filling are
  // judged as well for D of 0 to 2.
  localparam int END_READ_WAIT = 9;
  localparam int END_READ_STEPS = 7;

  task automatic verify_end_reads();
    int bits;
    int id;
    int distance;
    longint read_edge;
    bit passing;
    logic [31:0] old_status;
    logic [31:0] new_status;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] data;
    bit met [int];
    string outcomes;
    outcomes = "";
    for (int trial = 0; trial < 2 * END_READ_STEPS; trial++) begin
      passing = trial % 2;
      bits = u_ref.verify_bits(0, 40, 5);
      if (bits == 0) fail("verify around a PLANE_STATUS read has no fail bits");
      write_fail_limit(0, 32'(passing ? bits : bits - 1));
      old_status = u_ref.status_bits(0);

      // read queued a cycle after an axi_clk edge, verify sent later by the step
      @(posedge axi_clk);
      @(negedge clk);
      id = u_axi.start_read(plane_addr(0, REG_PLANE_STATUS), END_READ_WAIT, RESP_OKAY, '0, '0,
                            "PLANE_STATUS around the end of a verify");
      wait_cycles(trial / 2);
      send(OP_VERIFY, 0, 16'h0700 + 16'(trial), 40, 5);
      axi_wait(id);
      read_edge = ar_beat_edge;
      drain("verify around a PLANE_STATUS read");
      new_status = u_ref.status_bits(0);

      // the bits as the plane took them
      distance = int'(read_edge + ENGINE_TAKE + 2 - verify_answer_edge[0] - COUNT_LATENCY - 1);
      met[distance] = 1;
      outcomes = {outcomes, $sformatf(" %0d", distance)};
      data = u_axi.result_data[id];
      want = (distance >= 1) ? new_status : old_status;
      mask = 32'h70;
      if (distance >= 0 && distance <= 2) begin
        want |= (distance == 0) ? 32'h2 : (distance == 1) ? 32'h0 : 32'h1;
        mask |= 32'h3;
      end
      if ((data & mask) !== (want & mask))
        fail($sformatf("PLANE_STATUS %h taken %0d edges after the end of a %s verify, expected %h under mask %h",
                       data, distance, passing ? "passing" : "failing", want, mask));
    end
    note($sformatf("PLANE_STATUS reads against the end of a verify, edges after it:%s", outcomes));
    for (int d = 0; d <= 3; d++)
      if (!met.exists(d)) fail($sformatf("no PLANE_STATUS read taken %0d edges after the end of a verify", d));
    reg_expect(plane_addr(0, REG_PLANE_STATUS), u_ref.status_bits(0), 32'h70, "PLANE_STATUS after the verifies");
  endtask

  // Read PLANE_STATUS back to back while a verify runs, until the new count
  // has been read twice or the bench has been idle for four reads, and judge
  // each read by the edge on which the plane took it against the end of the
  // verify.
  task automatic poll_verify_end(int plane, logic [31:0] old_status, logic [31:0] new_status, string what);
    int id;
    int early_reads;
    int idle_reads;
    int wrong;
    int seen_new;
    longint end_edge;
    longint take_edge [$];
    logic [31:0] taken [$];
    logic [31:0] want;
    string first_wrong;
    seen_new = 0;
    idle_reads = 0;
    while (seen_new < 2 && idle_reads < 4) begin
      id = u_axi.start_read(plane_addr(plane, REG_PLANE_STATUS), 0, RESP_OKAY);
      axi_wait(id);
      take_edge.push_back(ar_beat_edge + ENGINE_TAKE + 2);
      taken.push_back(u_axi.result_data[id]);
      if ((u_axi.result_data[id] & 32'h70) == new_status) seen_new++;
      if (bench_idle()) idle_reads++;
    end
    drain(what);
    end_edge = verify_answer_edge[plane] + COUNT_LATENCY + 1;
    early_reads = 0;
    wrong = 0;
    foreach (taken[i]) begin
      if (take_edge[i] <= end_edge) early_reads++;
      want = (take_edge[i] > end_edge) ? new_status : old_status;
      if ((taken[i] & 32'h70) !== want) begin
        if (wrong == 0)
          first_wrong = $sformatf("%h %0d edges from the end of the verify, expected bits [6:4] %h", taken[i],
                                  take_edge[i] - end_edge, want);
        wrong++;
      end
    end
    note($sformatf("%s: %0d PLANE_STATUS reads of plane %0d, %0d of them before the verify ended", what, taken.size(),
                   plane, early_reads));
    if (wrong != 0)
      fail($sformatf("%s: %0d PLANE_STATUS reads of plane %0d wrong, the first %s", what, wrong, plane, first_wrong));
    if (early_reads == 0) fail($sformatf("%s: no PLANE_STATUS read before the verify ended", what));
  endtask

  // A verify of plane 3 behind a data out to plane 2, whose ready bit is
  // clear. Plane 3 reads idle with its last count and result while the data
  // out waits at the head, and its count moves only when the verify ends.
  task automatic held_verify_reads();
    logic [31:0] status;
    logic [31:0] old_status;
    logic [31:0] new_status;
    longint start;

    // a failing verify first, so that neither the count nor bit 6 is 0
    write_fail_limit(3, 32'(u_ref.verify_bits(3, 0, 15) - 1));
    send(OP_VERIFY, 3, 16'h0720, 0, 15);
    drain("failing verify on plane 3");
    write_fail_limit(3, 32'hF_FFFF);
    old_status = u_ref.status_bits(3);
    reg_expect(plane_addr(3, REG_PLANE_STATUS), old_status | 32'h1, 32'h71, "PLANE_STATUS after a failing verify");

    set_ready(4'hB);
    send(OP_DATA_OUT, 2, 16'h0721, 0, 31);
    send(OP_VERIFY, 3, 16'h0722, 0, 255);
    while (send_q.size() != 0) @(negedge clk);
    new_status = u_ref.status_bits(3);
    start = cycle;
    do begin
      reg_read(REG_QUEUE_STATUS, status);
      if (cycle - start > 2000) begin
        fail("data out to plane 2 never held by its ready bit");
        give_up();
      end
    end while (!(status[17] && status[3:0] == 2));
    u_ref.hold_seen();
    for (int i = 0; i < 4; i++)
      reg_expect(plane_addr(3, REG_PLANE_STATUS), old_status | 32'h1, 32'h71,
                 "PLANE_STATUS of a verify held behind a clear ready bit of another plane");

    // release the head, with the verify slowed so that reads fall inside it
    pb_ready_pct[3] = 30;
    set_ready(4'hF);
    poll_verify_end(3, old_status, new_status, "verify released from behind a held head");
    pb_ready_pct[3] = 100;
    reg_write(REG_CA_ERROR, 32'h4);
    u_ref.clear_held();
  endtask

  // A core reset while plane 0 counts a verify, after a failing verify and
  // with a FAIL_LIMIT write below the count as the plane's last access, so
  // that a limit or stale access kept through the reset shows as a wrong
  // FAIL_LIMIT or as VERIFY_FAIL set after it. The release of rst_n
  // is placed so that an axi_clk edge follows the edge at which the plane
  // leaves reset, and the first read is queued so that the engine takes it
  // there. No plane access can be taken earlier, since the engine refuses
  // plane accesses until the power state is on.
  task automatic reset_in_verify(logic [11:0] first, logic [11:0] second);
    int answers;
    int id;
    longint reset_end;
    send(OP_DATA_IN, 0, 16'h0C20, 0, 15, FILL_MIXED);
    write_fail_limit(0, 32'(u_ref.verify_bits(0, 0, 15) - 1));
    send(OP_VERIFY, 0, 16'h0C20, 0, 15);
    drain("failing verify before the core reset");
    check_counters();

    // full-page verify, slowed so that the reset meets it
    pb_ready_pct[0] = 20;
    answers = verify_answers[0];
    send(OP_VERIFY, 0, 16'h0C21, 0, PAGE_COLS - 1);
    while (verify_answers[0] < answers + 64) @(negedge clk);
    write_fail_limit(0, 32'h0000_0010);
    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before the core reset");
    core_reset_begin();
    pb_ready_pct[0] = 100;
    while ((axi_clk === 1'b1) != (PLANE_RESET_TAIL % 2 == 0)) @(negedge clk);
    core_reset_end();

    // address beat four edges ahead of the take, the read queued a cycle
    // before the master's step that raises arvalid
    reset_end = release_edge + PLANE_RESET_TAIL;
    while (cycle < reset_end + 1 - ENGINE_TAKE - 3) @(negedge clk);
    id = u_axi.start_read(plane_addr(0, first), 0, RESP_OKAY, (first == REG_FAIL_LIMIT) ? 32'hF_FFFF : 32'h0, '1,
                          "first read after a core reset in mid-verify");
    axi_wait(id);
    if (flush_fall_edge[0] != reset_end)
      fail($sformatf("plane 0 left reset %0d edges after the release of rst_n, expected %0d",
                     flush_fall_edge[0] - release_edge, PLANE_RESET_TAIL));
    if (ar_beat_edge + ENGINE_TAKE != reset_end + 1)
      fail($sformatf("first read after the core reset taken %0d edges after the plane left reset, expected 1",
                     ar_beat_edge + ENGINE_TAKE - reset_end));
    note($sformatf("read of %h taken %0d edges after plane 0 left reset", first, ar_beat_edge + ENGINE_TAKE - reset_end));
    reg_expect(plane_addr(0, second), (second == REG_FAIL_LIMIT) ? 32'hF_FFFF : 32'h0, '1,
               "second read after a core reset in mid-verify");
    wait_power(PWR_ON);
    expect_empty_planes("after a core reset in mid-verify");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
  endtask

  // Hold a data out at the queue head behind a clear ready bit, and wait
  // until QUEUE_STATUS shows the hold.
  task automatic hold_head(int plane, int page);
    logic [31:0] status;
    longint start;
    set_ready(4'hF & ~(1 << plane));
    send(OP_DATA_OUT, plane, page, 0, 15);
    start = cycle;
    do begin
      reg_read(REG_QUEUE_STATUS, status);
      if (cycle - start > 2000) begin
        fail($sformatf("data out to plane %0d never held by its ready bit", plane));
        give_up();
      end
    end while (!status[17]);
    u_ref.hold_seen();
  endtask

  // end the hold and let the data out complete
  task automatic release_head(string what);
    set_ready(4'hF);
    drain(what);
  endtask

  // The first hold edge is counted from the last CA word. The queue takes
  // the command on the next edge, the head register one edge later and the
  // issue register, whose hold flag sets bit 2, one after that. Bit 2 is
  // then set on the edge after the flag rises.
  localparam int HOLD_LATENCY = 4;

  // CA_ERROR bit 2 set by a head held by a clear ready bit, its clear
  // against a hold, and the writes that must leave it set
  task automatic held_not_ready_cases(int page);
    int id;
    int distance;
    longint beat_edge;
    bit met [int];
    string outcomes;

    note("HELD_NOT_READY set by a held head");
    reg_write(REG_CA_ERROR, 32'h4);
    u_ref.clear_held();
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before a hold");
    hold_head(2, page);
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR while the head is held by a ready bit");
    release_head("data out held by a ready bit");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after the hold ended");

    note("HELD_NOT_READY cleared once the hold has ended");
    reg_write(REG_CA_ERROR, 32'h4);
    u_ref.clear_held();
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after clearing bit 2");

    // The clear is queued on an axi_clk edge and the data out sent from four
    // clk cycles before it to one after, so that the clear meets the first
    // edges of the hold. The hold goes on, so bit 2 must read set in every
    // trial.
    note("HELD_NOT_READY cleared beside a new hold");
    outcomes = "";
    for (int offset = -4; offset <= 1; offset++) begin
      set_ready(4'hB);
      @(posedge axi_clk);
      @(negedge clk);
      if (offset < 0) begin
        send(OP_DATA_OUT, 2, page, 128 + 16 * offset, 15);
        wait_cycles(-offset);
      end
      id = u_axi.start_write(REG_CA_ERROR, 32'h4, 4'hF, 0, 0, RESP_OKAY, "clear of bit 2 beside a new hold");
      if (offset >= 0) begin
        wait_cycles(offset);
        send(OP_DATA_OUT, 2, page, 128 + 16 * offset, 15);
      end
      axi_wait(id);
      while (send_q.size() != 0 || ca_q.size() != 0 || ca_valid) @(negedge clk);
      beat_edge = (aw_beat_edge > w_beat_edge) ? aw_beat_edge : w_beat_edge;
      distance = int'(beat_edge + ENGINE_TAKE - ca_last_cycle - HOLD_LATENCY);
      met[distance] = 1;
      outcomes = {outcomes, $sformatf(" %0d", distance)};
      u_ref.hold_seen();
      reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7,
                 $sformatf("CA_ERROR after a clear %0d edges from the first edge of a hold", distance));
      release_head("data out held beside a clear");
      reg_write(REG_CA_ERROR, 32'h4);
      u_ref.clear_held();
    end
    note($sformatf("clears of bit 2 against the first edge of a hold, edges after it:%s", outcomes));
    if (!met.exists(0)) fail("no clear of bit 2 taken on the first edge of a hold");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after the clears beside holds");

    note("HELD_NOT_READY kept by writes that do not clear it");
    send(9, 0, 0);
    send(OP_DATA_OUT, 1, page, 2000, 100);
    hold_head(2, page);
    release_head("data out held among errors");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR with all three bits set");
    reg_write(REG_CA_ERROR, 32'h1);
    u_ref.ca_error[0] = 1'b0;
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x1");
    reg_write(REG_CA_ERROR, 32'h2);
    u_ref.ca_error[1] = 1'b0;
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x2");
    reg_write(REG_CA_ERROR, 32'h4, RESP_OKAY, 4'b1110);
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x4 without byte 0");
    reg_write(REG_CA_ERROR, 32'h4);
    u_ref.clear_held();
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after a write of 0x4");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    int resp;
    int write_a, write_b, read_c;
    int page;
    logic [15:0] top_holes [7] = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h5000, 16'h9004, 16'hF40C};
    logic [11:0] plane_holes [4] = '{12'h414, 12'h418, 12'h800, 12'hFFC};
    logic [19:0] limit;

    note("reset values");
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL");
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS");
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY");
    reg_expect(REG_QUEUE_STATUS, 0, 32'h3_0F0F, "QUEUE_STATUS");
    reg_expect(REG_CA_ERROR, 0, 32'h7, "CA_ERROR");
    reg_expect(REG_ISSUE_COUNT, 0, '1, "ISSUE_COUNT");

    note("accesses while the planes are off");
    reg_write(REG_PLANE_READY, 32'hF);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY written while off");
    for (int p = 0; p < PLANES; p++) begin
      reg_read(plane_addr(p, REG_REMAP_COUNT), data, RESP_SLVERR);
      reg_write(plane_addr(p, REG_REMAP), 32'd5, RESP_SLVERR);
    end
    reg_write_any(REG_ID, 32'h0, 4'hF, resp);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    foreach (top_holes[i]) begin
      reg_read(top_holes[i], data, RESP_DECERR);
      reg_write(top_holes[i], '1, RESP_DECERR);
    end
    reg_write(REG_PWR_CTRL, 32'h1, RESP_OKAY, 4'h0);
    wait_cycles(60);
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL after a write with no strobe");
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after a write with no strobe");

    note("accesses during power up");
    on_delay = 300;
    reg_write(REG_PWR_CTRL, 32'h1);
    check_request_latency("power up from off");
    catch_power_state(PWR_UP, 32'h61);
    reg_read(plane_addr(0, REG_REMAP_COUNT), data, RESP_SLVERR);
    reg_write(REG_PLANE_READY, 32'hF);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY written during power up");
    wait_power(PWR_ON);
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS when on");
    reg_expect(REG_PWR_CTRL, 1, 32'h1, "PWR_CTRL when on");
    on_delay = 8;
    read_remap_entries();

    note("plane registers");
    for (int p = 0; p < PLANES; p++) begin
      for (int i = 0; i < remap_entries; i++)
        reg_write(plane_addr(p, REG_REMAP + 12'(4 * i)), 32'hFFFF_F000 | 32'(3 * i + p));
      for (int i = 0; i < remap_entries; i++)
        reg_expect(plane_addr(p, REG_REMAP + 12'(4 * i)), 32'(3 * i + p), 32'hFFF, $sformatf("REMAP[%0d] of %0d", i, p));
      reg_read(plane_addr(p, REG_REMAP + 12'(4 * remap_entries)), data, RESP_SLVERR);
      reg_write(plane_addr(p, REG_REMAP + 12'(4 * remap_entries)), 32'd1, RESP_SLVERR);
      reg_read(plane_addr(p, 12'h3FC), data, RESP_SLVERR);
      foreach (plane_holes[i]) begin
        reg_read(plane_addr(p, plane_holes[i]), data, RESP_SLVERR);
        reg_write(plane_addr(p, plane_holes[i]), '1, RESP_SLVERR);
      end
      reg_write(plane_addr(p, REG_REMAP_COUNT), 32'(remap_entries));
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'(remap_entries), 32'h7F, "REMAP_COUNT");
      reg_write(plane_addr(p, REG_REMAP_COUNT), 32'(remap_entries + 1), RESP_SLVERR);
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 32'(remap_entries), 32'h7F, "REMAP_COUNT after a refused write");
      reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0);
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, "FAIL_COUNT");
      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, "FAIL_PAGE");
      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1} | u_ref.status_bits(p), 32'hFF7F,
                 "PLANE_STATUS");
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'hF_FFFF, '1, "FAIL_LIMIT");
      reg_write_any(plane_addr(p, REG_FAIL_COUNT), '1, 4'hF, resp);
      reg_write_any(plane_addr(p, REG_FAIL_PAGE), '1, 4'hF, resp);
      reg_write_any(plane_addr(p, REG_PLANE_STATUS), '0, 4'hF, resp);
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, "FAIL_COUNT after a write");
      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, "FAIL_PAGE after a write");

      // bits above 19 are dropped, and every limit bit takes both values
      limit = 20'hA5A5A ^ 20'(p * 20'h11111);
      reg_write(plane_addr(p, REG_FAIL_LIMIT), {12'hFFF, limit});
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), {12'hFFF, ~limit});
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), {12'd0, ~limit}, '1, "FAIL_LIMIT after a write of its complement");
      u_ref.set_fail_limit(p, {12'd0, ~limit});
      reg_expect(plane_addr(p, REG_PLANE_STATUS), {16'd0, 8'(remap_entries), 8'h1} | u_ref.status_bits(p), 32'hFF7F,
                 "PLANE_STATUS after a write");
    end

    note("byte strobes");
    reg_write(plane_addr(1, REG_REMAP + 12'd4), 32'h0000_0ABC, RESP_OKAY, 4'b0010);
    reg_expect(plane_addr(1, REG_REMAP + 12'd4), 32'h0A04, 32'hFFF, "REMAP[1] after a write of byte 1");
    reg_write(plane_addr(1, REG_REMAP + 12'd4), 32'h0000_0ABC, RESP_OKAY, 4'b0001);
    reg_expect(plane_addr(1, REG_REMAP + 12'd4), 32'h0ABC, 32'hFFF, "REMAP[1] after a write of byte 0");
    reg_write(plane_addr(1, REG_REMAP + 12'd4), 32'h0000_0123, RESP_OKAY, 4'b1100);
    reg_expect(plane_addr(1, REG_REMAP + 12'd4), 32'h0ABC, 32'hFFF, "REMAP[1] after a write of bytes 2 and 3");
    reg_write(REG_PLANE_READY, 32'hF, RESP_OKAY, 4'b0000);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY after a write with no strobe");
    reg_write(REG_PLANE_READY, 32'h5, RESP_OKAY, 4'b0001);
    reg_expect(REG_PLANE_READY, 32'h5, 32'hF, "PLANE_READY after a write of byte 0");
    for (int p = 0; p < PLANES; p++) begin
      limit = 20'h12345 ^ 20'(p);
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'(limit));
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b0010);
      limit[15:8] = 8'hBA;
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 1");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b0100);
      limit[19:16] = 4'hC;
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 2");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'hFEDC_BA98, RESP_OKAY, 4'b1000);
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 3");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'h0000_0067, RESP_OKAY, 4'b0001);
      limit[7:0] = 8'h67;
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of byte 0");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), '0, RESP_OKAY, 4'b0000);
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write with no strobe");
      reg_write(plane_addr(p, REG_FAIL_LIMIT), 32'h0003_A000, RESP_OKAY, 4'b0110);
      limit[19:8] = 12'h3A0;
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'(limit), '1, "FAIL_LIMIT after a write of bytes 1 and 2");
      u_ref.set_fail_limit(p, 32'(limit));
    end
    for (int p = 0; p < PLANES; p++) begin
      plan_table(p, TABLE_RANDOM);
      load_table(p);
    end
    set_ready(4'hF);

    note("CA_ERROR and ISSUE_COUNT");
    page = 16'h0321;
    cur_page[0] = page;
    send(9, 0, 0);
    send(OP_DATA_IN, 0, page, 10, 20);
    send(OP_DATA_OUT, 1, page, 2000, 100);
    send(15, 3, 0);
    send(OP_DATA_OUT, 0, page, 10, 20);
    send(OP_VERIFY, 2, page, 1, PAGE_COLS - 1);
    send(OP_READ_PAGE, 3, page);
    drain("commands among errors");
    reg_expect(REG_CA_ERROR, 32'h3, 32'h7, "CA_ERROR after both errors");
    check_counters();
    reg_write(REG_CA_ERROR, 32'h1, RESP_OKAY, 4'b0000);
    reg_expect(REG_CA_ERROR, 32'h3, 32'h7, "CA_ERROR after a write with no strobe");
    reg_write(REG_CA_ERROR, 32'h1);
    reg_expect(REG_CA_ERROR, 32'h2, 32'h7, "CA_ERROR after clearing bit 0");
    reg_write(REG_CA_ERROR, 32'h2);
    reg_expect(REG_CA_ERROR, 32'h0, 32'h7, "CA_ERROR after clearing bit 1");
    u_ref.ca_error[1:0] = 2'b00;
    send(OP_NOP, 2, 0);
    send(OP_DATA_IN, 2, page, 40, 3);
    send(OP_NOP, 0, 0);
    send(OP_DATA_OUT, 2, page, 40, 3);
    drain("commands among no-operations");
    held_not_ready_cases(page);

    note("QUEUE_STATUS");
    set_ready(4'hB);
    send(OP_DATA_OUT, 2, page, 0, 31);
    send(OP_DATA_OUT, 0, page, 0, 31);
    wait_cycles(60);
    reg_expect(REG_QUEUE_STATUS, 32'h2_0002, 32'h3_0F0F, "QUEUE_STATUS held by a ready bit");
    set_ready(4'hF);
    drain("held commands");
    pb_ready_pct[0] = 0;
    send(OP_DATA_IN, 0, page, 0, 63);
    send(OP_DATA_OUT, 0, page, 32, 31);
    wait_cycles(200);
    reg_expect(REG_QUEUE_STATUS, 32'h1_0101, 32'h3_0F0F, "QUEUE_STATUS held by a hazard");
    pb_ready_pct[0] = 100;
    drain("hazard");
    reg_expect(REG_QUEUE_STATUS, 0, 32'h3_0F0F, "QUEUE_STATUS when idle");

    note("two writes to one register, and a read with a write");
    write_a = u_axi.start_write(REG_PLANE_READY, 32'h5, 4'hF, 0, 0);
    write_b = u_axi.start_write(REG_PLANE_READY, 32'hA, 4'hF, 0, 0);
    axi_wait(write_b);
    if (u_axi.result_resp[write_a] != RESP_OKAY || u_axi.result_resp[write_b] != RESP_OKAY)
      fail("two writes to PLANE_READY not both OKAY");
    reg_expect(REG_PLANE_READY, 32'hA, 32'hF, "PLANE_READY after two writes");
    write_a = u_axi.start_write(plane_addr(1, REG_REMAP + 12'd8), 32'h111, 4'hF, 0, 0);
    write_b = u_axi.start_write(plane_addr(1, REG_REMAP + 12'd8), 32'h222, 4'hF, 3, 0);
    axi_wait(write_b);
    reg_expect(plane_addr(1, REG_REMAP + 12'd8), 32'h222, 32'hFFF, "REMAP[2] after two writes");

    // the second merge must read the limit that the first one wrote
    write_fail_limit(3, 32'h000F_F00F);
    write_a = u_axi.start_write(plane_addr(3, REG_FAIL_LIMIT), 32'h0000_2200, 4'b0010, 0, 0, RESP_OKAY);
    write_b = u_axi.start_write(plane_addr(3, REG_FAIL_LIMIT), 32'h0004_0044, 4'b0101, 0, 0, RESP_OKAY);
    axi_wait(write_a);
    axi_wait(write_b);
    reg_expect(plane_addr(3, REG_FAIL_LIMIT), 32'h0004_2244, '1, "FAIL_LIMIT after two byte writes back to back");
    u_ref.set_fail_limit(3, 32'h0004_2244);
    read_c = u_axi.start_read(plane_addr(1, REG_REMAP + 12'd8), 0);
    write_a = u_axi.start_write(plane_addr(1, REG_REMAP + 12'd8), 32'h333, 4'hF, 0, 0);
    axi_wait(read_c);
    axi_wait(write_a);
    if (u_axi.result_order[write_a] > u_axi.result_order[read_c] || u_axi.result_data[read_c][11:0] !== 12'h333)
      fail($sformatf("read and write pending together: read returned %h before the write",
                     u_axi.result_data[read_c]));
    read_c = u_axi.start_read(REG_PLANE_READY, 0);
    write_a = u_axi.start_write(REG_PLANE_READY, 32'h3, 4'hF, 0, 0);
    axi_wait(read_c);
    axi_wait(write_a);
    if (u_axi.result_order[write_a] > u_axi.result_order[read_c] || u_axi.result_data[read_c][3:0] !== 4'h3)
      fail($sformatf("PLANE_READY read beside a write returned %h", u_axi.result_data[read_c]));
    write_a = u_axi.start_write(REG_PLANE_READY, 32'hF, 4'hF, 4, 0);
    axi_wait(write_a);
    reg_expect(REG_PLANE_READY, 32'hF, 32'hF, "PLANE_READY after a late address");
    write_a = u_axi.start_write(REG_PLANE_READY, 32'h7, 4'hF, 0, 5);
    axi_wait(write_a);
    reg_expect(REG_PLANE_READY, 32'h7, 32'hF, "PLANE_READY after late data");
    set_ready(4'hF);
    for (int p = 0; p < PLANES; p++) u_ref.set_entry(p, 2, 12'(table_plan[p].size() > 2 ? table_plan[p][2] : 0));
    reg_write(plane_addr(1, REG_REMAP + 12'd8), 32'(table_plan[1].size() > 2 ? table_plan[1][2] : 12'h222));

    note("accesses during power down and off");
    off_delay = 300;
    reg_write(REG_PWR_CTRL, 32'h0);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY during power down");
    while (pwr_sw_req !== 1'b0) @(negedge clk);
    catch_power_state(PWR_DOWN, 32'h73);
    reg_read(plane_addr(3, REG_FAIL_PAGE), data, RESP_SLVERR);
    reg_write(plane_addr(3, REG_REMAP), 32'd1, RESP_SLVERR);
    reg_write(plane_addr(2, REG_FAIL_LIMIT), 32'd1, RESP_SLVERR);
    wait_power(PWR_OFF);
    reg_read(plane_addr(2, REG_PLANE_STATUS), data, RESP_SLVERR);
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL when off");
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS when off");
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    ready_mask = 0;

    note("test mode while off");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(2);
    if (pwr_sw_req !== 1'b1) fail("pwr_sw_req not forced high in test mode");
    wait_cycles(20);
    core_reset_begin();
    core_reset_end();
    wait_cycles(20);
    test_mode = 1'b0;
    wait_cycles(2);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req not back low after test mode");
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after test mode");
    final_checks();
  endtask

  // wait for pwr_sw_req to reach a level
  task automatic wait_request(logic level, string what, int limit = 20000);
    longint start;
    start = cycle;
    while (pwr_sw_req !== level) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("pwr_sw_req does not reach %b %s", level, what));
        give_up();
      end
    end
  endtask

  // pwr_sw_req must hold a level while the acknowledge moves to its own
  task automatic hold_request_until_ack(logic level, logic ack_level, string what, int limit = 20000);
    longint start;
    start = cycle;
    while (pwr_sw_ack !== ack_level) begin
      if (pwr_sw_req !== level) begin
        fail($sformatf("pwr_sw_req left %b %s", level, what));
        return;
      end
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("acknowledge never reached %b %s", ack_level, what));
        return;
      end
    end
  endtask

  task automatic wait_flush_release(string what, int limit = 5000);
    longint start;
    start = cycle;
    while (pb_flush[0] !== 1'b0 || pb_flush[1] !== 1'b0 || pb_flush[2] !== 1'b0 || pb_flush[3] !== 1'b0) begin
      if (pwr_sw_req !== 1'b1) fail($sformatf("pwr_sw_req low %s", what));
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("plane flush not released %s", what));
        give_up();
      end
    end
  endtask

  task automatic expect_empty_planes(string what);
    for (int p = 0; p < PLANES; p++) begin
      reg_expect(plane_addr(p, REG_REMAP_COUNT), 0, 32'h7F, $sformatf("REMAP_COUNT %s", what));
      reg_expect(plane_addr(p, REG_FAIL_COUNT), 0, 32'hF_FFFF, $sformatf("FAIL_COUNT %s", what));
      reg_expect(plane_addr(p, REG_FAIL_PAGE), 0, '1, $sformatf("FAIL_PAGE %s", what));
      reg_expect(plane_addr(p, REG_FAIL_LIMIT), 32'hF_FFFF, '1, $sformatf("FAIL_LIMIT %s", what));
      u_ref.plane_reset(p);
    end
  endtask

  // wait until every plane holds a request, or an array command, on its port
  task automatic wait_north_valid(bit array);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(negedge clk);
      all = 1;
      for (int p = 0; p < PLANES; p++)
        if ((array ? ac_valid[p] : pb_tx_valid[p]) !== 1'b1) all = 0;
      if (cycle - start > 2000) begin
        fail("planes do not present their north requests");
        return;
      end
    end while (!all);
    wait_cycles(4);
  endtask

  // A core reset cuts a verify on plane 0 short, after a failing verify. The
  // plane reset clears VERIFY_ENDS and bit 6, and the next verify steps the
  // count from 0, at its end only.
  task automatic reset_in_counted_verify();
    int answers;
    logic [31:0] old_status;
    logic [31:0] new_status;
    write_fail_limit(0, 32'(u_ref.verify_bits(0, 0, 15) - 1));
    send(OP_VERIFY, 0, 16'h0C40, 0, 15);
    drain("failing verify before a core reset");
    old_status = u_ref.status_bits(0);
    reg_expect(plane_addr(0, REG_PLANE_STATUS), old_status | 32'h1, 32'h71, "PLANE_STATUS after a failing verify");

    // full-page verify, slowed so that the reset meets it
    pb_ready_pct[0] = 20;
    answers = verify_answers[0];
    send(OP_VERIFY, 0, 16'h0C41, 0, PAGE_COLS - 1);
    while (verify_answers[0] < answers + 64) @(negedge clk);
    reg_expect(plane_addr(0, REG_PLANE_STATUS), old_status, 32'h70, "PLANE_STATUS in mid-verify");
    if (verify_answers[0] >= answers + PAGE_COLS) fail("full-page verify ended before the core reset");
    core_reset_begin();
    pb_ready_pct[0] = 100;
    core_reset_end();
    wait_power(PWR_ON);
    reg_expect(plane_addr(0, REG_PLANE_STATUS), u_ref.status_bits(0) | 32'h1, 32'h71,
               "PLANE_STATUS after a core reset in mid-verify");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);

    // the first verify after the reset fails, so that bit 6 moves as well
    old_status = u_ref.status_bits(0);
    write_fail_limit(0, 32'h0);
    pb_ready_pct[0] = 30;
    send(OP_VERIFY, 0, 16'h0C42, 0, 127);
    while (send_q.size() != 0) @(negedge clk);
    new_status = u_ref.status_bits(0);
    poll_verify_end(0, old_status, new_status, "first verify after a core reset");
    pb_ready_pct[0] = 100;
    write_fail_limit(0, 32'hF_FFFF);
  endtask

  // CA_ERROR bit 2 set by a hold, then a core reset. The first access after
  // the release, queued during the reset, must find the bit clear.
  task automatic held_core_reset();
    int probe;
    hold_head(1, 16'h0C50);
    release_head("data out held before a core reset");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before a core reset");
    core_reset_begin();
    probe = u_axi.start_read(REG_CA_ERROR, 0, RESP_OKAY, 32'h0, 32'h7, "first read of CA_ERROR after a core reset");
    wait_cycles(6);
    core_reset_end();
    axi_wait(probe);
    note($sformatf("CA_ERROR read taken %0d edges after the release of rst_n", ar_beat_edge + ENGINE_TAKE - release_edge));
    wait_power(PWR_ON);
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
  endtask

  // A core reset with every plane idle and a fail count left by its last
  // verify. The counter's pipeline is empty on the reset edges, so only
  // the reset itself opens the count's clock gate, and FAIL_COUNT must
  // still read 0 afterwards.
  task automatic reset_after_verifies();
    for (int p = 0; p < PLANES; p++) send(OP_VERIFY, p, 16'h0C30 + 16'(p), 64 * p, 63);
    drain("verifies before an idle core reset");
    check_counters();
    for (int p = 0; p < PLANES; p++)
      if (u_ref.fail_count[p] == 0) fail($sformatf("verify left no fail count on plane %0d", p));
    wait_cycles(20);
    core_reset_begin();
    core_reset_end();
    wait_power(PWR_ON);
    expect_empty_planes("after a core reset with the planes idle");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
  endtask

  task automatic test_reset_core();
    int outstanding;
    int probe;
    logic [31:0] data;

    bring_up(TABLE_RANDOM);
    for (int p = 0; p < PLANES; p++) write_fail_limit(p, 32'(1000 * (p + 1)));
    random_backpressure();
    axi_ready_pct = 100;

    note("core reset in mid-traffic with a plane access outstanding");
    start_traffic(400, 4'hF, 0);
    wait_cycles(3000);
    outstanding = u_axi.start_read(plane_addr(1, REG_REMAP_COUNT), 0);
    while (!u_axi.sent(outstanding)) @(negedge clk);
    core_reset_begin();
    quiet_backpressure();
    send(OP_DATA_IN, 0, 16'h0C00, 0, 31);
    send(OP_DATA_OUT, 0, 16'h0C00, 0, 31);
    probe = u_axi.start_read(REG_ID, 0);
    wait_cycles(6);
    core_reset_end();
    axi_wait(outstanding);
    if (u_axi.result_resp[outstanding] != RESP_SLVERR)
      fail($sformatf("plane read outstanding at the core reset answered %0d, expected SLVERR",
                     u_axi.result_resp[outstanding]));
    axi_wait(probe);
    if (u_axi.result_resp[probe] != RESP_OKAY || u_axi.result_data[probe] !== ID_VALUE)
      fail($sformatf("first read after the core reset: %0d %h", u_axi.result_resp[probe], u_axi.result_data[probe]));
    wait_power(PWR_ON);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY after the core reset");
    reg_expect(REG_QUEUE_STATUS, 32'h2_0002, 32'h3_0F0F, "QUEUE_STATUS after the core reset");
    expect_empty_planes("after the core reset");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
    drain("commands given during the reset");

    note("core reset while off");
    power_down();
    core_reset_begin();
    send(OP_DATA_OUT, 1, 16'h0C01, 0, 15);
    probe = u_axi.start_read(REG_PWR_CTRL, 0);
    wait_cycles(6);
    core_reset_end();
    axi_wait(probe);
    if (u_axi.result_resp[probe] != RESP_OKAY || u_axi.result_data[probe][0] !== 1'b0)
      fail("PWR_CTRL not kept through a core reset while off");
    wait_cycles(100);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req rose after a core reset while off");
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after a core reset while off");
    reg_expect(REG_QUEUE_STATUS, 32'h2_0001, 32'h3_0F0F, "QUEUE_STATUS after a core reset while off");
    bring_up(TABLE_RANDOM);
    drain("command given during the reset");

    note("core reset during power down, request already dropped");
    off_delay = 600;
    reg_write(REG_PWR_CTRL, 32'h0);
    ready_mask = 0;
    wait_request(1'b0, "in the power down");
    wait_cycles(40);
    core_reset_begin();
    core_reset_end();
    hold_request_until_ack(1'b0, 1'b0, "after the core reset, before the acknowledge fell");
    wait_power(PWR_OFF);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req rose after a core reset during power down");
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after a core reset during power down");
    off_delay = 8;

    note("core reset during power down, waiting for idle");
    bring_up(TABLE_RANDOM);
    pb_ready_pct[2] = 0;
    send(OP_DATA_IN, 2, 16'h0C02, 0, 100);
    wait_cycles(300);
    reg_write(REG_PWR_CTRL, 32'h0);
    ready_mask = 0;
    wait_cycles(100);
    catch_power_state(PWR_DOWN, 32'h13);
    core_reset_begin();
    pb_ready_pct[2] = 100;
    core_reset_end();
    wait_flush_release("after a core reset during power down with the request high");
    wait_cycles(200);
    reg_read(REG_PWR_STATUS, data);
    note($sformatf("PWR_STATUS %h 200 cycles after the tail, PWR_CTRL 0", data));
    if (data[1:0] == PWR_ON) reg_write(REG_PWR_CTRL, 32'h0);
    wait_power(PWR_OFF);

    note("core reset during power up, waiting for the acknowledge");
    on_delay = 600;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_cycles(100);
    if (pwr_sw_req !== 1'b1 || pwr_sw_ack !== 1'b0) fail("power up not waiting for the acknowledge");
    core_reset_begin();
    core_reset_end();
    hold_request_until_ack(1'b1, 1'b1, "after a core reset during power up");
    wait_power(PWR_ON);
    on_delay = 8;
    expect_empty_planes("after a core reset during power up");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);

    note("core reset with every plane driving its page-buffer request");
    for (int p = 0; p < PLANES; p++) pb_ready_pct[p] = 0;
    send(OP_DATA_IN, 0, 16'h0C10, PAGE_COLS - 1, 0, FILL_ONES);
    send(OP_DATA_IN, 1, 16'h0C11, PAGE_COLS - 2, 1, FILL_ONES);
    send(OP_VERIFY, 2, 16'h0C12, PAGE_COLS - 1, 0);
    send(OP_DATA_OUT, 3, 16'h0C13, PAGE_COLS - 1, 0);
    wait_north_valid(0);
    core_reset_begin();
    core_reset_end();
    wait_power(PWR_ON);
    expect_empty_planes("after a core reset with requests waiting");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);

    note("core reset with every plane offering an array command");
    for (int p = 0; p < PLANES; p++) begin
      ac_ready_pct[p] = 0;
      send(OP_ERASE, p, 16'hFFFF);
    end
    wait_north_valid(1);
    core_reset_begin();
    core_reset_end();
    wait_power(PWR_ON);
    expect_empty_planes("after a core reset with array commands waiting");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);

    note("core reset in mid-verify, FAIL_LIMIT read first after it");
    quiet_backpressure();
    reset_in_verify(REG_FAIL_LIMIT, REG_FAIL_PAGE);

    note("core reset in mid-verify, FAIL_PAGE read first after it");
    reset_in_verify(REG_FAIL_PAGE, REG_FAIL_LIMIT);

    note("core reset with fail counts left on every plane");
    reset_after_verifies();

    note("core reset in mid-verify, PLANE_STATUS read after it");
    reset_in_counted_verify();

    note("core reset with HELD_NOT_READY set");
    held_core_reset();

    note("traffic after the resets");
    random_backpressure();
    random_traffic(40, 4'hF, 0);
    drain("traffic after the resets");
    final_checks();
    check_counters();
  endtask

  // CA_ERROR bit 2 set by a hold, then an AXI reset alone. The first access
  // after the release, queued during the reset, must find the bit still set.
  task automatic held_axi_reset();
    int probe;
    hold_head(0, 16'h0E60);
    release_head("data out held before an AXI reset");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR before an AXI reset");
    reset_point();
    axi_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    probe = u_axi.start_read(REG_CA_ERROR, 0, RESP_OKAY, 32'(u_ref.ca_error), 32'h7,
                             "first read of CA_ERROR after an AXI reset");
    reset_point();
    axi_rst_n = 1'b1;
    axi_wait(probe);
    reg_write(REG_CA_ERROR, 32'h4);
    u_ref.clear_held();
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), 32'h7, "CA_ERROR after clearing bit 2");
  endtask

  task automatic test_reset_axi();
    int outstanding;
    int first;
    int plane;
    int index;
    logic [31:0] data;

    power_up();
    read_remap_entries();
    for (int p = 0; p < PLANES; p++) begin
      table_plan[p].delete();
      for (int i = 0; i < 4; i++) table_plan[p].push_back(256 * p + 16 * i + 1);
      for (int i = 4; i < remap_entries; i++) reg_write(plane_addr(p, REG_REMAP + 12'(4 * i)), 32'(256 * p + 16 * i + 1));
      load_table(p);
    end
    set_ready(4'hF);
    random_backpressure();
    axi_ready_pct = 100;
    start_traffic(100000, 4'hF, 0);

    for (int trial = 0; trial < 8; trial++) begin
      plane = trial % PLANES;
      index = 4 + 3 * trial;
      wait_cycles(200);
      if (trial % 2 == 1)
        outstanding = u_axi.start_write(plane_addr(plane, REG_REMAP + 12'(4 * (remap_entries - 1))),
                                        32'(256 * plane + 16 * (remap_entries - 1) + 1), 4'hF, 0, 0);
      else outstanding = u_axi.start_read(plane_addr(plane, REG_REMAP + 12'(4 * index)), 0);
      while (!u_axi.sent(outstanding)) @(negedge clk);
      wait_cycles(trial);
      note($sformatf("AXI reset %0d cycles after a plane %0d access", trial, plane));
      axi_reset_pulse(3 + trial % 3);
      plane = (plane + 1) % PLANES;
      index++;
      first = u_axi.start_read(plane_addr(plane, REG_REMAP + 12'(4 * index)), 0);
      axi_wait(first);
      if (u_axi.result_resp[first] != RESP_OKAY || u_axi.result_data[first][11:0] !== 12'(256 * plane + 16 * index + 1))
        fail($sformatf("first read after the AXI reset: %0d %h, expected %h", u_axi.result_resp[first],
                       u_axi.result_data[first], 12'(256 * plane + 16 * index + 1)));
      if (u_axi.result_resp[outstanding] != RESP_DROPPED && u_axi.result_resp[outstanding] != RESP_OKAY)
        fail($sformatf("access outstanding at the AXI reset answered %0d", u_axi.result_resp[outstanding]));
    end

    note("power state after the AXI resets");
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS after the AXI resets");
    reg_expect(REG_PWR_CTRL, 32'h1, 32'h1, "PWR_CTRL after the AXI resets");
    reg_expect(REG_PLANE_READY, 32'hF, 32'hF, "PLANE_READY after the AXI resets");
    stop_traffic();
    drain("traffic across the AXI resets");

    note("AXI reset with HELD_NOT_READY set");
    held_axi_reset();
    final_checks();
    check_counters();
  endtask

  task automatic test_reset_por();
    int outstanding;
    int probe;

    bring_up(TABLE_RANDOM);
    random_backpressure();
    axi_ready_pct = 100;
    start_traffic(400, 4'hF, 0);
    wait_cycles(2500);
    outstanding = u_axi.start_read(plane_addr(2, REG_FAIL_PAGE), 0);
    while (!u_axi.sent(outstanding)) @(negedge clk);

    note("power-on reset in mid-traffic");
    @(posedge clk);
    #(period_ns * 0.3);
    por_n = 1'b0;
    #(period_ns * 0.1);
    if (pwr_sw_req !== 1'b0) fail("pwr_sw_req not cleared at once by por_n");
    if (ca_ready !== 1'b0 || dqi_ready !== 1'b0 || dqo_valid !== 1'b0)
      fail("CA or DQ handshake not cleared at once by por_n");
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
        axi_rvalid !== 1'b0)
      fail("AXI handshake not cleared at once by por_n");
    check_clamps(1'b1);
    stream_on = 0;
    score_on = 0;
    drop_traffic();
    u_axi.drop_all();
    wait_cycles(20);
    settle_models();
    send(OP_DATA_OUT, 0, 16'h0E00, 0, 15);
    wait_cycles(4);
    reset_point();
    por_n = 1'b1;
    probe = u_axi.start_read(REG_ID, 0);
    wait_cycles(3);
    stream_on = 1;
    score_on = 1;
    axi_wait(probe);
    if (u_axi.result_resp[probe] != RESP_OKAY || u_axi.result_data[probe] !== ID_VALUE)
      fail($sformatf("first read after the power-on reset: %0d %h", u_axi.result_resp[probe], u_axi.result_data[probe]));
    if (u_axi.result_resp[outstanding] != RESP_DROPPED)
      fail($sformatf("access outstanding at the power-on reset answered %0d", u_axi.result_resp[outstanding]));

    note("reset values");
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL after por_n");
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after por_n");
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY after por_n");
    reg_expect(REG_QUEUE_STATUS, 32'h2_0001, 32'h3_0F0F, "QUEUE_STATUS after por_n");
    reg_expect(REG_CA_ERROR, 32'(u_ref.ca_error), u_ref.ca_error_mask(), "CA_ERROR after por_n");
    reg_expect(REG_ISSUE_COUNT, 0, '1, "ISSUE_COUNT after por_n");
    power_up();
    expect_empty_planes("after por_n");
    read_remap_entries();
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
    random_traffic(60, 4'hF, 0);
    drain("traffic after the power-on reset");
    final_checks();
    check_counters();
    test_mode_cases();
  endtask

  function automatic logic [98:0] north_outputs(int plane);
    return {pb_tx_valid[plane], pb_tx_kind[plane], pb_tx_col[plane], pb_tx_data[plane], pb_rx_ready[plane],
            ac_valid[plane], ac_op[plane], ac_page[plane]};
  endfunction

  // Test mode with the planes on. The clamps are open there, so the outputs
  // of a plane whose clock is gated can be seen, and must hold. Each plane
  // first takes an erase, because the page of its last array command stays
  // on acN_page and differs from its reset value.
  task automatic test_mode_cases();
    logic [98:0] held [PLANES];

    note("test mode with the planes on");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    reg_expect(REG_ID, ID_VALUE, '1, "ID in test mode");
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS in test mode");
    for (int p = 0; p < PLANES; p++) send(OP_ERASE, p, 16'h0C20 + 16'(p));
    drain("erases in test mode");
    wait_cycles(8);

    note("power down in test mode, plane outputs held");
    for (int p = 0; p < PLANES; p++) held[p] = north_outputs(p);
    reg_write(REG_PWR_CTRL, 32'h0);
    ready_mask = 0;
    wait_cycles(100);
    reg_expect(REG_PWR_STATUS, 32'h73, 32'h73, "PWR_STATUS after a power down in test mode");
    for (int p = 0; p < PLANES; p++)
      if (north_outputs(p) !== held[p])
        fail($sformatf("plane %0d outputs moved while its clock was gated: %h, held %h", p, north_outputs(p), held[p]));

    note("power-on reset in test mode with a write response waiting");
    por_with_response("in test mode");
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL after por_n in test mode");

    note("test mode ends");
    @(negedge clk);
    test_mode = 1'b0;
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    reg_expect(REG_PWR_STATUS, 32'h60, 32'h73, "PWR_STATUS after test mode");

    // axi_clk stops low in a power-on reset, so only the clear itself
    // empties the AXI side
    note("power-on reset with a write response waiting");
    por_with_response("with test mode off");
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL after por_n");
  endtask

  // hold a write response with bready low, then pulse por_n
  task automatic por_with_response(string where);
    int write;
    longint start;
    axi_ready_pct = 0;
    write = u_axi.start_write(REG_CA_ERROR, 32'h0, 4'hF);
    start = cycle;
    while (axi_bvalid !== 1'b1 && cycle - start < 200) @(negedge clk);
    if (axi_bvalid !== 1'b1) fail($sformatf("no write response %s", where));
    reset_point();
    por_n = 1'b0;
    #(period_ns * 0.1);
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
        axi_arready !== 1'b0)
      fail($sformatf("AXI handshake not cleared at once by por_n %s", where));
    stream_on = 0;
    score_on = 0;
    drop_traffic();
    u_axi.drop_all();
    wait_cycles(4);
    reset_point();
    por_n = 1'b1;
    axi_ready_pct = 100;

    // The AXI checkers sample on axi_clk, which restarts three edges after
    // the release, so they see it once while still off and forget the
    // response.
    wait_cycles(8);
    stream_on = 1;
    score_on = 1;
  endtask

  // A power down written while the array operation of one plane runs, after
  // its command has retired, waits for acN_busy to fall. Until then the
  // request stays high and no plane output takes its clamp value.
  task automatic busy_power_down(int plane);
    logic [31:0] data;
    longint start;
    int page;
    bit seen;
    power_up();
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    set_ready(4'hF);
    page = 16'h0D40 + plane;
    ac_busy_min[plane] = 400;
    ac_busy_max[plane] = 400;
    send(OP_READ_PAGE, plane, page);
    start = cycle;
    while (ac_busy[plane] !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("read page on plane %0d never reaches the array", plane));
        give_up();
      end
    end
    do reg_read(REG_QUEUE_STATUS, data);
    while (data[11:8] != 0 || data[3:0] != 0);
    reg_write(REG_PWR_CTRL, 32'h0);
    ready_mask = 0;
    if (ac_busy[plane] !== 1'b1) fail($sformatf("array operation of plane %0d ended before the power down", plane));
    seen = 0;
    while (ac_busy[plane] === 1'b1 && !seen) begin
      if (pwr_sw_req !== 1'b1) begin
        fail($sformatf("pwr_sw_req fell while ac%0d_busy is high", plane));
        seen = 1;
      end
      for (int q = 0; q < PLANES && !seen; q++)
        if (pb_rx_ready[q] !== 1'b1 || pb_flush[q] !== 1'b0) begin
          fail($sformatf("plane %0d clamped or flushed (rx_ready %b flush %b) while ac%0d_busy is high", q,
                         pb_rx_ready[q], pb_flush[q], plane));
          seen = 1;
        end
      if (!seen && (ac_op[plane] !== 2'(OP_READ_PAGE) || ac_page[plane] !== 16'(page))) begin
        fail($sformatf("ac%0d_op %0d page %h clamped while ac%0d_busy is high", plane, ac_op[plane], ac_page[plane],
                       plane));
        seen = 1;
      end
      @(negedge clk);
    end
    wait_power(PWR_OFF);
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    ac_busy_min[plane] = 40;
    ac_busy_max[plane] = 40;
  endtask

  // A power down written around the issue of a read page to an idle plane,
  // the offset swept so that in some trials the command has just issued while
  // the plane's idle flag still reaches the top. A command issued before the
  // ready bits clear must go on ac before the rail goes off, and one that was
  // not stays queued until the ready bits are set again.
  task automatic power_down_race(int low, int high);
    int plane;
    int id;
    longint mark;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    bit issued;
    int issued_trials;
    int queued_trials;
    string outcomes;
    outcomes = "";
    issued_trials = 0;
    queued_trials = 0;
    for (int offset = low; offset <= high; offset++) begin
      plane = (offset - low) % PLANES;
      power_up();
      for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
      set_ready(4'hF);
      reg_read(REG_ISSUE_COUNT, count_before);
      mark = u_ref.expected_ac[plane];

      // the read page's CA words and the PWR_CTRL write, the offset apart
      @(posedge axi_clk);
      @(negedge clk);
      if (offset < 0) begin
        send(OP_READ_PAGE, plane, 16'h0E40 + plane);
        wait_cycles(-offset);
      end
      id = u_axi.start_write(REG_PWR_CTRL, 32'h0, 4'hF);
      if (offset >= 0) begin
        wait_cycles(offset);
        send(OP_READ_PAGE, plane, 16'h0E40 + plane);
      end
      axi_wait(id);
      ready_mask = 0;
      wait_power(PWR_OFF);
      while (pwr_sw_ack !== 1'b0) @(negedge clk);
      for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);

      // issued means on ac before the rail went off
      reg_read(REG_ISSUE_COUNT, count_after);
      issued = count_after != count_before;
      outcomes = {outcomes, issued ? "I" : "Q"};
      if (issued) issued_trials++;
      else queued_trials++;
      if (issued && u_ref.seen_ac[plane] <= mark)
        fail($sformatf("read page on plane %0d, %0d cycles from the PWR_CTRL write, issued but not on ac when the rail went off",
                       plane, offset));
      if (!issued) begin
        reg_read(REG_QUEUE_STATUS, data);
        if (data[3:0] != 1) fail($sformatf("read page on plane %0d not kept in the queue, QUEUE_STATUS %h", plane, data));
      end
      power_up();
      set_ready(4'hF);
      drain("read page around a power down", 5000);
      power_down();
    end
    note($sformatf("read page from %0d cycles before to %0d after the PWR_CTRL write: %s (I issued, Q queued)", -low,
                   high, outcomes));
    if (issued_trials == 0 || queued_trials == 0) fail("power down never met the issue of the read page");
  endtask

  // With the power down already written, the planes leave reset after the
  // power-up tail and their idle flags let the drain wait end at once. Flush
  // is then low from the cycle the state becomes on to the end of the drain
  // wait: one cycle to enter it, one for the plane to report idle out of
  // reset and one for the controller's register of that report.
  task automatic flush_pulse();
    int low [PLANES];
    longint start;
    start = cycle;
    while (pb_flush[0] !== 1'b0 && cycle - start < 5000) @(negedge clk);
    for (int p = 0; p < PLANES; p++) low[p] = 0;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PLANES; p++) if (pb_flush[p] === 1'b0) low[p]++;
      @(negedge clk);
    end
    for (int p = 0; p < PLANES; p++) begin
      if (low[p] != 3) fail($sformatf("pb%0d_flush low for %0d cycles between a power up and the power down behind it, expected 3", p, low[p]));
    end
  endtask

  task automatic test_power_cycle();
    int read_id;
    int write_id;
    longint mark_ac [PLANES];
    longint mark_pb [PLANES];
    longint mark_dqo;
    longint dqi_before;
    logic [31:0] data;

    note("power down written while the power up waits for the acknowledge");
    on_delay = 150;
    off_delay = 120;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_request(1'b1, "for the power up");
    reg_write(REG_PWR_CTRL, 32'h0);
    flush_pulse();
    wait_power(PWR_OFF);
    while (pwr_sw_ack !== 1'b0) @(negedge clk);
    wait_cycles(4);
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);

    note("power up through a slow switch");
    reg_write(REG_PWR_CTRL, 32'h1);
    catch_power_state(PWR_UP, 32'h61);
    wait_power(PWR_ON);
    reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS when on");
    read_remap_entries();
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);

    note("slow traffic on every plane, with a program waiting behind a data in on plane 0");
    for (int p = 0; p < PLANES; p++) begin
      pb_ready_pct[p] = 15;
      ac_busy_min[p] = 600;
      ac_busy_max[p] = 600;
    end
    send(OP_DATA_IN, 0, 16'h0D00, 0, 1023);
    send(OP_PROGRAM, 0, 16'h0D00);
    send(OP_READ_PAGE, 1, 16'h0D01);
    send(OP_DATA_OUT, 1, 16'h0D01, 0, 1023);
    send(OP_DATA_IN, 2, 16'h0D02, 0, 1023);
    send(OP_PROGRAM, 2, 16'h0D02);
    send(OP_READ_PAGE, 3, 16'h0D03);
    send(OP_DATA_OUT, 3, 16'h0D03, 100, 1500);
    while (u_ref.seen_dqi < 1100) @(negedge clk);
    if (u_ref.seen_ac[0] != 0) fail("program on plane 0 sent before its data in drained");

    do reg_read(REG_QUEUE_STATUS, data);
    while (data[3:0] != 0);
    note("power down with a plane read outstanding");
    read_id = u_axi.start_read(plane_addr(3, REG_PLANE_STATUS), 0);
    write_id = u_axi.start_write(REG_PWR_CTRL, 32'h0, 4'hF, 2, 2);
    axi_wait(read_id);
    axi_wait(write_id);
    if (u_axi.result_resp[read_id] != RESP_OKAY) fail("plane read taken before the power down not OKAY");
    if (u_axi.result_order[read_id] > u_axi.result_order[write_id]) fail("plane read answered after the power-down write");
    mark_dqo = u_ref.expected_dqo;
    for (int p = 0; p < PLANES; p++) begin
      mark_ac[p] = u_ref.expected_ac[p];
      mark_pb[p] = u_ref.expected_pb[p];
    end
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY in the power down");
    catch_power_state(PWR_DOWN, 32'h13);
    send(OP_DATA_OUT, 2, 16'h0D02, 0, 63);
    wait_request(1'b0, "after the traffic", 60000);
    if (u_ref.seen_dqo < mark_dqo) fail("power down before the data outs completed");
    if (!models_idle()) fail("power down while an array operation runs");
    for (int p = 0; p < PLANES; p++) begin
      if (u_ref.seen_ac[p] < mark_ac[p]) fail($sformatf("power down before the array command of plane %0d", p));
      if (u_ref.seen_pb[p] < mark_pb[p]) fail($sformatf("power down before the requests of plane %0d", p));
    end
    note("rail released after every issued command completed");
    catch_power_state(PWR_DOWN, 32'h73);
    wait_power(PWR_OFF);
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    ready_mask = 0;

    note("commands queued while off");
    send(OP_DATA_IN, 1, 16'h0D11, 0, 255);
    send(OP_PROGRAM, 1, 16'h0D11);
    dqi_before = dqi_moved;
    wait_cycles(200);
    if (dqi_moved != dqi_before) fail("dqi words taken while off");
    reg_expect(REG_QUEUE_STATUS, 32'h2_0003, 32'h3_0F0F, "QUEUE_STATUS while off");
    reg_read(plane_addr(1, REG_REMAP_COUNT), data, RESP_SLVERR);
    reg_write(plane_addr(0, REG_REMAP), 32'd1, RESP_SLVERR);
    reg_write(REG_PLANE_READY, 32'hF);
    reg_expect(REG_PLANE_READY, 0, 32'hF, "PLANE_READY written while off");

    note("power up, tables reloaded, ready bits set");
    reg_write(REG_PWR_CTRL, 32'h1);
    catch_power_state(PWR_UP, 32'h61);
    wait_power(PWR_ON);
    if (dqi_moved != dqi_before) fail("dqi words taken before the ready bits were set");
    expect_empty_planes("after the power cycle");
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
    quiet_backpressure();
    drain("commands queued while off");

    note("PWR_CTRL written while a sequence runs");
    on_delay = 100;
    off_delay = 100;
    reg_write(REG_PWR_CTRL, 32'h0);
    ready_mask = 0;
    catch_power_state(PWR_DOWN, 32'h73, 3000);
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_request(1'b0, "in the power down");
    wait_request(1'b1, "from the request kept during the power down");
    wait_power(PWR_ON);
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_power(PWR_OFF);
    reg_write(REG_PWR_CTRL, 32'h1);
    catch_power_state(PWR_UP, 32'h61);
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_flush_release("for the power up that ran on");
    wait_request(1'b0, "from the request kept during the power up");
    wait_power(PWR_OFF);
    reg_expect(REG_PWR_CTRL, 0, 32'h1, "PWR_CTRL after the sequences");

    note("power down while an array operation runs, on each plane");
    on_delay = 8;
    off_delay = 8;
    for (int p = 0; p < PLANES; p++) busy_power_down(p);

    note("power down written around the issue of a read page");
    power_down_race(-12, 6);

    note("traffic resumes");
    power_up();
    for (int p = 0; p < PLANES; p++) u_ref.plane_reset(p);
    load_tables(TABLE_RANDOM);
    set_ready(4'hF);
    random_backpressure();
    random_traffic(40, 4'hF, 0);
    drain("traffic after the power cycles");
    final_checks();
    check_counters();
  endtask

  bit poll_stop;

  // register reads and ready-bit changes beside the traffic
  bit poll_running = 1'b0;

  task automatic register_poller();
    logic [31:0] data;
    int plane;
    poll_running = 1;
    while (!poll_stop) begin
      case (draw(STREAM_POLL, 6))
        0: reg_expect(REG_ID, ID_VALUE, '1, "ID");
        1: reg_read(REG_QUEUE_STATUS, data);
        2: reg_read(plane_addr(draw(STREAM_POLL, PLANES), REG_PLANE_STATUS), data);
        3: reg_read(plane_addr(draw(STREAM_POLL, PLANES), REG_FAIL_COUNT), data);
        4: reg_expect(REG_PWR_STATUS, 32'h12, 32'h73, "PWR_STATUS");
        default: begin
          plane = draw(STREAM_POLL, PLANES);
          reg_write(REG_PLANE_READY, 32'(4'hF & ~(1 << plane)));
          wait_cycles(draw_range(STREAM_POLL, 50, 400));
          reg_write(REG_PLANE_READY, 32'hF);
        end
      endcase
      wait_cycles(draw_range(STREAM_POLL, 0, 100));
    end
    poll_running = 0;
  endtask

  task automatic test_random();
    bring_up(TABLE_RANDOM);

    // limits that random verifies fall on either side of
    for (int p = 0; p < PLANES; p++) write_fail_limit(p, 32'(400 << (2 * p)));
    poll_stop = 0;
    fork
      register_poller();
    join_none
    for (int phase = 0; phase < 3; phase++) begin
      random_backpressure();

      // later phases let the array raise busy some cycles after it accepts
      for (int p = 0; p < PLANES; p++) ac_rise_delay[p] = (phase == 0) ? 0 : phase + p;
      note($sformatf("phase %0d: pb ready %0d %0d %0d %0d, dqo ready %0d, dqi gaps %0d", phase, pb_ready_pct[0],
                     pb_ready_pct[1], pb_ready_pct[2], pb_ready_pct[3], dqo_ready_pct, dqi_gap_pct));
      random_traffic(110, 4'hF, 1);
    end
    poll_stop = 1;
    while (poll_running) @(negedge clk);
    drain("random traffic");
    final_checks();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  int watchdog_cycles = 400000;
  bit run_go = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int s = 0; s < 4; s++) rng[s] = 32'(seed) * 32'h2545_F491 + 32'(s) * 32'h9E37_79B9 + 32'h7;
    errors = 0;
    first_error = "";
    checks_on = 0;
    stream_on = 0;
    score_on = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ca_valid = 1'b0;
    ca_data = '0;
    dqi_valid = 1'b0;
    dqi_data = '0;
    dqo_ready = 1'b0;
    ca_ready_s = 1'b0;
    dqi_ready_s = 1'b0;
    dqo_valid_s = 1'b0;
    dqo_data_s = '0;
    ca_last_cycle = 0;
    din_words_allowed = 0;
    dqi_moved = 0;
    dqo_moved = 0;
    ca_moved = 0;
    log_dqi = 0;
    log_dqo = 0;
    probe_armed = 0;
    probe_first = -1;
    core_low = 0;
    core_low_last = 0;
    core_high = 0;
    por_low = 0;
    axi_low = 0;
    axi_low_last = 0;
    axi_high = 0;
    ack_high = 0;
    axi_clk_s = 1'b1;
    traffic_stop = 0;
    poll_stop = 1;
    poll_running = 0;
    ready_mask = 0;
    remap_entries = 32;
    on_delay = 8;
    off_delay = 8;
    for (int p = 0; p < PLANES; p++) begin
      cur_page[p] = 16'h0010 * (p + 1);
      stall_end[p] = 0;
      stall_pct[p] = 100;
      ac_rise_delay[p] = 0;
    end
    quiet_backpressure();
    u_ref.reset_all();
    note($sformatf("seed %0d, clock period %.3f ns", seed, period_ns));

    power_on_reset();
    run_go = 1;
  end

  // Each run is a process of its own, which keeps the build small.
  initial begin
    wait (run_go);
    if (!(test_name inside {"workload", "readstream", "latency", "hazards", "remap", "failcount", "registers",
                            "reset_core", "reset_axi", "reset_por", "power_cycle", "random"})) begin
      fail($sformatf("no run named %s", test_name));
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "readstream") begin
      test_readstream();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      test_latency();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "hazards") begin
      test_hazards();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "remap") begin
      test_remap();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "failcount") begin
      test_failcount();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      test_registers();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_por") begin
      test_reset_por();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "power_cycle") begin
      test_power_cycle();
      stop_requested = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      test_random();
      stop_requested = 1;
    end
  end

  initial begin
    @(posedge clk);
    while (!stop_requested) @(posedge clk);
    finish_run();
  end

  initial begin
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    stop_requested = 1;
  end

endmodule
