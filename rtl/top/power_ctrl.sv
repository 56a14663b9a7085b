// Plane power controller

module power_ctrl (
  input  logic       clk,
  input  logic       por_rst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // PWR_CTRL
  input  logic       on_write,
  input  logic       on_value,
  output logic       requested_on,

  // PWR_STATUS
  output logic [1:0] state,
  output logic       ack_synced,
  output logic       iso_status,
  output logic       plane_reset_status,

  // switch handshake
  output logic       pwr_sw_req,
  input  logic       pwr_sw_ack,

  // drain condition
  input  logic       inflight_empty,
  input  logic       lists_empty,
  input  logic       reg_busy,
  input  logic [3:0] sts_idle,

  // planes
  output logic       power_on,
  output logic [3:0] plane_clk,
  output logic [3:0] plane_rst_n,
  output logic [3:0] flush,
  output logic [3:0] iso_en,
  output logic [3:0] iso_north_en
);

  // PWR_STATUS code in bits [1:0]
  localparam logic [3:0] S_OFF = 4'b0000;
  localparam logic [3:0] S_RESET = 4'b0100;
  localparam logic [3:0] S_UP_ACK = 4'b0001;
  localparam logic [3:0] S_UP_TAIL = 4'b0101;
  localparam logic [3:0] S_ON = 4'b0010;
  localparam logic [3:0] S_DOWN_DRAIN = 4'b0011;
  localparam logic [3:0] S_DOWN_ISO = 4'b0111;
  localparam logic [3:0] S_DOWN_GATE = 4'b1011;
  localparam logic [3:0] S_DOWN_ACK = 4'b1111;

  logic       requested_q;
  logic       request_q;
  logic       request_next;
  logic       ack;
  logic [3:0] state_q;
  logic [3:0] state_next;
  logic [3:0] tail_q;
  logic [3:0] tail_next;
  logic       iso_next;
  logic       plane_rst_n_next;
  logic       flush_next;
  logic       clock_enable_next;
  logic [3:0] iso_q;
  logic [3:0] iso_north_q;
  logic [3:0] plane_rst_n_q;
  logic [3:0] flush_q;
  logic [3:0] clock_enable_q;
  logic [3:0] sts_idle_q;
  logic       drained;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .data_in(pwr_sw_ack),
    .data_out(ack)
  );

  // requested state, reset by power-on reset only
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      requested_q <= 1'b0;
    end else if (on_write) begin
      requested_q <= on_value;
    end
  end

  // register the idle flags before use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_idle_q <= '0;
    end else begin
      sts_idle_q <= sts_idle;
    end
  end

  assign drained = inflight_empty & lists_empty & ~reg_busy & (&sts_idle_q);

  // sequence the switch, clocks, reset and clamps
  always_comb begin
    state_next = state_q;
    tail_next = tail_q;
    request_next = request_q;
    iso_next = iso_q[0];
    plane_rst_n_next = plane_rst_n_q[0];
    flush_next = flush_q[0];
    clock_enable_next = clock_enable_q[0];
    case (state_q)
      S_RESET: begin
        if (request_q & ack) begin
          state_next = S_UP_TAIL;
          tail_next = '0;
        end else begin
          clock_enable_next = 1'b0;
          if (request_q) begin
            state_next = S_UP_ACK;
          end else if (ack) begin
            state_next = S_DOWN_ACK;
          end else begin
            state_next = S_OFF;
          end
        end
      end
      S_OFF: begin
        if (requested_q) begin
          request_next = 1'b1;
          state_next = S_UP_ACK;
        end
      end
      S_UP_ACK: begin
        if (ack) begin
          clock_enable_next = 1'b1;
          tail_next = '0;
          state_next = S_UP_TAIL;
        end
      end
      S_UP_TAIL: begin
        tail_next = tail_q + 4'd1;
        if (tail_q == 4'd14) begin
          iso_next = 1'b0;
        end
        if (tail_q == 4'd15) begin
          plane_rst_n_next = 1'b1;
          flush_next = 1'b0;
          state_next = S_ON;
        end
      end
      S_ON: begin
        if (!requested_q) begin
          state_next = S_DOWN_DRAIN;
        end
      end
      S_DOWN_DRAIN: begin
        if (drained) begin
          iso_next = 1'b1;
          state_next = S_DOWN_ISO;
        end
      end
      S_DOWN_ISO: begin
        clock_enable_next = 1'b0;
        plane_rst_n_next = 1'b0;
        flush_next = 1'b1;
        state_next = S_DOWN_GATE;
      end
      S_DOWN_GATE: begin
        request_next = 1'b0;
        state_next = S_DOWN_ACK;
      end
      S_DOWN_ACK: begin
        if (!ack) begin
          state_next = S_OFF;
        end
      end
      default: begin
        state_next = S_RESET;
      end
    endcase
  end

  // The switch request keeps its value through a core reset. The state
  // machine holds it in S_RESET, and only power-on reset clears it.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_next;
    end
  end

  // A core reset clamps the planes and holds them in reset with the
  // clocks running, whatever the sequence was doing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_RESET;
      tail_q <= '0;
      iso_q <= '1;
      plane_rst_n_q <= '0;
      clock_enable_q <= '1;
    end else begin
      state_q <= state_next;
      tail_q <= tail_next;
      iso_q <= {4{iso_next}};
      plane_rst_n_q <= {4{plane_rst_n_next}};
      clock_enable_q <= {4{clock_enable_next}};
    end
  end

  // Set the north clamps and the flush on the first edge of a core reset,
  // the edge on which the plane reset acts, and not through the preset.
  // Their change then reaches the north ports on a timed one-cycle path.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      iso_north_q <= '1;
      flush_q <= '1;
    end else begin
      iso_north_q <= {4{iso_next | ~rst_n}};
      flush_q <= {4{flush_next | ~rst_n}};
    end
  end

  // one clock gate beside each plane
  clock_gate u_clock_gate0 (
    .clk(clk),
    .enable(clock_enable_q[0]),
    .test_enable(scan_en),
    .gated_clk(plane_clk[0])
  );

  clock_gate u_clock_gate1 (
    .clk(clk),
    .enable(clock_enable_q[1]),
    .test_enable(scan_en),
    .gated_clk(plane_clk[1])
  );

  clock_gate u_clock_gate2 (
    .clk(clk),
    .enable(clock_enable_q[2]),
    .test_enable(scan_en),
    .gated_clk(plane_clk[2])
  );

  clock_gate u_clock_gate3 (
    .clk(clk),
    .enable(clock_enable_q[3]),
    .test_enable(scan_en),
    .gated_clk(plane_clk[3])
  );

  // Force the request high and the clamps open after their registers in
  // test mode, so that scan shift can neither cut VDD_PL nor clamp the
  // plane chains. Kit cells keep the names for case analysis.
  sg13g2_or2_1 u_request_force (
    .X(pwr_sw_req),
    .A(request_q),
    .B(test_mode)
  );

  sg13g2_nor2b_1 u_iso_force0 (
    .Y(iso_en[0]),
    .A(test_mode),
    .B_N(iso_q[0])
  );

  sg13g2_nor2b_1 u_iso_force1 (
    .Y(iso_en[1]),
    .A(test_mode),
    .B_N(iso_q[1])
  );

  sg13g2_nor2b_1 u_iso_force2 (
    .Y(iso_en[2]),
    .A(test_mode),
    .B_N(iso_q[2])
  );

  sg13g2_nor2b_1 u_iso_force3 (
    .Y(iso_en[3]),
    .A(test_mode),
    .B_N(iso_q[3])
  );

  sg13g2_nor2b_1 u_iso_force_north0 (
    .Y(iso_north_en[0]),
    .A(test_mode),
    .B_N(iso_north_q[0])
  );

  sg13g2_nor2b_1 u_iso_force_north1 (
    .Y(iso_north_en[1]),
    .A(test_mode),
    .B_N(iso_north_q[1])
  );

  sg13g2_nor2b_1 u_iso_force_north2 (
    .Y(iso_north_en[2]),
    .A(test_mode),
    .B_N(iso_north_q[2])
  );

  sg13g2_nor2b_1 u_iso_force_north3 (
    .Y(iso_north_en[3]),
    .A(test_mode),
    .B_N(iso_north_q[3])
  );

  assign requested_on = requested_q;
  assign state = state_q[1:0];
  assign ack_synced = ack;
  assign iso_status = iso_q[0];
  assign plane_reset_status = ~plane_rst_n_q[0];
  assign power_on = (state_q == S_ON);
  assign plane_rst_n = plane_rst_n_q;
  assign flush = flush_q;

endmodule
