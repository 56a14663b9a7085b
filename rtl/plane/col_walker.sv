// Physical column walker

module col_walker #(
  parameter int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [ENTRIES-1:0][11:0] entry_key,
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0]       entry_run,
  input  logic                     load,
  input  logic [10:0]              load_col,
  input  logic [INDEX_W-1:0]       load_index,
  input  logic                     load_pending,
  input  logic                     skip,
  input  logic                     advance,
  output logic [10:0]              logical_col,
  output logic [11:0]              physical_col,
  output logic                     ready
);

  localparam int SLOTS = 2 ** INDEX_W;

  logic [10:0]        col;
  logic [INDEX_W-1:0] index;
  logic               pending;
  logic [11:0]        slot_key [SLOTS];
  logic               slot_valid [SLOTS];
  logic               slot_run [SLOTS];
  logic               next_run [SLOTS];
  logic [11:0]        target;
  logic               first_bad;
  logic               second_bad;
  logic               third_bad;
  logic [INDEX_W-1:0] next_index;

  // window of the next three entries, padded past the table end
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i < ENTRIES) begin : g_entry
      assign slot_key[i] = entry_key[i];
      assign slot_valid[i] = entry_valid[i];
      assign slot_run[i] = entry_run[i];
    end else begin : g_pad
      assign slot_key[i] = '0;
      assign slot_valid[i] = 1'b0;
      assign slot_run[i] = 1'b0;
    end

    if (i + 1 < ENTRIES) begin : g_next
      assign next_run[i] = entry_run[i+1];
    end else begin : g_next_pad
      assign next_run[i] = 1'b0;
    end
  end

  // bad columns in front of the target logical column
  assign target = pending ? {1'b0, col} : {1'b0, col} + 12'd1;
  assign first_bad = skip && slot_valid[index] && slot_key[index] == target;
  assign second_bad = first_bad && slot_run[index];
  assign third_bad = second_bad && next_run[index];

  always_comb begin
    next_index = index;
    if (first_bad) next_index = index + INDEX_W'(1);
    if (second_bad) next_index = index + INDEX_W'(2);
    if (third_bad) next_index = index + INDEX_W'(3);
  end

  // after three bad columns the one behind them is checked in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col <= '0;
      index <= '0;
      pending <= 1'b0;
    end else if (load) begin
      col <= load_col;
      index <= load_index;
      pending <= load_pending;
    end else if (advance || pending) begin
      col <= target[10:0];
      index <= next_index;
      pending <= third_bad;
    end
  end

  assign logical_col = col;
  assign physical_col = {1'b0, col} + 12'(index);
  assign ready = !pending;

endmodule
