// External VDD_PL switch

module power_switch_model (
  input  logic clk,
  input  logic req,
  output logic ack,
  input  int   on_delay,
  input  int   off_delay
);

  logic target;
  int   remaining;

  initial begin
    ack = 1'b0;
    target = 1'b0;
    remaining = 0;
  end

  // follow the request after the delay of the rail; an unknown request is off
  always @(negedge clk) begin
    logic request;
    request = (req === 1'b1);
    if (request != target) begin
      target = request;
      remaining = request ? on_delay : off_delay;
    end
    if (remaining > 0) remaining--;
    if (remaining == 0) ack <= target;
  end

endmodule
