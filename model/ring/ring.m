const
  RING_WORDS   : 4;
  MIN_REGION   : 2;
  MAX_REGION   : 2;
  DIR_SLOTS    : 2;
  SEQ_COUNT    : 3;
  WRITE_DEPTH  : 2;
  READ_DEPTH   : 2;
  LAG_MAX      : 8;

  -- the pre-trigger region may wrap more than once
  PRE_WRAP : true;

  -- set only by the planted-bug run
  RELEASE_ON_POP : false;

type
  addr_t     : 0..RING_WORDS-1;
  ptr_t      : 0..2*RING_WORDS-1;
  slot_t     : 0..DIR_SLOTS-1;
  seq_t      : 0..SEQ_COUNT-1;
  offset_t   : 0..MAX_REGION-1;
  size_t     : 1..MAX_REGION;
  count_t    : 0..MAX_REGION;
  version_t  : 0..1;
  lag_t      : 0..LAG_MAX;
  phase_t    : 0..MAX_REGION+1;

  value_t : record
    seq     : seq_t;
    offset  : offset_t;
    version : version_t;
  end;

  token_kind_t : enum { TOKEN_BASE, TOKEN_DATA, TOKEN_CLOSE, TOKEN_ABORT };

  token_t : record
    kind  : token_kind_t;
    base  : addr_t;
    size  : size_t;
    seq   : seq_t;
    value : value_t;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED };

  -- final is not hardware: it holds the version each offset must read back as
  entry_t : record
    state : entry_state_t;
    seq   : seq_t;
    base  : addr_t;
    size  : size_t;
    start : offset_t;
    count : count_t;
    lost  : boolean;
    final : array [offset_t] of version_t;
  end;

  word_kind_t : enum { WORD_HEADER, WORD_DATA, WORD_END };

  stream_word_t : record
    kind  : word_kind_t;
    seq   : seq_t;
    lost  : boolean;
    count : count_t;
    start : offset_t;
    size  : size_t;
    value : value_t;
  end;

  owner_kind_t : enum { OWNER_FREE, OWNER_OPEN, OWNER_HELD };

  owner_t : record
    kind : owner_kind_t;
    seq  : seq_t;
  end;

  writer_state_t : enum { WRITER_IDLE, WRITER_PRE, WRITER_POST };
  memory_state_t : enum { MEMORY_RUN, MEMORY_IN_RESET, MEMORY_WAIT_RESTART };
  host_state_t   : enum { HOST_START, HOST_DATA, HOST_LOST_END };

var
  -- record engine, clk_dsp
  writer        : writer_state_t;
  next_seq      : seq_t;
  alloc         : ptr_t;
  released      : ptr_t;
  region_base   : addr_t;
  region_size   : size_t;
  region_alloc  : ptr_t;
  write_offset  : offset_t;
  wrapped       : boolean;
  written       : count_t;
  post_done     : boolean;
  versions      : array [offset_t] of version_t;
  directory     : array [slot_t] of entry_t;
  oldest_seq    : seq_t;
  dsp_lag       : lag_t;
  dsp_phase     : phase_t;
  restart_sent  : boolean;
  restart_first : seq_t;
  restart_end   : seq_t;
  restart_phase : phase_t;
  rewind_sent   : boolean;
  rewind_seq    : seq_t;
  rewind_phase  : phase_t;

  -- write fifo, reset as a unit with clk_mem
  write_queue : array [0..WRITE_DEPTH-1] of token_t;
  write_count : 0..WRITE_DEPTH;

  -- controller and reader, clk_mem
  memory_state    : memory_state_t;
  restart_request : boolean;
  region_open     : boolean;
  ctrl_base       : addr_t;
  ctrl_size       : size_t;
  ctrl_offset     : offset_t;
  written_seq     : seq_t;
  gen_seq         : seq_t;
  gen_phase       : phase_t;
  rewind_due      : boolean;
  rewind_asked    : boolean;
  sdram           : array [addr_t] of value_t;
  owner           : array [addr_t] of owner_t;

  -- readout fifo, reset as a unit with clk_mem and clk_usb
  read_queue : array [0..READ_DEPTH-1] of stream_word_t;
  read_count : 0..READ_DEPTH;

  -- host port and bridge, clk_usb
  usb_in_reset    : boolean;
  in_flight       : stream_word_t;
  in_flight_valid : boolean;

  -- what the host has received
  host_state : host_state_t;
  host_seq   : seq_t;
  host_word  : count_t;
  host_count : count_t;
  host_start : offset_t;
  host_size  : size_t;

function stream_length(e : entry_t) : phase_t;
begin
  if e.lost then
    return 1;
  end;
  return e.count + 1;
end;

function ring_used() : ptr_t;
begin
  return (alloc + 2*RING_WORDS - released) % (2*RING_WORDS);
end;

function fifo_accepts() : boolean;
begin
  return memory_state = MEMORY_RUN & write_count < WRITE_DEPTH;
end;

procedure push_token(t : token_t);
begin
  assert write_count < WRITE_DEPTH "write fifo overflow";
  write_queue[write_count] := t;
  write_count := write_count + 1;
end;

procedure push_word(w : stream_word_t);
begin
  assert read_count < READ_DEPTH "readout fifo overflow";
  read_queue[read_count] := w;
  read_count := read_count + 1;
end;

procedure clear_write_queue();
begin
  for i : 0..WRITE_DEPTH-1 do
    undefine write_queue[i];
  end;
  write_count := 0;
end;

procedure clear_read_queue();
begin
  for i : 0..READ_DEPTH-1 do
    undefine read_queue[i];
  end;
  read_count := 0;
end;

procedure set_region_owner(base : addr_t; size : size_t; kind : owner_kind_t; seq : seq_t);
begin
  for i : 0..MAX_REGION-1 do
    if i < size then
      owner[(base + i) % RING_WORDS].kind := kind;
      if kind = OWNER_FREE then
        undefine owner[(base + i) % RING_WORDS].seq;
      else
        owner[(base + i) % RING_WORDS].seq := seq;
      end;
    end;
  end;
end;

procedure release_words(seq : seq_t);
begin
  for a : addr_t do
    if owner[a].kind = OWNER_HELD & owner[a].seq = seq then
      undefine owner[a];
      owner[a].kind := OWNER_FREE;
    end;
  end;
end;

procedure clear_writer_region();
begin
  undefine region_base;
  undefine region_size;
  undefine region_alloc;
  undefine write_offset;
  undefine wrapped;
  undefine written;
  undefine post_done;
  undefine versions;
end;

procedure free_entry(slot : slot_t);
begin
  undefine directory[slot];
  directory[slot].state := ENTRY_FREE;
end;

-- close the open record, its token is left to the caller
procedure close_record(lost : boolean);
var
  slot : slot_t;
begin
  slot := next_seq % DIR_SLOTS;
  directory[slot].state := ENTRY_CLOSED;
  directory[slot].count := written;
  if wrapped then
    directory[slot].start := write_offset;
  else
    directory[slot].start := 0;
  end;
  directory[slot].lost := lost;
  set_region_owner(region_base, region_size, OWNER_HELD, next_seq);
  next_seq := (next_seq + 1) % SEQ_COUNT;
  writer := WRITER_IDLE;
  clear_writer_region();
end;

procedure walk_dsp();
var
  slot : slot_t;
begin
  slot := oldest_seq % DIR_SLOTS;
  assert directory[slot].state = ENTRY_CLOSED & directory[slot].seq = oldest_seq
    "dsp counted an acceptance of a record it has not closed";
  if dsp_phase = stream_length(directory[slot]) then
    -- a lost record's region went with the old ring, so it frees nothing now
    if !directory[slot].lost then
      released := (released + directory[slot].size) % (2*RING_WORDS);
    end;
    free_entry(slot);
    oldest_seq := (oldest_seq + 1) % SEQ_COUNT;
    dsp_phase := 0;
  else
    dsp_phase := dsp_phase + 1;
  end;
end;

startstate "reset"
begin
  writer := WRITER_IDLE;
  next_seq := 0;
  alloc := 0;
  released := 0;
  clear_writer_region();
  for s : slot_t do
    free_entry(s);
  end;
  oldest_seq := 0;
  dsp_lag := 0;
  dsp_phase := 0;
  restart_sent := false;
  undefine restart_first;
  undefine restart_end;
  undefine restart_phase;
  rewind_sent := false;
  undefine rewind_seq;
  undefine rewind_phase;

  clear_write_queue();

  memory_state := MEMORY_RUN;
  restart_request := false;
  region_open := false;
  undefine ctrl_base;
  undefine ctrl_size;
  undefine ctrl_offset;
  written_seq := 0;
  gen_seq := 0;
  gen_phase := 0;
  rewind_due := false;
  rewind_asked := false;
  for a : addr_t do
    undefine sdram[a];
    undefine owner[a];
    owner[a].kind := OWNER_FREE;
  end;

  clear_read_queue();

  usb_in_reset := false;
  undefine in_flight;
  in_flight_valid := false;

  host_state := HOST_START;
  host_seq := 0;
  undefine host_word;
  undefine host_count;
  undefine host_start;
  undefine host_size;
end;

-- record engine

ruleset size : MIN_REGION..MAX_REGION do
  rule "arm"
    writer = WRITER_IDLE & !restart_sent & fifo_accepts()
    & directory[next_seq % DIR_SLOTS].state = ENTRY_FREE
    & ring_used() + size <= RING_WORDS
  ==>
  var
    t : token_t;
    slot : slot_t;
  begin
    for i : 0..MAX_REGION-1 do
      if i < size then
        assert owner[(alloc + i) % RING_WORDS].kind = OWNER_FREE
          "region allocated over a word that is not free";
      end;
    end;

    slot := next_seq % DIR_SLOTS;
    undefine directory[slot];
    directory[slot].state := ENTRY_OPEN;
    directory[slot].seq := next_seq;
    directory[slot].base := alloc % RING_WORDS;
    directory[slot].size := size;
    directory[slot].lost := false;
    for o : offset_t do
      directory[slot].final[o] := 0;
    end;

    undefine t;
    t.kind := TOKEN_BASE;
    t.base := alloc % RING_WORDS;
    t.size := size;
    push_token(t);

    region_base := alloc % RING_WORDS;
    region_size := size;
    region_alloc := alloc;
    write_offset := 0;
    wrapped := false;
    written := 0;
    post_done := false;
    for o : offset_t do
      versions[o] := 0;
    end;
    set_region_owner(region_base, size, OWNER_OPEN, next_seq);
    alloc := (alloc + size) % (2*RING_WORDS);
    writer := WRITER_PRE;
  end;
end;

rule "write"
  ((writer = WRITER_PRE & (PRE_WRAP | !wrapped)) | (writer = WRITER_POST & !post_done))
  & fifo_accepts()
==>
var
  t : token_t;
  slot : slot_t;
begin
  slot := next_seq % DIR_SLOTS;
  undefine t;
  t.kind := TOKEN_DATA;
  t.value.seq := next_seq;
  t.value.offset := write_offset;
  t.value.version := versions[write_offset];
  push_token(t);

  directory[slot].final[write_offset] := versions[write_offset];
  versions[write_offset] := 1 - versions[write_offset];
  if written < region_size then
    written := written + 1;
  end;
  if write_offset + 1 = region_size then
    write_offset := 0;
    wrapped := true;
  else
    write_offset := write_offset + 1;
  end;
  if writer = WRITER_POST then
    post_done := true;
  end;
end;

rule "trigger"
  writer = WRITER_PRE & written >= 1
==>
begin
  writer := WRITER_POST;
end;

-- a stop during post-trigger closes early, which is the truncated record
rule "close"
  writer = WRITER_POST & fifo_accepts()
==>
var
  t : token_t;
begin
  undefine t;
  t.kind := TOKEN_CLOSE;
  t.seq := next_seq;
  push_token(t);
  close_record(false);
end;

rule "stop before trigger"
  writer = WRITER_PRE & fifo_accepts()
==>
var
  t : token_t;
begin
  undefine t;
  t.kind := TOKEN_ABORT;
  push_token(t);
  set_region_owner(region_base, region_size, OWNER_FREE, 0);
  free_entry(next_seq % DIR_SLOTS);
  alloc := region_alloc;
  writer := WRITER_IDLE;
  clear_writer_region();
end;

-- dsp_lag stands for the acceptance count crossing from clk_usb: the words
-- counted at the bridge and not yet seen by clk_dsp
rule "dsp counts an acceptance"
  dsp_lag > 0
==>
begin
  dsp_lag := dsp_lag - 1;
  walk_dsp();
end;

-- Memory reset seen from clk_dsp. The ring restarts only once every word handed
-- to the bridge has been accepted or dropped by a USB reset and counted here,
-- because a late acceptance would otherwise be charged to the new stream.
rule "dsp restarts the ring"
  restart_request & !restart_sent
  & !in_flight_valid & read_count = 0 & dsp_lag = 0
==>
var
  t : token_t;
begin
  if writer = WRITER_PRE then
    set_region_owner(region_base, region_size, OWNER_FREE, 0);
    free_entry(next_seq % DIR_SLOTS);
    writer := WRITER_IDLE;
    clear_writer_region();
  elsif writer = WRITER_POST then
    close_record(true);
  end;

  -- a record lost by an earlier reset keeps its packets, so its readout goes
  -- on where it stopped, but any other record is sent again from its header
  if directory[oldest_seq % DIR_SLOTS].state = ENTRY_CLOSED
     & !directory[oldest_seq % DIR_SLOTS].lost then
    dsp_phase := 0;
  end;
  for s : slot_t do
    if directory[s].state = ENTRY_CLOSED then
      directory[s].lost := true;
    end;
  end;

  for a : addr_t do
    undefine owner[a];
    owner[a].kind := OWNER_FREE;
  end;

  alloc := 0;
  released := 0;
  restart_sent := true;
  restart_first := oldest_seq;
  restart_phase := dsp_phase;
  restart_end := next_seq;
end;

-- sdram controller and reader

rule "memory reset"
  memory_state = MEMORY_RUN
==>
begin
  memory_state := MEMORY_IN_RESET;
  clear_write_queue();
  clear_read_queue();
  region_open := false;
  undefine ctrl_base;
  undefine ctrl_size;
  undefine ctrl_offset;
  undefine written_seq;
  undefine gen_seq;
  undefine gen_phase;
  rewind_due := false;
  rewind_asked := false;
  rewind_sent := false;
  undefine rewind_seq;
  undefine rewind_phase;
  for a : addr_t do
    undefine sdram[a];
    undefine owner[a];
    owner[a].kind := OWNER_FREE;
  end;
end;

rule "memory reset ends"
  memory_state = MEMORY_IN_RESET
==>
begin
  memory_state := MEMORY_WAIT_RESTART;
  restart_request := true;
end;

rule "memory takes the restart"
  memory_state = MEMORY_WAIT_RESTART & restart_sent
==>
begin
  memory_state := MEMORY_RUN;
  restart_request := false;
  restart_sent := false;
  written_seq := restart_end;
  gen_seq := restart_first;
  gen_phase := restart_phase;
  undefine restart_first;
  undefine restart_end;
  undefine restart_phase;
end;

rule "controller takes a token"
  memory_state = MEMORY_RUN & write_count > 0
==>
var
  t : token_t;
  address : addr_t;
begin
  t := write_queue[0];
  for i : 0..WRITE_DEPTH-1 do
    if i + 1 < WRITE_DEPTH then
      write_queue[i] := write_queue[(i + 1) % WRITE_DEPTH];
    end;
  end;
  undefine write_queue[WRITE_DEPTH-1];
  write_count := write_count - 1;

  switch t.kind
  case TOKEN_BASE:
    if region_open then
      error "base token while a region is open";
    end;
    region_open := true;
    ctrl_base := t.base;
    ctrl_size := t.size;
    ctrl_offset := 0;

  case TOKEN_DATA:
    if !region_open then
      error "data token outside a region";
    end;
    assert t.value.offset = ctrl_offset "controller and writer disagree on the offset";
    address := (ctrl_base + ctrl_offset) % RING_WORDS;
    -- a stop before the trigger frees the region with its data still queued, so
    -- a free word may take a stale write, but a held word never may
    assert owner[address].kind = OWNER_FREE | owner[address].seq = t.value.seq
      "sdram write over a word another record holds";
    sdram[address] := t.value;
    ctrl_offset := (ctrl_offset + 1) % ctrl_size;

  case TOKEN_CLOSE:
    if !region_open then
      error "close token outside a region";
    end;
    assert t.seq = written_seq "records closed out of order";
    written_seq := (written_seq + 1) % SEQ_COUNT;
    region_open := false;
    undefine ctrl_base;
    undefine ctrl_size;
    undefine ctrl_offset;

  case TOKEN_ABORT:
    if !region_open then
      error "abort token outside a region";
    end;
    region_open := false;
    undefine ctrl_base;
    undefine ctrl_size;
    undefine ctrl_offset;
  end;
end;

rule "reader emits a word"
  memory_state = MEMORY_RUN & !rewind_due & !usb_in_reset
  & gen_seq != written_seq & read_count < READ_DEPTH
==>
var
  w : stream_word_t;
  e : entry_t;
  address : addr_t;
begin
  e := directory[gen_seq % DIR_SLOTS];
  assert e.state = ENTRY_CLOSED & e.seq = gen_seq "reader found its entry not closed";

  undefine w;
  w.seq := gen_seq;
  if gen_phase = 0 then
    w.kind := WORD_HEADER;
    w.lost := e.lost;
    w.count := e.count;
    w.start := e.start;
    w.size := e.size;
  elsif gen_phase < stream_length(e) then
    address := (e.base + (e.start + gen_phase - 1) % e.size) % RING_WORDS;
    assert owner[address].kind = OWNER_HELD & owner[address].seq = gen_seq
      "reader read a word its record does not hold";
    assert !isundefined(sdram[address].seq) "reader read a word never written";
    w.kind := WORD_DATA;
    w.value := sdram[address];
  else
    w.kind := WORD_END;
  end;
  push_word(w);

  if gen_phase = stream_length(e) then
    gen_phase := 0;
    gen_seq := (gen_seq + 1) % SEQ_COUNT;
  else
    gen_phase := gen_phase + 1;
  end;
end;

-- The readout fifo was reset under the reader. Only clk_dsp counts acceptances,
-- so the reader asks it where the first unaccepted word is. The answer waits
-- until the last acceptance before the reset has been counted.
rule "reader asks for the rewind point"
  memory_state = MEMORY_RUN & rewind_due & !rewind_asked & !usb_in_reset
==>
begin
  rewind_asked := true;
end;

rule "dsp answers the rewind point"
  memory_state = MEMORY_RUN & rewind_asked & !rewind_sent & dsp_lag = 0
==>
begin
  rewind_sent := true;
  rewind_seq := oldest_seq;
  rewind_phase := dsp_phase;
end;

rule "reader rewinds"
  memory_state = MEMORY_RUN & rewind_sent
==>
begin
  gen_seq := rewind_seq;
  gen_phase := rewind_phase;
  rewind_due := false;
  rewind_asked := false;
  rewind_sent := false;
  undefine rewind_seq;
  undefine rewind_phase;
end;

-- host port and bridge

rule "host port pops a word"
  !usb_in_reset & read_count > 0 & !in_flight_valid
==>
begin
  in_flight := read_queue[0];
  in_flight_valid := true;
  for i : 0..READ_DEPTH-1 do
    if i + 1 < READ_DEPTH then
      read_queue[i] := read_queue[(i + 1) % READ_DEPTH];
    end;
  end;
  undefine read_queue[READ_DEPTH-1];
  read_count := read_count - 1;
  if RELEASE_ON_POP then
    dsp_lag := dsp_lag + 1;
  end;
end;

rule "bridge accepts a word"
  !usb_in_reset & in_flight_valid
==>
var
  w : stream_word_t;
  e : entry_t;
begin
  w := in_flight;
  undefine in_flight;
  in_flight_valid := false;
  if !RELEASE_ON_POP then
    dsp_lag := dsp_lag + 1;
  end;

  switch host_state
  case HOST_START:
    if w.kind != WORD_HEADER | w.seq != host_seq then
      error "host expected the next record header";
    end;
    if w.lost then
      host_state := HOST_LOST_END;
    else
      host_state := HOST_DATA;
      host_word := 0;
      host_count := w.count;
      host_start := w.start;
      host_size := w.size;
    end;

  case HOST_DATA:
    e := directory[host_seq % DIR_SLOTS];
    if w.kind = WORD_HEADER & w.seq = host_seq & w.lost then
      host_state := HOST_LOST_END;
      undefine host_word;
      undefine host_count;
      undefine host_start;
      undefine host_size;
    elsif w.kind = WORD_DATA & host_word < host_count then
      assert w.value.seq = host_seq "host got data of another record";
      assert w.value.offset = (host_start + host_word) % host_size "host got data out of order";
      assert e.state = ENTRY_CLOSED & e.seq = host_seq "record entry freed before its data was accepted";
      assert w.value.version = e.final[w.value.offset] "host got stale data";
      host_word := host_word + 1;
    elsif w.kind = WORD_END & w.seq = host_seq & host_word = host_count then
      release_words(host_seq);
      host_state := HOST_START;
      host_seq := (host_seq + 1) % SEQ_COUNT;
      undefine host_word;
      undefine host_count;
      undefine host_start;
      undefine host_size;
    else
      error "host got a word its record does not expect";
    end;

  case HOST_LOST_END:
    if w.kind != WORD_END | w.seq != host_seq then
      error "host expected the end of a lost record";
    end;
    host_state := HOST_START;
    host_seq := (host_seq + 1) % SEQ_COUNT;
  end;
end;

rule "usb reset"
  !usb_in_reset
==>
begin
  usb_in_reset := true;
  undefine in_flight;
  in_flight_valid := false;
  clear_read_queue();
  if memory_state = MEMORY_RUN then
    rewind_due := true;
  end;
end;

rule "usb reset ends"
  usb_in_reset
==>
begin
  usb_in_reset := false;
end;

-- properties

invariant "ring never over-allocated"
  ring_used() <= RING_WORDS;

invariant "records outstanding within the directory"
  (next_seq + SEQ_COUNT - oldest_seq) % SEQ_COUNT <= DIR_SLOTS;

invariant "host never ahead of the writer"
  (next_seq + SEQ_COUNT - host_seq) % SEQ_COUNT <= DIR_SLOTS;

liveness "every closed record can be delivered"
  writer = WRITER_IDLE & memory_state = MEMORY_RUN & oldest_seq = next_seq
  & host_seq = next_seq & !usb_in_reset;
