// Plane partition

module nif_plane
  import nif_pkg::*;
#(
  parameter int REMAP_ENTRIES = 54
) (
  // clock, reset and test
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,

  // commands
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [2:0]          cmd_op,
  input  logic [TAG_W-1:0]    cmd_tag,
  input  logic [PAGE_W-1:0]   cmd_page,
  input  logic [COL_W-1:0]    cmd_col,
  input  logic [COUNT_W-1:0]  cmd_count,

  // program data
  input  logic                xw_valid,
  output logic                xw_ready,
  input  logic [WORD_W-1:0]   xw_data,

  // read data
  output logic                xr_valid,
  input  logic                xr_ready,
  output logic [WORD_W-1:0]   xr_data,

  // pointers and status
  output logic                ptr_drain_active,
  output logic [TAG_W-1:0]    ptr_drain_tag,
  output logic [COL_W-1:0]    ptr_drain_col,
  output logic                ptr_array_busy,
  output logic [TAG_W-1:0]    ptr_array_tag,
  output logic                ptr_done_valid,
  output logic [TAG_W-1:0]    ptr_done_tag,
  output logic                sts_idle,

  // register bus
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [9:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  input  logic [1:0]          reg_tag,
  output logic                reg_rvalid,
  output logic                reg_rerr,
  output logic [1:0]          reg_rtag,
  output logic [31:0]         reg_rdata,

  // page buffer
  output logic                pb_tx_valid,
  input  logic                pb_tx_ready,
  output logic [1:0]          pb_tx_kind,
  output logic [PCOL_W-1:0]   pb_tx_col,
  output logic [WORD_W-1:0]   pb_tx_data,
  input  logic                pb_rx_valid,
  output logic                pb_rx_ready,
  input  logic                pb_rx_kind,
  input  logic [WORD_W-1:0]   pb_rx_data,

  // array controller
  output logic                ac_valid,
  input  logic                ac_ready,
  output logic [1:0]          ac_op,
  output logic [PAGE_W-1:0]   ac_page,
  input  logic                ac_busy
);

  localparam int INDEX_W = $clog2(REMAP_ENTRIES + 1);
  localparam int COMMAND_W = REMAP_ENTRIES + 3 + TAG_W + PAGE_W + COL_W + COUNT_W;

  // command buffer head
  logic                          head_valid;
  logic                          head_pop;
  logic [REMAP_ENTRIES-1:0]      head_hits;
  logic [2:0]                    head_op;
  logic [TAG_W-1:0]              head_tag;
  logic [PAGE_W-1:0]             head_page;
  logic [COL_W-1:0]              head_col;
  logic [COUNT_W-1:0]            head_count;
  logic [PCOL_W-1:0]             head_physical;
  logic [REMAP_ENTRIES-1:0]      cmd_hits;

  // program data and answer buffer heads
  logic                          data_valid;
  logic                          data_ready;
  logic [WORD_W-1:0]             data_word;
  logic                          answer_valid;
  logic                          answer_kind;
  logic [WORD_W-1:0]             answer_word;

  // bad-column table
  logic [REMAP_ENTRIES-1:0][11:0] entry_key;
  logic [REMAP_ENTRIES-1:0]      entry_valid;
  logic [REMAP_ENTRIES-1:0]      entry_run;
  logic                          table_write_entry;
  logic                          table_write_count;
  logic [INDEX_W-1:0]            table_index;
  logic [11:0]                   table_column;
  logic [INDEX_W-1:0]            table_length;
  logic [11:0]                   table_read_column;
  logic [INDEX_W-1:0]            table_count;
  logic                          plane_idle;
  logic                          array_busy;

  // pointers
  logic                          start;
  logic                          walker_load;
  logic                          fill_first;
  logic                          fill_advance;
  logic [PCOL_W-1:0]             fill_physical;
  logic                          fill_ready;
  logic                          drain_load;
  logic                          drain_skip;
  logic                          drain_advance;
  logic [PCOL_W-1:0]             drain_physical;
  logic                          drain_ready;
  logic [COL_W-1:0]              drain_col;

  // cache
  logic                          cache_space;
  logic                          cache_reserve;
  logic                          cache_fill;
  logic [WORD_W-1:0]             cache_fill_word;
  logic                          cache_drain_start;
  logic [COUNT_W-1:0]            cache_drain_count;
  logic                          cache_drain_valid;
  logic [WORD_W-1:0]             cache_drain_word;
  logic                          cache_drain_take;

  // fail counter
  logic                          verify_start;
  logic                          verify_word;
  logic                          verify_last;
  logic                          verify_busy;
  logic                          verify_done;
  logic [19:0]                   fail_count;
  logic [15:0]                   fail_page;
  logic                          fail_ran;
  logic [19:0]                   fail_limit;
  logic                          verify_fail;
  logic [1:0]                    verify_ends;
  logic                          filling;
  logic                          draining;

  // scan chains are stitched after synthesis, which rewires these ports
  assign scan_out = '0;

  // compare the arriving first column with the table, so the start needs only the count
  col_remap #(
    .ENTRIES (REMAP_ENTRIES)
  ) u_remap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_entry  (table_write_entry),
    .write_count  (table_write_count),
    .write_index  (table_index),
    .write_column (table_column),
    .write_length (table_length),
    .read_index   (table_index),
    .read_column  (table_read_column),
    .read_count   (table_count),
    .compare_col  (cmd_col),
    .compare_hits (cmd_hits),
    .entry_key    (entry_key),
    .entry_valid  (entry_valid),
    .entry_run    (entry_run)
  );

  // link receive buffers
  link_buffer #(
    .WIDTH (COMMAND_W)
  ) u_cmd_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_hits, cmd_op, cmd_tag, cmd_page, cmd_col, cmd_count}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_hits, head_op, head_tag, head_page, head_col, head_count})
  );

  link_buffer #(
    .WIDTH (WORD_W)
  ) u_xw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (xw_valid),
    .in_ready  (xw_ready),
    .in_data   (xw_data),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_data  (data_word)
  );

  // answers always have a place, reserved in the cache or in the fail counter
  link_buffer #(
    .WIDTH (WORD_W + 1)
  ) u_rx_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pb_rx_valid),
    .in_ready  (pb_rx_ready),
    .in_data   ({pb_rx_kind, pb_rx_data}),
    .out_valid (answer_valid),
    .out_ready (1'b1),
    .out_data  ({answer_kind, answer_word})
  );

  col_pointer #(
    .ENTRIES (REMAP_ENTRIES)
  ) u_pointer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_key      (entry_key),
    .entry_valid    (entry_valid),
    .entry_run      (entry_run),
    .head_col       (head_col),
    .head_hits      (head_hits),
    .head_physical  (head_physical),
    .start          (start),
    .walker_load    (walker_load),
    .fill_first     (fill_first),
    .fill_advance   (fill_advance),
    .fill_physical  (fill_physical),
    .fill_ready     (fill_ready),
    .drain_load     (drain_load),
    .drain_skip     (drain_skip),
    .drain_advance  (drain_advance),
    .drain_physical (drain_physical),
    .drain_ready    (drain_ready),
    .drain_col      (drain_col)
  );

  col_cache u_cache (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_space  (cache_space),
    .reserve     (cache_reserve),
    .fill_valid  (cache_fill),
    .fill_data   (cache_fill_word),
    .drain_start (cache_drain_start),
    .drain_count (cache_drain_count),
    .drain_valid (cache_drain_valid),
    .drain_data  (cache_drain_word),
    .drain_take  (cache_drain_take)
  );

  plane_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_op           (head_op),
    .head_tag          (head_tag),
    .head_page         (head_page),
    .head_count        (head_count),
    .head_physical     (head_physical),
    .data_valid        (data_valid),
    .data_ready        (data_ready),
    .data_word         (data_word),
    .answer_valid      (answer_valid),
    .answer_kind       (answer_kind),
    .answer_word       (answer_word),
    .start             (start),
    .walker_load       (walker_load),
    .fill_first        (fill_first),
    .fill_advance      (fill_advance),
    .fill_physical     (fill_physical),
    .fill_ready        (fill_ready),
    .drain_load        (drain_load),
    .drain_skip        (drain_skip),
    .drain_advance     (drain_advance),
    .drain_physical    (drain_physical),
    .drain_ready       (drain_ready),
    .drain_col         (drain_col),
    .cache_space       (cache_space),
    .cache_reserve     (cache_reserve),
    .cache_fill        (cache_fill),
    .cache_fill_word   (cache_fill_word),
    .cache_drain_start (cache_drain_start),
    .cache_drain_count (cache_drain_count),
    .cache_drain_valid (cache_drain_valid),
    .cache_drain_word  (cache_drain_word),
    .cache_drain_take  (cache_drain_take),
    .verify_start      (verify_start),
    .verify_word       (verify_word),
    .verify_last       (verify_last),
    .verify_busy       (verify_busy),
    .verify_done       (verify_done),
    .pb_tx_valid       (pb_tx_valid),
    .pb_tx_ready       (pb_tx_ready),
    .pb_tx_kind        (pb_tx_kind),
    .pb_tx_col         (pb_tx_col),
    .pb_tx_data        (pb_tx_data),
    .xr_valid          (xr_valid),
    .xr_ready          (xr_ready),
    .xr_data           (xr_data),
    .ac_valid          (ac_valid),
    .ac_ready          (ac_ready),
    .ac_op             (ac_op),
    .ac_page           (ac_page),
    .ac_busy           (ac_busy),
    .ptr_drain_active  (ptr_drain_active),
    .ptr_drain_tag     (ptr_drain_tag),
    .ptr_drain_col     (ptr_drain_col),
    .ptr_array_busy    (ptr_array_busy),
    .array_busy        (array_busy),
    .ptr_array_tag     (ptr_array_tag),
    .ptr_done_valid    (ptr_done_valid),
    .ptr_done_tag      (ptr_done_tag),
    .sts_idle          (sts_idle),
    .plane_idle        (plane_idle),
    .filling           (filling),
    .draining          (draining)
  );

  fail_counter u_fail (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (verify_start),
    .start_page (head_page),
    .word_valid (verify_word),
    .word       (answer_word),
    .word_last  (verify_last),
    .busy       (verify_busy),
    .done       (verify_done),
    .fail_count (fail_count),
    .fail_page   (fail_page),
    .fail_ran    (fail_ran),
    .fail_limit  (fail_limit),
    .verify_fail (verify_fail),
    .verify_ends (verify_ends)
  );

  // refuse table writes while a command is on the link, because its compare ran on the old table
  plane_regs #(
    .ENTRIES (REMAP_ENTRIES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_tag           (reg_tag),
    .reg_rvalid        (reg_rvalid),
    .reg_rerr          (reg_rerr),
    .reg_rtag          (reg_rtag),
    .answer_rdata      (reg_rdata),
    .table_write_entry (table_write_entry),
    .table_write_count (table_write_count),
    .table_index       (table_index),
    .table_column      (table_column),
    .table_length      (table_length),
    .table_read_column (table_read_column),
    .table_count       (table_count),
    .table_idle        (plane_idle && !cmd_valid),
    .fail_count        (fail_count),
    .fail_page         (fail_page),
    .fail_ran          (fail_ran),
    .verify_fail       (verify_fail),
    .verify_ends       (verify_ends),
    .fail_limit        (fail_limit),
    .sts_idle          (sts_idle),
    .filling           (filling),
    .draining          (draining),
    .array_busy        (array_busy)
  );

endmodule
