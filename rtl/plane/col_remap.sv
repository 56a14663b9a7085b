// Bad-column table

module col_remap #(
  parameter int ENTRIES = 64,
  localparam int INDEX_W = $clog2(ENTRIES + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // register access
  input  logic                     write_entry,
  input  logic                     write_count,
  input  logic [INDEX_W-1:0]       write_index,
  input  logic [11:0]              write_column,
  input  logic [INDEX_W-1:0]       write_length,
  input  logic [INDEX_W-1:0]       read_index,
  output logic [11:0]              read_column,
  output logic [INDEX_W-1:0]       read_count,

  // start compare on the arriving command
  input  logic [10:0]              compare_col,
  output logic [ENTRIES-1:0]       compare_hits,

  // table view for the walkers
  output logic [ENTRIES-1:0][11:0] entry_key,
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_run
);

  localparam int SLOTS = 2 ** INDEX_W;

  logic [11:0] write_key;
  logic [11:0] slot_key [SLOTS];
  logic        valid_load;
  logic        valid_clk;

  // keep REMAP[i] - i, the logical column that the bad column sits in front of
  assign write_key = write_column - 12'(write_index);

  // one clock gate for each entry's key
  for (genvar i = 0; i < ENTRIES; i++) begin : g_key
    logic key_load;
    logic key_clk;

    assign key_load = write_entry && write_index == INDEX_W'(i);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (key_load),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_key[i] <= write_key;
    end
  end

  // valid entries form a prefix, cleared by the reset through their gate
  assign valid_load = write_count || !rst_n;

  clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= INDEX_W'(i) < write_length;
      end
    end
  end

  prefix_length #(
    .WIDTH (ENTRIES)
  ) u_count (
    .bits   (entry_valid),
    .length (read_count)
  );

  // read back, slots past the table read as zero
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i < ENTRIES) begin : g_entry
      assign slot_key[i] = entry_key[i];
    end else begin : g_pad
      assign slot_key[i] = '0;
    end
  end

  assign read_column = slot_key[read_index] + 12'(read_index);

  // the next entry is the next physical column, equal keys mean adjacent bad columns
  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entry_run[i] = entry_valid[i+1] && entry_key[i+1] == entry_key[i];
    end
    entry_run[ENTRIES-1] = 1'b0;
  end

  // entries at or below the command's first column
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_hits[i] = entry_valid[i] && entry_key[i] <= {1'b0, compare_col};
    end
  end

endmodule
