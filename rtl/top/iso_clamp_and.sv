// Isolation clamp to 0

module iso_clamp_and #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // one kit cell per bit, data_out = data_in & ~iso_en
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_nor2b_1 u_cell (
      .Y(data_out[i]),
      .A(iso_en),
      .B_N(data_in[i])
    );
  end

endmodule
