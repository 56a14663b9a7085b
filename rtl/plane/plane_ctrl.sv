// Plane command execution

module plane_ctrl
  import nif_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // command buffer head
  input  logic                head_valid,
  output logic                head_pop,
  input  logic [2:0]          head_op,
  input  logic [TAG_W-1:0]    head_tag,
  input  logic [PAGE_W-1:0]   head_page,
  input  logic [COUNT_W-1:0]  head_count,
  input  logic [PCOL_W-1:0]   head_physical,

  // program data buffer head
  input  logic                data_valid,
  output logic                data_ready,
  input  logic [WORD_W-1:0]   data_word,

  // page-buffer answer buffer head
  input  logic                answer_valid,
  input  logic                answer_kind,
  input  logic [WORD_W-1:0]   answer_word,

  // column pointers
  output logic                start,
  output logic                walker_load,
  output logic                fill_first,
  output logic                fill_advance,
  input  logic [PCOL_W-1:0]   fill_physical,
  input  logic                fill_ready,
  output logic                drain_load,
  output logic                drain_skip,
  output logic                drain_advance,
  input  logic [PCOL_W-1:0]   drain_physical,
  input  logic                drain_ready,
  input  logic [COL_W-1:0]    drain_col,

  // column cache
  input  logic                cache_space,
  output logic                cache_reserve,
  output logic                cache_fill,
  output logic [WORD_W-1:0]   cache_fill_word,
  output logic                cache_drain_start,
  output logic [COUNT_W-1:0]  cache_drain_count,
  input  logic                cache_drain_valid,
  input  logic [WORD_W-1:0]   cache_drain_word,
  output logic                cache_drain_take,

  // fail counter
  output logic                verify_start,
  output logic                verify_word,
  output logic                verify_last,
  input  logic                verify_busy,
  input  logic                verify_done,

  // page buffer requests
  output logic                pb_tx_valid,
  input  logic                pb_tx_ready,
  output logic [1:0]          pb_tx_kind,
  output logic [PCOL_W-1:0]   pb_tx_col,
  output logic [WORD_W-1:0]   pb_tx_data,

  // read data
  output logic                xr_valid,
  input  logic                xr_ready,
  output logic [WORD_W-1:0]   xr_data,

  // array controller
  output logic                ac_valid,
  input  logic                ac_ready,
  output logic [1:0]          ac_op,
  output logic [PAGE_W-1:0]   ac_page,
  input  logic                ac_busy,

  // pointers and status
  output logic                ptr_drain_active,
  output logic [TAG_W-1:0]    ptr_drain_tag,
  output logic [COL_W-1:0]    ptr_drain_col,
  output logic                ptr_array_busy,
  output logic [TAG_W-1:0]    ptr_array_tag,
  output logic                array_busy,
  output logic                ptr_done_valid,
  output logic [TAG_W-1:0]    ptr_done_tag,
  output logic                sts_idle,
  output logic                plane_idle,
  output logic                filling,
  output logic                draining
);

  // transfer kinds, the low bits of the data in, data out and verify opcodes
  localparam logic [1:0] KIND_IN = OP_DATA_IN[1:0];
  localparam logic [1:0] KIND_OUT = OP_DATA_OUT[1:0];
  localparam logic [1:0] KIND_VERIFY = OP_VERIFY[1:0];

  // fill side
  logic                fill_active;
  logic [1:0]          fill_kind;
  logic [TAG_W-1:0]    fill_tag;
  logic [COUNT_W-1:0]  fill_count;
  logic                request_busy;
  logic [COUNT_W-1:0]  request_left;
  logic                word_busy;
  logic [COUNT_W:0]    word_left;
  logic                drain_started;
  logic                primed;

  // drain side
  logic                drain_active;
  logic [1:0]          drain_kind;
  logic [TAG_W-1:0]    drain_tag;
  logic                take_busy;
  logic [COUNT_W-1:0]  take_left;

  // array command register
  logic                array_valid;
  logic [1:0]          array_op;
  logic [PAGE_W-1:0]   array_page;
  logic [TAG_W-1:0]    array_tag;
  logic                busy_seen;
  logic                ac_busy_q;

  // output side
  logic                tx_last;
  logic                turn_fill;
  logic                xr_last;
  logic                done_pending;
  logic [TAG_W-1:0]    done_pending_tag;

  logic                head_transfer;
  logic                head_array;
  logic [1:0]          head_kind;
  logic                fill_release;
  logic                fill_handoff;
  logic                in_drain_begin;
  logic                in_words_done;
  logic                take_in_handoff;
  logic                take_other;
  logic                prime;
  logic                take_transfer;
  logic                take_array;
  logic                reads_from_head;
  logic                reads_from_walker;
  logic [1:0]          read_kind;
  logic                want_fill;
  logic                want_drain;
  logic                grant_drain;
  logic                tx_open;
  logic                send_fill;
  logic                send_drain;
  logic                xr_want;
  logic                xr_open;
  logic                send_xr;
  logic                take;
  logic                data_take;
  logic                answer_fill;
  logic                answer_count;
  logic                word_step;
  logic                drain_next;
  logic                drain_begin;
  logic                drain_end;
  logic                cache_ahead;
  logic                cache_started;
  logic                end_hold;
  logic                array_send;
  logic                tx_clk;
  logic                xr_clk;
  logic                fill_load;
  logic                fill_clk;
  logic                array_load;
  logic                array_clk;

  // command decode
  assign head_kind = head_op[1:0];
  assign head_transfer = head_op[2] && head_kind != 2'd3;
  assign head_array = !head_op[2] && head_kind != 2'd0;

  // a verify holds the fill side until it is counted and the drain before it has ended
  always_comb begin
    if (fill_kind == KIND_VERIFY) fill_release = fill_active && !word_busy && !verify_busy && !drain_active;
    else fill_release = fill_active && !word_busy && drain_started;
  end

  // Hand the fill side to a data out behind a data out once the last read
  // has left, and to a data in behind a data in with the last word, so that
  // one plane streams without a gap. Answers still owed stay in word_left.
  always_comb begin
    if (fill_kind == KIND_OUT) fill_handoff = !request_busy && head_op == OP_DATA_OUT[2:0];
    else if (fill_kind == KIND_IN) fill_handoff = data_take && word_left == '0 && head_op == OP_DATA_IN[2:0];
    else fill_handoff = 1'b0;
  end

  // A data in behind a data in also takes the fill side in the cycle in which
  // the drain of the data in on the fill side begins: the cycle of its last
  // DQ word, or a later one when the drain before it ends late. Neither makes
  // a page-buffer read, so that drain's take needs no turn against the fill
  // side, and the term does not depend on the take of the next command.
  // A data out behind a data out waits for drain_started: the same term would
  // put xr_ready before its first read, and CA sends no data outs short
  // enough for the cycle to reach DQ.
  assign in_drain_begin = drain_next && (!drain_active || (drain_kind == KIND_IN
                                                           && (!take_busy || (tx_open && want_drain && take_left == '0))));
  assign in_words_done = fill_handoff || (fill_active && !word_busy && head_op == OP_DATA_IN[2:0]);
  assign take_in_handoff = head_valid && fill_kind == KIND_IN && in_words_done && in_drain_begin
                           && !array_valid && !array_busy;

  // take commands in order, dropping the opcodes that carry no work
  assign take_other = head_valid && head_transfer && (!fill_active || fill_release || (fill_handoff && drain_started))
                      && !array_valid && !array_busy;
  assign take_transfer = take_other || take_in_handoff;
  assign take_array = head_valid && head_array && !array_valid;
  assign head_pop = take_transfer || take_array || (head_valid && !head_transfer && !head_array);
  assign start = take_transfer;

  // Load the fill walker with the next data out as the last read of the
  // current one leaves, so that its first read follows without the walker's
  // idle cycle. The walker then holds that column until the take, which
  // keeps it as it is.
  assign prime = head_valid && head_op == OP_DATA_OUT[2:0] && fill_kind == KIND_OUT && request_busy && request_left == '0;
  assign walker_load = (take_transfer && !primed) || (prime && fill_advance);

  // Page-buffer requests of the fill side, the first one straight from the
  // head. A data in taken through take_in_handoff reads nothing, finds the
  // walker unprimed and has the kind of the fill side, so these terms leave
  // it out and pb_tx_ready does not reach them through it.
  assign reads_from_head = take_other && !primed && head_kind != KIND_IN && (head_kind == KIND_VERIFY || cache_space);
  assign reads_from_walker = fill_ready && ((fill_active && request_busy && (fill_kind == KIND_VERIFY || cache_space))
                                           || (take_other && primed && cache_space));
  assign read_kind = take_other ? head_kind : fill_kind;
  assign want_fill = reads_from_head || reads_from_walker;

  // page-buffer writes of the drain side
  assign want_drain = drain_active && drain_kind == KIND_IN && take_busy && cache_drain_valid && drain_ready;

  // take turns on contention, drain side first
  assign grant_drain = want_drain && !(want_fill && turn_fill);
  assign tx_open = !pb_tx_valid || pb_tx_ready;
  assign send_fill = tx_open && want_fill && !grant_drain;
  assign send_drain = tx_open && grant_drain;

  assign fill_first = send_fill && reads_from_head;
  assign fill_advance = send_fill && reads_from_walker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_tx_valid <= 1'b0;
      tx_last <= 1'b0;
      turn_fill <= 1'b0;
    end else if (tx_open) begin
      pb_tx_valid <= want_fill || want_drain;
      tx_last <= grant_drain && take_left == '0;
      turn_fill <= want_fill && grant_drain;
    end
  end

  clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (tx_open),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (grant_drain) begin
      pb_tx_kind <= PB_WRITE;
      pb_tx_col <= drain_physical;
      pb_tx_data <= cache_drain_word;
    end else begin
      pb_tx_kind <= (read_kind == KIND_VERIFY) ? PB_VERIFY : PB_READ;
      pb_tx_col <= reads_from_head ? head_physical : fill_physical;
      pb_tx_data <= '0;
    end
  end

  // read data to the crossbar
  assign xr_want = drain_active && drain_kind == KIND_OUT && take_busy && cache_drain_valid;
  assign xr_open = !xr_valid || xr_ready;
  assign send_xr = xr_open && xr_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xr_valid <= 1'b0;
      xr_last <= 1'b0;
    end else if (xr_open) begin
      xr_valid <= xr_want;
      xr_last <= take_left == '0;
    end
  end

  clock_gate u_gate_xr (
    .clk         (clk),
    .enable      (xr_open),
    .test_enable (scan_en),
    .gated_clk   (xr_clk)
  );

  always_ff @(posedge xr_clk) begin
    xr_data <= cache_drain_word;
  end

  // words that the drain side hands on
  assign take = send_drain || send_xr;
  assign cache_drain_take = take;

  // hold the drain pointer on the last column, past it would wrap at column 2047
  assign drain_advance = take && take_left != '0;

  // fill words and answers
  assign data_ready = fill_active && fill_kind == KIND_IN && word_busy && cache_space;
  assign data_take = data_ready && data_valid;
  assign answer_fill = answer_valid && answer_kind == RX_DATA && fill_active && fill_kind == KIND_OUT && word_busy;
  assign answer_count = answer_valid && answer_kind == RX_VERIFY && fill_active && fill_kind == KIND_VERIFY && word_busy;
  assign word_step = data_take || answer_fill || answer_count;

  assign cache_fill = data_take || answer_fill;
  assign cache_fill_word = (fill_kind == KIND_IN) ? data_word : answer_word;
  assign cache_reserve = data_take || (send_fill && read_kind == KIND_OUT);

  assign verify_start = take_transfer && head_kind == KIND_VERIFY;
  assign verify_word = answer_count;
  assign verify_last = (word_left == '0);

  // fill side state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      request_busy <= 1'b0;
      word_busy <= 1'b0;
      drain_started <= 1'b0;
    end else if (take_transfer) begin
      fill_active <= 1'b1;
      request_busy <= head_kind != KIND_IN && !(send_fill && head_count == '0);
      word_busy <= 1'b1;
      drain_started <= 1'b0;
    end else begin
      if (fill_release) fill_active <= 1'b0;
      if (fill_advance) request_busy <= (request_left != '0);
      if (word_step) word_busy <= (word_left != '0);
      if (drain_begin) drain_started <= 1'b1;
    end
  end

  // fields of the transfer on the fill side
  assign fill_load = take_transfer || !rst_n;

  clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_kind <= KIND_IN;
      fill_tag <= '0;
      fill_count <= '0;
    end else begin
      fill_kind <= head_kind;
      fill_tag <= head_tag;
      fill_count <= head_count;
    end
  end

  // remaining counts, ungated, since their loads follow the page-buffer handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_left <= '0;
      word_left <= '0;
    end else if (take_transfer) begin
      request_left <= head_count - COUNT_W'(send_fill);
      word_left <= (word_busy ? word_left + COUNT_W'(!word_step) : '0) + (COUNT_W + 1)'(head_count);
    end else begin
      if (fill_advance) request_left <= request_left - 1'b1;
      if (word_step) word_left <= word_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) primed <= 1'b0;
    else if (take_transfer) primed <= 1'b0;
    else if (prime && fill_advance) primed <= 1'b1;
  end

  // Drain side starts when its transfer is filling and the drain before it
  // has ended, or behind one of its own kind as that one takes its last word.
  assign drain_next = fill_active && fill_kind != KIND_VERIFY && !drain_started;
  assign drain_begin = drain_next && (!drain_active
                                      || (drain_kind == fill_kind && (!take_busy || (take && take_left == '0))));
  assign drain_end = (pb_tx_valid && pb_tx_ready && tx_last) || (xr_valid && xr_ready && xr_last);
  assign drain_load = drain_begin;
  assign drain_skip = (drain_kind == KIND_IN);
  assign cache_drain_count = fill_count;

  // Count the words of the transfer on the fill side into the cache's reads
  // while the drain before it still runs. The cache reads them in order
  // behind that drain's words as they are written, so that its first words
  // wait in the drain queue when its drain begins and the cache's read
  // latency falls inside the drain before it.
  assign cache_ahead = drain_next && drain_active && !drain_begin && !cache_started;
  assign cache_drain_start = (drain_begin && !cache_started) || cache_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) cache_started <= 1'b0;
    else if (drain_begin) cache_started <= 1'b0;
    else if (cache_ahead) cache_started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      take_busy <= 1'b0;
    end else if (drain_begin) begin
      drain_active <= 1'b1;
      take_busy <= 1'b1;
    end else begin
      if (drain_end && !take_busy) drain_active <= 1'b0;
      if (take) take_busy <= (take_left != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_kind <= KIND_IN;
      drain_tag <= '0;
      take_left <= '0;
    end else if (drain_begin) begin
      drain_kind <= fill_kind;
      drain_tag <= fill_tag;
      take_left <= fill_count;
    end else if (take) begin
      take_left <= take_left - 1'b1;
    end
  end

  // array command register, sent when neither side holds a transfer
  assign array_send = ac_valid && ac_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_valid <= 1'b0;
      ac_valid <= 1'b0;
    end else begin
      if (take_array) array_valid <= 1'b1;
      else if (array_send) array_valid <= 1'b0;

      if (array_send) ac_valid <= 1'b0;
      else if (array_valid && !fill_active && !drain_active) ac_valid <= 1'b1;
    end
  end

  // array command fields
  assign array_load = take_array || !rst_n;

  clock_gate u_gate_array (
    .clk         (clk),
    .enable      (array_load),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    if (!rst_n) begin
      array_op <= '0;
      array_page <= '0;
      array_tag <= '0;
    end else begin
      array_op <= head_kind;
      array_page <= head_page;
      array_tag <= head_tag;
    end
  end

  assign ac_op = array_op;
  assign ac_page = array_page;

  // array busy from the send until ac_busy falls after rising
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_array_busy <= 1'b0;
      ptr_array_tag <= '0;
      busy_seen <= 1'b0;
    end else if (array_send) begin
      ptr_array_busy <= 1'b1;
      ptr_array_tag <= array_tag;
      busy_seen <= 1'b0;
    end else if (ptr_array_busy) begin
      busy_seen <= ac_busy;
      if (busy_seen && !ac_busy) ptr_array_busy <= 1'b0;
    end
  end

  // The plane reset does not reach the array controller, so an operation
  // sent before it keeps ac_busy high afterwards. Register ac_busy and count
  // it as array busy too, so that no transfer starts under that operation.
  always_ff @(posedge clk) begin
    ac_busy_q <= ac_busy;
  end

  assign array_busy = ptr_array_busy || ac_busy_q;

  // Keep the drain pointer on a transfer's last column until its last word
  // has moved, also when the next drain has begun behind it, so that the
  // pointer and the done report carry that transfer's tag.
  assign end_hold = (pb_tx_valid && tx_last && !pb_tx_ready) || (xr_valid && xr_last && !xr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_drain_active <= 1'b0;
      ptr_drain_tag <= '0;
      ptr_drain_col <= '0;
    end else begin
      ptr_drain_active <= drain_active;
      if (!end_hold) begin
        ptr_drain_tag <= drain_tag;
        ptr_drain_col <= drain_col;
      end
    end
  end

  // transfer ends, one a cycle, a verify end behind a drain end waits one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_done_valid <= 1'b0;
      ptr_done_tag <= '0;
      done_pending <= 1'b0;
      done_pending_tag <= '0;
    end else if (done_pending) begin
      ptr_done_valid <= 1'b1;
      ptr_done_tag <= done_pending_tag;
      done_pending <= drain_end || verify_done;
      done_pending_tag <= drain_end ? ptr_drain_tag : fill_tag;
    end else begin
      ptr_done_valid <= drain_end || verify_done;
      ptr_done_tag <= drain_end ? ptr_drain_tag : fill_tag;
      done_pending <= drain_end && verify_done;
      done_pending_tag <= fill_tag;
    end
  end

  // status
  assign plane_idle = !head_valid && !fill_active && !drain_active && !array_valid && !array_busy;
  assign filling = fill_active;
  assign draining = drain_active;

  always_ff @(posedge clk) begin
    if (!rst_n) sts_idle <= 1'b1;
    else sts_idle <= plane_idle;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(done_pending && drain_end && verify_done));
      assert (!(reads_from_head && reads_from_walker));
      assert (!(fill_advance && !fill_ready));
      assert (!(take && drain_kind == KIND_IN && !drain_ready));
      assert (!(in_words_done && fill_kind == KIND_IN && in_drain_begin != drain_begin));
    end
  end

endmodule
