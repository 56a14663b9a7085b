-- Kasama-NIF command ordering, message model

const
  PLANES: 2;
  PAGES: 2;
  COLS: 4;
  MAX_LENGTH: 2;
  TAGS: 3;
  CACHE: 2;
  POINTER_LAG: 2;
  COMMANDS: 5;
  SCENARIOS: 6;

  -- free workload
  FREE_COMMANDS: 3;
  FREE_COLS: 2;

  -- design variants that must fail, all false for the design
  NO_HAZARD_HOLD: false;
  ONE_TAG: false;
  NO_TAG_BLOCK: false;
  POWER_DOWN_ON_IDLE: false;
  PAGE_IN_DATA_HOLD: false;

  -- hazard condition 1 off, which neither model needs for data order
  NO_ARRAY_HOLD: false;

  -- data values: page-buffer reset contents, erased, then array pages and data-in commands
  RESET_VALUE: 0;
  ERASED_VALUE: 1;
  FIRST_PAGE_VALUE: 2;
  FIRST_DATA_VALUE: FIRST_PAGE_VALUE + PAGES;
  VALUES: FIRST_DATA_VALUE + COMMANDS;

type
  plane_t: 0..PLANES-1;
  page_t: 0..PAGES-1;
  col_t: 0..COLS-1;
  pointer_t: 0..COLS;
  tag_t: scalarset(TAGS);
  serial_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  value_t: 0..VALUES-1;
  scenario_t: 0..SCENARIOS-1;
  op_t: enum { READ_PAGE, PROGRAM, ERASE, DATA_IN, DATA_OUT, VERIFY };
  power_t: enum { ON, POWERING_DOWN, OFF };
  word_state_t: enum { RESERVED, FULL };

  command_t: record
    op: op_t;
    plane: plane_t;
    page: page_t;
    first: col_t;
    last: col_t;
    serial: serial_t;
    tag: tag_t;
  end;

  transfer_t: record
    command: command_t;
    fill: pointer_t;
    drain: pointer_t;
  end;

  word_t: record
    state: word_state_t;
    owner: tag_t;
    value: value_t;
  end;

  bundle_t: record
    drain_active: boolean;
    drain_tag: tag_t;
    drain_col: pointer_t;
    array_busy: boolean;
    array_tag: tag_t;
    idle: boolean;
  end;

  snapshot_t: record
    bundle: bundle_t;
    done: boolean;
    done_tag: tag_t;
  end;

  plane_state_t: record
    link: command_t;
    buffer: array [0..1] of command_t;
    buffered: 0..2;
    transfer: array [0..1] of transfer_t;
    transfers: 0..2;
    cache: array [0..CACHE-1] of word_t;
    words: 0..CACHE;
    answer: array [0..CACHE-1] of value_t;
    answers: 0..CACHE;
    array_register: command_t;
    array_busy: boolean;
    array_tag: tag_t;
    page_buffer: array [col_t] of value_t;
    array_data: array [page_t] of array [col_t] of value_t;
    output: bundle_t;
    pipe: array [0..POINTER_LAG-1] of snapshot_t;
    piped: 0..POINTER_LAG;
    last_serial: serial_t;
  end;

  write_order_t: record
    plane: plane_t;
    serial: serial_t;
    remaining: 0..MAX_LENGTH;
  end;

  read_order_t: record
    plane: plane_t;
    serial: serial_t;
    col: pointer_t;
    last: col_t;
  end;

var
  scenario: scenario_t;
  workload: array [serial_t] of command_t;
  length: count_t;
  chosen: boolean;
  head: count_t;
  entry: array [tag_t] of command_t;
  view: array [plane_t] of bundle_t;
  ready: array [plane_t] of boolean;
  power: power_t;
  power_downs: 0..1;
  planes_used: 0..PLANES;
  pages_used: 0..PAGES;
  write_order: array [0..TAGS-1] of write_order_t;
  writes: 0..TAGS;
  read_order: array [0..TAGS-1] of read_order_t;
  reads: 0..TAGS;
  plane: array [plane_t] of plane_state_t;
  reference_buffer: array [plane_t] of array [col_t] of value_t;
  reference_array: array [plane_t] of array [page_t] of array [col_t] of value_t;
  expected: array [serial_t] of array [col_t] of value_t;

-- command kinds

function is_array(op: op_t): boolean;
begin
  return op = READ_PAGE | op = PROGRAM | op = ERASE;
end;

function is_read(op: op_t): boolean;
begin
  return op = DATA_OUT | op = VERIFY;
end;

-- scenarios

function scenario_length(s: scenario_t): count_t;
begin
  switch s
    case 0: return FREE_COMMANDS;
    case 1: return 4;
    case 2: return 4;
    case 3: return 3;
    case 4: return 5;
    case 5: return 3;
  endswitch;
  return 0;
end;

function scenario_power_down(s: scenario_t): boolean;
begin
  return s = 4 | s = 5;
end;

procedure make(var c: command_t; op: op_t; p: plane_t; g: page_t; first: col_t; last: col_t);
begin
  undefine c;
  c.op := op;
  c.plane := p;
  c.page := g;
  if !is_array(op) then
    c.first := first;
    c.last := last;
  end;
end;

procedure scenario_command(s: scenario_t; n: serial_t; var c: command_t);
begin
  undefine c;
  switch s
    -- data in A drains while B fills the same page, then two reads (400..410, 0..127)
    case 1:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 2, 3);
        case 1: make(c, DATA_IN, 0, 0, 0, 0);
        case 2: make(c, DATA_OUT, 0, 0, 3, 3);
        case 3: make(c, DATA_OUT, 0, 0, 0, 0);
      endswitch;
    -- the same with the reads the other way round, so 0..127 follows B at once
    case 2:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 2, 3);
        case 1: make(c, DATA_IN, 0, 0, 0, 0);
        case 2: make(c, DATA_OUT, 0, 0, 0, 0);
        case 3: make(c, VERIFY, 0, 0, 3, 3);
      endswitch;
    -- read page then data out at once, after a data in to the same page
    case 3:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 0, 1);
        case 1: make(c, READ_PAGE, 0, 0, 0, 0);
        case 2: make(c, DATA_OUT, 0, 0, 0, 1);
      endswitch;
    -- a program waits for its data in while the rail may go down
    case 4:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 0, 1);
        case 1: make(c, PROGRAM, 0, 0, 0, 0);
        case 2: make(c, DATA_IN, 1, 0, 0, 0);
        case 3: make(c, READ_PAGE, 0, 0, 0, 0);
        case 4: make(c, DATA_OUT, 0, 0, 0, 1);
      endswitch;
    -- two array commands on one plane, so a tag can come back while the plane is busy
    case 5:
      switch n
        case 0: make(c, READ_PAGE, 0, 0, 0, 0);
        case 1: make(c, ERASE, 0, 1, 0, 0);
        case 2: make(c, DATA_OUT, 0, 1, 0, 0);
      endswitch;
  endswitch;
end;

-- reference model in CA order

procedure accept(var c: command_t);
begin
  c.serial := length;
  alias buffer: reference_buffer[c.plane] do
    switch c.op
      case DATA_IN:
        for col: col_t do
          if c.first <= col & col <= c.last then
            buffer[col] := FIRST_DATA_VALUE + c.serial;
          end;
        end;
      case DATA_OUT, VERIFY:
        for col: col_t do
          if c.first <= col & col <= c.last then
            expected[c.serial][col] := buffer[col];
          end;
        end;
      case PROGRAM:
        for col: col_t do
          expected[c.serial][col] := buffer[col];
          reference_array[c.plane][c.page][col] := buffer[col];
        end;
      case ERASE:
        for g: page_t do
          for col: col_t do
            reference_array[c.plane][g][col] := ERASED_VALUE;
          end;
        end;
      case READ_PAGE:
        for col: col_t do
          buffer[col] := reference_array[c.plane][c.page][col];
        end;
    endswitch;
  end;

  workload[length] := c;
  length := length + 1;
end;

-- hazard check

function undrained_overlap(e: command_t; v: bundle_t; h: command_t): boolean;
var from: pointer_t;
begin
  if v.drain_active & v.drain_tag = e.tag then
    from := v.drain_col;
  else
    from := e.first;
  end;
  return from <= e.last & from <= h.last & h.first <= e.last;
end;

function held(h: command_t): boolean;
begin
  return exists t: tag_t do
    !isundefined(entry[t].op) & entry[t].plane = h.plane &
    ((!NO_ARRAY_HOLD & is_array(entry[t].op) & entry[t].page = h.page) |
     (!NO_HAZARD_HOLD & is_read(h.op) & entry[t].op = DATA_IN &
      (!PAGE_IN_DATA_HOLD | entry[t].page = h.page) &
      undrained_overlap(entry[t], view[h.plane], h)))
  end;
end;

-- A tag that a plane still shows as draining or array busy is not handed
-- out, so that a late report of the old command never meets the new one.
function shown(t: tag_t): boolean;
begin
  return !NO_TAG_BLOCK &
         exists p: plane_t do
           (view[p].drain_active & view[p].drain_tag = t) |
           (view[p].array_busy & view[p].array_tag = t)
         end;
end;

-- plane status

function plane_idle(p: plane_t): boolean;
begin
  return plane[p].buffered = 0 & plane[p].transfers = 0 &
         isundefined(plane[p].array_register.op) & !plane[p].array_busy;
end;

procedure send(p: plane_t; var s: snapshot_t);
var b: bundle_t;
begin
  alias pl: plane[p] do
    undefine b;
    -- only data-in entries are compared with the drain pointer
    b.drain_active := pl.transfers > 0 & pl.transfer[0].command.op = DATA_IN;
    if b.drain_active then
      b.drain_col := pl.transfer[0].drain;
      if ONE_TAG then
        b.drain_tag := pl.transfer[pl.transfers - 1].command.tag;
      else
        b.drain_tag := pl.transfer[0].command.tag;
      end;
    end;
    b.array_busy := pl.array_busy;
    if pl.array_busy then
      b.array_tag := pl.array_tag;
    end;
    -- the top reads idle only in a power-down, so hold it elsewhere to save snapshots
    b.idle := plane_idle(p) | !scenario_power_down(scenario);

    if s.done | b != pl.output then
      s.bundle := b;
      pl.pipe[pl.piped] := s;
      pl.piped := pl.piped + 1;
      pl.output := b;
    end;
  end;
end;

procedure publish(p: plane_t);
var s: snapshot_t;
begin
  undefine s;
  s.done := false;
  send(p, s);
end;

procedure finish_transfer(p: plane_t);
var s: snapshot_t;
begin
  alias pl: plane[p] do
    undefine s;
    s.done := true;
    s.done_tag := pl.transfer[0].command.tag;
    pl.transfer[0] := pl.transfer[1];
    undefine pl.transfer[1];
    pl.transfers := pl.transfers - 1;
    send(p, s);
  end;
end;

procedure pop_word(p: plane_t);
begin
  alias pl: plane[p] do
    for i: 0..CACHE-2 do
      pl.cache[i] := pl.cache[i + 1];
    end;
    undefine pl.cache[CACHE - 1];
    pl.words := pl.words - 1;
    pl.transfer[0].drain := pl.transfer[0].drain + 1;
  end;
end;

procedure start(p: plane_t; serial: serial_t);
begin
  alias pl: plane[p] do
    if !isundefined(pl.last_serial) then
      assert pl.last_serial < serial "plane executes commands out of CA order";
    end;
    pl.last_serial := serial;
    for i: 0..0 do
      pl.buffer[i] := pl.buffer[i + 1];
    end;
    undefine pl.buffer[1];
    pl.buffered := pl.buffered - 1;
  end;
end;

-- array controller

procedure move_array_command(p: plane_t);
begin
  alias pl: plane[p]; c: plane[p].array_register do
    switch c.op
      case PROGRAM:
        for col: col_t do
          assert pl.page_buffer[col] = expected[c.serial][col] "program takes stale page-buffer data";
          pl.array_data[c.page][col] := pl.page_buffer[col];
        end;
        undefine expected[c.serial];
      case ERASE:
        for g: page_t do
          for col: col_t do
            pl.array_data[g][col] := ERASED_VALUE;
          end;
        end;
      case READ_PAGE:
        for col: col_t do
          pl.page_buffer[col] := pl.array_data[c.page][col];
        end;
    endswitch;
    pl.array_busy := true;
    pl.array_tag := c.tag;
    undefine c;
  end;
  publish(p);
end;

-- power

procedure reset_plane(p: plane_t);
begin
  alias pl: plane[p] do
    undefine pl.link;
    undefine pl.buffer;
    pl.buffered := 0;
    undefine pl.transfer;
    pl.transfers := 0;
    undefine pl.cache;
    pl.words := 0;
    undefine pl.answer;
    pl.answers := 0;
    undefine pl.array_register;
    pl.array_busy := false;
    undefine pl.array_tag;
    undefine pl.output;
    pl.output.drain_active := false;
    pl.output.array_busy := false;
    pl.output.idle := true;
    undefine pl.pipe;
    pl.piped := 0;
  end;
  view[p] := plane[p].output;
end;

function finished(): boolean;
begin
  return chosen & head = length & power = ON &
         writes = 0 & reads = 0 &
         (forall t: tag_t do isundefined(entry[t].op) end) &
         (forall p: plane_t do plane_idle(p) & isundefined(plane[p].link.op) end);
end;

startstate "reset"
begin
  undefine scenario;
  undefine workload;
  length := 0;
  chosen := false;
  head := 0;
  undefine entry;
  power := ON;
  power_downs := 0;
  planes_used := 0;
  pages_used := 0;
  undefine write_order;
  writes := 0;
  undefine read_order;
  reads := 0;
  undefine expected;
  for p: plane_t do
    ready[p] := true;
    reset_plane(p);
    undefine plane[p].last_serial;
    for col: col_t do
      plane[p].page_buffer[col] := RESET_VALUE;
      reference_buffer[p][col] := RESET_VALUE;
      for g: page_t do
        plane[p].array_data[g][col] := FIRST_PAGE_VALUE + g;
        reference_array[p][g][col] := FIRST_PAGE_VALUE + g;
      end;
    end;
  end;
end;

ruleset s: scenario_t do
  rule "choose scenario"
    isundefined(scenario)
  ==>
  var c: command_t;
  begin
    scenario := s;
    if s != 0 then
      for n: serial_t do
        if n < scenario_length(s) then
          scenario_command(s, n, c);
          accept(c);
        end;
      end;
      chosen := true;
    end;
  end;
end;

ruleset op: op_t; p: plane_t; g: page_t; first: 0..FREE_COLS-1; size: 1..MAX_LENGTH do
  rule "choose a free command"
    !chosen & !isundefined(scenario) &
    op != VERIFY & op != ERASE &
    (is_array(op) -> (first = 0 & size = 1)) &
    first + size <= FREE_COLS &
    p <= planes_used & g <= pages_used
  ==>
  var c: command_t;
  begin
    -- name planes and pages in order of first use, since they are symmetric
    if p = planes_used then
      planes_used := planes_used + 1;
    end;
    if g = pages_used then
      pages_used := pages_used + 1;
    end;
    make(c, op, p, g, first, first + size - 1);
    accept(c);
    chosen := length = FREE_COMMANDS;
  end;
end;

-- sequencer: issue the queue head

ruleset t: tag_t do
  rule "issue"
    chosen & head < length & power = ON &
    ready[workload[head].plane] &
    isundefined(entry[t].op) & !shown(t) &
    isundefined(plane[workload[head].plane].link.op) &
    !held(workload[head])
  ==>
  var c: command_t;
  begin
    c := workload[head];
    c.tag := t;
    entry[t] := c;
    plane[c.plane].link := c;

    if c.op = DATA_IN then
      write_order[writes].plane := c.plane;
      write_order[writes].serial := c.serial;
      write_order[writes].remaining := c.last - c.first + 1;
      writes := writes + 1;
    end;
    if c.op = DATA_OUT then
      read_order[reads].plane := c.plane;
      read_order[reads].serial := c.serial;
      read_order[reads].col := c.first;
      read_order[reads].last := c.last;
      reads := reads + 1;
    end;

    head := head + 1;
  end;
end;

-- sequencer: pointer bundle updates

ruleset p: plane_t do
  rule "pointer update"
    plane[p].piped > 0
  ==>
  var s: snapshot_t;
      t: tag_t;
  begin
    s := plane[p].pipe[0];
    for i: 0..POINTER_LAG-2 do
      plane[p].pipe[i] := plane[p].pipe[i + 1];
    end;
    undefine plane[p].pipe[POINTER_LAG - 1];
    plane[p].piped := plane[p].piped - 1;

    if s.done then
      t := s.done_tag;
      if isundefined(entry[t].op) then
        error "done event for a free tag";
      end;
      assert !is_array(entry[t].op) & entry[t].plane = p "done event for a tag that is not a transfer of this plane";
      undefine entry[t];
    end;

    -- an array command retires while the plane shows it busy
    if s.bundle.array_busy then
      t := s.bundle.array_tag;
      if !isundefined(entry[t].op) then
        assert is_array(entry[t].op) & entry[t].plane = p "array busy names a tag held by another command";
        undefine entry[t];
      end;
    end;

    view[p] := s.bundle;
  end;
end;

-- The top reads the bundle in every cycle, so a shown busy level retires
-- any matching array command, not only one that arrives with the update.
ruleset p: plane_t; t: tag_t do
  rule "array command retires on the busy level"
    view[p].array_busy & view[p].array_tag = t &
    !isundefined(entry[t].op) & is_array(entry[t].op) & entry[t].plane = p
  ==>
  begin
    undefine entry[t];
  end;
end;

-- plane: command buffer and plane control

ruleset p: plane_t do
  rule "command crosses to the plane"
    !isundefined(plane[p].link.op) & plane[p].buffered < 2 & plane[p].piped < POINTER_LAG
  ==>
  begin
    alias pl: plane[p] do
      pl.buffer[pl.buffered] := pl.link;
      pl.buffered := pl.buffered + 1;
      undefine pl.link;
    end;
    publish(p);
  end;

  rule "array command enters the array register"
    plane[p].buffered > 0 & is_array(plane[p].buffer[0].op) &
    isundefined(plane[p].array_register.op) & plane[p].piped < POINTER_LAG
  ==>
  begin
    plane[p].array_register := plane[p].buffer[0];
    start(p, plane[p].buffer[0].serial);
    publish(p);
  end;

  -- The fill side passes on after the last page-buffer request or DQ word of
  -- the transfer before. Answers still owed land in their reserved words, in
  -- order, and the next drain follows the last word of the drain before it.
  rule "transfer starts its fill"
    plane[p].buffered > 0 & !is_array(plane[p].buffer[0].op) &
    isundefined(plane[p].array_register.op) & !plane[p].array_busy &
    (plane[p].transfers = 0 |
     (plane[p].transfers = 1 & plane[p].transfer[0].fill > plane[p].transfer[0].command.last)) &
    plane[p].piped < POINTER_LAG
  ==>
  begin
    alias pl: plane[p] do
      pl.transfer[pl.transfers].command := pl.buffer[0];
      pl.transfer[pl.transfers].fill := pl.buffer[0].first;
      pl.transfer[pl.transfers].drain := pl.buffer[0].first;
      pl.transfers := pl.transfers + 1;
    end;
    start(p, plane[p].buffer[0].serial);
    publish(p);
  end;

  -- fill side

  rule "fill a data-in word from DQ"
    writes > 0 & write_order[0].plane = p &
    plane[p].transfers > 0 &
    plane[p].transfer[plane[p].transfers - 1].command.op = DATA_IN &
    plane[p].transfer[plane[p].transfers - 1].fill <= plane[p].transfer[plane[p].transfers - 1].command.last &
    plane[p].words < CACHE
  ==>
  begin
    alias pl: plane[p]; f: plane[p].transfer[plane[p].transfers - 1]; head: write_order[0] do
      assert head.serial = f.command.serial "DQ word for another data in";
      pl.cache[pl.words].state := FULL;
      pl.cache[pl.words].owner := f.command.tag;
      pl.cache[pl.words].value := FIRST_DATA_VALUE + head.serial;
      pl.words := pl.words + 1;
      f.fill := f.fill + 1;
      head.remaining := head.remaining - 1;
    end;
    if write_order[0].remaining = 0 then
      for i: 0..TAGS-2 do
        write_order[i] := write_order[i + 1];
      end;
      undefine write_order[TAGS - 1];
      writes := writes - 1;
    end;
  end;

  rule "request a page-buffer word"
    plane[p].transfers > 0 &
    is_read(plane[p].transfer[plane[p].transfers - 1].command.op) &
    plane[p].transfer[plane[p].transfers - 1].fill <= plane[p].transfer[plane[p].transfers - 1].command.last &
    plane[p].words < CACHE
  ==>
  begin
    alias pl: plane[p]; f: plane[p].transfer[plane[p].transfers - 1] do
      -- the column belongs to an earlier data in until it has drained
      if pl.transfers = 2 & pl.transfer[0].command.op = DATA_IN then
        assert !(pl.transfer[0].drain <= f.fill & f.fill <= pl.transfer[0].command.last)
          "page-buffer column read while an earlier data in still owns it";
      end;
      pl.cache[pl.words].state := RESERVED;
      pl.cache[pl.words].owner := f.command.tag;
      pl.words := pl.words + 1;
      pl.answer[pl.answers] := pl.page_buffer[f.fill];
      pl.answers := pl.answers + 1;
      f.fill := f.fill + 1;
    end;
  end;

  rule "page-buffer answer"
    plane[p].answers > 0
  ==>
  var slot: 0..CACHE;
  begin
    alias pl: plane[p] do
      slot := CACHE;
      for i: 0..CACHE-1 do
        if slot = CACHE & i < pl.words then
          if pl.cache[i].state = RESERVED then
            slot := i;
          end;
        end;
      end;
      if slot = CACHE then
        error "page-buffer answer without a reserved cache word";
      end;
      pl.cache[slot].state := FULL;
      pl.cache[slot].value := pl.answer[0];
      for i: 0..CACHE-2 do
        if i + 1 < pl.answers then
          pl.answer[i] := pl.answer[i + 1];
        else
          undefine pl.answer[i];
        end;
      end;
      undefine pl.answer[CACHE - 1];
      pl.answers := pl.answers - 1;
    end;
  end;

  -- drain side

  rule "drain a data-in word to the page buffer"
    plane[p].transfers > 0 & plane[p].transfer[0].command.op = DATA_IN &
    plane[p].words > 0 & plane[p].piped < POINTER_LAG
  ==>
  begin
    alias pl: plane[p]; d: plane[p].transfer[0] do
      assert pl.cache[0].state = FULL & pl.cache[0].owner = d.command.tag "drain reads a cache word it does not own";
      pl.page_buffer[d.drain] := pl.cache[0].value;
      pop_word(p);
    end;
    if plane[p].transfer[0].drain > plane[p].transfer[0].command.last then
      finish_transfer(p);
    else
      publish(p);
    end;
  end;

  rule "drain a read word to DQ"
    reads > 0 & read_order[0].plane = p &
    plane[p].transfers > 0 & plane[p].transfer[0].command.op = DATA_OUT &
    plane[p].words > 0 & plane[p].cache[0].state = FULL &
    plane[p].piped < POINTER_LAG
  ==>
  begin
    alias pl: plane[p]; d: plane[p].transfer[0]; order: read_order[0] do
      assert pl.cache[0].owner = d.command.tag "drain reads a cache word it does not own";
      assert order.serial = d.command.serial "DQ takes a word of another data out";
      assert pl.cache[0].value = expected[d.command.serial][d.drain] "data out returned stale data";
      undefine expected[d.command.serial][d.drain];
      pop_word(p);
      order.col := order.col + 1;
    end;
    if read_order[0].col > read_order[0].last then
      for i: 0..TAGS-2 do
        read_order[i] := read_order[i + 1];
      end;
      undefine read_order[TAGS - 1];
      reads := reads - 1;
    end;
    if plane[p].transfer[0].drain > plane[p].transfer[0].command.last then
      finish_transfer(p);
    else
      publish(p);
    end;
  end;

  rule "count a verify word"
    plane[p].transfers > 0 & plane[p].transfer[0].command.op = VERIFY &
    plane[p].words > 0 & plane[p].cache[0].state = FULL &
    plane[p].piped < POINTER_LAG
  ==>
  begin
    alias pl: plane[p]; d: plane[p].transfer[0] do
      assert pl.cache[0].owner = d.command.tag "drain reads a cache word it does not own";
      assert pl.cache[0].value = expected[d.command.serial][d.drain] "verify counted stale data";
      undefine expected[d.command.serial][d.drain];
      pop_word(p);
    end;
    if plane[p].transfer[0].drain > plane[p].transfer[0].command.last then
      finish_transfer(p);
    else
      publish(p);
    end;
  end;

  -- array controller

  rule "array command moves on ac"
    !isundefined(plane[p].array_register.op) & plane[p].transfers = 0 &
    !plane[p].array_busy & plane[p].piped < POINTER_LAG
  ==>
  begin
    move_array_command(p);
  end;

  rule "array operation ends"
    plane[p].array_busy & plane[p].piped < POINTER_LAG
  ==>
  begin
    plane[p].array_busy := false;
    undefine plane[p].array_tag;
    publish(p);
  end;

  rule "array operation ends as the next array command moves"
    plane[p].array_busy &
    !isundefined(plane[p].array_register.op) & plane[p].transfers = 0 &
    plane[p].piped < POINTER_LAG
  ==>
  begin
    plane[p].array_busy := false;
    move_array_command(p);
  end;

  rule "software sets the ready bit"
    power = ON & !ready[p]
  ==>
  begin
    ready[p] := true;
  end;
end;

-- power controller

rule "PWR_CTRL written to off"
  chosen & power = ON & power_downs = 0 & scenario_power_down(scenario)
==>
begin
  power := POWERING_DOWN;
  power_downs := 1;
  for p: plane_t do
    ready[p] := false;
  end;
end;

rule "rail goes off"
  power = POWERING_DOWN & writes = 0 & reads = 0 &
  (POWER_DOWN_ON_IDLE | forall t: tag_t do isundefined(entry[t].op) end) &
  (forall p: plane_t do view[p].idle end)
==>
begin
  for p: plane_t do
    alias pl: plane[p] do
      assert isundefined(pl.link.op) & plane_idle(p) "issued command lost at power-off";
      assert pl.answers = 0 "page-buffer answer lost at power-off";
    end;
    reset_plane(p);
  end;
  power := OFF;
end;

rule "PWR_CTRL written to on"
  power = OFF
==>
begin
  power := ON;
end;

rule "all commands complete"
  finished()
==>
begin
end;

-- properties

invariant "in-flight entry owned by one live command"
  forall p: plane_t do
    (isundefined(plane[p].link.op) |
     (!isundefined(entry[plane[p].link.tag].op) &
      entry[plane[p].link.tag].serial = plane[p].link.serial)) &
    (forall i: 0..1 do
      i >= plane[p].buffered |
      (!isundefined(entry[plane[p].buffer[i].tag].op) &
       entry[plane[p].buffer[i].tag].serial = plane[p].buffer[i].serial)
    end) &
    (forall i: 0..1 do
      i >= plane[p].transfers |
      (!isundefined(entry[plane[p].transfer[i].command.tag].op) &
       entry[plane[p].transfer[i].command.tag].serial = plane[p].transfer[i].command.serial)
    end) &
    (isundefined(plane[p].array_register.op) |
     (!isundefined(entry[plane[p].array_register.tag].op) &
      entry[plane[p].array_register.tag].serial = plane[p].array_register.serial))
  end;

invariant "cache word owned by one transfer, oldest transfer first"
  forall p: plane_t do
    forall i: 0..CACHE-1 do
      i >= plane[p].words |
      (plane[p].transfers > 0 &
       (plane[p].cache[i].owner = plane[p].transfer[0].command.tag |
        (plane[p].transfers = 2 & plane[p].cache[i].owner = plane[p].transfer[1].command.tag &
         forall j: 0..CACHE-1 do
           j <= i | j >= plane[p].words | plane[p].cache[j].owner = plane[p].transfer[1].command.tag
         end)))
    end
  end;

invariant "page buffers and arrays match the reference once all commands complete"
  !finished() |
  forall p: plane_t do
    forall col: col_t do
      plane[p].page_buffer[col] = reference_buffer[p][col] &
      forall g: page_t do
        plane[p].array_data[g][col] = reference_array[p][g][col]
      end
    end
  end;
