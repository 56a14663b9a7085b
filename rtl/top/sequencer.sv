// Command sequencer and in-flight table

module sequencer
  import nif_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // queue head
  input  logic                    head_valid,
  input  logic [2:0]              head_op,
  input  logic [1:0]              head_plane,
  input  logic [PAGE_W-1:0]       head_page,
  input  logic [COL_W-1:0]        head_first,
  input  logic [COUNT_W-1:0]      head_count,
  input  logic [COL_W-1:0]        head_last,
  output logic                    head_pop,

  // issue permission
  input  logic [3:0]              plane_ready,
  input  logic                    power_on,
  input  logic                    in_list_full,
  input  logic                    out_list_full,

  // crossbar order lists
  output logic                    in_push,
  output logic                    out_push,
  output logic [1:0]              push_plane,
  output logic [COUNT_W-1:0]      push_count,

  // command links, one register set for each side
  output logic [3:0]              cmd_valid,
  input  logic [3:0]              cmd_ready,
  output logic [1:0][2:0]         cmd_op,
  output logic [1:0][TAG_W-1:0]   cmd_tag,
  output logic [1:0][PAGE_W-1:0]  cmd_page,
  output logic [1:0][COL_W-1:0]   cmd_col,
  output logic [1:0][COUNT_W-1:0] cmd_count,

  // pointer bundles from the clamps
  input  logic [3:0]              ptr_drain_active,
  input  logic [3:0][TAG_W-1:0]   ptr_drain_tag,
  input  logic [3:0][COL_W-1:0]   ptr_drain_col,
  input  logic [3:0]              ptr_array_busy,
  input  logic [3:0][TAG_W-1:0]   ptr_array_tag,
  input  logic [3:0]              ptr_done_valid,
  input  logic [3:0][TAG_W-1:0]   ptr_done_tag,

  // status
  output logic                    inflight_empty,
  output logic [3:0]              inflight_count,
  output logic                    hold_hazard,
  output logic                    hold_ready,
  output logic                    issue_pulse
);

  // registered pointer bundles
  logic [3:0]              drain_active_q;
  logic [3:0][TAG_W-1:0]   drain_tag_q;
  logic [3:0][COL_W-1:0]   drain_col_q;
  logic [3:0]              array_busy_q;
  logic [3:0][TAG_W-1:0]   array_tag_q;
  logic [3:0]              done_valid_q;
  logic [3:0][TAG_W-1:0]   done_tag_q;

  // in-flight table
  logic [7:0]              entry_valid_q;
  logic [7:0]              entry_array_q;
  logic [7:0]              entry_data_in_q;
  logic [7:0][1:0]         entry_plane_q;
  logic [7:0][PAGE_W-1:0]  entry_page_q;
  logic [7:0][COL_W-1:0]   entry_first_q;
  logic [7:0][COL_W-1:0]   entry_last_q;
  logic [7:0]              blocked_q;
  logic [7:0]              blocked_next;
  logic [3:0][7:0]         done_hit;
  logic [3:0][7:0]         busy_hit;
  logic [7:0]              retire;
  logic [7:0]              free;
  logic                    free_any;
  logic [TAG_W-1:0]        free_tag;

  // issue decision
  logic                    hazard;
  logic                    plane_ok;
  logic [1:0]              side_busy;
  logic                    side;
  logic                    head_array;
  logic                    head_data_in;
  logic                    head_data_out;
  logic                    list_ok;
  logic                    issue;
  logic                    hold_hazard_q;
  logic                    hold_ready_q;
  logic                    issue_pulse_q;
  logic [3:0]              cmd_valid_q;
  logic [1:0][2:0]         cmd_op_q;
  logic [1:0][TAG_W-1:0]   cmd_tag_q;
  logic [1:0][PAGE_W-1:0]  cmd_page_q;
  logic [1:0][COL_W-1:0]   cmd_col_q;
  logic [1:0][COUNT_W-1:0] cmd_count_q;

  // register the pointer bundles before use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= '0;
      array_busy_q <= '0;
      done_valid_q <= '0;
    end else begin
      drain_active_q <= ptr_drain_active;
      array_busy_q <= ptr_array_busy;
      done_valid_q <= ptr_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_tag_q <= ptr_drain_tag;
    drain_col_q <= ptr_drain_col;
    array_tag_q <= ptr_array_tag;
    done_tag_q <= ptr_done_tag;
  end

  // decode the reports of each plane
  always_comb begin
    blocked_next = '0;
    for (int p = 0; p < 4; p++) begin
      done_hit[p] = '0;
      busy_hit[p] = '0;
      done_hit[p][done_tag_q[p]] = done_valid_q[p];
      busy_hit[p][array_tag_q[p]] = array_busy_q[p];
      blocked_next[drain_tag_q[p]] = blocked_next[drain_tag_q[p]] | drain_active_q[p];
      blocked_next = blocked_next | busy_hit[p];
    end
  end

  // Never hand out a tag that a plane still shows as draining or array
  // busy. A report with a reused tag would otherwise retire the new
  // command or feed its hazard check with the old pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_q <= '0;
    end else begin
      blocked_q <= blocked_next;
    end
  end

  // retire transfers on done, array commands on array busy
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (entry_array_q[e]) begin
        retire[e] = entry_valid_q[e] & busy_hit[entry_plane_q[e]][e];
      end else begin
        retire[e] = entry_valid_q[e] & done_hit[entry_plane_q[e]][e];
      end
    end
  end

  // pick the lowest free tag
  assign free = ~entry_valid_q & ~blocked_q;
  assign free_any = |free;

  always_comb begin
    free_tag = '0;
    for (int e = 7; e >= 0; e--) begin
      if (free[e]) free_tag = TAG_W'(e);
    end
  end

  hazard_check u_hazard_check (
    .head_valid(head_valid),
    .head_op(head_op),
    .head_plane(head_plane),
    .head_page(head_page),
    .head_first(head_first),
    .head_last(head_last),
    .entry_valid(entry_valid_q),
    .entry_array(entry_array_q),
    .entry_data_in(entry_data_in_q),
    .entry_plane(entry_plane_q),
    .entry_page(entry_page_q),
    .entry_first(entry_first_q),
    .entry_last(entry_last_q),
    .drain_active(drain_active_q),
    .drain_tag(drain_tag_q),
    .drain_col(drain_col_q),
    .hazard(hazard)
  );

  // decide the issue of the head
  assign head_array = (head_op == OP_READ_PAGE[2:0]) | (head_op == OP_PROGRAM[2:0]) | (head_op == OP_ERASE[2:0]);
  assign head_data_in = (head_op == OP_DATA_IN[2:0]);
  assign head_data_out = (head_op == OP_DATA_OUT[2:0]);
  assign plane_ok = plane_ready[head_plane] & power_on;
  // Issue only into an empty command register. The plane's ready then
  // stays out of the issue path, which starts at the far end of the strip,
  // at the cost of one idle cycle between two commands to one side.
  assign side_busy[0] = cmd_valid_q[0] | cmd_valid_q[1];
  assign side_busy[1] = cmd_valid_q[2] | cmd_valid_q[3];
  assign side = head_plane[1];
  assign list_ok = ~(head_data_in & in_list_full) & ~(head_data_out & out_list_full);
  assign issue = head_valid & plane_ok & free_any & ~side_busy[side] & ~hazard & list_ok;
  assign head_pop = issue;

  // write the issued command into the in-flight table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (issue && (free_tag == TAG_W'(e))) begin
          entry_valid_q[e] <= 1'b1;
        end else if (retire[e]) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (issue && (free_tag == TAG_W'(e))) begin
        entry_array_q[e] <= head_array;
        entry_data_in_q[e] <= head_data_in;
        entry_plane_q[e] <= head_plane;
        entry_page_q[e] <= head_page;
        entry_first_q[e] <= head_first;
        entry_last_q[e] <= head_last;
      end
    end
  end

  // load the command register of the head's side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (issue && (head_plane[1] == p[1])) begin
          cmd_valid_q[p] <= (head_plane[0] == p[0]);
        end else begin
          cmd_valid_q[p] <= cmd_valid_q[p] & ~cmd_ready[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (issue && (side == s[0])) begin
        cmd_op_q[s] <= head_op;
        cmd_tag_q[s] <= free_tag;
        cmd_page_q[s] <= head_page;
        cmd_col_q[s] <= head_first;
        cmd_count_q[s] <= head_count;
      end
    end
  end

  // status for the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_hazard_q <= 1'b0;
      hold_ready_q <= 1'b0;
      issue_pulse_q <= 1'b0;
    end else begin
      hold_hazard_q <= head_valid & hazard;
      hold_ready_q <= head_valid & ~plane_ok;
      issue_pulse_q <= issue;
    end
  end

  always_comb begin
    inflight_count = '0;
    for (int e = 0; e < 8; e++) begin
      inflight_count = inflight_count + {3'b000, entry_valid_q[e]};
    end
  end

  assign inflight_empty = ~|entry_valid_q;
  assign hold_hazard = hold_hazard_q;
  assign hold_ready = hold_ready_q;
  assign issue_pulse = issue_pulse_q;
  assign in_push = issue & head_data_in;
  assign out_push = issue & head_data_out;
  assign push_plane = head_plane;
  assign push_count = head_count;
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_tag = cmd_tag_q;
  assign cmd_page = cmd_page_q;
  assign cmd_col = cmd_col_q;
  assign cmd_count = cmd_count_q;

endmodule
