// Column pointers

module col_pointer #(
  parameter int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [ENTRIES-1:0][11:0] entry_key,
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0]       entry_run,

  // command buffer head
  input  logic [10:0]              head_col,
  input  logic [ENTRIES-1:0]       head_hits,
  output logic [11:0]              head_physical,

  // fill side page-buffer requests
  input  logic                     start,
  input  logic                     walker_load,
  input  logic                     fill_first,
  input  logic                     fill_advance,
  output logic [11:0]              fill_physical,
  output logic                     fill_ready,

  // drain side
  input  logic                     drain_load,
  input  logic                     drain_skip,
  input  logic                     drain_advance,
  output logic [11:0]              drain_physical,
  output logic                     drain_ready,
  output logic [10:0]              drain_col
);

  logic [INDEX_W-1:0] head_index;
  logic [10:0]        start_col;
  logic [INDEX_W-1:0] start_index;
  logic [10:0]        fill_load_col;
  logic               start_load;
  logic               start_clk;

  // first physical column of the head command
  prefix_length #(
    .WIDTH (ENTRIES)
  ) u_head_index (
    .bits   (head_hits),
    .length (head_index)
  );

  assign head_physical = {1'b0, head_col} + 12'(head_index);

  // keep the start for the drain walker
  assign start_load = start || !rst_n;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_col <= '0;
      start_index <= '0;
    end else begin
      start_col <= head_col;
      start_index <= head_index;
    end
  end

  // a first column sent at the start leaves the walker one column on
  assign fill_load_col = head_col + 11'(fill_first);

  // the fill side reports no logical column
  /* verilator lint_off PINCONNECTEMPTY */
  col_walker #(
    .ENTRIES (ENTRIES)
  ) u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .entry_key    (entry_key),
    .entry_valid  (entry_valid),
    .entry_run    (entry_run),
    .load         (walker_load),
    .load_col     (fill_load_col),
    .load_index   (head_index),
    .load_pending (fill_first),
    .skip         (1'b1),
    .advance      (fill_advance),
    .logical_col  (),
    .physical_col (fill_physical),
    .ready        (fill_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  col_walker #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .entry_key    (entry_key),
    .entry_valid  (entry_valid),
    .entry_run    (entry_run),
    .load         (drain_load),
    .load_col     (start_col),
    .load_index   (start_index),
    .load_pending (1'b0),
    .skip         (drain_skip),
    .advance      (drain_advance),
    .logical_col  (drain_col),
    .physical_col (drain_physical),
    .ready        (drain_ready)
  );

endmodule
