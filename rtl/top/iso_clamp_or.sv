// Isolation clamp to 1

module iso_clamp_or #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // one kit cell per bit, data_out = data_in | iso_en
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_cell (
      .X(data_out[i]),
      .A(data_in[i]),
      .B(iso_en)
    );
  end

endmodule
