// Reference model of the interface

module ref_model;

  import nif_bench_pkg::*;

  // page buffers and arrays as software sees them, in command order
  logic [63:0] pbuf [PLANES][PHYS_COLS];
  logic [63:0] cells [PLANES][int];
  byte page_state [PLANES][int];

  localparam byte PAGE_ERASED = 1;
  localparam byte PAGE_PROGRAMMED = 2;
  localparam int FAIL_COUNT_MAX = 2 ** 20 - 1;

  // bad-column tables and the column map they give
  logic [11:0] remap_table [PLANES][MAX_REMAP];
  int remap_count [PLANES];
  logic [11:0] phys_of [PLANES][PAGE_COLS];
  bit table_valid [PLANES];

  // what the ports must carry, oldest first
  pb_req_t pb_write_q [PLANES][$];
  pb_req_t pb_read_q [PLANES][$];
  ac_req_t ac_q [PLANES][$];
  logic [63:0] dqo_q [$];
  logic [63:0] dqi_q [$];

  // Words that an ordering case expects on dqo, by their place in the stream,
  // and the command that left each in the page buffer
  logic [63:0] case_word [longint];
  int case_source [longint];

  // register state
  int fail_count [PLANES];
  int fail_page [PLANES];
  bit fail_valid [PLANES];
  int fail_limit [PLANES];
  bit verify_fail [PLANES];
  logic [1:0] verify_ends [PLANES];
  logic [2:0] ca_error;

  // CA_ERROR bit 2 is set by holds at the queue head, whose cycles the bench
  // cannot always place. While the bit is expected clear and a hold may have
  // happened, compares leave it out.
  bit hold_open;
  int issue_count;
  bit nop_sent;
  int serial;

  // beats expected and seen since the start
  longint expected_dqi, expected_dqo, seen_dqi, seen_dqo;
  longint expected_pb [PLANES];
  longint seen_pb [PLANES];
  longint expected_ac [PLANES];
  longint seen_ac [PLANES];

  function automatic int cell_key(int page, int col);
    return (page << 12) | col;
  endfunction

  function automatic logic [63:0] array_word(int plane, int page, int col);
    if (!page_state[plane].exists(page)) return cell_start_word(plane, page, col);
    if (page_state[plane][page] == PAGE_ERASED) return '1;
    return cells[plane][cell_key(page, col)];
  endfunction

  function automatic void reset_all();
    for (int p = 0; p < PLANES; p++) begin
      for (int c = 0; c < PHYS_COLS; c++) pbuf[p][c] = buffer_start_word(p, c);
      cells[p].delete();
      page_state[p].delete();
      expected_pb[p] = 0;
      seen_pb[p] = 0;
      expected_ac[p] = 0;
      seen_ac[p] = 0;
      plane_reset(p);
    end
    expected_dqi = 0;
    expected_dqo = 0;
    seen_dqi = 0;
    seen_dqo = 0;
    serial = 0;
    core_reset();
  endfunction

  // what a core reset clears; page buffers and arrays keep their contents
  function automatic void core_reset();
    expected_dqo -= dqo_q.size();
    expected_dqi -= dqi_q.size();
    for (int p = 0; p < PLANES; p++) begin
      expected_pb[p] -= pb_write_q[p].size() + pb_read_q[p].size();
      expected_ac[p] -= ac_q[p].size();
      pb_write_q[p].delete();
      pb_read_q[p].delete();
      ac_q[p].delete();
    end
    dqo_q.delete();
    dqi_q.delete();
    case_word.delete();
    case_source.delete();
    ca_error = 0;
    hold_open = 0;
    issue_count = 0;
    nop_sent = 0;
  endfunction

  // what a plane reset clears
  function automatic void plane_reset(int plane);
    clear_table(plane);
    fail_count[plane] = 0;
    fail_page[plane] = 0;
    fail_valid[plane] = 0;
    fail_limit[plane] = FAIL_COUNT_MAX;
    verify_fail[plane] = 0;
    verify_ends[plane] = 0;
  endfunction

  // FAIL_LIMIT keeps bits [19:0] of a write
  function automatic void set_fail_limit(int plane, logic [31:0] value);
    fail_limit[plane] = int'(value[19:0]);
  endfunction

  // VERIFY_FAIL of the last verify, judged against the limit it met
  function automatic void judge_verify(int plane, int limit);
    verify_fail[plane] = fail_count[plane] > limit;
  endfunction

  // fail bits that a verify of the page buffer would count, before it is sent
  function automatic int verify_bits(int plane, int col, int count);
    int total;
    total = 0;
    for (int i = 0; i <= count; i++) total += $countones(~pbuf[plane][phys_of[plane][col + i]]);
    return total;
  endfunction

  // PLANE_STATUS bits [6:4], VERIFY_FAIL and VERIFY_ENDS
  function automatic logic [31:0] status_bits(int plane);
    return {25'd0, verify_fail[plane], verify_ends[plane], 4'd0};
  endfunction

  // CA_ERROR bits that a compare can rely on
  function automatic logic [31:0] ca_error_mask();
    return (hold_open && !ca_error[2]) ? 32'h3 : 32'h7;
  endfunction

  // a command may have waited at the head for a ready bit
  function automatic void hold_possible();
    hold_open = 1;
  endfunction

  // a hold seen in QUEUE_STATUS bit 17 has set bit 2
  function automatic void hold_seen();
    ca_error[2] = 1;
    hold_open = 0;
  endfunction

  // bit 2 cleared by a write of 1 while no command can wait for a ready bit
  function automatic void clear_held();
    ca_error[2] = 0;
    hold_open = 0;
  endfunction

  function automatic void clear_table(int plane);
    for (int i = 0; i < MAX_REMAP; i++) remap_table[plane][i] = 0;
    remap_count[plane] = 0;
    void'(build_map(plane));
  endfunction

  function automatic void set_entry(int plane, int index, logic [11:0] column);
    remap_table[plane][index] = column;
  endfunction

  function automatic bit set_count(int plane, int count);
    remap_count[plane] = count;
    return build_map(plane);
  endfunction

  // map logical column L to the L-th good physical column
  function automatic bit build_map(int plane);
    int logical;
    int next_bad;
    logical = 0;
    next_bad = 0;
    table_valid[plane] = 1;
    for (int i = 1; i < remap_count[plane]; i++)
      if (remap_table[plane][i] <= remap_table[plane][i-1]) table_valid[plane] = 0;
    if (remap_count[plane] > 0 && remap_table[plane][remap_count[plane]-1] >= PHYS_COLS) table_valid[plane] = 0;
    for (int c = 0; c < PHYS_COLS && logical < PAGE_COLS; c++) begin
      if (next_bad < remap_count[plane] && remap_table[plane][next_bad] == c) next_bad++;
      else begin
        phys_of[plane][logical] = 12'(c);
        logical++;
      end
    end
    if (logical < PAGE_COLS) table_valid[plane] = 0;
    return table_valid[plane];
  endfunction

  // physical column by the parallel count, to cross-check the walk
  function automatic int phys_by_count(int plane, int logical);
    int k;
    k = 0;
    for (int i = 0; i < remap_count[plane]; i++)
      if (int'(remap_table[plane][i]) - i <= logical) k++;
    return logical + k;
  endfunction

  function automatic int words_of(int op);
    if (op == OP_NOP || op > OP_VERIFY) return 1;
    if (op <= OP_ERASE) return 2;
    return 4;
  endfunction

  // take one command in CA order; returns 0 when the block must drop it
  function automatic bit submit(int op, int plane, int page, int col, int count, int fill);
    int total;
    logic [63:0] word;
    int phys;
    if (op == OP_NOP) begin
      nop_sent = 1;
      return 1;
    end
    if (op > OP_VERIFY) begin
      ca_error[0] = 1;
      return 0;
    end
    if (op >= OP_DATA_IN && col + count > PAGE_COLS - 1) begin
      ca_error[1] = 1;
      return 0;
    end
    issue_count++;
    case (op)
      OP_READ_PAGE: for (int c = 0; c < PHYS_COLS; c++) pbuf[plane][c] = array_word(plane, page, c);
      OP_PROGRAM: begin
        for (int c = 0; c < PHYS_COLS; c++) cells[plane][cell_key(page, c)] = pbuf[plane][c];
        page_state[plane][page] = PAGE_PROGRAMMED;
      end
      OP_ERASE: for (int p = page & ~63; p < (page & ~63) + 64; p++) page_state[plane][p] = PAGE_ERASED;
      default: ;
    endcase
    if (op <= OP_ERASE) begin
      ac_q[plane].push_back('{op: 2'(op), page: 16'(page)});
      expected_ac[plane]++;
      return 1;
    end
    serial++;
    total = 0;
    for (int i = 0; i <= count; i++) begin
      phys = phys_of[plane][col + i];
      case (op)
        OP_DATA_IN: begin
          word = program_word(serial, i, fill);
          pbuf[plane][phys] = word;
          pb_write_q[plane].push_back('{kind: KIND_WRITE, col: 12'(phys), data: word});
          dqi_q.push_back(word);
          expected_dqi++;
        end
        OP_DATA_OUT: begin
          pb_read_q[plane].push_back('{kind: KIND_READ, col: 12'(phys), data: 64'd0});
          dqo_q.push_back(pbuf[plane][phys]);
          expected_dqo++;
        end
        default: begin
          pb_read_q[plane].push_back('{kind: KIND_VERIFY, col: 12'(phys), data: 64'd0});
          total += $countones(~pbuf[plane][phys]);
        end
      endcase
      expected_pb[plane]++;
    end
    if (op == OP_VERIFY) begin
      if (!fail_valid[plane] || fail_page[plane] != page) fail_count[plane] = 0;
      fail_count[plane] += total;
      if (fail_count[plane] > FAIL_COUNT_MAX) fail_count[plane] = FAIL_COUNT_MAX;
      fail_page[plane] = page;
      fail_valid[plane] = 1;
      judge_verify(plane, fail_limit[plane]);
      verify_ends[plane]++;
    end
    return 1;
  endfunction

  // checks of one beat; an empty string is a match
  function automatic string check_pb(int plane, logic [1:0] kind, logic [11:0] col, logic [63:0] data);
    pb_req_t want;
    if (kind == KIND_WRITE) begin
      if (pb_write_q[plane].size() == 0)
        return $sformatf("pb%0d: write to column %0d not expected", plane, col);
      want = pb_write_q[plane].pop_front();
      seen_pb[plane]++;
      if (col !== want.col || data !== want.data)
        return $sformatf("pb%0d: write column %0d data %h, expected column %0d data %h", plane, col, data,
                         want.col, want.data);
      return "";
    end
    if (pb_read_q[plane].size() == 0)
      return $sformatf("pb%0d: request kind %0d column %0d not expected", plane, kind, col);
    want = pb_read_q[plane].pop_front();
    seen_pb[plane]++;
    if (kind !== want.kind || col !== want.col)
      return $sformatf("pb%0d: request kind %0d column %0d, expected kind %0d column %0d", plane, kind, col,
                       want.kind, want.col);
    if (data !== 64'd0) return $sformatf("pb%0d: read request column %0d carries data %h", plane, col, data);
    return "";
  endfunction

  function automatic string check_ac(int plane, logic [1:0] op, logic [15:0] page);
    ac_req_t want;
    if (ac_q[plane].size() == 0) return $sformatf("ac%0d: op %0d page %h not expected", plane, op, page);
    want = ac_q[plane].pop_front();
    seen_ac[plane]++;
    if (op !== want.op) return $sformatf("ac%0d: op %0d page %h, expected op %0d page %h", plane, op, page, want.op,
                                         want.page);
    if (op == 2'(OP_ERASE) ? page[15:6] !== want.page[15:6] : page !== want.page)
      return $sformatf("ac%0d: op %0d page %h, expected page %h", plane, op, page, want.page);
    return "";
  endfunction

  // an ordering case's own expectation of a dqo word
  function automatic void expect_case_word(longint index, logic [63:0] word, int source);
    case_word[index] = word;
    case_source[index] = source;
  endfunction

  function automatic string check_dqo(logic [63:0] data);
    logic [63:0] want;
    string text;
    if (dqo_q.size() == 0) return $sformatf("dqo: word %h not expected", data);
    want = dqo_q.pop_front();
    text = "";
    if (data !== want) text = $sformatf("dqo: word %0d is %h, expected %h", seen_dqo, data, want);
    else if (case_word.exists(seen_dqo) && data !== case_word[seen_dqo])
      text = $sformatf("dqo: word %0d is %h, command %0d of the case left %h", seen_dqo, data, case_source[seen_dqo],
                       case_word[seen_dqo]);
    case_word.delete(seen_dqo);
    case_source.delete(seen_dqo);
    seen_dqo++;
    return text;
  endfunction

  function automatic bit streams_empty();
    if (dqo_q.size() != 0 || dqi_q.size() != 0) return 0;
    for (int p = 0; p < PLANES; p++)
      if (pb_write_q[p].size() != 0 || pb_read_q[p].size() != 0 || ac_q[p].size() != 0) return 0;
    return 1;
  endfunction

  function automatic string stream_state();
    string text;
    text = $sformatf("dqi %0d dqo %0d", dqi_q.size(), dqo_q.size());
    for (int p = 0; p < PLANES; p++)
      text = {text, $sformatf(" | pb%0d w %0d r %0d ac %0d", p, pb_write_q[p].size(), pb_read_q[p].size(),
                              ac_q[p].size())};
    return text;
  endfunction

endmodule
