// Hold check of one valid/ready stream driven by the design

module stream_checker #(
  parameter int    WIDTH = 1,
  parameter string NAME = "stream",
  parameter bit    ON_AXI_CLOCK = 1'b0
) (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               beats,
  output int               errors
);

  logic             valid_s;
  logic [WIDTH-1:0] payload_s;
  logic             axi_clk_s;

  function automatic void report(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0d ns %s: %s", longint'($realtime), NAME, text);
  endfunction

  initial begin
    valid_s = 1'b0;
    payload_s = '0;
    axi_clk_s = 1'b1;
    beats = 0;
    errors = 0;
  end

  // Sample on the falling clk edge; on the AXI clock only in the first half
  // of its high phase, which follows its rising edge.
  always @(negedge clk) begin
    bit tick;
    tick = !ON_AXI_CLOCK || (axi_clk === 1'b1 && axi_clk_s !== 1'b1);
    axi_clk_s = axi_clk;
    if (tick) begin
      if (enable) begin
        if (valid_s === 1'b1 && ready === 1'b1) beats++;
        else if (valid_s === 1'b1) begin
          if (valid !== 1'b1) report("valid withdrawn before the beat moved");
          else if (payload !== payload_s) report($sformatf("payload changed from %h to %h before the beat moved",
                                                           payload_s, payload));
        end
        if ($isunknown(valid)) report("valid is unknown");
        else if (valid === 1'b1 && $isunknown(payload)) report($sformatf("payload %h has unknown bits", payload));
      end
      valid_s = enable ? valid : 1'b0;
      payload_s = payload;
    end
  end

endmodule
