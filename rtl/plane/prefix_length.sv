// Leading-ones count

module prefix_length #(
  parameter int WIDTH = 64,
  localparam int LENGTH_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]    bits,
  output logic [LENGTH_W-1:0] length
);

  logic [WIDTH:1] boundary;

  // mark where the run of ones ends, a length of zero needs no mark
  assign boundary[WIDTH] = bits[WIDTH-1];

  for (genvar i = 1; i < WIDTH; i++) begin : g_boundary
    assign boundary[i] = bits[i-1] & !bits[i];
  end

  // encode the one marked position
  for (genvar b = 0; b < LENGTH_W; b++) begin : g_bit
    logic [WIDTH:1] select;

    for (genvar i = 1; i <= WIDTH; i++) begin : g_position
      if ((i >> b) % 2 == 1) begin : g_set
        assign select[i] = boundary[i];
      end else begin : g_clear
        assign select[i] = 1'b0;
      end
    end

    assign length[b] = |select;
  end

endmodule
