// Register engine and plane register bus

module reg_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            axi_phase,

  // requests from the AXI port, held on axi_clk
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [15:0]     req_addr,
  input  logic [31:0]     req_wdata,
  input  logic [3:0]      req_wstrb,
  input  logic            axi_active,
  output logic            rsp_valid,
  output logic [1:0]      rsp_resp,
  output logic [31:0]     rsp_rdata,
  output logic            engine_idle,
  output logic            core_active,

  // register bus, one register set for each side
  output logic [3:0]      reg_valid,
  output logic [1:0]      reg_write,
  output logic [1:0][9:0] reg_addr,
  output logic [1:0][31:0] reg_wdata,
  output logic [1:0][1:0] reg_tag,
  input  logic [3:0]      reg_rvalid,
  input  logic [3:0]      reg_rerr,
  input  logic [3:0][1:0] reg_rtag,
  input  logic [3:0][31:0] reg_rdata,
  output logic            reg_busy,

  // power controller
  input  logic            power_on,
  input  logic            requested_on,
  input  logic [1:0]      power_state,
  input  logic            ack_synced,
  input  logic            iso_status,
  input  logic            plane_reset_status,
  output logic            on_write,
  output logic            on_value,

  // command path
  output logic [3:0]      plane_ready,
  input  logic [3:0]      queue_count,
  input  logic [3:0]      inflight_count,
  input  logic            hold_hazard,
  input  logic            hold_ready,
  input  logic            issue_pulse,
  input  logic            error_opcode,
  input  logic            error_range
);

  localparam logic [31:0] ID_VALUE = 32'h4E49_4601;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // top register word addresses
  localparam logic [9:0] W_ID = 10'd0;
  localparam logic [9:0] W_PWR_CTRL = 10'd1;
  localparam logic [9:0] W_PWR_STATUS = 10'd2;
  localparam logic [9:0] W_PLANE_READY = 10'd3;
  localparam logic [9:0] W_QUEUE_STATUS = 10'd4;
  localparam logic [9:0] W_CA_ERROR = 10'd5;
  localparam logic [9:0] W_ISSUE_COUNT = 10'd6;

  localparam logic [1:0] E_IDLE = 2'd0;
  localparam logic [1:0] E_PLANE = 2'd1;
  localparam logic [1:0] E_DONE = 2'd2;

  logic [1:0]       state_q;
  logic             core_active_q;
  logic             drop_q;
  logic             take;
  logic [3:0]       region;
  logic             aligned;
  logic [9:0]       word;
  logic             top_region;
  logic             plane_region;
  logic [1:0]       plane_select;
  logic             top_hit;
  logic             full_strobe;
  logic [31:0]      strobe_mask;
  logic [31:0]      top_rdata;
  logic             top_write;
  logic             send;
  logic             send_write;
  logic [1:0]       send_plane;
  logic [31:0]      send_wdata;
  logic             result;
  logic [1:0]       result_resp;
  logic [31:0]      result_data;
  logic [1:0]       target_q;
  logic             rmw_q;
  logic [1:0]       tag_q;
  logic [3:0]       reg_valid_q;
  logic [1:0]       reg_write_q;
  logic [1:0][9:0]  reg_addr_q;
  logic [1:0][31:0] reg_wdata_q;
  logic [1:0][1:0]  reg_tag_q;
  logic [3:0]       answer_valid_q;
  logic [3:0]       answer_err_q;
  logic [3:0][1:0]  answer_tag_q;
  logic [3:0][31:0] answer_data_q;
  logic             answer;
  logic             answer_err;
  logic [31:0]      answer_data;
  logic             rsp_valid_q;
  logic [1:0]       rsp_resp_q;
  logic [31:0]      rsp_rdata_q;
  logic [3:0]       plane_ready_q;
  logic [2:0]       ca_error_q;
  logic [31:0]      issue_count_q;
  logic [1:0]       bus_load;
  logic [1:0]       bus_clk;
  logic             issue_count_clk;
  logic             issue_count_load;

  // decode the request
  assign region = req_addr[15:12];
  assign aligned = (req_addr[1:0] == 2'b00);
  assign word = req_addr[11:2];
  assign top_region = (region == 4'd0);
  assign plane_region = (region >= 4'd1) & (region <= 4'd4);
  assign plane_select = 2'(region - 4'd1);
  assign top_hit = top_region & aligned & (word <= W_ISSUE_COUNT);
  assign full_strobe = (req_wstrb == 4'hF);
  assign strobe_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // take each request once, on the clk edge that is also an axi_clk edge
  assign take = axi_phase & req_valid & core_active_q & (state_q == E_IDLE);
  assign top_write = take & req_write & top_hit & req_wstrb[0];

  // top register read data
  always_comb begin
    case (word)
      W_ID: top_rdata = ID_VALUE;
      W_PWR_CTRL: top_rdata = {31'd0, requested_on};
      W_PWR_STATUS: top_rdata = {25'd0, plane_reset_status, iso_status, ack_synced, 2'b00, power_state};
      W_PLANE_READY: top_rdata = {28'd0, plane_ready_q};
      W_QUEUE_STATUS: top_rdata = {14'd0, hold_ready, hold_hazard, 4'd0, inflight_count, 4'd0, queue_count};
      W_CA_ERROR: top_rdata = {29'd0, ca_error_q};
      W_ISSUE_COUNT: top_rdata = issue_count_q;
      default: top_rdata = '0;
    endcase
  end

  // the answer of the target plane, registered at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid_q <= '0;
    end else begin
      answer_valid_q <= reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    answer_err_q <= reg_rerr;
    answer_tag_q <= reg_rtag;
    answer_data_q <= reg_rdata;
  end

  assign answer = answer_valid_q[target_q] & (answer_tag_q[target_q] == tag_q);
  assign answer_err = answer_err_q[target_q];
  assign answer_data = answer_data_q[target_q];

  // steps of an access
  always_comb begin
    send = 1'b0;
    send_write = 1'b0;
    send_plane = target_q;
    send_wdata = req_wdata;
    result = 1'b0;
    result_resp = RESP_OKAY;
    result_data = '0;
    case (state_q)
      E_IDLE: begin
        send_plane = plane_select;
        if (take) begin
          if (top_hit) begin
            result = 1'b1;
            result_data = req_write ? 32'd0 : top_rdata;
          end else if (!plane_region) begin
            result = 1'b1;
            result_resp = RESP_DECERR;
          end else if (!aligned || !power_on) begin
            result = 1'b1;
            result_resp = RESP_SLVERR;
          end else begin
            send = 1'b1;
            send_write = req_write & full_strobe;
          end
        end
      end
      E_PLANE: begin
        send_wdata = (req_wdata & strobe_mask) | (answer_data & ~strobe_mask);
        if (!power_on) begin
          result = 1'b1;
          result_resp = RESP_SLVERR;
        end else if (answer) begin
          if (rmw_q && !answer_err && !drop_q) begin
            send = 1'b1;
            send_write = 1'b1;
          end else begin
            result = 1'b1;
            result_resp = answer_err ? RESP_SLVERR : RESP_OKAY;
            result_data = req_write ? 32'd0 : answer_data;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // A partial write to a plane register is a read, a merge of the strobed
  // bytes and a full write, because the plane bus carries no strobes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= E_IDLE;
      target_q <= '0;
      rmw_q <= 1'b0;
      tag_q <= '0;
      reg_valid_q <= '0;
      drop_q <= 1'b0;
    end else begin
      reg_valid_q <= '0;
      if (send) begin
        target_q <= send_plane;
        rmw_q <= req_write & ~send_write;
        tag_q <= tag_q + 2'd1;
        reg_valid_q[send_plane] <= 1'b1;
        state_q <= E_PLANE;
      end else if (result) begin
        state_q <= E_DONE;
      end else if ((state_q == E_DONE) && axi_phase) begin
        state_q <= E_IDLE;
      end
      if (state_q == E_IDLE) begin
        drop_q <= 1'b0;
      end else if (!axi_active) begin
        drop_q <= 1'b1;
      end
    end
  end

  // load the bus registers of the target's side
  assign bus_load[0] = send & ~send_plane[1];
  assign bus_load[1] = send & send_plane[1];

  clock_gate u_gate_bus [1:0] (
    .clk(clk),
    .enable(bus_load),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_bus
    always_ff @(posedge bus_clk[s]) begin
      reg_write_q[s] <= send_write;
      reg_addr_q[s] <= word;
      reg_wdata_q[s] <= send_wdata;
      reg_tag_q[s] <= tag_q + 2'd1;
    end
  end

  // Publish the response on an axi_clk edge for one axi_clk cycle. An
  // access whose AXI side was reset meanwhile completes unseen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      core_active_q <= 1'b0;
    end else if (axi_phase) begin
      rsp_valid_q <= (state_q == E_DONE) & ~drop_q & axi_active;
      core_active_q <= 1'b1;
    end
  end

  // Keep the response ungated. Its load comes from the AXI side, and behind
  // a gate those paths would end at the gate's earlier clock pin, where the
  // top has the least slack.
  always_ff @(posedge clk) begin
    if (result) begin
      rsp_resp_q <= result_resp;
      rsp_rdata_q <= result_data;
    end
  end

  // PLANE_READY, cleared whenever the planes are not on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_ready_q <= '0;
    end else if (!power_on) begin
      plane_ready_q <= '0;
    end else if (top_write && (word == W_PLANE_READY)) begin
      plane_ready_q <= req_wdata[3:0];
    end
  end

  // CA_ERROR, a new error wins over its clear. Bit 2, HELD_NOT_READY (ECO
  // 2), is set in every cycle in which the queue head is held by a clear
  // PLANE_READY bit (QUEUE_STATUS bit 17).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ca_error_q <= '0;
    end else begin
      if (top_write && (word == W_CA_ERROR)) begin
        ca_error_q <= (ca_error_q & ~req_wdata[2:0]) | {hold_ready, error_range, error_opcode};
      end else begin
        ca_error_q <= ca_error_q | {hold_ready, error_range, error_opcode};
      end
    end
  end

  // ISSUE_COUNT
  // Open the gate in reset too. A reset held from power-up brings no edge,
  // and with the gate closed the count would keep its power-up value.
  assign issue_count_load = issue_pulse | ~rst_n;

  clock_gate u_gate_issue_count (
    .clk(clk),
    .enable(issue_count_load),
    .test_enable(scan_en),
    .gated_clk(issue_count_clk)
  );

  always_ff @(posedge issue_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count_q <= '0;
    end else begin
      issue_count_q <= issue_count_q + 32'd1;
    end
  end

  assign on_write = top_write & (word == W_PWR_CTRL);
  assign on_value = req_wdata[0];
  assign rsp_valid = rsp_valid_q;
  assign rsp_resp = rsp_resp_q;
  assign rsp_rdata = rsp_rdata_q;
  assign engine_idle = (state_q == E_IDLE) & core_active_q;
  assign core_active = core_active_q;
  assign reg_valid = reg_valid_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign reg_tag = reg_tag_q;
  assign reg_busy = (state_q == E_PLANE);
  assign plane_ready = plane_ready_q;

endmodule
