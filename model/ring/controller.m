const
  BURST         : 2;
  READ_LATENCY  : 5;
  FIFO_DEPTH    : 4;
  TAG_COUNT     : 8;
  WORD_COUNT    : 8;
  REFRESH_LIMIT : 6;

  -- planted-bug switches, false in the model as designed
  CLOSE_AHEAD   : false;
  KEEP_STALE    : false;

type
  tag_t   : 0..TAG_COUNT-1;
  word_t  : 0..WORD_COUNT;
  level_t : 0..FIFO_DEPTH;
  stage_t : 0..READ_LATENCY-1;

  slot_t : record
    valid : boolean;
    tag   : tag_t;
    data  : boolean;
    word  : word_t;
  end;

  command_t : enum { COMMAND_IDLE, COMMAND_ACTIVE, COMMAND_PRECHARGE, COMMAND_REFRESH,
                     COMMAND_READ, COMMAND_WRITE };

var
  -- return delay line and readout fifo credit
  delay        : array [stage_t] of slot_t;
  fifo_level   : level_t;
  pops_unseen  : level_t;
  usb_in_reset : boolean;
  rewind_due   : boolean;

  -- reader
  gen_tag      : tag_t;
  gen_word     : word_t;
  burst_left   : 0..BURST;
  burst_word   : word_t;
  framing_next : boolean;

  -- write path
  write_head   : enum { HEAD_EMPTY, HEAD_DATA, HEAD_CLOSE };
  assembled    : 0..BURST;
  write_left   : 0..BURST;
  fifo_words   : word_t;
  bus_words    : word_t;
  closed_words : word_t;

  -- bank table, one bank
  row_open     : boolean;

  -- refresh
  refresh_due  : boolean;
  refresh_wait : 0..REFRESH_LIMIT;

  -- what reached the readout fifo
  push_tag     : tag_t;
  pop_tag      : tag_t;

function in_flight() : level_t;
var
  n : level_t;
begin
  n := 0;
  for s : stage_t do
    if delay[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function read_credit() : boolean;
begin
  return fifo_level + pops_unseen + in_flight() + BURST <= FIFO_DEPTH;
end;

startstate "reset"
begin
  for s : stage_t do
    undefine delay[s];
    delay[s].valid := false;
  end;
  fifo_level := 0;
  pops_unseen := 0;
  usb_in_reset := false;
  rewind_due := false;
  gen_tag := 0;
  gen_word := 0;
  burst_left := 0;
  undefine burst_word;
  framing_next := true;
  write_head := HEAD_EMPTY;
  assembled := 0;
  write_left := 0;
  fifo_words := 0;
  bus_words := 0;
  closed_words := 0;
  row_open := false;
  refresh_due := false;
  refresh_wait := 0;
  push_tag := 0;
  pop_tag := 0;
end;

-- One clock. The inputs that other clocks drive are chosen freely: a new token
-- at the write fifo head, a pop at the readout fifo, and the refresh tick.
ruleset token : 0..2; pop : boolean; tick : boolean do
  rule "clk_mem"
    !(pop & (usb_in_reset | fifo_level = 0))
    & !(token != 0 & (write_head != HEAD_EMPTY | fifo_words = WORD_COUNT))
  ==>
  var
    out : slot_t;
    issue : command_t;
    next : slot_t;
  begin
    -- return stage
    out := delay[READ_LATENCY-1];
    for s : stage_t do
      if s > 0 then
        delay[READ_LATENCY-s] := delay[READ_LATENCY-s-1];
      end;
    end;
    undefine delay[0];
    delay[0].valid := false;

    -- a word that returns while a rewind is due belongs to the old stream
    if out.valid & (!rewind_due | KEEP_STALE) then
      if usb_in_reset then
        rewind_due := true;
      else
        assert fifo_level < FIFO_DEPTH "readout fifo overflow";
        assert out.tag = push_tag "readout word out of order";
        if out.data then
          assert out.word < bus_words "read returned a word not yet written";
        end;
        fifo_level := fifo_level + 1;
        push_tag := (push_tag + 1) % TAG_COUNT;
      end;
    end;

    -- readout fifo pop, seen by clk_mem some clocks later
    if pop then
      fifo_level := fifo_level - 1;
      pops_unseen := pops_unseen + 1;
      pop_tag := (pop_tag + 1) % TAG_COUNT;
    end;

    -- refresh timer
    if tick & !refresh_due then
      refresh_due := true;
      refresh_wait := 0;
    elsif refresh_due then
      assert refresh_wait < REFRESH_LIMIT "refresh postponed too long";
      refresh_wait := refresh_wait + 1;
    end;

    -- command selection: finish a burst, then refresh, write, read
    issue := COMMAND_IDLE;
    if burst_left > 0 then
      issue := COMMAND_READ;
    elsif write_left > 0 then
      issue := COMMAND_WRITE;
    elsif refresh_due then
      if row_open then
        issue := COMMAND_PRECHARGE;
      else
        issue := COMMAND_REFRESH;
      end;
    elsif assembled = BURST | (assembled > 0 & write_head = HEAD_CLOSE) then
      if row_open then
        issue := COMMAND_WRITE;
      else
        issue := COMMAND_ACTIVE;
      end;
    elsif !rewind_due & !usb_in_reset & read_credit() then
      if framing_next then
        if in_flight() = 0 & !(out.valid & !rewind_due) then
          assert fifo_level < FIFO_DEPTH "readout fifo overflow";
          assert gen_tag = push_tag "framing word out of order";
          fifo_level := fifo_level + 1;
          push_tag := (push_tag + 1) % TAG_COUNT;
          gen_tag := (gen_tag + 1) % TAG_COUNT;
          framing_next := false;
        end;
      elsif gen_word + BURST <= closed_words then
        if row_open then
          issue := COMMAND_READ;
          burst_left := BURST;
          burst_word := gen_word;
        else
          issue := COMMAND_ACTIVE;
        end;
      end;
    end;

    switch issue
    case COMMAND_ACTIVE:
      assert !row_open "activate with a row open";
      row_open := true;
    case COMMAND_PRECHARGE:
      row_open := false;
    case COMMAND_REFRESH:
      assert !row_open "refresh with a row open";
      refresh_due := false;
      refresh_wait := 0;
    case COMMAND_READ:
      assert row_open "read with no row open";
      undefine next;
      next.valid := true;
      next.tag := gen_tag;
      next.data := true;
      next.word := burst_word;
      delay[0] := next;
      gen_tag := (gen_tag + 1) % TAG_COUNT;
      burst_word := burst_word + 1;
      burst_left := burst_left - 1;
      if burst_left = 0 then
        gen_word := burst_word;
        undefine burst_word;
        framing_next := true;
      end;
    case COMMAND_WRITE:
      assert row_open "write with no row open";
      if write_left = 0 then
        write_left := assembled;
        assembled := 0;
      end;
      bus_words := bus_words + 1;
      write_left := write_left - 1;
    else
    end;

    -- Write fifo head. A close retires only once every word ahead of it is on
    -- the bus, because the reader may issue a read in the next clock.
    switch write_head
    case HEAD_DATA:
      if assembled < BURST & write_left = 0 & issue != COMMAND_WRITE then
        assembled := assembled + 1;
        write_head := HEAD_EMPTY;
      end;
    case HEAD_CLOSE:
      if CLOSE_AHEAD | (assembled = 0 & write_left = 0) then
        closed_words := fifo_words;
        write_head := HEAD_EMPTY;
      end;
    else
    end;

    if token = 1 then
      write_head := HEAD_DATA;
      fifo_words := fifo_words + 1;
    elsif token = 2 then
      write_head := HEAD_CLOSE;
    end;
  end;
end;

-- readout fifo level crossing back to clk_mem
rule "pop seen"
  pops_unseen > 0
==>
begin
  pops_unseen := pops_unseen - 1;
end;

-- The fifo resets as a unit, so its contents and its level go at once. Words
-- still in the delay line belong to the old stream and must never be pushed.
rule "usb reset"
  !usb_in_reset
==>
begin
  usb_in_reset := true;
  fifo_level := 0;
  pops_unseen := 0;
  burst_left := 0;
  undefine burst_word;
  rewind_due := true;
end;

rule "usb reset ends"
  usb_in_reset
==>
begin
  usb_in_reset := false;
end;

-- Rewind to the first word not popped. The ring model covers the choice of
-- that point from the acceptance count, so here it is the pop count.
rule "reader rewinds"
  rewind_due & !usb_in_reset & burst_left = 0 & in_flight() = 0
==>
begin
  rewind_due := false;
  gen_tag := pop_tag;
  push_tag := pop_tag;
  gen_word := 0;
  framing_next := true;
end;

invariant "fifo level within depth"
  fifo_level <= FIFO_DEPTH;

liveness "closed words are read"
  gen_word = closed_words | gen_word + BURST > closed_words;
