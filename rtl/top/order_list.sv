// Crossbar order list

module order_list
  import nif_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // written at issue
  input  logic               push,
  input  logic [1:0]         push_plane,
  input  logic [COUNT_W-1:0] push_count,

  // head transfer, one word moved per advance
  output logic               head_valid,
  output logic               head_valid_next,
  output logic [1:0]         head_plane,
  input  logic               advance,

  output logic               empty,
  output logic               full
);

  // seven entries behind the head, eight in all
  localparam int DEPTH = 7;
  localparam int ENTRY_W = 2 + COUNT_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry_q;
  logic [2:0]                    write_ptr_q;
  logic [2:0]                    read_ptr_q;
  logic [2:0]                    stored_q;
  logic                          head_valid_q;
  logic [1:0]                    head_plane_q;
  logic [COUNT_W-1:0]            remaining_q;
  logic                          last_word;
  logic                          load_head;
  logic                          empty_q;
  logic                          full_q;
  logic [2:0]                    stored_next;
  logic [3:0]                    total_kept;

  assign last_word = advance & (remaining_q == '0);
  assign load_head = (~head_valid_q | last_word) & (stored_q != 3'd0);
  assign stored_next = stored_q + {2'b00, push} - {2'b00, load_head};

  // Count the entries without this cycle's push, which comes late from the
  // issue decision, and add the push in the last gate.
  assign total_kept = {1'b0, stored_q} - {3'b000, load_head} + {3'b000, head_valid_next};
  assign head_valid_next = load_head | (head_valid_q & ~last_word);

  always_ff @(posedge clk) begin
    if (push) entry_q[write_ptr_q] <= {push_plane, push_count};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
      head_valid_q <= 1'b0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (load_head) begin
        read_ptr_q <= (read_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : read_ptr_q + 3'd1;
      end
      stored_q <= stored_next;
      head_valid_q <= head_valid_next;
      empty_q <= ~push & (total_kept == 4'd0);
      full_q <= push ? (total_kept == 4'(DEPTH)) : (total_kept == 4'(DEPTH + 1));
    end
  end

  // count down the words of the head transfer
  always_ff @(posedge clk) begin
    if (load_head) begin
      {head_plane_q, remaining_q} <= entry_q[read_ptr_q];
    end else if (advance) begin
      remaining_q <= remaining_q - COUNT_W'(1);
    end
  end

  assign head_valid = head_valid_q;
  assign head_plane = head_plane_q;
  assign empty = empty_q;
  assign full = full_q;

endmodule
