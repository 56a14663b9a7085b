// Fail-bit counter

module fail_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] start_page,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_last,
  output logic        busy,
  output logic        done,
  output logic [19:0] fail_count,
  output logic [15:0] fail_page,
  output logic        fail_ran,
  input  logic [19:0] fail_limit,
  output logic        verify_fail,
  output logic [1:0]  verify_ends
);

  logic             stage1_valid;
  logic             stage1_last;
  logic [7:0][3:0]  stage1_bytes;
  logic             stage2_valid;
  logic             stage2_last;
  logic [6:0]       stage2_count;
  logic [7:0][3:0]  byte_ones;
  logic [6:0]       word_ones;
  logic [20:0]      total;
  logic             verify_end;
  logic             new_page;
  logic             page_load;
  logic             page_clk;
  logic             count_load;
  logic             count_clk;

  // ones in each byte
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_ones[b] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_ones[b] = byte_ones[b] + 4'(word[8*b+i]);
      end
    end
  end

  // ones in the word
  always_comb begin
    word_ones = '0;
    for (int b = 0; b < 8; b++) begin
      word_ones = word_ones + 7'(stage1_bytes[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      stage1_last <= word_valid && word_last;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bytes <= byte_ones;
    stage2_count <= word_ones;
  end

  // page total, held at the top of its range
  assign total = {1'b0, fail_count} + 21'(stage2_count);

  // page of the last verify
  assign page_load = start || !rst_n;

  clock_gate u_gate_page (
    .clk         (clk),
    .enable      (page_load),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      fail_page <= '0;
      fail_ran <= 1'b0;
    end else begin
      fail_page <= start_page;
      fail_ran <= 1'b1;
    end
  end

  // count, cleared by a verify of another page
  assign new_page = !fail_ran || start_page != fail_page;
  assign count_load = (start ? new_page : stage2_valid) || !rst_n;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || start) fail_count <= '0;
    else fail_count <= total[20] ? '1 : total[19:0];
  end

  // Judge a verify one cycle after its last word is counted, from the
  // registered count, so that the compare does not follow the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_end <= 1'b0;
      verify_fail <= 1'b0;
    end else begin
      verify_end <= stage2_last;
      if (verify_end) verify_fail <= fail_count > fail_limit;
    end
  end

  // Verifies ended since the plane reset, modulo 4, counted on the edge
  // that writes VERIFY_FAIL (ECO 2). Firmware polls PLANE_STATUS for a
  // change of this count, since the idle bit is no sign of a verify's end.
  always_ff @(posedge clk) begin
    if (!rst_n) verify_ends <= '0;
    else if (verify_end) verify_ends <= verify_ends + 2'd1;
  end

  assign busy = stage1_valid || stage2_valid;
  assign done = stage2_last;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
    end
  end

endmodule
