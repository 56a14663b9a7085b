// Hazard check of the queue head

module hazard_check
  import nif_pkg::*;
(
  input  logic                         head_valid,
  input  logic [2:0]                   head_op,
  input  logic [1:0]                   head_plane,
  input  logic [PAGE_W-1:0]            head_page,
  input  logic [COL_W-1:0]             head_first,
  input  logic [COL_W-1:0]             head_last,
  input  logic [7:0]                   entry_valid,
  input  logic [7:0]                   entry_array,
  input  logic [7:0]                   entry_data_in,
  input  logic [7:0][1:0]              entry_plane,
  input  logic [7:0][PAGE_W-1:0]       entry_page,
  input  logic [7:0][COL_W-1:0]        entry_first,
  input  logic [7:0][COL_W-1:0]        entry_last,
  input  logic [3:0]                   drain_active,
  input  logic [3:0][TAG_W-1:0]        drain_tag,
  input  logic [3:0][COL_W-1:0]        drain_col,
  output logic                         hazard
);

  logic                head_reads;
  logic                live_active;
  logic [TAG_W-1:0]    live_tag;
  logic [COL_W-1:0]    live_col;
  logic [7:0]          same_plane;
  logic [7:0]          same_page;
  logic [7:0]          live;
  logic [7:0]          start_below_head;
  logic [7:0]          start_below_entry;
  logic [7:0]          head_below_entry;
  logic [7:0]          overlap;
  logic [7:0]          hold;

  assign head_reads = (head_op == OP_DATA_OUT[2:0]) | (head_op == OP_VERIFY[2:0]);

  // drain pointer of the head's plane
  assign live_active = drain_active[head_plane];
  assign live_tag = drain_tag[head_plane];
  assign live_col = drain_col[head_plane];

  // compare every in-flight entry with the head
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      same_plane[e] = entry_valid[e] & (entry_plane[e] == head_plane);
      same_page[e] = same_plane[e] & (entry_page[e] == head_page);
      live[e] = live_active & (live_tag == TAG_W'(e));
      head_below_entry[e] = (head_first <= entry_last[e]);
      if (live[e]) begin
        start_below_head[e] = (live_col <= head_last);
        start_below_entry[e] = (live_col <= entry_last[e]);
      end else begin
        start_below_head[e] = (entry_first[e] <= head_last);
        start_below_entry[e] = 1'b1;
      end
      overlap[e] = start_below_head[e] & start_below_entry[e] & head_below_entry[e];
      // A plane's page buffer holds one page and pb_tx carries no page, so a
      // read behind an undrained data in is held whatever page it names.
      hold[e] = (same_page[e] & entry_array[e]) | (same_plane[e] & head_reads & entry_data_in[e] & overlap[e]);
    end
  end

  assign hazard = head_valid & (|hold);

endmodule
