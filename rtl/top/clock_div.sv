// AXI clock divider

module clock_div (
  input  logic clk,
  input  logic por_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_domain_clk,
  output logic axi_phase
);

  logic divider_q;
  logic phase_q;

  // divide by two, reset by power-on reset only
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // Forward the divided clock to the axi_clk port alone. The forwarded clock
  // is defined on this cell's output, so it keeps a fixed instance name.
  // Test mode forwards clk.
  sg13g2_mux2_1 u_clock_mux (
    .X(axi_clk),
    .A0(divider_q),
    .A1(clk),
    .S(test_mode)
  );

  // Track the divider in a second flop so that the clock net carries no
  // data loads. phase_q is low in the clk cycle that ends on a rising
  // axi_clk edge.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign axi_phase = ~phase_q | test_mode;

  // Clock the AXI registers through a gate on clk that opens in the cycle
  // ending on each rising axi_clk edge. A clock taken from a register output
  // would rise after the core registers have taken their new values, in
  // simulation as in a netlist without delays. Test mode opens the gate.
  clock_gate u_gate_axi (
    .clk         (clk),
    .enable      (~phase_q),
    .test_enable (test_mode),
    .gated_clk   (axi_domain_clk)
  );

endmodule
