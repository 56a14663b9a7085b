// Command-address decoder

module ca_decoder
  import nif_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CA port
  input  logic               ca_valid,
  output logic               ca_ready,
  input  logic [15:0]        ca_data,

  // queue
  input  logic [3:0]         queue_count,
  output logic               write_valid,
  output logic [2:0]         write_op,
  output logic [1:0]         write_plane,
  output logic [PAGE_W-1:0]  write_page,
  output logic [COL_W-1:0]   write_first,
  output logic [COUNT_W-1:0] write_count,
  output logic [COL_W-1:0]   write_last,

  // error events for CA_ERROR
  output logic               error_opcode,
  output logic               error_range
);

  logic               ca_ready_q;
  logic [1:0]         word_q;
  logic [2:0]         op_q;
  logic [1:0]         plane_q;
  logic [PAGE_W-1:0]  page_q;
  logic [COL_W-1:0]   first_q;
  logic [COUNT_W-1:0] count_q;
  logic               complete_q;
  logic               error_opcode_q;
  logic               accept;
  logic [3:0]         opcode;
  logic               opcode_legal;
  logic               opcode_array;
  logic               array_q;
  logic               complete;
  logic [COL_W:0]     last_sum;
  logic               transfer;
  logic               out_of_page;
  logic [4:0]         occupancy;
  logic               page_load;
  logic               first_load;
  logic               count_load;
  logic               page_clk;
  logic               first_clk;
  logic               count_clk;

  assign accept = ca_valid & ca_ready_q;
  assign opcode = ca_data[15:12];
  assign opcode_legal = (opcode >= OP_READ_PAGE) & (opcode <= OP_VERIFY);
  assign opcode_array = (opcode >= OP_READ_PAGE) & (opcode <= OP_ERASE);
  assign complete = accept & (((word_q == 2'd1) & array_q) | (word_q == 2'd3));

  // step through the words of a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      array_q <= 1'b0;
      complete_q <= 1'b0;
      error_opcode_q <= 1'b0;
    end else begin
      complete_q <= complete;
      error_opcode_q <= accept & (word_q == 2'd0) & (opcode >= 4'd7);
      if (accept) begin
        case (word_q)
          2'd0: begin
            if (opcode_legal) word_q <= 2'd1;
            array_q <= opcode_array;
          end
          2'd1: begin
            word_q <= array_q ? 2'd0 : 2'd2;
          end
          default: begin
            word_q <= word_q + 2'd1;
          end
        endcase
      end
    end
  end

  // capture the opcode and plane
  always_ff @(posedge clk) begin
    if (accept && (word_q == 2'd0)) begin
      op_q <= opcode[2:0];
      plane_q <= ca_data[11:10];
    end
  end

  // capture the page and the columns, each behind its own clock gate
  assign page_load = accept & (word_q == 2'd1);
  assign first_load = accept & (word_q == 2'd2);
  assign count_load = accept & (word_q == 2'd3);

  clock_gate u_gate_page (
    .clk(clk),
    .enable(page_load),
    .test_enable(scan_en),
    .gated_clk(page_clk)
  );

  clock_gate u_gate_first (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_gate_count (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge page_clk) page_q <= ca_data;
  always_ff @(posedge first_clk) first_q <= ca_data[COL_W-1:0];
  always_ff @(posedge count_clk) count_q <= ca_data[COUNT_W-1:0];

  // check the column range in the cycle after the last word
  assign transfer = ~array_q;
  assign last_sum = {1'b0, first_q} + {1'b0, count_q};
  assign out_of_page = transfer & last_sum[COL_W];

  assign write_valid = complete_q & ~out_of_page;
  assign write_op = op_q;
  assign write_plane = plane_q;
  assign write_page = page_q;
  assign write_first = transfer ? first_q : '0;
  assign write_count = transfer ? count_q : '0;
  assign write_last = transfer ? last_sum[COL_W-1:0] : '0;
  assign error_opcode = error_opcode_q;
  assign error_range = complete_q & out_of_page;

  // Keep room for a command completed in the next cycle, counting the one
  // being written now and the one completing now. Issues are left out,
  // which costs at most a cycle of ready.
  assign occupancy = {1'b0, queue_count} + {4'b0000, complete_q} + {4'b0000, complete};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ca_ready_q <= 1'b0;
    end else begin
      ca_ready_q <= (occupancy < 5'd8);
    end
  end

  assign ca_ready = ca_ready_q;

endmodule
