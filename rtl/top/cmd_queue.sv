// Command queue with registered head

module cmd_queue
  import nif_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // from the decoder
  input  logic               write_valid,
  input  logic [2:0]         write_op,
  input  logic [1:0]         write_plane,
  input  logic [PAGE_W-1:0]  write_page,
  input  logic [COL_W-1:0]   write_first,
  input  logic [COUNT_W-1:0] write_count,
  input  logic [COL_W-1:0]   write_last,

  // head
  output logic               head_valid,
  output logic [2:0]         head_op,
  output logic [1:0]         head_plane,
  output logic [PAGE_W-1:0]  head_page,
  output logic [COL_W-1:0]   head_first,
  output logic [COUNT_W-1:0] head_count,
  output logic [COL_W-1:0]   head_last,
  input  logic               head_pop,

  // commands held, head included
  output logic [3:0]         count
);

  // Seven entries behind the head register make eight in all. The decoder
  // keeps ca_ready low so that the total never exceeds eight.
  localparam int DEPTH = 7;
  localparam int ENTRY_W = 3 + 2 + PAGE_W + COL_W + COUNT_W + COL_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry_q;
  logic [2:0]                    write_ptr_q;
  logic [2:0]                    read_ptr_q;
  logic [2:0]                    stored_q;
  logic                          head_valid_q;
  logic [ENTRY_W-1:0]            head_q;
  logic [ENTRY_W-1:0]            write_entry;
  logic                          load_head;
  logic [DEPTH-1:0]              entry_load;
  logic [DEPTH-1:0]              entry_clk;

  assign write_entry = {write_op, write_plane, write_page, write_first, write_count, write_last};
  assign load_head = (~head_valid_q | head_pop) & (stored_q != 3'd0);

  // Store behind the head, one clock gate for each entry. Keep the decoder's
  // column range adder fast, because write_valid passes it and a gate needs
  // its enable earlier than an entry needs its data.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = write_valid & (write_ptr_q == 3'(i));
    end
  end

  clock_gate u_gate_entry [DEPTH-1:0] (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge entry_clk[i]) entry_q[i] <= write_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      if (write_valid) begin
        write_ptr_q <= (write_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (load_head) begin
        read_ptr_q <= (read_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : read_ptr_q + 3'd1;
      end
      stored_q <= stored_q + {2'b00, write_valid} - {2'b00, load_head};
    end
  end

  // refill the head as it leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) head_q <= entry_q[read_ptr_q];
  end

  assign head_valid = head_valid_q;
  assign {head_op, head_plane, head_page, head_first, head_count, head_last} = head_q;
  assign count = {1'b0, stored_q} + {3'b000, head_valid_q};

endmodule
