// Link receive buffer

module link_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  head;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[head];

  always_comb begin
    count_next = count;
    if (push & ~pop) count_next = count + 2'd1;
    if (pop & ~push) count_next = count - 2'd1;
  end

  // store the arriving word behind the one at the head
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && (head ^ count[0]) == 1'(i);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in_data;
    end
  end

  // keep ready a register output, since it drives the sender's hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (pop) head <= ~head;
      count <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

endmodule
