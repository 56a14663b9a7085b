// Extra testbench of nif_top

module nif_top_extra_tb;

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
  logic        axi_awvalid;
  wire         axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [15:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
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
    .axi_awprot   (3'd0),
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
    .axi_arprot   (3'd0),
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
  bit axi_stream_on = 1'b0;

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

  int b_check_errors, r_check_errors, dqo_check_errors;
  int b_check_beats, r_check_beats, dqo_check_beats;

  stream_checker #(.WIDTH(2), .NAME("axi_b"), .ON_AXI_CLOCK(1'b1)) u_b_check (
    .clk     (clk),
    .axi_clk (axi_clk),
    .enable  (axi_stream_on),
    .valid   (axi_bvalid),
    .ready   (axi_bready),
    .payload (axi_bresp),
    .beats   (b_check_beats),
    .errors  (b_check_errors)
  );

  stream_checker #(.WIDTH(34), .NAME("axi_r"), .ON_AXI_CLOCK(1'b1)) u_r_check (
    .clk     (clk),
    .axi_clk (axi_clk),
    .enable  (axi_stream_on),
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
  longint cycle = 0;
  int     errors = 0;
  string  first_error = "";
  bit     stop_requested = 1'b0;
  int     watchdog_cycles = 60000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 40) $display("ERROR %0d ns %s: %s", longint'($realtime), test_name, text);
    if (errors >= 200) stop_requested = 1;
  endfunction

  function automatic void note(string text);
    $display("[%0d ns] %s: %s", longint'($realtime), test_name, text);
  endfunction

  function automatic int model_errors();
    int total;
    total = b_check_errors + r_check_errors + dqo_check_errors;
    for (int p = 0; p < PLANES; p++)
      total += pb_errors[p] + ac_errors[p] + tx_check_errors[p] + ac_check_errors[p];
    return total;
  endfunction

  task automatic finish_run();
    int total;
    @(posedge clk);
    #(period_ns / 4.0);
    total = errors + model_errors();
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

  // ---------------------------------------------------------------------------
  // Rising edges of axi_clk

  // Each rising clk edge is marked as an axi_clk edge a quarter cycle after
  // it, where axi_clk has settled whichever step of the edge it rises in.
  // The resets are taken as they stood at the edge itself.
  bit   edge_is_axi = 1'b0;
  logic axi_rst_at_edge;
  int   axi_edges = 0;

  always @(posedge clk) begin
    axi_rst_at_edge = axi_rst_n & por_n;
    #(period_ns / 4.0);
    edge_is_axi = (axi_clk === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  // The master acts in the clk low phase after each rising axi_clk edge, as
  // the master of the main bench does. A beat moves on an axi_clk edge when
  // the valid that the master drove before it meets the ready that the port
  // held at the falling edge just before it.
  typedef struct {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
  } access_t;

  access_t     access_q [$];
  access_t     access;
  int          access_next = 0;
  bit          access_on = 1'b0;
  bit          aw_moved, w_moved, ar_moved, accepted;
  int          aw_wait, w_wait;
  int          access_starts = 0;
  int          last_reset_edge = -1000;

  // results by access id, in axi_clk edges
  int          result_resp [int];
  logic [31:0] result_data [int];
  int          result_start [int];
  int          result_accept [int];
  int          result_answer [int];

  // responses held back by the master
  bit          hold_b = 1'b0;
  bit          hold_r = 1'b0;

  // port outputs at the last falling edge, which they hold at the next rising one
  logic        held_awready, held_wready, held_arready;
  logic        held_bvalid, held_rvalid;
  logic [1:0]  held_bresp, held_rresp;
  logic [31:0] held_rdata;

  function automatic int queue_access(bit write, logic [15:0] addr, logic [31:0] data = '0, logic [3:0] strb = 4'hF,
                                      int aw_delay = 0, int w_delay = 0);
    access_t item;
    item.id = access_next++;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    item.aw_delay = aw_delay;
    item.w_delay = w_delay;
    access_q.push_back(item);
    return item.id;
  endfunction

  function automatic void finish_access(int resp, logic [31:0] data);
    result_resp[access.id] = resp;
    result_data[access.id] = data;
    result_answer[access.id] = axi_edges;
    access_on = 0;
  endfunction

  always @(negedge clk) begin
    bit aw_fire, w_fire, ar_fire;
    if (edge_is_axi) begin
      edge_is_axi = 0;
      axi_edges++;

      // an edge in reset drops the access, and the port must show no response
      if (axi_rst_at_edge !== 1'b1) begin
        if (held_bvalid !== 1'b0 || held_rvalid !== 1'b0)
          fail($sformatf("BVALID %b RVALID %b at axi_clk edge %0d with axi_rst_n low", held_bvalid, held_rvalid,
                         axi_edges));
        if (access_on) finish_access(RESP_DROPPED, '0);
        last_reset_edge = axi_edges;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
      end else begin
        aw_fire = axi_awvalid && held_awready === 1'b1;
        w_fire = axi_wvalid && held_wready === 1'b1;
        ar_fire = axi_arvalid && held_arready === 1'b1;

        // responses, only to an access whose beats have moved
        if ($isunknown(held_bvalid) || $isunknown(held_rvalid))
          fail($sformatf("BVALID %b RVALID %b unknown at axi_clk edge %0d", held_bvalid, held_rvalid, axi_edges));
        if (held_bvalid === 1'b1 && !(access_on && access.write && accepted))
          fail($sformatf("BVALID at axi_clk edge %0d with no write outstanding, %0d edges after the last AXI reset",
                         axi_edges, axi_edges - last_reset_edge));
        else if (held_bvalid === 1'b1 && axi_bready)
          finish_access(int'(held_bresp), '0);
        if (held_rvalid === 1'b1 && !(access_on && !access.write && accepted))
          fail($sformatf("RVALID at axi_clk edge %0d with no read outstanding, %0d edges after the last AXI reset",
                         axi_edges, axi_edges - last_reset_edge));
        else if (held_rvalid === 1'b1 && axi_rready)
          finish_access(int'(held_rresp), held_rdata);

        // address and data beats
        if (access_on && !accepted) begin
          if (aw_fire) aw_moved = 1;
          if (w_fire) w_moved = 1;
          if (ar_fire) ar_moved = 1;
          if (access.write ? aw_moved && w_moved : ar_moved) begin
            accepted = 1;
            result_accept[access.id] = axi_edges;
          end
        end

        // next access
        if (!access_on && access_q.size() != 0) begin
          access = access_q.pop_front();
          access_on = 1;
          aw_moved = 0;
          w_moved = 0;
          ar_moved = 0;
          accepted = 0;
          aw_wait = access.aw_delay;
          w_wait = access.w_delay;
          result_start[access.id] = axi_edges;
          access_starts++;
        end

        // Drive the next edge. Outside a beat the address and data lines
        // change at every edge, so that the port must take them in the beat.
        if (access_on && access.write && !aw_moved && aw_wait == 0) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= access.addr;
        end else begin
          axi_awvalid <= 1'b0;
          axi_awaddr <= ~axi_awaddr;
        end
        if (access_on && access.write && !w_moved && w_wait == 0) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= access.data;
          axi_wstrb <= access.strb;
        end else begin
          axi_wvalid <= 1'b0;
          axi_wdata <= ~axi_wdata;
          axi_wstrb <= ~axi_wstrb;
        end
        if (access_on && !access.write && !ar_moved) begin
          axi_arvalid <= 1'b1;
          axi_araddr <= access.addr;
        end else begin
          axi_arvalid <= 1'b0;
          axi_araddr <= ~axi_araddr;
        end
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
      end
      axi_bready <= !hold_b;
      axi_rready <= !hold_r;
    end

    held_awready = axi_awready;
    held_wready = axi_wready;
    held_arready = axi_arready;
    held_bvalid = axi_bvalid;
    held_bresp = axi_bresp;
    held_rvalid = axi_rvalid;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
  end

  // Wait for the answer of an access for up to a number of axi_clk edges.
  // Returns 0 when it has none by then.
  task automatic wait_access(int id, int limit, output bit answered);
    int last;
    last = axi_edges + limit;
    while (!result_resp.exists(id) && axi_edges < last) @(negedge clk);
    answered = result_resp.exists(id);
  endtask

  // give up on an access that the port left unanswered
  function automatic void abandon_access(int id);
    if (access_on && access.id == id && !result_resp.exists(id)) begin
      result_resp[id] = RESP_DROPPED;
      result_data[id] = '0;
      access_on = 0;
    end
  endfunction

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      RESP_DROPPED: return "dropped";
      default: return $sformatf("response %0d", resp);
    endcase
  endfunction

  // one access, answered within 200 axi_clk edges; want -1 takes any answer
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int want, string what,
                            output logic [31:0] result, output int resp);
    int id;
    bit answered;
    id = queue_access(write, addr, data, strb);
    wait_access(id, 200, answered);
    if (!answered) begin
      fail($sformatf("%s at %h gets no answer", what, addr));
      give_up();
    end
    resp = result_resp[id];
    result = result_data[id];
    if (want >= 0 && resp != want)
      fail($sformatf("%s at %h answered %s, expected %s", what, addr, resp_name(resp), resp_name(want)));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, string what, logic [3:0] strb = 4'hF,
                           int want = RESP_OKAY);
    logic [31:0] result;
    int resp;
    reg_access(1, addr, data, strb, want, what, result, resp);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input string what, input int want = RESP_OKAY);
    int resp;
    reg_access(0, addr, '0, '0, want, what, data, resp);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data, what);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", what, data, want, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Power and resets

  task automatic read_state(output int state, output logic [31:0] status);
    reg_read(REG_PWR_STATUS, status, "PWR_STATUS");
    state = int'(status[1:0]);
  endtask

  task automatic wait_power(int want, string what, int limit = 3000);
    int state;
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_state(state, status);
      if (state == want) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: power state %0d not reached, PWR_STATUS %h", what, want, status));
        give_up();
      end
    end
  endtask

  task automatic power_up();
    reg_write(REG_PWR_CTRL, 32'h1, "PWR_CTRL on");
    wait_power(PWR_ON, "power up");
    note("planes on");
  endtask

  // The reset of a run: every reset asserted, por_n released first.
  task automatic power_on_reset();
    por_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #(period_ns / 4.0);
    por_n = 1'b1;
    wait_cycles(4);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    checks_on = 1;
    stream_on = 1;
    axi_stream_on = 1;
    note("reset released");
  endtask

  // Pulse rst_n low over a number of rising clk edges, from a quarter cycle
  // after the current one. The stream checks rest meanwhile, since a reset
  // may withdraw a valid.
  task automatic core_pulse_here(int width);
    #(period_ns / 4.0);
    stream_on = 0;
    rst_n = 1'b0;
    repeat (width) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_cycles(3);
    stream_on = 1;
  endtask

  // the same for axi_rst_n
  task automatic axi_pulse_here(int width);
    #(period_ns / 4.0);
    axi_stream_on = 0;
    axi_rst_n = 1'b0;
    repeat (width) @(posedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    wait_cycles(5);
    axi_stream_on = 1;
  endtask

  // ---------------------------------------------------------------------------
  // South ports: CA and DQ

  logic [15:0] ca_q [$];
  logic [63:0] dqi_q [$];
  logic        ca_ready_s = 1'b0;
  logic        dqi_ready_s = 1'b0;
  logic        dqo_valid_s = 1'b0;
  logic [63:0] dqo_data_s;

  // beats by cycle
  longint      dqi_cycle [$];
  longint      dqo_cycle [$];
  logic [63:0] dqo_word [$];

  always @(negedge clk) begin
    if (ca_valid && ca_ready_s === 1'b1 && ca_q.size() != 0) void'(ca_q.pop_front());
    ca_ready_s = ca_ready;
    ca_valid <= ca_q.size() != 0;
    ca_data <= (ca_q.size() != 0) ? ca_q[0] : 16'd0;

    if (dqi_valid && dqi_ready_s === 1'b1 && dqi_q.size() != 0) begin
      void'(dqi_q.pop_front());
      dqi_cycle.push_back(cycle);
    end
    dqi_ready_s = dqi_ready;
    dqi_valid <= dqi_q.size() != 0;
    dqi_data <= (dqi_q.size() != 0) ? dqi_q[0] : 64'd0;

    if (dqo_valid_s === 1'b1 && dqo_ready) begin
      dqo_cycle.push_back(cycle);
      dqo_word.push_back(dqo_data_s);
    end
    dqo_valid_s = dqo_valid;
    dqo_data_s = dqo_data;
  end

  // queue the CA words of a command, and the program words of a data in
  task automatic send(int op, int plane, int page, int col = 0, int count = 0, int serial = 0);
    ca_q.push_back({4'(op), 2'(plane), 10'd0});
    if (op != OP_NOP) ca_q.push_back(16'(page));
    if (op >= OP_DATA_IN) begin
      ca_q.push_back(16'(col));
      ca_q.push_back(16'(count));
    end
    if (op == OP_DATA_IN)
      for (int i = 0; i <= count; i++) dqi_q.push_back(program_word(serial + seed, i, FILL_MIXED));
  endtask

  // wait until the bench has sent every CA and DQ word and taken a number of dqo words
  task automatic wait_dq(int dqo_words, string what, int limit = 20000);
    longint start;
    start = cycle;
    while (ca_q.size() != 0 || dqi_q.size() != 0 || dqo_cycle.size() < dqo_words) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s does not complete: %0d CA and %0d dqi words left, %0d of %0d dqo words", what,
                       ca_q.size(), dqi_q.size(), dqo_cycle.size(), dqo_words));
        give_up();
      end
    end
  endtask

  // No plane sends a page-buffer request while its array is busy, by the
  // page buffers' own rule. Here the array busy input is compared with the
  // request that the next rising edge will see.
  int busy_requests = 0;

  always @(negedge clk) begin
    for (int p = 0; p < PLANES; p++)
      if (checks_on && pb_tx_valid[p] === 1'b1 && ac_busy[p] === 1'b1) begin
        busy_requests++;
        if (busy_requests <= 5)
          fail($sformatf("pb%0d_tx request kind %0d column %0d at cycle %0d while ac%0d_busy is high", p,
                         pb_tx_kind[p], pb_tx_col[p], cycle + 1, p));
      end
  end

  // ---------------------------------------------------------------------------
  // array_busy: a core reset while the array controller is busy

  localparam int BUSY_PLANE = 1;
  localparam int BUSY_CYCLES = 3000;

  bit down_watch = 1'b0;

  // During a power-down the flush and the switch request must wait for the
  // array, whatever the plane remembers after its reset.
  always @(negedge clk) begin
    if (down_watch && ac_busy[BUSY_PLANE] === 1'b1 && (pb_flush[BUSY_PLANE] !== 1'b0 || pwr_sw_req !== 1'b1)) begin
      fail($sformatf("pb%0d_flush %b and pwr_sw_req %b at cycle %0d of a power-down while ac%0d_busy is high",
                     BUSY_PLANE, pb_flush[BUSY_PLANE], pwr_sw_req, cycle, BUSY_PLANE));
      down_watch = 0;
    end
  end

  // Read PLANE_STATUS. While the array stays busy over the whole access the
  // plane must read array busy and not idle. Returns whether it did stay busy.
  task automatic status_in_busy(string what, output bit busy, output logic [31:0] status);
    int id;
    bit answered;
    bit busy_before;
    busy_before = ac_busy[BUSY_PLANE] === 1'b1;
    id = queue_access(0, plane_addr(BUSY_PLANE, REG_PLANE_STATUS));
    wait_access(id, 200, answered);
    if (!answered) begin
      fail($sformatf("PLANE_STATUS read %s gets no answer", what));
      give_up();
    end
    busy = busy_before && ac_busy[BUSY_PLANE] === 1'b1;
    status = result_data[id];
    if (result_resp[id] != RESP_OKAY)
      fail($sformatf("PLANE_STATUS read %s answered %s", what, resp_name(result_resp[id])));
    else if (busy && (status[0] !== 1'b0 || status[3] !== 1'b1))
      fail($sformatf("plane %0d PLANE_STATUS reads %h %s while ac%0d_busy is high, expected bit 3 set and bit 0 clear",
                     BUSY_PLANE, status, what, BUSY_PLANE));
  endtask

  task automatic check_status_in_busy(string what);
    bit busy;
    logic [31:0] status;
    status_in_busy(what, busy, status);
  endtask

  // Write a table register as software does. A plane that reads busy
  // refuses it, so wait for idle and write again.
  task automatic write_table(logic [11:0] offset, logic [31:0] value, string what);
    int id;
    bit answered;
    bit busy_before;
    bit busy;
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      busy_before = ac_busy[BUSY_PLANE] === 1'b1;
      id = queue_access(1, plane_addr(BUSY_PLANE, offset), value);
      wait_access(id, 200, answered);
      if (!answered) begin
        fail($sformatf("%s gets no answer", what));
        give_up();
      end
      busy = busy_before && ac_busy[BUSY_PLANE] === 1'b1;
      if (result_resp[id] == RESP_OKAY) begin
        if (busy) fail($sformatf("%s answered OKAY while ac%0d_busy was high", what, BUSY_PLANE));
        return;
      end
      if (result_resp[id] != RESP_SLVERR) fail($sformatf("%s answered %s", what, resp_name(result_resp[id])));
      if (!busy_before) fail($sformatf("%s answered SLVERR with the array idle", what));
      for (int poll = 0; poll < 400; poll++) begin
        status_in_busy("while the table waits", busy, status);
        if (status[0] === 1'b1) break;
      end
    end
    fail($sformatf("%s refused 100 times", what));
  endtask

  // A program of plane 1 whose array stays busy for 3,000 cycles, and rst_n
  // low for 12 cycles from a number of cycles after ac1_busy rises.
  task automatic program_and_reset(int page, int offset);
    longint start;
    while (ac_busy[BUSY_PLANE] !== 1'b0) @(negedge clk);
    send(OP_PROGRAM, BUSY_PLANE, page);
    start = cycle;
    @(posedge clk);
    while (ac_busy[BUSY_PLANE] !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 500) begin
        fail($sformatf("program of plane %0d never reached ac%0d", BUSY_PLANE, BUSY_PLANE));
        give_up();
      end
    end
    repeat (offset) @(posedge clk);
    note($sformatf("rst_n low for 12 cycles, %0d cycles after ac%0d_busy rose", offset, BUSY_PLANE));
    core_pulse_here(12);
    wait_power(PWR_ON, "power-up tail after the core reset");
    if (ac_busy[BUSY_PLANE] !== 1'b1) begin
      fail("bench: the array is no longer busy after the power-up tail");
      give_up();
    end
  endtask

  // After the reset: the table (or none), the ready bits, a data in and a
  // data out of the same columns, which must return the data in's words
  // once the array has finished.
  task automatic busy_case(int offset, int serial, bit with_table);
    int col;
    int count;
    int words;
    logic [63:0] want;
    program_and_reset(16'h0200 + 16'(serial), offset);
    check_status_in_busy("after the power-up tail");

    if (with_table) begin
      write_table(REG_REMAP, 32'(2 + serial % 5), "REMAP[0] write");
      write_table(REG_REMAP + 12'd4, 32'd40, "REMAP[1] write");
      write_table(REG_REMAP + 12'd8, 32'd41, "REMAP[2] write");
      write_table(REG_REMAP_COUNT, 32'd3, "REMAP_COUNT write");
    end
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");
    check_status_in_busy("with the ready bits set");

    col = 8 * serial;
    count = 5 + serial % 4;
    words = dqo_cycle.size();
    send(OP_DATA_IN, BUSY_PLANE, 16'h0200 + 16'(serial), col, count, 100 * serial);
    send(OP_DATA_OUT, BUSY_PLANE, 16'h0200 + 16'(serial), col, count);
    wait_cycles(30);
    check_status_in_busy("with a data in and a data out sent");
    wait_dq(words + count + 1, "data in and data out behind the busy array", 2 * BUSY_CYCLES);
    for (int i = 0; i <= count; i++) begin
      want = program_word(100 * serial + seed, i, FILL_MIXED);
      if (dqo_word[words + i] !== want)
        fail($sformatf("data out word %0d reads %h, expected %h", i, dqo_word[words + i], want));
    end

    while (ac_busy[BUSY_PLANE] !== 1'b0) @(negedge clk);
    wait_cycles(10);
    reg_expect(plane_addr(BUSY_PLANE, REG_PLANE_STATUS), 32'h1, 32'hF, "PLANE_STATUS after the array finished");
  endtask

  // The same reset, then a power-down, which must wait for the array.
  task automatic busy_power_down(int offset);
    int state;
    logic [31:0] status;
    program_and_reset(16'h0300, offset);
    check_status_in_busy("before the power-down");
    reg_write(REG_PWR_CTRL, 32'h0, "PWR_CTRL off");
    down_watch = 1;
    while (ac_busy[BUSY_PLANE] === 1'b1) begin
      read_state(state, status);
      if (ac_busy[BUSY_PLANE] === 1'b1 && (state != PWR_DOWN || status[5] !== 1'b0)) begin
        fail($sformatf("PWR_STATUS reads %h while ac%0d_busy is high, expected powering down with iso_en clear",
                       status, BUSY_PLANE));
        break;
      end
      wait_cycles(40);
    end
    down_watch = 0;
    wait_power(PWR_OFF, "power-down after the array finished", 2 * BUSY_CYCLES);
    note("power-down ended");
  endtask

  task automatic test_array_busy();
    int offsets [8] = '{0, 1, 2, 5, 13, 24, 37, 50};
    for (int p = 0; p < PLANES; p++) begin
      ac_busy_min[p] = 40;
      ac_busy_max[p] = 40;
    end
    ac_busy_min[BUSY_PLANE] = BUSY_CYCLES;
    ac_busy_max[BUSY_PLANE] = BUSY_CYCLES;
    power_up();
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");
    busy_power_down(offsets[seed % 8]);
    power_up();
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");
    for (int i = 0; i < 8; i++) busy_case(offsets[(i + seed) % 8], i, i % 2 == 0);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset_pulse: rst_n pulses of one to six cycles after an access

  localparam int KIND_LIMIT_READ = 0;
  localparam int KIND_LIMIT_WRITE = 1;
  localparam int KIND_COUNT_READ = 2;
  localparam int KIND_HELD_READ = 3;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_LIMIT_READ: return "FAIL_LIMIT read";
      KIND_LIMIT_WRITE: return "FAIL_LIMIT write";
      KIND_COUNT_READ: return "ISSUE_COUNT read";
      default: return "FAIL_LIMIT read held by RREADY";
    endcase
  endfunction

  function automatic int queue_kind(int kind, int plane, logic [31:0] value);
    case (kind)
      KIND_LIMIT_WRITE: return queue_access(1, plane_addr(plane, REG_FAIL_LIMIT), value);
      KIND_COUNT_READ: return queue_access(0, REG_ISSUE_COUNT);
      default: return queue_access(0, plane_addr(plane, REG_FAIL_LIMIT));
    endcase
  endfunction

  // Wait for the master to start an access, then for the rising clk edge on
  // which the port takes it: the master drives its valid after one axi_clk
  // edge, and the ready of an idle port takes it on the next.
  task automatic wait_accept_edge(int starts);
    wait (access_starts > starts);
    @(posedge clk);
    @(posedge clk);
  endtask

  // The port is hung: an AXI reset of four axi_clk cycles recovers it for
  // the next case.
  task automatic recover_port();
    @(posedge clk);
    axi_pulse_here(8);
    wait_cycles(8);
  endtask

  task automatic core_pulse_case(int kind, int start, int width, output bit hung);
    int id;
    int probe;
    int starts;
    bit answered;
    string what;
    hung = 0;
    what = $sformatf("%s with rst_n low for %0d cycles from %0d cycles after its acceptance", kind_name(kind), width,
                     start);
    wait_power(PWR_ON, what);
    starts = access_starts;
    id = queue_kind(kind, 0, 32'h5_0000 + 32'(seed % 4096));
    wait_accept_edge(starts);
    repeat (start) @(posedge clk);
    core_pulse_here(width);

    wait_access(id, 100, answered);
    if (!answered) begin
      fail($sformatf("%s: no answer within 100 axi_clk edges", what));
      abandon_access(id);
      hung = 1;
    end else begin
      if (result_accept[id] != result_start[id] + 1)
        fail($sformatf("bench: %s taken on axi_clk edge %0d, not on the edge after its valid", what,
                       result_accept[id] - result_start[id]));
      if (result_resp[id] != RESP_OKAY && result_resp[id] != RESP_SLVERR)
        fail($sformatf("%s answered %s", what, resp_name(result_resp[id])));
      else if (result_resp[id] == RESP_OKAY && kind == KIND_LIMIT_READ && result_data[id] !== 32'hF_FFFF)
        fail($sformatf("%s reads %h, expected 000fffff", what, result_data[id]));
      else if (result_resp[id] == RESP_OKAY && kind == KIND_COUNT_READ && result_data[id] !== 32'h0)
        fail($sformatf("%s reads %h, expected 0", what, result_data[id]));
    end

    // the port must take a further access
    probe = queue_access(0, REG_ID);
    wait_access(probe, 100, answered);
    if (!answered) begin
      fail($sformatf("%s: the port takes no further access", what));
      hung = 1;
    end else if (result_resp[probe] != RESP_OKAY || result_data[probe] !== ID_VALUE)
      fail($sformatf("%s: the next ID read answered %s %h", what, resp_name(result_resp[probe]),
                     result_data[probe]));
    if (hung) recover_port();
  endtask

  task automatic test_core_reset_pulse();
    int kinds [3] = '{KIND_LIMIT_READ, KIND_LIMIT_WRITE, KIND_COUNT_READ};
    int cases;
    int hangs;
    bit hung;
    power_up();
    for (int k = 0; k < 3; k++) begin
      cases = 0;
      hangs = 0;
      for (int start = 0; start < 8; start++)
        for (int width = 1; width <= 6; width++) begin
          core_pulse_case(kinds[k], start, width, hung);
          cases++;
          if (hung) hangs++;
        end
      note($sformatf("%s: %0d cases, %0d without an answer", kind_name(kinds[k]), cases, hangs));
    end
  endtask

  // ---------------------------------------------------------------------------
  // axi_reset_edge: axi_rst_n low over exactly one rising axi_clk edge

  // Each case drops axi_rst_n just after the clk edge that is an odd number
  // of cycles after the edge that took the access, which is not an axi_clk
  // edge, and raises it just after the next clk edge, which is one. The
  // master leaves the reset with nothing outstanding and watches the port
  // for 40 axi_clk edges.
  task automatic axi_edge_case(int kind, int cycles, ref logic [31:0] limit, input logic [31:0] other_limit,
                               output bit failed);
    int id;
    int starts;
    int errors_before;
    bit answered;
    logic [31:0] value;
    logic [31:0] data;
    string what;
    errors_before = errors;
    what = $sformatf("%s with axi_rst_n low over one axi_clk edge from %0d cycles after its acceptance",
                     kind_name(kind), cycles);
    value = limit ^ 32'h0_0F0F;
    hold_r = (kind == KIND_HELD_READ);
    starts = access_starts;
    id = queue_kind(kind, 0, value);
    wait_accept_edge(starts);
    repeat (cycles) @(posedge clk);
    hold_r = 0;
    axi_pulse_here(1);
    wait_access(id, 10, answered);
    repeat (80) @(negedge clk);

    if (!answered) begin
      fail($sformatf("bench: %s neither answered nor dropped", what));
      abandon_access(id);
    end else if (result_accept[id] != result_start[id] + 1) begin
      fail($sformatf("bench: %s taken on axi_clk edge %0d, not on the edge after its valid", what,
                     result_accept[id] - result_start[id]));
    end else if (result_resp[id] != RESP_DROPPED) begin
      if (kind == KIND_HELD_READ) fail($sformatf("%s answered while RREADY was low", what));
      else if (result_resp[id] != RESP_OKAY) fail($sformatf("%s answered %s", what, resp_name(result_resp[id])));
      else if (kind == KIND_LIMIT_READ && result_data[id] !== limit)
        fail($sformatf("%s reads %h, expected %h", what, result_data[id], limit));
      else if (kind == KIND_COUNT_READ && result_data[id] !== 32'h0)
        fail($sformatf("%s reads %h, expected 0", what, result_data[id]));
    end

    // the first accesses after the reset get their own answers
    reg_read(plane_addr(1, REG_FAIL_LIMIT), data, $sformatf("first read after the %s", what));
    if (data !== other_limit) fail($sformatf("first read after the %s reads %h, expected plane 1's %h", what, data,
                                             other_limit));
    reg_read(plane_addr(0, REG_FAIL_LIMIT), data, $sformatf("FAIL_LIMIT read after the %s", what));
    if (data !== limit && !(kind == KIND_LIMIT_WRITE && data === value))
      fail($sformatf("FAIL_LIMIT read after the %s reads %h, expected %h", what, data, limit));
    limit = data;
    failed = errors != errors_before;
  endtask

  task automatic test_axi_reset_edge();
    int kinds [4] = '{KIND_LIMIT_READ, KIND_LIMIT_WRITE, KIND_COUNT_READ, KIND_HELD_READ};
    logic [31:0] limit;
    logic [31:0] other_limit;
    int cases;
    int failures;
    bit failed;
    power_up();
    limit = 32'h0_3C00 + 32'(seed % 256);
    other_limit = 32'h0_1111 + 32'(seed % 256);
    reg_write(plane_addr(0, REG_FAIL_LIMIT), limit, "plane 0 FAIL_LIMIT");
    reg_write(plane_addr(1, REG_FAIL_LIMIT), other_limit, "plane 1 FAIL_LIMIT");
    for (int k = 0; k < 4; k++) begin
      cases = 0;
      failures = 0;
      for (int cycles = 1; cycles < 28; cycles += 2) begin
        axi_edge_case(kinds[k], cycles, limit, other_limit, failed);
        cases++;
        if (failed) failures++;
      end
      note($sformatf("%s: %0d cases, %0d failed", kind_name(kinds[k]), cases, failures));
    end
  endtask

  // ---------------------------------------------------------------------------
  // one_plane_stream: back-to-back transfers to one plane

  // Beats of a log must follow one per cycle from a first index to a last.
  // Reports the first gap and the count.
  task automatic check_one_per_cycle(ref longint beats [$], input int first, input int last, input int size,
                                     input string what);
    int gaps;
    longint span;
    gaps = 0;
    for (int i = first + 1; i <= last; i++)
      if (beats[i] != beats[i - 1] + 1) begin
        gaps++;
        if (gaps <= 3)
          fail($sformatf("%s: %0d idle cycles before word %0d of transfer %0d (cycle %0d)", what,
                         beats[i] - beats[i - 1] - 1, i % size, i / size, beats[i]));
      end
    span = beats[last] - beats[first] + 1;
    note($sformatf("%s: %0d beats in %0d cycles, %0d gaps", what, last - first + 1, span, gaps));
  endtask

  localparam int OUTS = 12;
  localparam int INS = 4;
  localparam int SIZE = 64;
  localparam int IN_BASE = 1024;

  task automatic test_one_plane_stream();
    int words;
    logic [63:0] want;
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
    end
    power_up();
    reg_expect(plane_addr(0, REG_REMAP_COUNT), 32'h0, 32'h7F, "REMAP_COUNT after the power-up");
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");

    // data outs
    note($sformatf("%0d data outs of %0d columns to plane 0", OUTS, SIZE));
    for (int t = 0; t < OUTS; t++) send(OP_DATA_OUT, 0, 16'h0040, SIZE * t, SIZE - 1);
    wait_dq(OUTS * SIZE, "data outs");
    for (int i = 0; i < OUTS * SIZE; i++)
      if (dqo_word[i] !== buffer_start_word(0, i)) begin
        fail($sformatf("data out word %0d reads %h, expected %h", i, dqo_word[i], buffer_start_word(0, i)));
        break;
      end
    check_one_per_cycle(dqo_cycle, SIZE, OUTS * SIZE - 1, SIZE, "dqo from the second data out");

    // data ins, then a data out of their columns
    note($sformatf("%0d data ins of %0d columns to plane 0", INS, SIZE));
    for (int t = 0; t < INS; t++) send(OP_DATA_IN, 0, 16'h0040, IN_BASE + SIZE * t, SIZE - 1, SIZE * t);
    wait_dq(OUTS * SIZE, "data ins");
    check_one_per_cycle(dqi_cycle, 0, INS * SIZE - 1, SIZE, "dqi");
    words = dqo_cycle.size();
    send(OP_DATA_OUT, 0, 16'h0040, IN_BASE, INS * SIZE - 1);
    wait_dq(words + INS * SIZE, "data out of the data ins");
    for (int i = 0; i < INS * SIZE; i++) begin
      want = program_word(SIZE * (i / SIZE) + seed, i % SIZE, FILL_MIXED);
      if (dqo_word[words + i] !== want) begin
        fail($sformatf("data out of the data ins: word %0d reads %h, expected %h", i, dqo_word[words + i], want));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // in_stream: back-to-back short data ins to one plane

  // Groups of data ins of one size to one plane, back to back on CA, each
  // with its words on DQ as soon as dqi_ready allows, every size on each
  // plane in turn. From the first word of the second data in of a group, DQ
  // must take one word a cycle. A data out of the group's columns then reads
  // the words back.
  localparam int STREAM_SIZES [5] = '{4, 8, 16, 32, 64};
  localparam int STREAM_WORDS = 192;
  localparam int STREAM_BASE = 256;

  task automatic test_in_stream();
    int size;
    int count;
    int first;
    int words;
    int base;
    logic [63:0] want;
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
    end
    power_up();
    reg_expect(plane_addr(0, REG_REMAP_COUNT), 32'h0, 32'h7F, "REMAP_COUNT after the power-up");
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");
    for (int p = 0; p < PLANES; p++)
      for (int g = 0; g < 5; g++) begin
        size = STREAM_SIZES[g];
        count = STREAM_WORDS / size;
        base = STREAM_BASE + STREAM_WORDS * g;
        first = dqi_cycle.size();
        words = dqo_cycle.size();
        note($sformatf("%0d data ins of %0d columns to plane %0d", count, size, p));
        for (int t = 0; t < count; t++) send(OP_DATA_IN, p, 16'h0040, base + size * t, size - 1, size * t);
        wait_dq(words, $sformatf("data ins of %0d to plane %0d", size, p));
        check_one_per_cycle(dqi_cycle, first + size, first + STREAM_WORDS - 1, size,
                            $sformatf("dqi of %0d-word data ins to plane %0d from the second", size, p));
        send(OP_DATA_OUT, p, 16'h0040, base, STREAM_WORDS - 1);
        wait_dq(words + STREAM_WORDS, $sformatf("data out of the %0d-word data ins to plane %0d", size, p));
        for (int i = 0; i < STREAM_WORDS; i++) begin
          want = program_word(size * (i / size) + seed, i % size, FILL_MIXED);
          if (dqo_word[words + i] !== want) begin
            fail($sformatf("data out of the %0d-word data ins to plane %0d: word %0d reads %h, expected %h", size, p,
                           i, dqo_word[words + i], want));
            break;
          end
        end
      end
  endtask

  // ---------------------------------------------------------------------------
  // in_stream_loss: bad-column runs and page-buffer stalls in a stream of
  // 4-column data ins to one plane

  // 40 data ins of 4 columns to one plane at columns 0, 4, ... 156, back to
  // back on CA, each with its words on DQ as soon as dqi_ready allows. A case
  // either loads the plane's table with a run of three bad columns, which the
  // stream crosses inside or at the start of its 21st data in, or holds the
  // plane's pb_tx_ready low for one or two cycles while that data in drains.
  // From the first word of the second data in, DQ may lose at most one cycle
  // for the run (Bad-column skip: n - 2 cycles for a run of n) and no more
  // cycles than the stall holds the page buffer's ready low. A data out of
  // the 160 columns then reads the words back.
  localparam int LOSS_INS = 40;
  localparam int LOSS_SIZE = 4;
  localparam int LOSS_WORDS = LOSS_INS * LOSS_SIZE;

  // a stall of pb_tx_ready: armed for a plane, it starts after the page
  // buffer takes the write to a physical column and lasts a number of cycles
  int stall_plane = -1;
  int stall_col = 0;
  int stall_cycles = 0;
  int stalls_done = 0;

  always @(posedge clk) begin
    int p;
    if (stall_plane >= 0) begin
      p = stall_plane;
      if (pb_tx_valid[p] === 1'b1 && pb_tx_ready[p] === 1'b1 && pb_tx_kind[p] === KIND_WRITE
          && pb_tx_col[p] === 12'(stall_col)) begin
        stall_plane = -1;
        pb_ready_pct[p] = 0;
        repeat (stall_cycles) @(posedge clk);
        pb_ready_pct[p] = 100;
        stalls_done++;
      end
    end
  end

  // DQ beats from a first index to a last may lose at most a number of cycles
  task automatic check_loss(ref longint beats [$], input int first, input int last, input int allowed,
                            input string what);
    longint span;
    int lost;
    span = beats[last] - beats[first] + 1;
    lost = int'(span) - (last - first + 1);
    note($sformatf("%s: %0d beats in %0d cycles", what, last - first + 1, span));
    if (lost > allowed) begin
      fail($sformatf("%s: %0d beats in %0d cycles, %0d cycles lost where at most %0d may be", what, last - first + 1,
                     span, lost, allowed));
      for (int i = first + 1; i <= last; i++)
        if (beats[i] != beats[i - 1] + 1)
          note($sformatf("%s: %0d idle cycles before word %0d of data in %0d (cycle %0d)", what,
                         beats[i] - beats[i - 1] - 1, i % LOSS_SIZE, i / LOSS_SIZE, beats[i]));
    end
  endtask

  // one stream to a plane, with the table or the stall already set up
  task automatic loss_stream(int p, int serial, int allowed, string what);
    int first;
    int words;
    logic [63:0] want;
    first = dqi_cycle.size();
    words = dqo_cycle.size();
    for (int t = 0; t < LOSS_INS; t++)
      send(OP_DATA_IN, p, 16'h0040, LOSS_SIZE * t, LOSS_SIZE - 1, serial + LOSS_SIZE * t);
    wait_dq(words, what);
    check_loss(dqi_cycle, first + LOSS_SIZE, first + LOSS_WORDS - 1, allowed,
               $sformatf("dqi of %s from the second data in", what));
    send(OP_DATA_OUT, p, 16'h0040, 0, LOSS_WORDS - 1);
    wait_dq(words + LOSS_WORDS, $sformatf("data out of %s", what));
    for (int i = 0; i < LOSS_WORDS; i++) begin
      want = program_word(serial + LOSS_SIZE * (i / LOSS_SIZE) + seed, i % LOSS_SIZE, FILL_MIXED);
      if (dqo_word[words + i] !== want) begin
        fail($sformatf("data out of %s: word %0d reads %h, expected %h", what, i, dqo_word[words + i], want));
        break;
      end
    end
    wait_cycles(20);
  endtask

  task automatic test_in_stream_loss();
    int serial;
    int done;
    string what;
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 1;
      pb_latency_max[p] = 1;
    end
    power_up();
    reg_write(REG_PLANE_READY, 32'hF, "PLANE_READY");
    serial = 0;
    for (int p = 0; p < PLANES; p++) begin
      // a run of three bad columns before word 0, 1, 2 or 3 of the 21st data in
      for (int w = 0; w < LOSS_SIZE; w++) begin
        for (int i = 0; i < 3; i++)
          reg_write(plane_addr(p, REG_REMAP + 12'(4 * i)), 32'(80 + w + i), $sformatf("REMAP[%0d]", i));
        reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd3, "REMAP_COUNT");
        what = $sformatf("plane %0d with bad columns %0d to %0d", p, 80 + w, 82 + w);
        note($sformatf("%0d data ins of %0d columns to %s", LOSS_INS, LOSS_SIZE, what));
        loss_stream(p, serial, 1, what);
        serial += LOSS_WORDS;
        reg_write(plane_addr(p, REG_REMAP_COUNT), 32'd0, "REMAP_COUNT");
      end
      // pb_tx_ready low for one or two cycles after the write of column 80, 81 or 82
      for (int c = 0; c < 3; c++)
        for (int k = 1; k <= 2; k++) begin
          done = stalls_done;
          stall_col = 80 + c;
          stall_cycles = k;
          stall_plane = p;
          if (k == 1) what = $sformatf("plane %0d with pb_tx_ready low for 1 cycle after column %0d", p, 80 + c);
          else what = $sformatf("plane %0d with pb_tx_ready low for %0d cycles after column %0d", p, k, 80 + c);
          note($sformatf("%0d data ins of %0d columns to %s", LOSS_INS, LOSS_SIZE, what));
          loss_stream(p, serial, k, what);
          serial += LOSS_WORDS;
          if (stalls_done != done + 1) fail($sformatf("%s: the stall did not happen", what));
          stall_plane = -1;
        end
    end
  endtask

  // ---------------------------------------------------------------------------
  // axi_ready_edges: AXI outputs across core resets at random phases

  // Every AXI output of the port may change on a rising axi_clk edge alone,
  // or while axi_rst_n or por_n is low. Each rising clk edge compares the
  // outputs a quarter cycle after it with those after the edge before.
  bit          edge_watch = 1'b0;
  int          edge_changes = 0;
  logic [71:0] axi_out_last;

  always @(posedge clk) begin
    logic [71:0] now;
    bit reset_low;
    reset_low = (axi_rst_n !== 1'b1) || (por_n !== 1'b1);
    #(period_ns / 4.0);
    now = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
    if (edge_watch && !reset_low && axi_rst_n === 1'b1 && por_n === 1'b1 && axi_clk !== 1'b1
        && now !== axi_out_last) begin
      edge_changes++;
      if (edge_changes <= 5)
        fail($sformatf("AXI outputs change on the clk edge of cycle %0d, which is no axi_clk edge: %h to %h",
                       cycle, axi_out_last, now));
    end
    axi_out_last = now;
  end

  localparam int READY_RESETS = 16;

  // draws of the run, from its seed
  int unsigned draw_state = 0;

  function automatic int draw(int low, int high);
    if (draw_state == 0) draw_state = 32'(seed) * 32'd2654435761 + 32'd1;
    draw_state = draw_state * 32'd1103515245 + 32'd12345;
    return low + int'((draw_state >> 8) % 32'(high - low + 1));
  endfunction

  task automatic test_axi_ready_edges();
    int ids [$];
    int fall_edges;
    int late_taken;
    int phase;
    int width;
    bit answered;
    logic [31:0] count;
    power_up();
    edge_watch = 1;
    late_taken = 0;
    for (int r = 0; r < READY_RESETS; r++) begin
      // the port idle with its readies high, then rst_n falls at a random phase
      wait_cycles(20);
      phase = draw(0, 7);
      width = draw(1, 6);
      repeat (phase) @(posedge clk);
      fork
        core_pulse_here(width);
        begin
          // the axi_clk edges up to rst_n's fall, a quarter cycle after this clk edge
          #(period_ns / 4.0);
          fall_edges = axi_edges + ((axi_clk === 1'b1) ? 1 : 0);
        end
        begin
          // a top register read and a write started around the reset
          repeat (draw(0, 3)) @(posedge clk);
          ids.push_back(queue_access(0, REG_ISSUE_COUNT));
          ids.push_back(queue_access(1, REG_CA_ERROR, 32'h7));
        end
      join
      foreach (ids[i]) begin
        wait_access(ids[i], 200, answered);
        if (!answered) begin
          fail($sformatf("access %0d started around core reset %0d gets no answer", ids[i], r));
          give_up();
        end
        if (result_resp[ids[i]] != RESP_OKAY && result_resp[ids[i]] != RESP_SLVERR)
          fail($sformatf("access %0d around core reset %0d answered %s", ids[i], r, resp_name(result_resp[ids[i]])));
        // a top register access taken after rst_n fell waits for the reset and runs
        else if (result_accept[ids[i]] > fall_edges && result_resp[ids[i]] != RESP_OKAY)
          fail($sformatf("access %0d taken %0d axi_clk edges after rst_n fell in core reset %0d answered %s", ids[i],
                         result_accept[ids[i]] - fall_edges, r, resp_name(result_resp[ids[i]])));
        else if (result_accept[ids[i]] > fall_edges)
          late_taken++;
      end
      ids.delete();
      wait_power(PWR_ON, $sformatf("power up after core reset %0d", r));
    end
    reg_read(REG_ISSUE_COUNT, count, "ISSUE_COUNT after the resets");
    note($sformatf("%0d core resets, %0d accesses taken after rst_n fell, %0d clk edges off axi_clk on which the AXI outputs changed",
                   READY_RESETS, late_taken, edge_changes));
    edge_watch = 0;
  endtask

  // ---------------------------------------------------------------------------
  // answer_timing: the axi_clk edge on which each response moves

  // Edges from the one that takes the access (the later beat of a write) to
  // the one on which the response moves, with BREADY and RREADY high.
  localparam int EDGES_TOP = 5;
  localparam int EDGES_PLANE = 7;
  localparam int EDGES_MERGE = 9;

  logic [31:0] timed_data;

  task automatic timed_access(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int want_resp,
                              int want_edges, string what, input int aw_delay = 0, input int w_delay = 0);
    int id;
    bit answered;
    id = queue_access(write, addr, data, strb, aw_delay, w_delay);
    wait_access(id, 200, answered);
    if (!answered) begin
      fail($sformatf("%s gets no answer", what));
      give_up();
    end
    if (result_resp[id] != want_resp)
      fail($sformatf("%s answered %s, expected %s", what, resp_name(result_resp[id]), resp_name(want_resp)));
    else if (result_answer[id] - result_accept[id] != want_edges)
      fail($sformatf("%s: response moved on axi_clk edge %0d after the edge that took the access, expected %0d", what,
                     result_answer[id] - result_accept[id], want_edges));
    timed_data = result_data[id];
  endtask

  task automatic timed_read(logic [15:0] addr, int want_resp, int want_edges, logic [31:0] want, logic [31:0] mask,
                            string what);
    timed_access(0, addr, '0, '0, want_resp, want_edges, what);
    if (want_resp == RESP_OKAY && (timed_data & mask) !== (want & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", what, timed_data, want, mask));
  endtask

  task automatic test_answer_timing();
    logic [31:0] limit;
    limit = 32'h0_2468 + 32'(seed % 1024);

    note("planes off: top registers and accesses refused at acceptance");
    timed_read(REG_ID, RESP_OKAY, EDGES_TOP, ID_VALUE, '1, "ID read");
    timed_read(REG_PWR_STATUS, RESP_OKAY, EDGES_TOP, 32'h60, 32'h73, "PWR_STATUS read while off");
    timed_read(REG_ISSUE_COUNT, RESP_OKAY, EDGES_TOP, 32'h0, '1, "ISSUE_COUNT read");
    timed_access(1, REG_CA_ERROR, 32'h7, 4'hF, RESP_OKAY, EDGES_TOP, "CA_ERROR write");
    timed_access(1, REG_ID, 32'h1, 4'hF, RESP_OKAY, EDGES_TOP, "write to the read-only ID");
    timed_read(16'h001C, RESP_DECERR, EDGES_TOP, '0, '0, "read of an unused top offset");
    timed_read(16'h0006, RESP_DECERR, EDGES_TOP, '0, '0, "unaligned top read");
    timed_read(16'h5000, RESP_DECERR, EDGES_TOP, '0, '0, "read outside the windows");
    timed_access(1, 16'hF010, 32'h1, 4'hF, RESP_DECERR, EDGES_TOP, "write outside the windows");
    timed_read(plane_addr(0, REG_FAIL_LIMIT), RESP_SLVERR, EDGES_TOP, '0, '0, "plane read while off");
    timed_access(1, plane_addr(2, REG_FAIL_LIMIT), 32'h5, 4'hF, RESP_SLVERR, EDGES_TOP, "plane write while off");
    timed_access(1, plane_addr(3, REG_FAIL_LIMIT), 32'h5, 4'h3, RESP_SLVERR, EDGES_TOP,
                 "plane write with partial strobes while off");

    note("top writes with the beats apart");
    timed_access(1, REG_PWR_CTRL, 32'h0, 4'hF, RESP_OKAY, EDGES_TOP, "PWR_CTRL write, data two edges late", 0, 2);
    timed_access(1, REG_PWR_CTRL, 32'h1, 4'hF, RESP_OKAY, EDGES_TOP, "PWR_CTRL write, address three edges late", 3, 0);
    wait_power(PWR_ON, "power up");

    note("planes on: plane accesses");
    timed_read(plane_addr(0, REG_FAIL_LIMIT), RESP_OKAY, EDGES_PLANE, 32'hF_FFFF, '1, "FAIL_LIMIT read");
    timed_access(1, plane_addr(0, REG_FAIL_LIMIT), limit, 4'hF, RESP_OKAY, EDGES_PLANE, "FAIL_LIMIT write");
    timed_read(plane_addr(0, REG_FAIL_LIMIT), RESP_OKAY, EDGES_PLANE, limit, '1, "FAIL_LIMIT read back");
    timed_read(plane_addr(1, REG_PLANE_STATUS), RESP_OKAY, EDGES_PLANE, 32'h1, 32'hFF, "PLANE_STATUS read");
    timed_access(1, plane_addr(2, REG_REMAP + 12'd4), 32'h123, 4'hF, RESP_OKAY, EDGES_PLANE, "REMAP write", 1, 0);
    timed_read(plane_addr(2, REG_REMAP + 12'd4), RESP_OKAY, EDGES_PLANE, 32'h123, 32'hFFF, "REMAP read back");
    timed_read(plane_addr(3, 12'h500), RESP_SLVERR, EDGES_PLANE, '0, '0, "read of an unused plane offset");
    timed_read(plane_addr(3, 12'h412), RESP_SLVERR, EDGES_TOP, '0, '0, "unaligned plane read");
    timed_access(1, plane_addr(3, 12'h411), 32'h1, 4'hF, RESP_SLVERR, EDGES_TOP, "unaligned plane write");
    timed_read(REG_PWR_STATUS, RESP_OKAY, EDGES_TOP, 32'h12, 32'h73, "PWR_STATUS read while on");
    timed_access(1, REG_PLANE_READY, 32'hF, 4'hF, RESP_OKAY, EDGES_TOP, "PLANE_READY write");

    note("plane writes with partial strobes");
    timed_access(1, plane_addr(0, REG_FAIL_LIMIT), 32'hFFFF_FF5A, 4'h1, RESP_OKAY, EDGES_MERGE,
                 "FAIL_LIMIT write of byte 0");
    limit = {limit[31:8], 8'h5A};
    timed_read(plane_addr(0, REG_FAIL_LIMIT), RESP_OKAY, EDGES_PLANE, limit, '1, "FAIL_LIMIT read after byte 0");
    timed_access(1, plane_addr(0, REG_FAIL_LIMIT), 32'h000C_3300, 4'h6, RESP_OKAY, EDGES_MERGE,
                 "FAIL_LIMIT write of bytes 1 and 2", 0, 1);
    limit = {12'd0, 4'hC, 8'h33, limit[7:0]};
    timed_read(plane_addr(0, REG_FAIL_LIMIT), RESP_OKAY, EDGES_PLANE, limit, '1, "FAIL_LIMIT read after bytes 1, 2");
    timed_access(1, plane_addr(1, REG_PLANE_STATUS), 32'h0, 4'h2, RESP_OKAY, EDGES_MERGE,
                 "PLANE_STATUS write with partial strobes");
    timed_access(1, plane_addr(2, 12'h500), 32'h0, 4'h1, RESP_SLVERR, EDGES_PLANE,
                 "partial write to an unused plane offset");
  endtask

  // ---------------------------------------------------------------------------
  // Start and runs

  bit run_go = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "answer_timing";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (seed < 0) seed = -seed;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ca_valid = 1'b0;
    ca_data = '0;
    dqi_valid = 1'b0;
    dqi_data = '0;
    dqo_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    on_delay = 8;
    off_delay = 8;
    for (int p = 0; p < PLANES; p++) begin
      pb_latency_min[p] = 2;
      pb_latency_max[p] = 2;
      pb_ready_pct[p] = 100;
      pb_gap_pct[p] = 0;
      ac_busy_min[p] = 40;
      ac_busy_max[p] = 40;
      ac_rise_delay[p] = 0;
      ac_ready_pct[p] = 100;
    end
    note($sformatf("seed %0d, clock period %.3f ns", seed, period_ns));
    power_on_reset();
    run_go = 1;
  end

  initial begin
    wait (run_go);
    case (test_name)
      "array_busy": test_array_busy();
      "core_reset_pulse": test_core_reset_pulse();
      "axi_reset_edge": test_axi_reset_edge();
      "one_plane_stream": test_one_plane_stream();
      "in_stream": test_in_stream();
      "in_stream_loss": test_in_stream_loss();
      "axi_ready_edges": test_axi_ready_edges();
      "answer_timing": test_answer_timing();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    stop_requested = 1;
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
