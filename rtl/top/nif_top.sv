// Kasama-NIF top

module nif_top
  import nif_pkg::*;
(
  // clocks, resets and test
  input  logic                clk,
  input  logic                por_n,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out,

  // command-address and DQ
  input  logic                ca_valid,
  output logic                ca_ready,
  input  logic [15:0]         ca_data,
  input  logic                dqi_valid,
  output logic                dqi_ready,
  input  logic [WORD_W-1:0]   dqi_data,
  output logic                dqo_valid,
  input  logic                dqo_ready,
  output logic [WORD_W-1:0]   dqo_data,

  // AXI4-Lite and power handshake
  output logic                axi_clk,
  input  logic                axi_rst_n,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [15:0]         axi_awaddr,
  input  logic [2:0]          axi_awprot,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [15:0]         axi_araddr,
  input  logic [2:0]          axi_arprot,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                pwr_sw_req,
  input  logic                pwr_sw_ack,

  // north edge, plane 0
  output logic                pb0_tx_valid,
  input  logic                pb0_tx_ready,
  output logic [1:0]          pb0_tx_kind,
  output logic [PCOL_W-1:0]   pb0_tx_col,
  output logic [WORD_W-1:0]   pb0_tx_data,
  input  logic                pb0_rx_valid,
  output logic                pb0_rx_ready,
  input  logic                pb0_rx_kind,
  input  logic [WORD_W-1:0]   pb0_rx_data,
  output logic                pb0_flush,
  output logic                ac0_valid,
  input  logic                ac0_ready,
  output logic [1:0]          ac0_op,
  output logic [PAGE_W-1:0]   ac0_page,
  input  logic                ac0_busy,

  // north edge, plane 1
  output logic                pb1_tx_valid,
  input  logic                pb1_tx_ready,
  output logic [1:0]          pb1_tx_kind,
  output logic [PCOL_W-1:0]   pb1_tx_col,
  output logic [WORD_W-1:0]   pb1_tx_data,
  input  logic                pb1_rx_valid,
  output logic                pb1_rx_ready,
  input  logic                pb1_rx_kind,
  input  logic [WORD_W-1:0]   pb1_rx_data,
  output logic                pb1_flush,
  output logic                ac1_valid,
  input  logic                ac1_ready,
  output logic [1:0]          ac1_op,
  output logic [PAGE_W-1:0]   ac1_page,
  input  logic                ac1_busy,

  // north edge, plane 2
  output logic                pb2_tx_valid,
  input  logic                pb2_tx_ready,
  output logic [1:0]          pb2_tx_kind,
  output logic [PCOL_W-1:0]   pb2_tx_col,
  output logic [WORD_W-1:0]   pb2_tx_data,
  input  logic                pb2_rx_valid,
  output logic                pb2_rx_ready,
  input  logic                pb2_rx_kind,
  input  logic [WORD_W-1:0]   pb2_rx_data,
  output logic                pb2_flush,
  output logic                ac2_valid,
  input  logic                ac2_ready,
  output logic [1:0]          ac2_op,
  output logic [PAGE_W-1:0]   ac2_page,
  input  logic                ac2_busy,

  // north edge, plane 3
  output logic                pb3_tx_valid,
  input  logic                pb3_tx_ready,
  output logic [1:0]          pb3_tx_kind,
  output logic [PCOL_W-1:0]   pb3_tx_col,
  output logic [WORD_W-1:0]   pb3_tx_data,
  input  logic                pb3_rx_valid,
  output logic                pb3_rx_ready,
  input  logic                pb3_rx_kind,
  input  logic [WORD_W-1:0]   pb3_rx_data,
  output logic                pb3_flush,
  output logic                ac3_valid,
  input  logic                ac3_ready,
  output logic [1:0]          ac3_op,
  output logic [PAGE_W-1:0]   ac3_page,
  input  logic                ac3_busy
);

  // clocks and resets
  logic                      por_rst_n;
  logic                      core_rst_n;
  logic                      axi_domain_rst_n;
  logic                      core_test_rst_n;
  logic                      axi_test_rst_n;
  logic                      axi_phase;
  logic                      axi_domain_clk;
  logic                      axi_port_rst_n;

  // command path
  logic                      write_valid;
  logic [2:0]                write_op;
  logic [1:0]                write_plane;
  logic [PAGE_W-1:0]         write_page;
  logic [COL_W-1:0]          write_first;
  logic [COUNT_W-1:0]        write_count;
  logic [COL_W-1:0]          write_last;
  logic                      error_opcode;
  logic                      error_range;
  logic [3:0]                queue_count;
  logic                      head_valid;
  logic [2:0]                head_op;
  logic [1:0]                head_plane;
  logic [PAGE_W-1:0]         head_page;
  logic [COL_W-1:0]          head_first;
  logic [COUNT_W-1:0]        head_count;
  logic [COL_W-1:0]          head_last;
  logic                      head_pop;
  logic                      in_push;
  logic                      out_push;
  logic [1:0]                push_plane;
  logic [COUNT_W-1:0]        push_count;
  logic                      in_list_full;
  logic                      out_list_full;
  logic                      lists_empty;
  logic                      inflight_empty;
  logic [3:0]                inflight_count;
  logic                      hold_hazard;
  logic                      hold_ready;
  logic                      issue_pulse;

  // links to the planes, one register set for each side
  logic [3:0]                cmd_valid;
  logic [1:0][2:0]           cmd_op;
  logic [1:0][TAG_W-1:0]     cmd_tag;
  logic [1:0][PAGE_W-1:0]    cmd_page;
  logic [1:0][COL_W-1:0]     cmd_col;
  logic [1:0][COUNT_W-1:0]   cmd_count;
  logic [3:0]                xw_valid;
  logic [1:0][WORD_W-1:0]    xw_data;
  logic [3:0]                xr_ready;
  logic [3:0]                reg_valid;
  logic [1:0]                reg_write;
  logic [1:0][9:0]           reg_addr;
  logic [1:0][31:0]          reg_wdata;
  logic [1:0][1:0]           reg_tag;
  logic                      reg_busy;

  // power
  logic                      power_on;
  logic                      requested_on;
  logic [1:0]                power_state;
  logic                      ack_synced;
  logic                      iso_status;
  logic                      plane_reset_status;
  logic                      on_write;
  logic                      on_value;
  logic [3:0]                plane_ready;
  logic [3:0]                plane_clk;
  logic [3:0]                plane_rst_n;
  logic [3:0]                flush;
  logic [3:0]                iso_en;
  logic [3:0]                iso_north_en;

  // plane outputs after their clamps
  logic [3:0]                cmd_ready;
  logic [3:0]                xw_ready;
  logic [3:0]                xr_valid;
  logic [3:0][WORD_W-1:0]    xr_data;
  logic [3:0]                ptr_drain_active;
  logic [3:0][TAG_W-1:0]     ptr_drain_tag;
  logic [3:0][COL_W-1:0]     ptr_drain_col;
  logic [3:0]                ptr_array_busy;
  logic [3:0][TAG_W-1:0]     ptr_array_tag;
  logic [3:0]                ptr_done_valid;
  logic [3:0][TAG_W-1:0]     ptr_done_tag;
  logic [3:0]                sts_idle;
  logic [3:0]                reg_rvalid;
  logic [3:0]                reg_rerr;
  logic [3:0][1:0]           reg_rtag;
  logic [3:0][31:0]          reg_rdata;

  // plane outputs before their clamps
  logic                      plane0_cmd_ready;
  logic                      plane0_xw_ready;
  logic                      plane0_xr_valid;
  logic [WORD_W-1:0]         plane0_xr_data;
  logic                      plane0_ptr_drain_active;
  logic [TAG_W-1:0]          plane0_ptr_drain_tag;
  logic [COL_W-1:0]          plane0_ptr_drain_col;
  logic                      plane0_ptr_array_busy;
  logic [TAG_W-1:0]          plane0_ptr_array_tag;
  logic                      plane0_ptr_done_valid;
  logic [TAG_W-1:0]          plane0_ptr_done_tag;
  logic                      plane0_sts_idle;
  logic                      plane0_reg_rvalid;
  logic                      plane0_reg_rerr;
  logic [1:0]                plane0_reg_rtag;
  logic [31:0]               plane0_reg_rdata;
  logic [3:0]                plane0_scan_out;
  logic                      plane0_pb_tx_valid;
  logic [1:0]                plane0_pb_tx_kind;
  logic [PCOL_W-1:0]         plane0_pb_tx_col;
  logic [WORD_W-1:0]         plane0_pb_tx_data;
  logic                      plane0_pb_rx_ready;
  logic                      plane0_ac_valid;
  logic [1:0]                plane0_ac_op;
  logic [PAGE_W-1:0]         plane0_ac_page;
  logic                      plane1_cmd_ready;
  logic                      plane1_xw_ready;
  logic                      plane1_xr_valid;
  logic [WORD_W-1:0]         plane1_xr_data;
  logic                      plane1_ptr_drain_active;
  logic [TAG_W-1:0]          plane1_ptr_drain_tag;
  logic [COL_W-1:0]          plane1_ptr_drain_col;
  logic                      plane1_ptr_array_busy;
  logic [TAG_W-1:0]          plane1_ptr_array_tag;
  logic                      plane1_ptr_done_valid;
  logic [TAG_W-1:0]          plane1_ptr_done_tag;
  logic                      plane1_sts_idle;
  logic                      plane1_reg_rvalid;
  logic                      plane1_reg_rerr;
  logic [1:0]                plane1_reg_rtag;
  logic [31:0]               plane1_reg_rdata;
  logic [3:0]                plane1_scan_out;
  logic                      plane1_pb_tx_valid;
  logic [1:0]                plane1_pb_tx_kind;
  logic [PCOL_W-1:0]         plane1_pb_tx_col;
  logic [WORD_W-1:0]         plane1_pb_tx_data;
  logic                      plane1_pb_rx_ready;
  logic                      plane1_ac_valid;
  logic [1:0]                plane1_ac_op;
  logic [PAGE_W-1:0]         plane1_ac_page;
  logic                      plane2_cmd_ready;
  logic                      plane2_xw_ready;
  logic                      plane2_xr_valid;
  logic [WORD_W-1:0]         plane2_xr_data;
  logic                      plane2_ptr_drain_active;
  logic [TAG_W-1:0]          plane2_ptr_drain_tag;
  logic [COL_W-1:0]          plane2_ptr_drain_col;
  logic                      plane2_ptr_array_busy;
  logic [TAG_W-1:0]          plane2_ptr_array_tag;
  logic                      plane2_ptr_done_valid;
  logic [TAG_W-1:0]          plane2_ptr_done_tag;
  logic                      plane2_sts_idle;
  logic                      plane2_reg_rvalid;
  logic                      plane2_reg_rerr;
  logic [1:0]                plane2_reg_rtag;
  logic [31:0]               plane2_reg_rdata;
  logic [3:0]                plane2_scan_out;
  logic                      plane2_pb_tx_valid;
  logic [1:0]                plane2_pb_tx_kind;
  logic [PCOL_W-1:0]         plane2_pb_tx_col;
  logic [WORD_W-1:0]         plane2_pb_tx_data;
  logic                      plane2_pb_rx_ready;
  logic                      plane2_ac_valid;
  logic [1:0]                plane2_ac_op;
  logic [PAGE_W-1:0]         plane2_ac_page;
  logic                      plane3_cmd_ready;
  logic                      plane3_xw_ready;
  logic                      plane3_xr_valid;
  logic [WORD_W-1:0]         plane3_xr_data;
  logic                      plane3_ptr_drain_active;
  logic [TAG_W-1:0]          plane3_ptr_drain_tag;
  logic [COL_W-1:0]          plane3_ptr_drain_col;
  logic                      plane3_ptr_array_busy;
  logic [TAG_W-1:0]          plane3_ptr_array_tag;
  logic                      plane3_ptr_done_valid;
  logic [TAG_W-1:0]          plane3_ptr_done_tag;
  logic                      plane3_sts_idle;
  logic                      plane3_reg_rvalid;
  logic                      plane3_reg_rerr;
  logic [1:0]                plane3_reg_rtag;
  logic [31:0]               plane3_reg_rdata;
  logic [3:0]                plane3_scan_out;
  logic                      plane3_pb_tx_valid;
  logic [1:0]                plane3_pb_tx_kind;
  logic [PCOL_W-1:0]         plane3_pb_tx_col;
  logic [WORD_W-1:0]         plane3_pb_tx_data;
  logic                      plane3_pb_rx_ready;
  logic                      plane3_ac_valid;
  logic [1:0]                plane3_ac_op;
  logic [PAGE_W-1:0]         plane3_ac_page;

  // synchronize the resets, bypassed in test mode
  assign core_test_rst_n = por_n & rst_n;
  assign axi_test_rst_n = por_n & axi_rst_n;

  reset_sync u_por_sync (
    .clk(clk),
    .clear_n(por_n),
    .reset_in_n(1'b1),
    .test_mode(test_mode),
    .test_reset_n(por_n),
    .reset_out_n(por_rst_n)
  );

  reset_sync u_core_sync (
    .clk(clk),
    .clear_n(por_rst_n),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .test_reset_n(core_test_rst_n),
    .reset_out_n(core_rst_n)
  );

  clock_div u_clock_div (
    .clk(clk),
    .por_rst_n(por_rst_n),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_domain_clk(axi_domain_clk),
    .axi_phase(axi_phase)
  );

  reset_sync u_axi_sync (
    .clk(axi_domain_clk),
    .clear_n(por_rst_n),
    .reset_in_n(axi_rst_n),
    .test_mode(test_mode),
    .test_reset_n(axi_test_rst_n),
    .reset_out_n(axi_domain_rst_n)
  );

  // Clear the AXI port's handshake and response registers as soon as
  // axi_rst_n falls, because a reset over a single axi_clk edge ends before
  // the synchronized one asserts. Registers read by the core domain keep the
  // synchronized reset.
  assign axi_port_rst_n = axi_domain_rst_n & axi_rst_n;

  // command path
  ca_decoder u_ca_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ca_valid(ca_valid),
    .ca_ready(ca_ready),
    .ca_data(ca_data),
    .queue_count(queue_count),
    .write_valid(write_valid),
    .write_op(write_op),
    .write_plane(write_plane),
    .write_page(write_page),
    .write_first(write_first),
    .write_count(write_count),
    .write_last(write_last),
    .error_opcode(error_opcode),
    .error_range(error_range)
  );

  cmd_queue u_cmd_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_op(write_op),
    .write_plane(write_plane),
    .write_page(write_page),
    .write_first(write_first),
    .write_count(write_count),
    .write_last(write_last),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_plane(head_plane),
    .head_page(head_page),
    .head_first(head_first),
    .head_count(head_count),
    .head_last(head_last),
    .head_pop(head_pop),
    .count(queue_count)
  );

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_plane(head_plane),
    .head_page(head_page),
    .head_first(head_first),
    .head_count(head_count),
    .head_last(head_last),
    .head_pop(head_pop),
    .plane_ready(plane_ready),
    .power_on(power_on),
    .in_list_full(in_list_full),
    .out_list_full(out_list_full),
    .in_push(in_push),
    .out_push(out_push),
    .push_plane(push_plane),
    .push_count(push_count),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_page(cmd_page),
    .cmd_col(cmd_col),
    .cmd_count(cmd_count),
    .ptr_drain_active(ptr_drain_active),
    .ptr_drain_tag(ptr_drain_tag),
    .ptr_drain_col(ptr_drain_col),
    .ptr_array_busy(ptr_array_busy),
    .ptr_array_tag(ptr_array_tag),
    .ptr_done_valid(ptr_done_valid),
    .ptr_done_tag(ptr_done_tag),
    .inflight_empty(inflight_empty),
    .inflight_count(inflight_count),
    .hold_hazard(hold_hazard),
    .hold_ready(hold_ready),
    .issue_pulse(issue_pulse)
  );

  // DQ crossbar
  dq_xbar u_dq_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_push(in_push),
    .out_push(out_push),
    .push_plane(push_plane),
    .push_count(push_count),
    .in_full(in_list_full),
    .out_full(out_list_full),
    .lists_empty(lists_empty),
    .dqi_valid(dqi_valid),
    .dqi_ready(dqi_ready),
    .dqi_data(dqi_data),
    .dqo_valid(dqo_valid),
    .dqo_ready(dqo_ready),
    .dqo_data(dqo_data),
    .xw_valid(xw_valid),
    .xw_ready(xw_ready),
    .xw_data(xw_data),
    .xr_valid(xr_valid),
    .xr_ready(xr_ready),
    .xr_data(xr_data)
  );

  // registers
  axi_regs u_axi_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_domain_clk),
    .axi_rst_n(axi_domain_rst_n),
    .axi_port_rst_n(axi_port_rst_n),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_tag(reg_tag),
    .reg_rvalid(reg_rvalid),
    .reg_rerr(reg_rerr),
    .reg_rtag(reg_rtag),
    .reg_rdata(reg_rdata),
    .reg_busy(reg_busy),
    .power_on(power_on),
    .requested_on(requested_on),
    .power_state(power_state),
    .ack_synced(ack_synced),
    .iso_status(iso_status),
    .plane_reset_status(plane_reset_status),
    .on_write(on_write),
    .on_value(on_value),
    .plane_ready(plane_ready),
    .queue_count(queue_count),
    .inflight_count(inflight_count),
    .hold_hazard(hold_hazard),
    .hold_ready(hold_ready),
    .issue_pulse(issue_pulse),
    .error_opcode(error_opcode),
    .error_range(error_range)
  );

  // power controller
  power_ctrl u_power_ctrl (
    .clk(clk),
    .por_rst_n(por_rst_n),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .on_write(on_write),
    .on_value(on_value),
    .requested_on(requested_on),
    .state(power_state),
    .ack_synced(ack_synced),
    .iso_status(iso_status),
    .plane_reset_status(plane_reset_status),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_ack(pwr_sw_ack),
    .inflight_empty(inflight_empty),
    .lists_empty(lists_empty),
    .reg_busy(reg_busy),
    .sts_idle(sts_idle),
    .power_on(power_on),
    .plane_clk(plane_clk),
    .plane_rst_n(plane_rst_n),
    .flush(flush),
    .iso_en(iso_en),
    .iso_north_en(iso_north_en)
  );

  // Isolation enable check
  // The top's constraints give the paths from the isolation registers
  // through the clamps two cycles. That holds while a clamp enable changes
  // only with its plane quiet: in the cycle after a change, outside a core
  // reset, no qualifier that the plane drives is active and no transfer
  // into it is offered, so no receiver acts on a clamped output that is
  // still settling.
  logic [3:0] plane_active;
  logic [3:0] plane_offered;

  assign plane_active = {
    plane3_xr_valid | plane3_ptr_drain_active | plane3_ptr_array_busy | plane3_ptr_done_valid |
      plane3_reg_rvalid | plane3_pb_tx_valid | plane3_ac_valid | !plane3_sts_idle,
    plane2_xr_valid | plane2_ptr_drain_active | plane2_ptr_array_busy | plane2_ptr_done_valid |
      plane2_reg_rvalid | plane2_pb_tx_valid | plane2_ac_valid | !plane2_sts_idle,
    plane1_xr_valid | plane1_ptr_drain_active | plane1_ptr_array_busy | plane1_ptr_done_valid |
      plane1_reg_rvalid | plane1_pb_tx_valid | plane1_ac_valid | !plane1_sts_idle,
    plane0_xr_valid | plane0_ptr_drain_active | plane0_ptr_array_busy | plane0_ptr_done_valid |
      plane0_reg_rvalid | plane0_pb_tx_valid | plane0_ac_valid | !plane0_sts_idle};
  assign plane_offered = cmd_valid | xw_valid | {pb3_rx_valid, pb2_rx_valid, pb1_rx_valid, pb0_rx_valid};

  always_ff @(posedge clk) begin
    if (core_rst_n && $past(core_rst_n)) begin
      for (int p = 0; p < 4; p++) begin
        if (iso_en[p] != $past(iso_en[p]))
          assert (!plane_active[p] && !plane_offered[p])
            else $error("isolation check: clamp enable of plane %0d changed with the plane active or a transfer offered", p);
      end
    end
  end

  // top scan chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  // plane 0
  nif_plane u_plane0 (
    .clk(plane_clk[0]),
    .rst_n(plane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(plane0_scan_out),
    .cmd_valid(cmd_valid[0]),
    .cmd_ready(plane0_cmd_ready),
    .cmd_op(cmd_op[0]),
    .cmd_tag(cmd_tag[0]),
    .cmd_page(cmd_page[0]),
    .cmd_col(cmd_col[0]),
    .cmd_count(cmd_count[0]),
    .xw_valid(xw_valid[0]),
    .xw_ready(plane0_xw_ready),
    .xw_data(xw_data[0]),
    .xr_valid(plane0_xr_valid),
    .xr_ready(xr_ready[0]),
    .xr_data(plane0_xr_data),
    .ptr_drain_active(plane0_ptr_drain_active),
    .ptr_drain_tag(plane0_ptr_drain_tag),
    .ptr_drain_col(plane0_ptr_drain_col),
    .ptr_array_busy(plane0_ptr_array_busy),
    .ptr_array_tag(plane0_ptr_array_tag),
    .ptr_done_valid(plane0_ptr_done_valid),
    .ptr_done_tag(plane0_ptr_done_tag),
    .sts_idle(plane0_sts_idle),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_tag(reg_tag[0]),
    .reg_rvalid(plane0_reg_rvalid),
    .reg_rerr(plane0_reg_rerr),
    .reg_rtag(plane0_reg_rtag),
    .reg_rdata(plane0_reg_rdata),
    .pb_tx_valid(plane0_pb_tx_valid),
    .pb_tx_ready(pb0_tx_ready),
    .pb_tx_kind(plane0_pb_tx_kind),
    .pb_tx_col(plane0_pb_tx_col),
    .pb_tx_data(plane0_pb_tx_data),
    .pb_rx_valid(pb0_rx_valid),
    .pb_rx_ready(plane0_pb_rx_ready),
    .pb_rx_kind(pb0_rx_kind),
    .pb_rx_data(pb0_rx_data),
    .ac_valid(plane0_ac_valid),
    .ac_ready(ac0_ready),
    .ac_op(plane0_ac_op),
    .ac_page(plane0_ac_page),
    .ac_busy(ac0_busy)
  );

  // clamps of plane 0
  iso_clamp_and #(.WIDTH(1)) u_iso0_cmd_ready (
    .iso_en(iso_en[0]),
    .data_in(plane0_cmd_ready),
    .data_out(cmd_ready[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_xw_ready (
    .iso_en(iso_en[0]),
    .data_in(plane0_xw_ready),
    .data_out(xw_ready[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_xr_valid (
    .iso_en(iso_en[0]),
    .data_in(plane0_xr_valid),
    .data_out(xr_valid[0])
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso0_xr_data (
    .iso_en(iso_en[0]),
    .data_in(plane0_xr_data),
    .data_out(xr_data[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_ptr_drain_active (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_drain_active),
    .data_out(ptr_drain_active[0])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso0_ptr_drain_tag (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_drain_tag),
    .data_out(ptr_drain_tag[0])
  );

  iso_clamp_and #(.WIDTH(COL_W)) u_iso0_ptr_drain_col (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_drain_col),
    .data_out(ptr_drain_col[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_ptr_array_busy (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_array_busy),
    .data_out(ptr_array_busy[0])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso0_ptr_array_tag (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_array_tag),
    .data_out(ptr_array_tag[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_ptr_done_valid (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_done_valid),
    .data_out(ptr_done_valid[0])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso0_ptr_done_tag (
    .iso_en(iso_en[0]),
    .data_in(plane0_ptr_done_tag),
    .data_out(ptr_done_tag[0])
  );

  iso_clamp_or #(.WIDTH(1)) u_iso0_sts_idle (
    .iso_en(iso_en[0]),
    .data_in(plane0_sts_idle),
    .data_out(sts_idle[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_reg_rvalid (
    .iso_en(iso_en[0]),
    .data_in(plane0_reg_rvalid),
    .data_out(reg_rvalid[0])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_reg_rerr (
    .iso_en(iso_en[0]),
    .data_in(plane0_reg_rerr),
    .data_out(reg_rerr[0])
  );

  iso_clamp_and #(.WIDTH(2)) u_iso0_reg_rtag (
    .iso_en(iso_en[0]),
    .data_in(plane0_reg_rtag),
    .data_out(reg_rtag[0])
  );

  iso_clamp_and #(.WIDTH(32)) u_iso0_reg_rdata (
    .iso_en(iso_en[0]),
    .data_in(plane0_reg_rdata),
    .data_out(reg_rdata[0])
  );

  iso_clamp_and #(.WIDTH(4)) u_iso0_scan_out (
    .iso_en(iso_en[0]),
    .data_in(plane0_scan_out),
    .data_out(scan_out[7:4])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_pb_tx_valid (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_pb_tx_valid),
    .data_out(pb0_tx_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso0_pb_tx_kind (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_pb_tx_kind),
    .data_out(pb0_tx_kind)
  );

  iso_clamp_and #(.WIDTH(PCOL_W)) u_iso0_pb_tx_col (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_pb_tx_col),
    .data_out(pb0_tx_col)
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso0_pb_tx_data (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_pb_tx_data),
    .data_out(pb0_tx_data)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_pb_rx_ready (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_pb_rx_ready),
    .data_out(pb0_rx_ready)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso0_ac_valid (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_ac_valid),
    .data_out(ac0_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso0_ac_op (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_ac_op),
    .data_out(ac0_op)
  );

  iso_clamp_and #(.WIDTH(PAGE_W)) u_iso0_ac_page (
    .iso_en(iso_north_en[0]),
    .data_in(plane0_ac_page),
    .data_out(ac0_page)
  );

  assign pb0_flush = flush[0];

  // plane 1
  nif_plane u_plane1 (
    .clk(plane_clk[1]),
    .rst_n(plane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(plane1_scan_out),
    .cmd_valid(cmd_valid[1]),
    .cmd_ready(plane1_cmd_ready),
    .cmd_op(cmd_op[0]),
    .cmd_tag(cmd_tag[0]),
    .cmd_page(cmd_page[0]),
    .cmd_col(cmd_col[0]),
    .cmd_count(cmd_count[0]),
    .xw_valid(xw_valid[1]),
    .xw_ready(plane1_xw_ready),
    .xw_data(xw_data[0]),
    .xr_valid(plane1_xr_valid),
    .xr_ready(xr_ready[1]),
    .xr_data(plane1_xr_data),
    .ptr_drain_active(plane1_ptr_drain_active),
    .ptr_drain_tag(plane1_ptr_drain_tag),
    .ptr_drain_col(plane1_ptr_drain_col),
    .ptr_array_busy(plane1_ptr_array_busy),
    .ptr_array_tag(plane1_ptr_array_tag),
    .ptr_done_valid(plane1_ptr_done_valid),
    .ptr_done_tag(plane1_ptr_done_tag),
    .sts_idle(plane1_sts_idle),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_tag(reg_tag[0]),
    .reg_rvalid(plane1_reg_rvalid),
    .reg_rerr(plane1_reg_rerr),
    .reg_rtag(plane1_reg_rtag),
    .reg_rdata(plane1_reg_rdata),
    .pb_tx_valid(plane1_pb_tx_valid),
    .pb_tx_ready(pb1_tx_ready),
    .pb_tx_kind(plane1_pb_tx_kind),
    .pb_tx_col(plane1_pb_tx_col),
    .pb_tx_data(plane1_pb_tx_data),
    .pb_rx_valid(pb1_rx_valid),
    .pb_rx_ready(plane1_pb_rx_ready),
    .pb_rx_kind(pb1_rx_kind),
    .pb_rx_data(pb1_rx_data),
    .ac_valid(plane1_ac_valid),
    .ac_ready(ac1_ready),
    .ac_op(plane1_ac_op),
    .ac_page(plane1_ac_page),
    .ac_busy(ac1_busy)
  );

  // clamps of plane 1
  iso_clamp_and #(.WIDTH(1)) u_iso1_cmd_ready (
    .iso_en(iso_en[1]),
    .data_in(plane1_cmd_ready),
    .data_out(cmd_ready[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_xw_ready (
    .iso_en(iso_en[1]),
    .data_in(plane1_xw_ready),
    .data_out(xw_ready[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_xr_valid (
    .iso_en(iso_en[1]),
    .data_in(plane1_xr_valid),
    .data_out(xr_valid[1])
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso1_xr_data (
    .iso_en(iso_en[1]),
    .data_in(plane1_xr_data),
    .data_out(xr_data[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_ptr_drain_active (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_drain_active),
    .data_out(ptr_drain_active[1])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso1_ptr_drain_tag (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_drain_tag),
    .data_out(ptr_drain_tag[1])
  );

  iso_clamp_and #(.WIDTH(COL_W)) u_iso1_ptr_drain_col (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_drain_col),
    .data_out(ptr_drain_col[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_ptr_array_busy (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_array_busy),
    .data_out(ptr_array_busy[1])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso1_ptr_array_tag (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_array_tag),
    .data_out(ptr_array_tag[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_ptr_done_valid (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_done_valid),
    .data_out(ptr_done_valid[1])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso1_ptr_done_tag (
    .iso_en(iso_en[1]),
    .data_in(plane1_ptr_done_tag),
    .data_out(ptr_done_tag[1])
  );

  iso_clamp_or #(.WIDTH(1)) u_iso1_sts_idle (
    .iso_en(iso_en[1]),
    .data_in(plane1_sts_idle),
    .data_out(sts_idle[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_reg_rvalid (
    .iso_en(iso_en[1]),
    .data_in(plane1_reg_rvalid),
    .data_out(reg_rvalid[1])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_reg_rerr (
    .iso_en(iso_en[1]),
    .data_in(plane1_reg_rerr),
    .data_out(reg_rerr[1])
  );

  iso_clamp_and #(.WIDTH(2)) u_iso1_reg_rtag (
    .iso_en(iso_en[1]),
    .data_in(plane1_reg_rtag),
    .data_out(reg_rtag[1])
  );

  iso_clamp_and #(.WIDTH(32)) u_iso1_reg_rdata (
    .iso_en(iso_en[1]),
    .data_in(plane1_reg_rdata),
    .data_out(reg_rdata[1])
  );

  iso_clamp_and #(.WIDTH(4)) u_iso1_scan_out (
    .iso_en(iso_en[1]),
    .data_in(plane1_scan_out),
    .data_out(scan_out[11:8])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_pb_tx_valid (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_pb_tx_valid),
    .data_out(pb1_tx_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso1_pb_tx_kind (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_pb_tx_kind),
    .data_out(pb1_tx_kind)
  );

  iso_clamp_and #(.WIDTH(PCOL_W)) u_iso1_pb_tx_col (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_pb_tx_col),
    .data_out(pb1_tx_col)
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso1_pb_tx_data (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_pb_tx_data),
    .data_out(pb1_tx_data)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_pb_rx_ready (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_pb_rx_ready),
    .data_out(pb1_rx_ready)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso1_ac_valid (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_ac_valid),
    .data_out(ac1_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso1_ac_op (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_ac_op),
    .data_out(ac1_op)
  );

  iso_clamp_and #(.WIDTH(PAGE_W)) u_iso1_ac_page (
    .iso_en(iso_north_en[1]),
    .data_in(plane1_ac_page),
    .data_out(ac1_page)
  );

  assign pb1_flush = flush[1];

  // plane 2
  nif_plane u_plane2 (
    .clk(plane_clk[2]),
    .rst_n(plane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(plane2_scan_out),
    .cmd_valid(cmd_valid[2]),
    .cmd_ready(plane2_cmd_ready),
    .cmd_op(cmd_op[1]),
    .cmd_tag(cmd_tag[1]),
    .cmd_page(cmd_page[1]),
    .cmd_col(cmd_col[1]),
    .cmd_count(cmd_count[1]),
    .xw_valid(xw_valid[2]),
    .xw_ready(plane2_xw_ready),
    .xw_data(xw_data[1]),
    .xr_valid(plane2_xr_valid),
    .xr_ready(xr_ready[2]),
    .xr_data(plane2_xr_data),
    .ptr_drain_active(plane2_ptr_drain_active),
    .ptr_drain_tag(plane2_ptr_drain_tag),
    .ptr_drain_col(plane2_ptr_drain_col),
    .ptr_array_busy(plane2_ptr_array_busy),
    .ptr_array_tag(plane2_ptr_array_tag),
    .ptr_done_valid(plane2_ptr_done_valid),
    .ptr_done_tag(plane2_ptr_done_tag),
    .sts_idle(plane2_sts_idle),
    .reg_valid(reg_valid[2]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_tag(reg_tag[1]),
    .reg_rvalid(plane2_reg_rvalid),
    .reg_rerr(plane2_reg_rerr),
    .reg_rtag(plane2_reg_rtag),
    .reg_rdata(plane2_reg_rdata),
    .pb_tx_valid(plane2_pb_tx_valid),
    .pb_tx_ready(pb2_tx_ready),
    .pb_tx_kind(plane2_pb_tx_kind),
    .pb_tx_col(plane2_pb_tx_col),
    .pb_tx_data(plane2_pb_tx_data),
    .pb_rx_valid(pb2_rx_valid),
    .pb_rx_ready(plane2_pb_rx_ready),
    .pb_rx_kind(pb2_rx_kind),
    .pb_rx_data(pb2_rx_data),
    .ac_valid(plane2_ac_valid),
    .ac_ready(ac2_ready),
    .ac_op(plane2_ac_op),
    .ac_page(plane2_ac_page),
    .ac_busy(ac2_busy)
  );

  // clamps of plane 2
  iso_clamp_and #(.WIDTH(1)) u_iso2_cmd_ready (
    .iso_en(iso_en[2]),
    .data_in(plane2_cmd_ready),
    .data_out(cmd_ready[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_xw_ready (
    .iso_en(iso_en[2]),
    .data_in(plane2_xw_ready),
    .data_out(xw_ready[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_xr_valid (
    .iso_en(iso_en[2]),
    .data_in(plane2_xr_valid),
    .data_out(xr_valid[2])
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso2_xr_data (
    .iso_en(iso_en[2]),
    .data_in(plane2_xr_data),
    .data_out(xr_data[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_ptr_drain_active (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_drain_active),
    .data_out(ptr_drain_active[2])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso2_ptr_drain_tag (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_drain_tag),
    .data_out(ptr_drain_tag[2])
  );

  iso_clamp_and #(.WIDTH(COL_W)) u_iso2_ptr_drain_col (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_drain_col),
    .data_out(ptr_drain_col[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_ptr_array_busy (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_array_busy),
    .data_out(ptr_array_busy[2])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso2_ptr_array_tag (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_array_tag),
    .data_out(ptr_array_tag[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_ptr_done_valid (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_done_valid),
    .data_out(ptr_done_valid[2])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso2_ptr_done_tag (
    .iso_en(iso_en[2]),
    .data_in(plane2_ptr_done_tag),
    .data_out(ptr_done_tag[2])
  );

  iso_clamp_or #(.WIDTH(1)) u_iso2_sts_idle (
    .iso_en(iso_en[2]),
    .data_in(plane2_sts_idle),
    .data_out(sts_idle[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_reg_rvalid (
    .iso_en(iso_en[2]),
    .data_in(plane2_reg_rvalid),
    .data_out(reg_rvalid[2])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_reg_rerr (
    .iso_en(iso_en[2]),
    .data_in(plane2_reg_rerr),
    .data_out(reg_rerr[2])
  );

  iso_clamp_and #(.WIDTH(2)) u_iso2_reg_rtag (
    .iso_en(iso_en[2]),
    .data_in(plane2_reg_rtag),
    .data_out(reg_rtag[2])
  );

  iso_clamp_and #(.WIDTH(32)) u_iso2_reg_rdata (
    .iso_en(iso_en[2]),
    .data_in(plane2_reg_rdata),
    .data_out(reg_rdata[2])
  );

  iso_clamp_and #(.WIDTH(4)) u_iso2_scan_out (
    .iso_en(iso_en[2]),
    .data_in(plane2_scan_out),
    .data_out(scan_out[15:12])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_pb_tx_valid (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_pb_tx_valid),
    .data_out(pb2_tx_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso2_pb_tx_kind (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_pb_tx_kind),
    .data_out(pb2_tx_kind)
  );

  iso_clamp_and #(.WIDTH(PCOL_W)) u_iso2_pb_tx_col (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_pb_tx_col),
    .data_out(pb2_tx_col)
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso2_pb_tx_data (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_pb_tx_data),
    .data_out(pb2_tx_data)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_pb_rx_ready (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_pb_rx_ready),
    .data_out(pb2_rx_ready)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso2_ac_valid (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_ac_valid),
    .data_out(ac2_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso2_ac_op (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_ac_op),
    .data_out(ac2_op)
  );

  iso_clamp_and #(.WIDTH(PAGE_W)) u_iso2_ac_page (
    .iso_en(iso_north_en[2]),
    .data_in(plane2_ac_page),
    .data_out(ac2_page)
  );

  assign pb2_flush = flush[2];

  // plane 3
  nif_plane u_plane3 (
    .clk(plane_clk[3]),
    .rst_n(plane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(plane3_scan_out),
    .cmd_valid(cmd_valid[3]),
    .cmd_ready(plane3_cmd_ready),
    .cmd_op(cmd_op[1]),
    .cmd_tag(cmd_tag[1]),
    .cmd_page(cmd_page[1]),
    .cmd_col(cmd_col[1]),
    .cmd_count(cmd_count[1]),
    .xw_valid(xw_valid[3]),
    .xw_ready(plane3_xw_ready),
    .xw_data(xw_data[1]),
    .xr_valid(plane3_xr_valid),
    .xr_ready(xr_ready[3]),
    .xr_data(plane3_xr_data),
    .ptr_drain_active(plane3_ptr_drain_active),
    .ptr_drain_tag(plane3_ptr_drain_tag),
    .ptr_drain_col(plane3_ptr_drain_col),
    .ptr_array_busy(plane3_ptr_array_busy),
    .ptr_array_tag(plane3_ptr_array_tag),
    .ptr_done_valid(plane3_ptr_done_valid),
    .ptr_done_tag(plane3_ptr_done_tag),
    .sts_idle(plane3_sts_idle),
    .reg_valid(reg_valid[3]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_tag(reg_tag[1]),
    .reg_rvalid(plane3_reg_rvalid),
    .reg_rerr(plane3_reg_rerr),
    .reg_rtag(plane3_reg_rtag),
    .reg_rdata(plane3_reg_rdata),
    .pb_tx_valid(plane3_pb_tx_valid),
    .pb_tx_ready(pb3_tx_ready),
    .pb_tx_kind(plane3_pb_tx_kind),
    .pb_tx_col(plane3_pb_tx_col),
    .pb_tx_data(plane3_pb_tx_data),
    .pb_rx_valid(pb3_rx_valid),
    .pb_rx_ready(plane3_pb_rx_ready),
    .pb_rx_kind(pb3_rx_kind),
    .pb_rx_data(pb3_rx_data),
    .ac_valid(plane3_ac_valid),
    .ac_ready(ac3_ready),
    .ac_op(plane3_ac_op),
    .ac_page(plane3_ac_page),
    .ac_busy(ac3_busy)
  );

  // clamps of plane 3
  iso_clamp_and #(.WIDTH(1)) u_iso3_cmd_ready (
    .iso_en(iso_en[3]),
    .data_in(plane3_cmd_ready),
    .data_out(cmd_ready[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_xw_ready (
    .iso_en(iso_en[3]),
    .data_in(plane3_xw_ready),
    .data_out(xw_ready[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_xr_valid (
    .iso_en(iso_en[3]),
    .data_in(plane3_xr_valid),
    .data_out(xr_valid[3])
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso3_xr_data (
    .iso_en(iso_en[3]),
    .data_in(plane3_xr_data),
    .data_out(xr_data[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_ptr_drain_active (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_drain_active),
    .data_out(ptr_drain_active[3])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso3_ptr_drain_tag (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_drain_tag),
    .data_out(ptr_drain_tag[3])
  );

  iso_clamp_and #(.WIDTH(COL_W)) u_iso3_ptr_drain_col (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_drain_col),
    .data_out(ptr_drain_col[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_ptr_array_busy (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_array_busy),
    .data_out(ptr_array_busy[3])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso3_ptr_array_tag (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_array_tag),
    .data_out(ptr_array_tag[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_ptr_done_valid (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_done_valid),
    .data_out(ptr_done_valid[3])
  );

  iso_clamp_and #(.WIDTH(TAG_W)) u_iso3_ptr_done_tag (
    .iso_en(iso_en[3]),
    .data_in(plane3_ptr_done_tag),
    .data_out(ptr_done_tag[3])
  );

  iso_clamp_or #(.WIDTH(1)) u_iso3_sts_idle (
    .iso_en(iso_en[3]),
    .data_in(plane3_sts_idle),
    .data_out(sts_idle[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_reg_rvalid (
    .iso_en(iso_en[3]),
    .data_in(plane3_reg_rvalid),
    .data_out(reg_rvalid[3])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_reg_rerr (
    .iso_en(iso_en[3]),
    .data_in(plane3_reg_rerr),
    .data_out(reg_rerr[3])
  );

  iso_clamp_and #(.WIDTH(2)) u_iso3_reg_rtag (
    .iso_en(iso_en[3]),
    .data_in(plane3_reg_rtag),
    .data_out(reg_rtag[3])
  );

  iso_clamp_and #(.WIDTH(32)) u_iso3_reg_rdata (
    .iso_en(iso_en[3]),
    .data_in(plane3_reg_rdata),
    .data_out(reg_rdata[3])
  );

  iso_clamp_and #(.WIDTH(4)) u_iso3_scan_out (
    .iso_en(iso_en[3]),
    .data_in(plane3_scan_out),
    .data_out(scan_out[19:16])
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_pb_tx_valid (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_pb_tx_valid),
    .data_out(pb3_tx_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso3_pb_tx_kind (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_pb_tx_kind),
    .data_out(pb3_tx_kind)
  );

  iso_clamp_and #(.WIDTH(PCOL_W)) u_iso3_pb_tx_col (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_pb_tx_col),
    .data_out(pb3_tx_col)
  );

  iso_clamp_and #(.WIDTH(WORD_W)) u_iso3_pb_tx_data (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_pb_tx_data),
    .data_out(pb3_tx_data)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_pb_rx_ready (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_pb_rx_ready),
    .data_out(pb3_rx_ready)
  );

  iso_clamp_and #(.WIDTH(1)) u_iso3_ac_valid (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_ac_valid),
    .data_out(ac3_valid)
  );

  iso_clamp_and #(.WIDTH(2)) u_iso3_ac_op (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_ac_op),
    .data_out(ac3_op)
  );

  iso_clamp_and #(.WIDTH(PAGE_W)) u_iso3_ac_page (
    .iso_en(iso_north_en[3]),
    .data_in(plane3_ac_page),
    .data_out(ac3_page)
  );

  assign pb3_flush = flush[3];

endmodule
