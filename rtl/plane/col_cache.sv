// Column cache

module col_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fill side
  output logic        fill_space,
  input  logic        reserve,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,

  // drain side
  input  logic        drain_start,
  input  logic [10:0] drain_count,
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_take
);

  localparam int QUEUE_DEPTH = 4;

  // ring pointers, with a wrap bit above the 9-bit word index
  logic [9:0]       fill_ptr;
  logic [9:0]       drain_ptr;
  logic [9:0]       reserved;
  logic [12:0]      issue_left;

  // holding register
  logic             hold_valid;
  logic [8:0]       hold_addr;
  logic [63:0]      hold_data;

  // bank inputs and outputs
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [7:0]       bank_addr [2];
  logic [63:0]      bank_wdata [2];
  logic [63:0]      bank_rdata [2];
  logic [63:0]      capture [2];
  logic             read_valid2;
  logic             read_bank2;
  logic             read_valid3;
  logic             read_bank3;

  // drain queue
  logic [QUEUE_DEPTH-1:0][63:0] queue_word;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;

  logic [2:0]       backlog;
  logic             word_written;
  logic             issue_wanted;
  logic             read;
  logic             bypass;
  logic             issue;
  logic             hold_write;
  logic             fill_direct;
  logic             fill_hold;
  logic             arrive;
  logic [63:0]      arrive_data;
  logic             queue_empty;
  logic             queue_push;
  logic             queue_pop;
  logic             hold_clk;

  assign fill_space = (reserved != 10'd512);

  // words issued to the drain but not yet taken
  assign backlog = 3'(bank_read[0] | bank_read[1]) + 3'(read_valid2) + 3'(read_valid3) + queue_count;

  // a word can be read once its bank write has been issued
  assign word_written = (drain_ptr != fill_ptr) && !(hold_valid && hold_addr == drain_ptr[8:0]);
  assign issue_wanted = (issue_left != '0);
  assign read = issue_wanted && word_written && backlog < 3'd4;

  // take the word being filled when the drain has caught up and nothing is in flight
  assign bypass = issue_wanted && fill_valid && drain_ptr == fill_ptr && backlog == '0;
  assign issue = read || bypass;

  // give the drain its bank and keep the fill word that collides with it
  assign hold_write = hold_valid && !(read && drain_ptr[0] == hold_addr[0]);
  assign fill_direct = fill_valid && !(read && drain_ptr[0] == fill_ptr[0]) && !(hold_write && hold_addr[0] == fill_ptr[0]);
  assign fill_hold = fill_valid && !fill_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= fill_hold || (hold_valid && !hold_write);
    end
  end

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (fill_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= fill_ptr[8:0];
    hold_data <= fill_data;
  end

  // bank input registers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read_now;
    logic bank_hold_now;
    logic bank_fill_now;

    assign bank_read_now = read && drain_ptr[0] == 1'(b);
    assign bank_hold_now = hold_write && hold_addr[0] == 1'(b);
    assign bank_fill_now = fill_direct && fill_ptr[0] == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_read[b] <= 1'b0;
      end else begin
        bank_enable[b] <= bank_read_now || bank_hold_now || bank_fill_now;
        bank_write[b] <= bank_hold_now || bank_fill_now;
        bank_read[b] <= bank_read_now;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read_now) bank_addr[b] <= drain_ptr[8:1];
      else if (bank_hold_now) bank_addr[b] <= hold_addr[8:1];
      else bank_addr[b] <= fill_ptr[8:1];
      bank_wdata[b] <= bank_hold_now ? hold_data : fill_data;
    end

    sram_256x64 u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .read   (bank_read[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .rdata  (bank_rdata[b])
    );

    // capture each bank output with no logic in front, its clock-to-output takes up to 5.4 ns
    always_ff @(posedge clk) begin
      capture[b] <= bank_rdata[b];
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      drain_ptr <= '0;
      reserved <= '0;
      issue_left <= '0;
    end else begin
      fill_ptr <= fill_ptr + 10'(fill_valid);
      drain_ptr <= drain_ptr + 10'(issue);
      reserved <= reserved + 10'(reserve) - 10'(issue);
      issue_left <= issue_left - 13'(issue) + (drain_start ? {2'b0, drain_count} + 13'd1 : 13'd0);
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid2 <= 1'b0;
      read_valid3 <= 1'b0;
    end else begin
      read_valid2 <= bank_read[0] || bank_read[1];
      read_valid3 <= read_valid2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank2 <= bank_read[1];
    read_bank3 <= read_bank2;
  end

  assign arrive = read_valid3 || bypass;
  assign arrive_data = read_valid3 ? capture[read_bank3] : fill_data;

  // drain queue, passed by when empty
  assign queue_empty = (queue_count == '0);
  assign drain_valid = !queue_empty || arrive;
  assign drain_data = queue_empty ? arrive_data : queue_word[queue_head];
  assign queue_push = arrive && !(drain_take && queue_empty);
  assign queue_pop = drain_take && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Write the tail slot on every arriving word, also on one that passes an
  // empty queue, whose slot lies past the count and is never read. The gate's
  // enable thus leaves out the drain's take, which comes late from the ports.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic slot_load;
    logic slot_clk;

    assign slot_load = queue_push && queue_tail == 2'(i);

    clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      queue_word[i] <= arrive_data;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_hold && hold_valid && !hold_write));
      assert (!(reserve && !fill_space));
      assert (!(drain_take && !drain_valid));
      // a drain start adds one transfer's words behind at most one other's
      assert (!(drain_start && issue_left > 13'd2048));
    end
  end

endmodule
