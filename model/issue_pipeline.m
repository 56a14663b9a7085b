-- Kasama-NIF issue pipeline, cycle by cycle

const
  PLANES: 2;
  PAGES: 2;
  COLS: 4;
  BAD_COLS: 2;
  PHYS_COLS: COLS + BAD_COLS;
  TAGS: 3;
  CACHE: 4;
  POINTER_STAGES: 3;
  COMMANDS: 5;
  SCENARIOS: 9;
  FREE_SCENARIO: 8;

  -- free workload on one plane
  FREE_COMMANDS: 3;
  FREE_COLS: 3;
  MAX_LENGTH: 3;

  -- bad physical columns, ascending, below every compared range
  BAD_0: 0;
  BAD_1: 1;

  -- design variants that must fail, all false for the design
  NO_HAZARD_HOLD: false;
  ONE_TAG: false;
  PHYSICAL_POINTER: false;
  NO_TAG_BLOCK: false;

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
  phys_t: 0..PHYS_COLS-1;
  pointer_t: 0..PHYS_COLS;
  tag_t: 0..TAGS-1;
  serial_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  value_t: 0..VALUES-1;
  scenario_t: 0..SCENARIOS-1;
  op_t: enum { READ_PAGE, PROGRAM, ERASE, DATA_IN, DATA_OUT, VERIFY };
  power_t: enum { ON, POWERING_DOWN, OFF };
  word_state_t: enum { RESERVED, FULL };
  grant_t: enum { NONE, DRAIN, FILL };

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
    answered: pointer_t;
    drain: pointer_t;
  end;

  word_t: record
    state: word_state_t;
    owner: tag_t;
    value: value_t;
  end;

  request_t: record
    write: boolean;
    col: phys_t;
    value: value_t;
    last: boolean;
    tag: tag_t;
    logical: col_t;
  end;

  bundle_t: record
    drain_active: boolean;
    drain_tag: tag_t;
    drain_col: pointer_t;
    array_busy: boolean;
    array_tag: tag_t;
    done: boolean;
    done_tag: tag_t;
    idle: boolean;
  end;

  plane_state_t: record
    buffer: array [0..1] of command_t;
    buffered: 0..2;
    link_ready: boolean;
    transfer: array [0..1] of transfer_t;
    transfers: 0..2;
    cache: array [0..CACHE-1] of word_t;
    words: 0..CACHE;
    request: request_t;
    answer: value_t;
    fill_turn: boolean;
    array_register: command_t;
    array_busy: boolean;
    array_tag: tag_t;
    ac_busy: boolean;
    page_buffer: array [phys_t] of value_t;
    array_data: array [page_t] of array [phys_t] of value_t;
    pointer: array [0..POINTER_STAGES-1] of bundle_t;
    last_serial: serial_t;
  end;

  write_order_t: record
    plane: plane_t;
    serial: serial_t;
  end;

  read_order_t: record
    plane: plane_t;
    serial: serial_t;
  end;

var
  scenario: scenario_t;
  workload: array [serial_t] of command_t;
  length: count_t;
  chosen: boolean;
  complete: boolean;
  accepted: count_t;
  issued: count_t;
  head_valid: boolean;
  issue_register: command_t;
  entry: array [tag_t] of command_t;
  ready: array [plane_t] of boolean;
  power: power_t;
  power_downs: 0..1;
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

-- bad-column skip: logical column L is the L-th good physical column

function physical(col: pointer_t): pointer_t;
var skipped: 0..BAD_COLS;
begin
  skipped := 0;
  if BAD_0 - 0 <= col then
    skipped := skipped + 1;
  end;
  if BAD_1 - 1 <= col then
    skipped := skipped + 1;
  end;
  return col + skipped;
end;

-- scenarios

function scenario_length(s: scenario_t): count_t;
begin
  switch s
    case 0: return 4;
    case 1: return 4;
    case 2: return 2;
    case 3: return 3;
    case 4: return 5;
    case 5: return 3;
    case 6: return 4;
    case 7: return 3;
    case 8: return FREE_COMMANDS;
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
    case 0:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 2, 3);
        case 1: make(c, DATA_IN, 0, 0, 0, 1);
        case 2: make(c, DATA_OUT, 0, 0, 3, 3);
        case 3: make(c, DATA_OUT, 0, 0, 0, 1);
      endswitch;
    -- the same with the reads the other way round
    case 1:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 2, 3);
        case 1: make(c, DATA_IN, 0, 0, 0, 1);
        case 2: make(c, DATA_OUT, 0, 0, 0, 1);
        case 3: make(c, VERIFY, 0, 0, 3, 3);
      endswitch;
    -- a read above the drain pointer of the data in before it, two bad columns below
    case 2:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 0, 2);
        case 1: make(c, DATA_OUT, 0, 0, 2, 2);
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
    -- both planes stream, so the crossbar order lists and the shared issue register meet
    case 6:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 0, 1);
        case 1: make(c, DATA_IN, 1, 1, 0, 1);
        case 2: make(c, DATA_OUT, 0, 0, 1, 1);
        case 3: make(c, DATA_OUT, 1, 1, 0, 0);
      endswitch;
    -- a read that starts above the drain pointer of the data in just before it
    case 7:
      switch n
        case 0: make(c, DATA_IN, 0, 0, 3, 3);
        case 1: make(c, DATA_IN, 0, 0, 0, 2);
        case 2: make(c, DATA_OUT, 0, 0, 2, 2);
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

-- hazard check on the registered head and the registered pointers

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
      undrained_overlap(entry[t], plane[h.plane].pointer[POINTER_STAGES - 1], h)))
  end;
end;

-- A tag that a plane still shows as draining or array busy is not handed
-- out, so that a late report of the old command never meets the new one.
function free(t: tag_t): boolean;
begin
  return isundefined(entry[t].op) &
         (NO_TAG_BLOCK |
          forall p: plane_t do
            !(plane[p].pointer[POINTER_STAGES - 1].drain_active &
              plane[p].pointer[POINTER_STAGES - 1].drain_tag = t) &
            !(plane[p].pointer[POINTER_STAGES - 1].array_busy &
              plane[p].pointer[POINTER_STAGES - 1].array_tag = t)
          end);
end;

-- plane status

function plane_idle(p: plane_t): boolean;
begin
  return plane[p].buffered = 0 & plane[p].transfers = 0 &
         isundefined(plane[p].array_register.op) & !plane[p].array_busy &
         isundefined(plane[p].request.col);
end;

function fill_index(p: plane_t): 0..2;
begin
  -- the newest transfer fills until its last word is in the cache
  if plane[p].transfers > 0 then
    if plane[p].transfer[plane[p].transfers - 1].answered <= plane[p].transfer[plane[p].transfers - 1].command.last then
      return plane[p].transfers - 1;
    end;
  end;
  return 2;
end;

-- answers come in request order, so each goes to the oldest transfer that is owed one
function answer_index(p: plane_t): 0..2;
begin
  for i: 0..1 do
    if i < plane[p].transfers then
      if plane[p].transfer[i].answered < plane[p].transfer[i].fill then
        return i;
      end;
    end;
  end;
  return 2;
end;

-- a data in's last write waits in the pb_tx register after its transfer has left the drain side
function ending(p: plane_t): boolean;
begin
  if isundefined(plane[p].request.col) then
    return false;
  end;
  return plane[p].request.write & plane[p].request.last;
end;

function bundle(p: plane_t): bundle_t;
var b: bundle_t;
begin
  undefine b;
  alias pl: plane[p] do
    -- only data-in entries are compared with the drain pointer
    b.drain_active := pl.transfers > 0 & pl.transfer[0].command.op = DATA_IN;
    if ending(p) then
      -- the pointer stays on the ending transfer's last column until its last write leaves
      b.drain_active := true;
      b.drain_col := pl.request.logical;
      if PHYSICAL_POINTER then
        b.drain_col := physical(b.drain_col);
      end;
      if ONE_TAG & pl.transfers > 0 then
        b.drain_tag := pl.transfer[pl.transfers - 1].command.tag;
      else
        b.drain_tag := pl.request.tag;
      end;
    elsif b.drain_active then
      -- after its last word the pointer stays on the last column until done
      if pl.transfer[0].drain <= pl.transfer[0].command.last then
        b.drain_col := pl.transfer[0].drain;
      else
        b.drain_col := pl.transfer[0].command.last;
      end;
      if PHYSICAL_POINTER then
        b.drain_col := physical(b.drain_col);
      end;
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
    b.done := false;
    -- the top reads idle only in a power-down, so hold it elsewhere to save states
    b.idle := plane_idle(p) | !scenario_power_down(scenario);
  end;
  return b;
end;

procedure reset_plane(p: plane_t);
begin
  alias pl: plane[p] do
    undefine pl.buffer;
    pl.buffered := 0;
    pl.link_ready := true;
    undefine pl.transfer;
    pl.transfers := 0;
    undefine pl.cache;
    pl.words := 0;
    undefine pl.request;
    undefine pl.answer;
    pl.fill_turn := false;
    undefine pl.array_register;
    pl.array_busy := false;
    undefine pl.array_tag;
    pl.ac_busy := false;
    for i: 0..POINTER_STAGES-1 do
      pl.pointer[i] := bundle(p);
    end;
  end;
end;

function finished(): boolean;
begin
  return chosen & issued = length & power = ON &
         isundefined(issue_register.op) & writes = 0 & reads = 0 &
         (forall t: tag_t do isundefined(entry[t].op) end) &
         (forall p: plane_t do plane_idle(p) end);
end;

startstate "reset"
begin
  undefine scenario;
  undefine workload;
  length := 0;
  chosen := false;
  complete := false;
  accepted := 0;
  issued := 0;
  head_valid := false;
  undefine issue_register;
  undefine entry;
  power := ON;
  power_downs := 0;
  undefine write_order;
  writes := 0;
  undefine read_order;
  reads := 0;
  undefine expected;
  for p: plane_t do
    ready[p] := true;
    undefine plane[p].last_serial;
    for col: phys_t do
      plane[p].page_buffer[col] := RESET_VALUE;
      for g: page_t do
        plane[p].array_data[g][col] := FIRST_PAGE_VALUE + g;
      end;
    end;
    for col: col_t do
      reference_buffer[p][col] := RESET_VALUE;
      for g: page_t do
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
    if s != FREE_SCENARIO then
      for n: serial_t do
        if n < scenario_length(s) then
          scenario_command(s, n, c);
          accept(c);
        end;
      end;
      chosen := true;
    end;
    for p: plane_t do
      reset_plane(p);
    end;
  end;
end;

ruleset op: op_t; g: page_t; first: 0..FREE_COLS-1; size: 1..MAX_LENGTH do
  rule "choose a free command"
    !chosen & !isundefined(scenario) & op != ERASE &
    (is_array(op) -> (first = 0 & size = 1)) &
    (!is_array(op) -> g = 0) &
    first + size <= FREE_COLS
  ==>
  var c: command_t;
  begin
    make(c, op, 0, g, first, first + size - 1);
    accept(c);
    chosen := length = FREE_COMMANDS;
  end;
end;

-- one clock edge

ruleset arrive: boolean; stall_0: boolean; stall_1: boolean; end_0: boolean; end_1: boolean; power_off: boolean do
  rule "clock"
    chosen &
    (arrive -> accepted < length) &
    (stall_0 -> !isundefined(plane[0].request.col)) &
    (stall_1 -> !isundefined(plane[1].request.col)) &
    (end_0 -> plane[0].ac_busy) &
    (end_1 -> plane[1].ac_busy) &
    (power_off -> (power = ON & power_downs = 0 & scenario_power_down(scenario)))
  ==>
  var stall: array [plane_t] of boolean;
      op_end: array [plane_t] of boolean;
      issue: boolean;
      tag: tag_t;
      link_move: boolean;
      start_transfer: array [plane_t] of boolean;
      start_array: array [plane_t] of boolean;
      ac_move: array [plane_t] of boolean;
      busy_clear: array [plane_t] of boolean;
      grant: array [plane_t] of grant_t;
      dq_in: array [plane_t] of boolean;
      dq_out: array [plane_t] of boolean;
      count: array [plane_t] of boolean;
      answer_now: array [plane_t] of boolean;
      contended: array [plane_t] of boolean;
      accept: array [plane_t] of boolean;
      ended: array [plane_t] of boolean;
      left: array [plane_t] of boolean;
      ended_tag: array [plane_t] of tag_t;
      f: 0..2;
      drain_wants: boolean;
      fill_wants: boolean;
      slot: 0..CACHE;
      c: command_t;
      b: bundle_t;
      rail_off: boolean;
  begin
    stall[0] := stall_0;
    stall[1] := stall_1;
    op_end[0] := end_0;
    op_end[1] := end_1;

    -- sequencer decision from the registered head, pointers and table
    link_move := !isundefined(issue_register.op);
    if link_move then
      link_move := plane[issue_register.plane].link_ready;
    end;
    issue := head_valid & power = ON & (exists t: tag_t do free(t) end) &
             isundefined(issue_register.op);
    if issue then
      issue := ready[workload[issued].plane] & !held(workload[issued]);
    end;
    -- take the lowest free tag
    if issue then
      for i: tag_t do
        if free(TAGS - 1 - i) then
          tag := TAGS - 1 - i;
        end;
      end;
    end;

    -- plane decisions from the current state
    for p: plane_t do
      alias pl: plane[p] do
        start_transfer[p] := false;
        start_array[p] := false;
        if pl.buffered > 0 then
          if is_array(pl.buffer[0].op) then
            start_array[p] := isundefined(pl.array_register.op);
          else
            -- a data out behind a data out takes the fill side once the last read has left
            start_transfer[p] := isundefined(pl.array_register.op) & !pl.array_busy &
              (pl.transfers = 0 |
               (pl.transfers = 1 & pl.transfer[0].answered > pl.transfer[0].command.last) |
               (pl.transfers = 1 & pl.transfer[0].command.op = DATA_OUT & pl.buffer[0].op = DATA_OUT &
                pl.transfer[0].fill > pl.transfer[0].command.last));
          end;
        end;

        ac_move[p] := !isundefined(pl.array_register.op) & pl.transfers = 0 & !ending(p) & !pl.ac_busy;
        busy_clear[p] := pl.array_busy & !pl.ac_busy;

        -- page-buffer port: drain and fill take turns, drain first
        f := fill_index(p);
        drain_wants := false;
        if pl.transfers > 0 & pl.words > 0 then
          drain_wants := pl.transfer[0].command.op = DATA_IN & pl.cache[0].state = FULL &
                         pl.transfer[0].drain <= pl.transfer[0].command.last;
        end;
        fill_wants := false;
        if f < 2 then
          fill_wants := is_read(pl.transfer[f].command.op) &
                        pl.transfer[f].fill <= pl.transfer[f].command.last &
                        pl.words < CACHE;
        end;
        -- the pb_tx register takes a new request when it is empty or leaving
        accept[p] := !isundefined(pl.request.col) & !stall[p];
        contended[p] := drain_wants & fill_wants;
        grant[p] := NONE;
        if isundefined(pl.request.col) | accept[p] then
          if drain_wants & fill_wants then
            if pl.fill_turn then
              grant[p] := FILL;
            else
              grant[p] := DRAIN;
            end;
          elsif drain_wants then
            grant[p] := DRAIN;
          elsif fill_wants then
            grant[p] := FILL;
          end;
        end;

        -- crossbar words and the verify counter
        dq_in[p] := false;
        if f < 2 & writes > 0 then
          dq_in[p] := write_order[0].plane = p & pl.transfer[f].command.op = DATA_IN &
                      pl.words < CACHE;
        end;
        -- a data in behind a data in takes the fill side with the last word
        if dq_in[p] & pl.buffered > 0 & pl.transfers = 1 then
          if pl.buffer[0].op = DATA_IN & pl.transfer[0].command.op = DATA_IN &
             pl.transfer[0].fill = pl.transfer[0].command.last &
             isundefined(pl.array_register.op) & !pl.array_busy then
            start_transfer[p] := true;
          end;
        end;
        dq_out[p] := false;
        count[p] := false;
        -- a drain of another kind waits until the last write of a data in has left
        if pl.transfers > 0 & pl.words > 0 & !ending(p) then
          if pl.cache[0].state = FULL then
            if pl.transfer[0].command.op = DATA_OUT & reads > 0 then
              dq_out[p] := read_order[0].plane = p;
            end;
            count[p] := pl.transfer[0].command.op = VERIFY;
          end;
        end;
        answer_now[p] := !isundefined(pl.answer);
      end;
    end;

    rail_off := power = POWERING_DOWN & writes = 0 & reads = 0 &
                (forall t: tag_t do isundefined(entry[t].op) end) & isundefined(issue_register.op) &
                (forall p: plane_t do plane[p].pointer[POINTER_STAGES - 1].idle end);

    -- top: pointers arriving at the top register
    for p: plane_t do
      alias arriving: plane[p].pointer[POINTER_STAGES - 2] do
        if arriving.done then
          if isundefined(entry[arriving.done_tag].op) then
            error "done event for a free tag";
          end;
          assert !is_array(entry[arriving.done_tag].op) & entry[arriving.done_tag].plane = p
            "done event for a tag that is not a transfer of this plane";
          undefine entry[arriving.done_tag];
        end;
        -- an array command retires while the plane shows it busy
        if arriving.array_busy then
          if !isundefined(entry[arriving.array_tag].op) then
            assert is_array(entry[arriving.array_tag].op) & entry[arriving.array_tag].plane = p
              "array busy names a tag held by another command";
            undefine entry[arriving.array_tag];
          end;
        end;
      end;
    end;

    -- top: issue register, table and crossbar order lists
    if link_move then
      alias pl: plane[issue_register.plane] do
        pl.buffer[pl.buffered] := issue_register;
        pl.buffered := pl.buffered + 1;
      end;
      undefine issue_register;
    end;
    if issue then
      c := workload[issued];
      c.tag := tag;
      entry[tag] := c;
      issue_register := c;
      if c.op = DATA_IN then
        write_order[writes].plane := c.plane;
        write_order[writes].serial := c.serial;
        writes := writes + 1;
      end;
      if c.op = DATA_OUT then
        read_order[reads].plane := c.plane;
        read_order[reads].serial := c.serial;
        reads := reads + 1;
      end;
      issued := issued + 1;
      head_valid := issued < accepted;
    elsif !head_valid then
      head_valid := issued < accepted;
    end;
    if arrive then
      accepted := accepted + 1;
    end;

    -- plane: page-buffer answer into its reserved word
    for p: plane_t do
      alias pl: plane[p] do
        if answer_now[p] then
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
          pl.cache[slot].value := pl.answer;
          undefine pl.answer;
          f := answer_index(p);
          assert f < 2 "page-buffer answer with no transfer owed one";
          pl.transfer[f].answered := pl.transfer[f].answered + 1;
        end;
      end;
    end;

    -- plane: page-buffer request accepted on pb_tx
    for p: plane_t do
      alias pl: plane[p] do
        ended[p] := false;
        undefine ended_tag[p];
        if accept[p] then
          if pl.request.write then
            pl.page_buffer[pl.request.col] := pl.request.value;
            if pl.request.last then
              ended[p] := true;
              ended_tag[p] := pl.request.tag;
            end;
          else
            pl.answer := pl.page_buffer[pl.request.col];
          end;
          undefine pl.request;
        end;
      end;
    end;

    -- plane: drain side
    for p: plane_t do
      alias pl: plane[p] do
        left[p] := false;
        if grant[p] = DRAIN | dq_out[p] | count[p] then
          alias d: pl.transfer[0] do
            assert pl.cache[0].owner = d.command.tag "drain reads a cache word it does not own";
            if grant[p] = DRAIN then
              pl.request.write := true;
              pl.request.col := physical(d.drain);
              pl.request.value := pl.cache[0].value;
              pl.request.last := d.drain = d.command.last;
              if pl.request.last then
                pl.request.tag := d.command.tag;
                pl.request.logical := d.drain;
              end;
            end;
            if dq_out[p] then
              assert read_order[0].serial = d.command.serial "DQ takes a word of another data out";
              assert pl.cache[0].value = expected[d.command.serial][d.drain] "data out returned stale data";
              undefine expected[d.command.serial][d.drain];
            end;
            if count[p] then
              assert pl.cache[0].value = expected[d.command.serial][d.drain] "verify counted stale data";
              undefine expected[d.command.serial][d.drain];
            end;
            for i: 0..CACHE-2 do
              pl.cache[i] := pl.cache[i + 1];
            end;
            undefine pl.cache[CACHE - 1];
            pl.words := pl.words - 1;
            d.drain := d.drain + 1;
            if d.drain > d.command.last then
              left[p] := true;
              if d.command.op != DATA_IN then
                ended[p] := true;
                ended_tag[p] := d.command.tag;
              end;
            end;
          end;
          if left[p] & dq_out[p] then
            for i: 0..TAGS-2 do
              read_order[i] := read_order[i + 1];
            end;
            undefine read_order[TAGS - 1];
            reads := reads - 1;
          end;
        end;
        -- the next transfer drains from the cycle after the last word of this one
        if left[p] then
          pl.transfer[0] := pl.transfer[1];
          undefine pl.transfer[1];
          pl.transfers := pl.transfers - 1;
        end;
      end;
    end;

    -- plane: fill side
    for p: plane_t do
      alias pl: plane[p] do
        f := fill_index(p);
        if grant[p] = FILL then
          alias g: pl.transfer[f] do
            -- the column belongs to an earlier data in until it has drained
            if f = 1 & pl.transfer[0].command.op = DATA_IN then
              assert !(pl.transfer[0].drain <= g.fill & g.fill <= pl.transfer[0].command.last)
                "page-buffer column read while an earlier data in still owns it";
            end;
            pl.cache[pl.words].state := RESERVED;
            pl.cache[pl.words].owner := g.command.tag;
            pl.words := pl.words + 1;
            pl.request.write := false;
            pl.request.col := physical(g.fill);
            undefine pl.request.value;
            pl.request.last := false;
            g.fill := g.fill + 1;
          end;
        end;
        if dq_in[p] then
          alias g: pl.transfer[f] do
            assert write_order[0].serial = g.command.serial "DQ word for another data in";
            pl.cache[pl.words].state := FULL;
            pl.cache[pl.words].owner := g.command.tag;
            pl.cache[pl.words].value := FIRST_DATA_VALUE + g.command.serial;
            pl.words := pl.words + 1;
            g.fill := g.fill + 1;
            g.answered := g.answered + 1;
            if g.fill > g.command.last then
              for i: 0..TAGS-2 do
                write_order[i] := write_order[i + 1];
              end;
              undefine write_order[TAGS - 1];
              writes := writes - 1;
            end;
          end;
        end;

        -- turn goes to the fill side after the drain side wins a contended cycle
        if grant[p] != NONE | !contended[p] then
          pl.fill_turn := contended[p] & grant[p] = DRAIN;
        end;
      end;
    end;

    -- plane: array controller
    for p: plane_t do
      alias pl: plane[p] do
        if op_end[p] then
          pl.ac_busy := false;
        end;
        if busy_clear[p] then
          pl.array_busy := false;
          undefine pl.array_tag;
        end;
        if ac_move[p] then
          alias a: pl.array_register do
            switch a.op
              case PROGRAM:
                for col: col_t do
                  assert pl.page_buffer[physical(col)] = expected[a.serial][col] "program takes stale page-buffer data";
                end;
                for col: phys_t do
                  pl.array_data[a.page][col] := pl.page_buffer[col];
                end;
                undefine expected[a.serial];
              case ERASE:
                for g: page_t do
                  for col: phys_t do
                    pl.array_data[g][col] := ERASED_VALUE;
                  end;
                end;
              case READ_PAGE:
                for col: phys_t do
                  pl.page_buffer[col] := pl.array_data[a.page][col];
                end;
            endswitch;
            pl.ac_busy := true;
            pl.array_busy := true;
            pl.array_tag := a.tag;
            undefine a;
          end;
        end;
      end;
    end;

    -- plane: take the next command in order
    for p: plane_t do
      alias pl: plane[p] do
        if start_transfer[p] | start_array[p] then
          c := pl.buffer[0];
          if !isundefined(pl.last_serial) then
            assert pl.last_serial < c.serial "plane executes commands out of CA order";
          end;
          pl.last_serial := c.serial;
          if start_transfer[p] then
            pl.transfer[pl.transfers].command := c;
            pl.transfer[pl.transfers].fill := c.first;
            pl.transfer[pl.transfers].answered := c.first;
            pl.transfer[pl.transfers].drain := c.first;
            pl.transfers := pl.transfers + 1;
          else
            pl.array_register := c;
          end;
          pl.buffer[0] := pl.buffer[1];
          undefine pl.buffer[1];
          pl.buffered := pl.buffered - 1;
        end;
        pl.link_ready := pl.buffered < 2;

        -- pointer bundle pipeline towards the top register
        for i: 1..POINTER_STAGES-1 do
          pl.pointer[POINTER_STAGES - i] := pl.pointer[POINTER_STAGES - i - 1];
        end;
        b := bundle(p);
        if ended[p] then
          b.done := true;
          b.done_tag := ended_tag[p];
        end;
        pl.pointer[0] := b;
      end;
    end;

    -- power controller
    if rail_off then
      for p: plane_t do
        assert plane_idle(p) & isundefined(plane[p].answer) "issued command lost at power-off";
        reset_plane(p);
      end;
      power := OFF;
    elsif power = OFF then
      power := ON;
      for p: plane_t do
        ready[p] := true;
      end;
    end;
    if power_off then
      power := POWERING_DOWN;
      power_downs := 1;
      for p: plane_t do
        ready[p] := false;
      end;
    end;
  end;
end;

-- The end state toggles a flag, so that only a state that can never leave
-- itself counts as a deadlock.
rule "all commands complete"
  finished()
==>
begin
  complete := !complete;
end;

-- properties

invariant "in-flight entry owned by one live command"
  isundefined(scenario) |
  ((isundefined(issue_register.op) |
    (!isundefined(entry[issue_register.tag].op) &
     entry[issue_register.tag].serial = issue_register.serial)) &
   forall p: plane_t do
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
   end);

invariant "cache word owned by one transfer, oldest transfer first"
  isundefined(scenario) |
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
      plane[p].page_buffer[physical(col)] = reference_buffer[p][col] &
      forall g: page_t do
        plane[p].array_data[g][physical(col)] = reference_array[p][g][col]
      end
    end
  end;
