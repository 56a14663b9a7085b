// Plane register window

module plane_regs #(
  parameter int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // register bus
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [9:0]         reg_addr,
  // no writable field reaches above bit 19
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         reg_tag,
  output logic               reg_rvalid,
  output logic               reg_rerr,
  output logic [1:0]         reg_rtag,
  output logic [31:0]        answer_rdata,

  // bad-column table
  output logic               table_write_entry,
  output logic               table_write_count,
  output logic [INDEX_W-1:0] table_index,
  output logic [11:0]        table_column,
  output logic [INDEX_W-1:0] table_length,
  input  logic [11:0]        table_read_column,
  input  logic [INDEX_W-1:0] table_count,

  // plane state
  input  logic               table_idle,
  input  logic [19:0]        fail_count,
  input  logic [15:0]        fail_page,
  input  logic               fail_ran,
  input  logic               verify_fail,
  input  logic [1:0]         verify_ends,
  output logic [19:0]        fail_limit,
  input  logic               sts_idle,
  input  logic               filling,
  input  logic               draining,
  input  logic               array_busy
);

  // word addresses
  localparam logic [9:0] ADDR_REMAP_COUNT = 10'h100;
  localparam logic [9:0] ADDR_FAIL_COUNT = 10'h101;
  localparam logic [9:0] ADDR_FAIL_PAGE = 10'h102;
  localparam logic [9:0] ADDR_PLANE_STATUS = 10'h103;
  localparam logic [9:0] ADDR_FAIL_LIMIT = 10'h104;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [19:0] access_data;
  logic [1:0]  access_tag;
  logic        at_entry;
  logic        at_count;
  logic        at_fail_count;
  logic        at_fail_page;
  logic        at_status;
  logic        at_fail_limit;
  logic        count_legal;
  logic        table_change;
  logic        error;
  logic [31:0] read_data;
  logic [31:0] reg_rdata;
  logic [20:0] added_data;
  logic [20:0] added_rdata;
  logic        access_clk;
  logic        limit_load;
  logic        limit_clk;

  // take the access into registers first
  always_ff @(posedge clk) begin
    if (!rst_n) access_valid <= 1'b0;
    else access_valid <= reg_valid;
  end

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_data <= reg_wdata[19:0];
    access_tag <= reg_tag;
  end

  // decode
  assign at_entry = access_addr < 10'(ENTRIES);
  assign at_count = access_addr == ADDR_REMAP_COUNT;
  assign at_fail_count = access_addr == ADDR_FAIL_COUNT;
  assign at_fail_page = access_addr == ADDR_FAIL_PAGE;
  assign at_status = access_addr == ADDR_PLANE_STATUS;
  assign at_fail_limit = access_addr == ADDR_FAIL_LIMIT;
  assign count_legal = access_data[6:0] <= 7'(ENTRIES);

  // the table changes only while the plane is idle, read-only registers ignore writes
  assign table_change = access_write && (at_entry || at_count);
  assign error = !(at_entry || at_count || at_fail_count || at_fail_page || at_status)
              || (table_change && !table_idle)
              || (access_write && at_count && !count_legal);

  assign table_write_entry = access_valid && access_write && at_entry && table_idle;
  assign table_write_count = access_valid && access_write && at_count && table_idle && count_legal;
  assign table_index = access_addr[INDEX_W-1:0];
  assign table_column = access_data[11:0];
  assign table_length = access_data[INDEX_W-1:0];

  // the fail-bit limit may change at any time, also while the plane is busy
  assign limit_load = (access_valid && access_write && at_fail_limit) || !rst_n;

  clock_gate u_gate_fail_limit (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!rst_n) fail_limit <= '1;
    else fail_limit <= access_data;
  end

  always_comb begin
    read_data = '0;
    if (at_entry) read_data[11:0] = table_read_column;
    if (at_count) read_data[INDEX_W-1:0] = table_count;
    if (at_fail_count) read_data[19:0] = fail_count;
    if (at_fail_page) read_data = {fail_ran, 15'd0, fail_page};
    if (at_status) read_data = {16'd0, 8'(ENTRIES), 4'd0, array_busy, draining, filling, sts_idle};
  end

  // FAIL_LIMIT and VERIFY_FAIL, which release 1.0 lacks, answer from
  // registers of their own that are merged after the answer registers, so
  // that the read path of the other registers stays as it was. PLANE_STATUS
  // bits [5:4] (VERIFY_ENDS) and 6 (VERIFY_FAIL) of ECO 2 answer from the
  // same registers' bits 4 to 6.
  always_comb begin
    added_data = '0;
    if (at_fail_limit) added_data[19:0] = fail_limit;
    if (at_fail_page) added_data[20] = verify_fail;
    if (at_status) added_data[6:4] = {verify_fail, verify_ends};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) added_rdata <= '0;
    else added_rdata <= (access_valid && !access_write) ? added_data : '0;
  end

  assign answer_rdata = reg_rdata | {1'b0, added_rdata[20], 10'd0, added_rdata[19:0]};

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rerr <= 1'b0;
      reg_rtag <= '0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= access_valid;
      reg_rerr <= access_valid && error && !at_fail_limit;
      if (access_valid) reg_rtag <= access_tag;
      reg_rdata <= (access_valid && !access_write && !error) ? read_data : '0;
    end
  end

endmodule
