// AXI4-Lite registers

module axi_regs (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             axi_port_rst_n,
  input  logic             axi_phase,
  input  logic             scan_en,

  // AXI4-Lite
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [15:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [15:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // register bus to the planes
  output logic [3:0]       reg_valid,
  output logic [1:0]       reg_write,
  output logic [1:0][9:0]  reg_addr,
  output logic [1:0][31:0] reg_wdata,
  output logic [1:0][1:0]  reg_tag,
  input  logic [3:0]       reg_rvalid,
  input  logic [3:0]       reg_rerr,
  input  logic [3:0][1:0]  reg_rtag,
  input  logic [3:0][31:0] reg_rdata,
  output logic             reg_busy,

  // power controller
  input  logic             power_on,
  input  logic             requested_on,
  input  logic [1:0]       power_state,
  input  logic             ack_synced,
  input  logic             iso_status,
  input  logic             plane_reset_status,
  output logic             on_write,
  output logic             on_value,

  // command path
  output logic [3:0]       plane_ready,
  input  logic [3:0]       queue_count,
  input  logic [3:0]       inflight_count,
  input  logic             hold_hazard,
  input  logic             hold_ready,
  input  logic             issue_pulse,
  input  logic             error_opcode,
  input  logic             error_range
);

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;
  logic        engine_idle;
  logic        core_active;
  logic        axi_active;

  axi_port u_axi_port (
    .axi_clk(axi_clk),
    .rst_n(axi_rst_n),
    .port_rst_n(axi_port_rst_n),
    .core_rst_n(core_rst_n),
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
    .core_active(core_active),
    .engine_idle(engine_idle),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .axi_active(axi_active)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axi_phase(axi_phase),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .axi_active(axi_active),
    .rsp_valid(rsp_valid),
    .rsp_resp(rsp_resp),
    .rsp_rdata(rsp_rdata),
    .engine_idle(engine_idle),
    .core_active(core_active),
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

endmodule
