// Page buffer and cell array of one plane

module page_buffer_model #(
  parameter int PLANE = 0
) (
  input  logic        clk,
  input  logic        check_on,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [1:0]  tx_kind,
  input  logic [11:0] tx_col,
  input  logic [63:0] tx_data,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_kind,
  output logic [63:0] rx_data,
  input  logic        flush,
  input  logic        array_busy,
  input  logic        op_valid,
  input  logic [1:0]  op,
  input  logic [15:0] op_page,
  input  int          latency_min,
  input  int          latency_max,
  input  int          ready_pct,
  input  int          gap_pct,
  output logic        log_valid,
  output logic [1:0]  log_kind,
  output logic [11:0] log_col,
  output logic [63:0] log_data,
  output int          pending,
  output int          errors
);

  import nif_bench_pkg::*;

  localparam byte PAGE_ERASED = 1;
  localparam byte PAGE_PROGRAMMED = 2;

  typedef struct packed {
    logic        kind;
    logic [63:0] data;
    longint      due;
  } answer_t;

  logic [63:0] pbuf [PHYS_COLS];
  logic [63:0] cells [int];
  byte page_state [int];

  answer_t answers [$];
  longint cycle;
  longint last_due;
  logic [31:0] rng;
  int rx_presented;

  logic        tx_valid_s;
  logic [1:0]  tx_kind_s;
  logic [11:0] tx_col_s;
  logic [63:0] tx_data_s;
  logic        rx_ready_s;
  logic        flush_s;

  function automatic int random_below(int limit);
    rng = xorshift32(rng);
    return (limit <= 0) ? 0 : int'(rng % 32'(limit));
  endfunction

  function automatic int cell_key(int page, int col);
    return (page << 12) | col;
  endfunction

  function automatic logic [63:0] array_word(int page, int col);
    if (!page_state.exists(page)) return cell_start_word(PLANE, page, col);
    if (page_state[page] == PAGE_ERASED) return '1;
    return cells[cell_key(page, col)];
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0d ns pb%0d: %s", longint'($realtime), PLANE, text);
  endfunction

  // apply an array operation as it ends
  function automatic void run_array_op(logic [1:0] kind, logic [15:0] page);
    case (kind)
      2'd1: for (int c = 0; c < PHYS_COLS; c++) pbuf[c] = array_word(page, c);
      2'd2: begin
        for (int c = 0; c < PHYS_COLS; c++) cells[cell_key(page, c)] = pbuf[c];
        page_state[page] = PAGE_PROGRAMMED;
      end
      2'd3: for (int p = page & ~63; p < (page & ~63) + 64; p++) page_state[p] = PAGE_ERASED;
      default: ;
    endcase
  endfunction

  initial begin
    int seed;
    for (int c = 0; c < PHYS_COLS; c++) pbuf[c] = buffer_start_word(PLANE, c);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'(seed) * 32'h9E37_79B9 + 32'(PLANE) * 32'h85EB_CA6B + 32'h1;
    cycle = 0;
    last_due = 0;
    errors = 0;
    pending = 0;
    rx_presented = 0;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_kind = 1'b0;
    rx_data = '0;
    log_valid = 1'b0;
    log_kind = '0;
    log_col = '0;
    log_data = '0;
    tx_valid_s = 1'b0;
    tx_kind_s = '0;
    tx_col_s = '0;
    tx_data_s = '0;
    rx_ready_s = 1'b0;
    flush_s = 1'b1;
  end

  // The clock's start value can make a falling edge at time 0, before por_n
  // has reached the clamps and the flush, so the model takes nothing before the
  // first rising edge.
  bit started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // Inputs are sampled and outputs driven on the falling edge, so the beat of
  // the rising edge just past is the sampled valid with the ready we drove.
  always @(negedge clk) if (started) begin
    bit tx_fire;
    bit rx_fire;
    answer_t answer;
    int latency;
    cycle++;
    tx_fire = (tx_valid_s === 1'b1) && tx_ready;
    rx_fire = rx_valid && (rx_ready_s === 1'b1);
    log_valid <= 1'b0;

    // answer taken by the plane
    if (rx_fire) begin
      void'(answers.pop_front());
      rx_presented = 0;
    end

    // request taken from the plane
    if (tx_fire && !flush_s) begin
      log_valid <= 1'b1;
      log_kind <= tx_kind_s;
      log_col <= tx_col_s;
      log_data <= tx_data_s;
      if (tx_col_s >= PHYS_COLS || $isunknown(tx_col_s)) begin
        report($sformatf("request to column %0d", tx_col_s));
      end else begin
        latency = latency_min + random_below(latency_max - latency_min + 1);
        answer.due = cycle + ((latency < 1) ? 1 : latency);
        if (answer.due < last_due) answer.due = last_due;
        case (tx_kind_s)
          KIND_WRITE: pbuf[tx_col_s] = tx_data_s;
          KIND_READ: begin
            answer.kind = 1'b0;
            answer.data = pbuf[tx_col_s];
            answers.push_back(answer);
            last_due = answer.due;
          end
          KIND_VERIFY: begin
            answer.kind = 1'b1;
            answer.data = ~pbuf[tx_col_s];
            answers.push_back(answer);
            last_due = answer.due;
          end
          default: report($sformatf("request kind %0d", tx_kind_s));
        endcase
      end
    end

    // array operation ending in this cycle
    if (op_valid) run_array_op(op, op_page);

    // a transfer must wait for the array, and the array for the transfers
    if (check_on && array_busy === 1'b1) begin
      if (tx_valid_s === 1'b1)
        report($sformatf("request kind %0d column %0d while the array is busy", tx_kind_s, tx_col_s));
      if (answers.size() != 0) report("answers outstanding while the array is busy");
    end

    // flush drops every request and answer held
    if (flush === 1'b1) begin
      answers.delete();
      rx_presented = 0;
    end

    tx_valid_s = tx_valid;
    tx_kind_s = tx_kind;
    tx_col_s = tx_col;
    tx_data_s = tx_data;
    rx_ready_s = rx_ready;
    flush_s = (flush !== 1'b0);
    pending = answers.size();

    // drive the next cycle; a presented answer stays until it is taken
    if (!rx_presented && answers.size() != 0 && answers[0].due <= cycle + 1 && random_below(100) >= gap_pct)
      rx_presented = 1;
    rx_valid <= rx_presented != 0;
    rx_kind <= rx_presented ? answers[0].kind : 1'b0;
    rx_data <= rx_presented ? answers[0].data : 64'd0;
    tx_ready <= (flush !== 1'b1) && (random_below(100) < ready_pct);
  end

endmodule
