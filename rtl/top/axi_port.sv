// AXI4-Lite slave port

module axi_port (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // register engine on clk
  input  logic        core_active,
  input  logic        engine_idle,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata,
  output logic        axi_active
);

  localparam logic [1:0] A_IDLE = 2'd0;
  localparam logic [1:0] A_WAIT = 2'd1;
  localparam logic [1:0] A_RESP = 2'd2;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic [1:0]  state_q;
  logic [1:0]  state_next;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [15:0] aw_addr_q;
  logic [15:0] ar_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        req_valid_q;
  logic        req_write_q;
  logic        answer;
  logic [1:0]  answer_resp;
  logic [31:0] answer_data;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        write_done;
  logic        read_done;
  logic        accept_open;
  logic        active_q;
  logic        core_reset_q;

  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign ar_take = axi_arvalid & arready_q;

  // serve a write before a read once either of its beats is held
  assign write_go = (state_q == A_IDLE) & aw_held_q & w_held_q & engine_idle;
  assign read_go = (state_q == A_IDLE) & ar_held_q & ~aw_held_q & ~w_held_q & engine_idle;

  // answer from the engine, or SLVERR once the core domain has been reset
  assign answer = (state_q == A_WAIT) & ~req_valid_q & (rsp_valid | ~core_active | core_reset_q);
  assign answer_resp = (rsp_valid & ~core_reset_q) ? rsp_resp : RESP_SLVERR;
  assign answer_data = (rsp_valid & ~core_reset_q) ? rsp_rdata : '0;

  assign write_done = bvalid_q & axi_bready;
  assign read_done = rvalid_q & axi_rready;

  always_comb begin
    state_next = state_q;
    case (state_q)
      A_IDLE: begin
        if (write_go | read_go) state_next = A_WAIT;
      end
      A_WAIT: begin
        if (answer) state_next = A_RESP;
      end
      default: begin
        if (write_done | read_done) state_next = A_IDLE;
      end
    endcase
  end

  assign aw_held_next = (aw_held_q | aw_take) & ~write_done;
  assign w_held_next = (w_held_q | w_take) & ~write_done;
  assign ar_held_next = (ar_held_q | ar_take) & ~read_done;
  assign accept_open = (state_next == A_IDLE) & core_active;

  // hold the address and data beats
  always_ff @(posedge axi_clk) begin
    if (aw_take) aw_addr_q <= axi_awaddr;
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_take) ar_addr_q <= axi_araddr;
  end

  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state_q <= A_IDLE;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      state_q <= state_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      ar_held_q <= ar_held_next;
    end
  end

  // request to the engine
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      req_valid_q <= write_go | read_go;
      if (write_go | read_go) req_write_q <= write_go;
      active_q <= 1'b1;
    end
  end

  // Note a core reset of any width at once. A pulse between two axi_clk
  // edges, or while the request is still offered, leaves core_active high
  // at every edge, so the access would otherwise wait for an answer that the
  // engine never gives.
  always_ff @(posedge axi_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_reset_q <= 1'b1;
    else core_reset_q <= core_reset_q & (state_next == A_WAIT);
  end

  // The readies change on axi_clk edges alone. A core reset clears them
  // through core_active on the first axi_clk edge after it asserts, so a beat
  // that they take on that edge waits in the held registers for the end of
  // the reset and then runs.
  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= accept_open & ~aw_held_next;
      wready_q <= accept_open & ~w_held_next;
      arready_q <= accept_open & ~ar_held_next;
    end
  end

  // drive the response channels
  always_ff @(posedge axi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q <= '0;
      rresp_q <= '0;
      rdata_q <= '0;
    end else begin
      if (answer & req_write_q) begin
        bvalid_q <= 1'b1;
        bresp_q <= answer_resp;
      end else if (write_done) begin
        bvalid_q <= 1'b0;
      end
      if (answer & ~req_write_q) begin
        rvalid_q <= 1'b1;
        rresp_q <= answer_resp;
        rdata_q <= answer_data;
      end else if (read_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;
  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_write_q ? aw_addr_q : ar_addr_q;
  assign req_wdata = w_data_q;
  assign req_wstrb = w_strb_q;
  assign axi_active = active_q;

endmodule
