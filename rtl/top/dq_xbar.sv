// DQ crossbar

module dq_xbar
  import nif_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // order lists, written at issue
  input  logic                   in_push,
  input  logic                   out_push,
  input  logic [1:0]             push_plane,
  input  logic [COUNT_W-1:0]     push_count,
  output logic                   in_full,
  output logic                   out_full,
  output logic                   lists_empty,

  // DQ ports
  input  logic                   dqi_valid,
  output logic                   dqi_ready,
  input  logic [WORD_W-1:0]      dqi_data,
  output logic                   dqo_valid,
  input  logic                   dqo_ready,
  output logic [WORD_W-1:0]      dqo_data,

  // write streams, one data register for each side
  output logic [3:0]             xw_valid,
  input  logic [3:0]             xw_ready,
  output logic [1:0][WORD_W-1:0] xw_data,

  // read streams from the clamps
  input  logic [3:0]             xr_valid,
  output logic [3:0]             xr_ready,
  input  logic [3:0][WORD_W-1:0] xr_data
);

  // data-in side
  logic                   in_head_valid;
  logic                   in_head_valid_next;
  logic [1:0]             in_head_plane;
  logic                   in_empty;
  logic                   dqi_ready_q;
  logic                   dqi_accept;
  logic [1:0][WORD_W-1:0] skid_data_q;
  logic [1:0][1:0]        skid_plane_q;
  logic                   skid_head_q;
  logic [1:0]             skid_count_q;
  logic [1:0]             skid_count_next;
  logic [1:0]             skid_out_plane;
  logic [1:0]             side_free;
  logic                   skid_pop;
  logic                   skid_slot;
  logic [1:0]             skid_load;
  logic [1:0]             skid_clk;
  logic [1:0]             xw_load;
  logic [1:0]             xw_clk;
  logic [3:0]             xw_valid_q;
  logic [1:0][WORD_W-1:0] xw_data_q;

  // data-out side
  logic                   out_head_valid;
  logic [1:0]             out_head_plane;
  logic                   out_empty;
  logic [3:0]             buffer_valid;
  logic [3:0]             buffer_ready;
  logic [3:0][WORD_W-1:0] buffer_data;
  logic                   take;
  logic                   dqo_valid_q;
  logic [WORD_W-1:0]      dqo_data_q;
  logic                   dqo_clk;

  order_list u_in_list (
    .clk(clk),
    .rst_n(rst_n),
    .push(in_push),
    .push_plane(push_plane),
    .push_count(push_count),
    .head_valid(in_head_valid),
    .head_valid_next(in_head_valid_next),
    .head_plane(in_head_plane),
    .advance(dqi_accept),
    .empty(in_empty),
    .full(in_full)
  );

  order_list u_out_list (
    .clk(clk),
    .rst_n(rst_n),
    .push(out_push),
    .push_plane(push_plane),
    .push_count(push_count),
    .head_valid(out_head_valid),
    .head_valid_next(),
    .head_plane(out_head_plane),
    .advance(take),
    .empty(out_empty),
    .full(out_full)
  );

  // accept a DQ word only for an issued data in, tagged with its plane
  assign dqi_accept = dqi_valid & dqi_ready_q;
  assign skid_out_plane = skid_plane_q[skid_head_q];
  assign side_free[0] = ~(xw_valid_q[0] & ~xw_ready[0]) & ~(xw_valid_q[1] & ~xw_ready[1]);
  assign side_free[1] = ~(xw_valid_q[2] & ~xw_ready[2]) & ~(xw_valid_q[3] & ~xw_ready[3]);
  assign skid_pop = (skid_count_q != 2'd0) & side_free[skid_out_plane[1]];

  always_comb begin
    skid_count_next = skid_count_q;
    if (dqi_accept & ~skid_pop) skid_count_next = skid_count_q + 2'd1;
    if (skid_pop & ~dqi_accept) skid_count_next = skid_count_q - 2'd1;
  end

  // write the accepted word into the free slot
  assign skid_slot = skid_head_q ^ skid_count_q[0];
  assign skid_load[0] = dqi_accept & ~skid_slot;
  assign skid_load[1] = dqi_accept & skid_slot;

  clock_gate u_gate_skid [1:0] (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : g_skid
    always_ff @(posedge skid_clk[i]) begin
      skid_data_q[i] <= dqi_data;
      skid_plane_q[i] <= in_head_plane;
    end
  end

  // dqi_ready is a register, so the skid buffer holds two words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head_q <= 1'b0;
      skid_count_q <= '0;
      dqi_ready_q <= 1'b0;
    end else begin
      if (skid_pop) skid_head_q <= ~skid_head_q;
      skid_count_q <= skid_count_next;
      dqi_ready_q <= in_head_valid_next & (skid_count_next != 2'd2);
    end
  end

  // a DQ word moves only for an issued data in
  always_ff @(posedge clk) begin
    if (rst_n) assert (!dqi_accept || in_head_valid);
  end

  // load the write register of the word's side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xw_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (skid_pop && (skid_out_plane[1] == p[1])) begin
          xw_valid_q[p] <= (skid_out_plane[0] == p[0]);
        end else begin
          xw_valid_q[p] <= xw_valid_q[p] & ~xw_ready[p];
        end
      end
    end
  end

  assign xw_load[0] = skid_pop & ~skid_out_plane[1];
  assign xw_load[1] = skid_pop & skid_out_plane[1];

  clock_gate u_gate_xw_data [1:0] (
    .clk(clk),
    .enable(xw_load),
    .test_enable(scan_en),
    .gated_clk(xw_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_xw_data
    always_ff @(posedge xw_clk[s]) xw_data_q[s] <= skid_data_q[skid_head_q];
  end

  // receive buffers of the read streams
  link_buffer #(.WIDTH(WORD_W)) u_xr_buffer0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xr_valid[0]),
    .in_ready(xr_ready[0]),
    .in_data(xr_data[0]),
    .out_valid(buffer_valid[0]),
    .out_ready(buffer_ready[0]),
    .out_data(buffer_data[0])
  );

  link_buffer #(.WIDTH(WORD_W)) u_xr_buffer1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xr_valid[1]),
    .in_ready(xr_ready[1]),
    .in_data(xr_data[1]),
    .out_valid(buffer_valid[1]),
    .out_ready(buffer_ready[1]),
    .out_data(buffer_data[1])
  );

  link_buffer #(.WIDTH(WORD_W)) u_xr_buffer2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xr_valid[2]),
    .in_ready(xr_ready[2]),
    .in_data(xr_data[2]),
    .out_valid(buffer_valid[2]),
    .out_ready(buffer_ready[2]),
    .out_data(buffer_data[2])
  );

  link_buffer #(.WIDTH(WORD_W)) u_xr_buffer3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xr_valid[3]),
    .in_ready(xr_ready[3]),
    .in_data(xr_data[3]),
    .out_valid(buffer_valid[3]),
    .out_ready(buffer_ready[3]),
    .out_data(buffer_data[3])
  );

  // take read words from the plane at the head of the list
  assign take = out_head_valid & buffer_valid[out_head_plane] & (~dqo_valid_q | dqo_ready);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      buffer_ready[p] = take & (out_head_plane == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dqo_valid_q <= 1'b0;
    end else begin
      dqo_valid_q <= take | (dqo_valid_q & ~dqo_ready);
    end
  end

  clock_gate u_gate_dqo_data (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(dqo_clk)
  );

  always_ff @(posedge dqo_clk) dqo_data_q <= buffer_data[out_head_plane];

  assign dqi_ready = dqi_ready_q;
  assign dqo_valid = dqo_valid_q;
  assign dqo_data = dqo_data_q;
  assign xw_valid = xw_valid_q;
  assign xw_data = xw_data_q;
  assign lists_empty = in_empty & out_empty;

endmodule
