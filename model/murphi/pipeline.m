-- transmit frame engine, one rule firing per core clock cycle

const
  BANKS: 2;
  ROWS: 3;
  WORDS: BANKS * ROWS;
  ENTRIES: 2;
  MAX_LEN: 3;
  SKID: 2;
  PREFETCH: 2;
  READ_LATENCY: 4;
  IDS: 2;
  CHECK_PROGRESS: true;

  -- design options, each one set false gives a known counterexample
  READ_FIRST: true;
  RESERVE_SENDING: true;
  READY_COUNTS_IN_FLIGHT: true;

type
  addr_t: 0..WORDS-1;
  ptr_t: 0..2*WORDS-1;
  eptr_t: 0..2*ENTRIES-1;
  id_t: 0..IDS-1;
  len_t: 0..MAX_LEN;

  held_t: record
    id: id_t;
    last: boolean;
  end;

  frame_t: record
    start: ptr_t;
    length: len_t;
  end;

  kind_t: enum { K_CONTROL, K_HEADER, K_PAYLOAD, K_CRC };

var
  -- intake
  ready: boolean;
  ready_before: boolean;
  pin_valid: boolean;
  pin_word: held_t;
  skid_count: 0..SKID;
  skid: array [0..SKID-1] of held_t;
  claimed: 0..ENTRIES+SKID+2;
  pin_open: boolean;
  dropping: boolean;
  open: boolean;
  open_start: ptr_t;
  open_length: len_t;
  write_ptr: ptr_t;

  -- frame table and release point
  table: array [0..ENTRIES-1] of frame_t;
  head: eptr_t;
  alloc: eptr_t;
  next_index: 0..ENTRIES;
  sent_high: 0..ENTRIES;
  go_back: boolean;
  release: ptr_t;

  -- sending
  sending: boolean;
  freed: boolean;
  sending_entry: eptr_t;
  sending_start: ptr_t;
  payload_left: len_t;
  compose_valid: boolean;
  compose_kind: kind_t;
  read_ptr: ptr_t;
  reads_left: len_t;
  reads_held: 0..PREFETCH;
  in_read: array [1..READ_LATENCY] of boolean;
  prefetch_count: 0..PREFETCH;
  phase: 0..3;

  -- ghost: owner of each buffer word and the intake word order
  owner: array [addr_t] of eptr_t;
  next_offer: id_t;
  next_write: id_t;

function bank(p: ptr_t): 0..BANKS-1;
begin
  return p % BANKS;
end;

function behind(a: eptr_t; b: eptr_t): 0..2*ENTRIES-1;
begin
  return (a + 2*ENTRIES - b) % (2*ENTRIES);
end;

function closed(): 0..2*ENTRIES-1;
begin
  return behind(alloc, head);
end;

function used_words(): 0..2*WORDS-1;
begin
  return (write_ptr + 2*WORDS - release) % (2*WORDS);
end;

procedure disown(e: eptr_t);
begin
  for a: addr_t do
    if !isundefined(owner[a]) then
      if owner[a] = e then
        undefine owner[a];
      end;
    end;
  end;
end;

startstate
begin
  undefine table;
  undefine pin_word;
  undefine skid;
  undefine open_start;
  undefine open_length;
  undefine sending_entry;
  undefine sending_start;
  undefine read_ptr;
  undefine owner;
  ready := false;
  ready_before := false;
  pin_valid := false;
  skid_count := 0;
  claimed := 0;
  pin_open := false;
  dropping := false;
  open := false;
  write_ptr := 0;
  head := 0;
  alloc := 0;
  next_index := 0;
  sent_high := 0;
  go_back := false;
  release := 0;
  sending := false;
  freed := false;
  payload_left := 0;
  compose_valid := false;
  compose_kind := K_CONTROL;
  reads_left := 0;
  reads_held := 0;
  for k: 1..READ_LATENCY do in_read[k] := false; end;
  prefetch_count := 0;
  phase := 0;
  next_offer := 0;
  next_write := 0;
end;

ruleset valid: boolean; last: boolean; request: 0..2; acked: 0..ENTRIES; replay: boolean do
rule "clock"
  (request != 0 -> phase = 1)
  & acked <= sent_high
  & (replay -> sent_high > 0)
==>
var
  in_valid: boolean;
  word: held_t;
  candidate: boolean;
  from_skid: boolean;
  write_valid: boolean;
  write_accept: boolean;
  consume: boolean;
  read_valid: boolean;
  read_bank: 0..BANKS-1;
  ready_next: boolean;
  in_flight: 0..SKID+2;
  pin_first: boolean;
  claimed_now: 0..ENTRIES+SKID+3;
  open_after: boolean;
  payload_pop: boolean;
  data_valid: boolean;
  start_now: boolean;
  start_index: 0..ENTRIES;
  w: frame_t;
  e: eptr_t;
  open_length_after: len_t;
begin
  -- pins and skid buffer candidate
  in_valid := pin_valid & ready_before;
  from_skid := skid_count > 0;
  candidate := from_skid | in_valid;
  undefine word;
  if from_skid then
    word := skid[0];
  elsif in_valid then
    word := pin_word;
  end;

  -- pkt_ready from this cycle's state
  in_flight := skid_count;
  if in_valid then in_flight := in_flight + 1; end;
  if ready then in_flight := in_flight + 1; end;
  pin_first := in_valid & !pin_open;
  claimed_now := claimed;
  if pin_first then claimed_now := claimed_now + 1; end;
  if in_valid then open_after := !pin_word.last; else open_after := pin_open; end;
  if READY_COUNTS_IN_FLIGHT then
    ready_next := in_flight < SKID & used_words() <= WORDS - SKID
                  & (claimed_now < ENTRIES | (open_after & claimed_now = ENTRIES));
  else
    ready_next := used_words() < WORDS & claimed < ENTRIES;
  end;

  -- read data returns READ_LATENCY cycles after the read
  data_valid := in_read[READ_LATENCY];
  payload_pop := compose_valid & compose_kind = K_PAYLOAD;
  if payload_pop then
    if prefetch_count = 0 & !data_valid then
      error "payload underrun at the line";
    end;
  end;
  -- the select register bypasses an empty prefetch buffer
  if payload_pop & prefetch_count > 0 then
    prefetch_count := prefetch_count - 1;
    if data_valid then
      prefetch_count := prefetch_count + 1;
    end;
  elsif data_valid & !payload_pop then
    if prefetch_count = PREFETCH then
      error "prefetch overflow";
    end;
    prefetch_count := prefetch_count + 1;
  end;

  -- word choice on a request, in priority order
  start_now := false;
  compose_valid := request != 0;
  if request = 2 then
    compose_kind := K_CONTROL;
  elsif request = 1 then
    if sending then
      if payload_left != 0 then
        compose_kind := K_PAYLOAD;
        payload_left := payload_left - 1;
      else
        compose_kind := K_CRC;
        sending := false;
        if freed then disown(sending_entry); end;
        freed := false;
        undefine sending_entry;
        undefine sending_start;
      end;
    elsif (go_back & closed() > 0) | (!go_back & next_index < closed()) then
      if go_back then start_index := 0; else start_index := next_index; end;
      e := (head + start_index) % (2*ENTRIES);
      w := table[e % ENTRIES];
      start_now := true;
      compose_kind := K_HEADER;
      sending := true;
      freed := false;
      sending_entry := e;
      sending_start := w.start;
      payload_left := w.length;
      next_index := start_index + 1;
      if next_index > sent_high then sent_high := next_index; end;
      go_back := false;
    else
      compose_kind := K_CONTROL;
    end;
  end;

  -- cumulative acknowledgement and replay
  if acked > 0 then
    for i: 0..ENTRIES-1 do
      if i < acked then
        e := (head + i) % (2*ENTRIES);
        if sending & sending_entry = e then
          freed := true;
        else
          disown(e);
        end;
        undefine table[e % ENTRIES];
      end;
    end;
    head := (head + acked) % (2*ENTRIES);
    if next_index > acked then next_index := next_index - acked; else next_index := 0; end;
    sent_high := sent_high - acked;
    claimed_now := claimed_now - acked;
  end;
  if replay then
    go_back := true;
  end;

  -- payload reads, the first with the header
  for k := READ_LATENCY to 2 by -1 do
    in_read[k] := in_read[k - 1];
  end;
  read_valid := false;
  if start_now then
    read_ptr := sending_start;
    reads_left := payload_left;
  end;
  if reads_left > 0 & (start_now | reads_held < PREFETCH) then
    read_valid := true;
    if isundefined(owner[read_ptr % WORDS]) then
      error "payload read from a released word";
    elsif owner[read_ptr % WORDS] != sending_entry then
      error "payload read from a word that was written over";
    end;
    read_bank := bank(read_ptr);
    read_ptr := (read_ptr + 1) % (2*WORDS);
    reads_left := reads_left - 1;
  else
    read_bank := 0;
  end;
  in_read[1] := read_valid;
  if reads_left = 0 then undefine read_ptr; end;
  if read_valid then reads_held := reads_held + 1; end;
  if payload_pop then
    reads_held := reads_held - 1;
  end;

  -- intake write, the read wins its bank
  write_valid := candidate & !dropping & (open | closed() != ENTRIES) & used_words() != WORDS;
  write_accept := write_valid & !(READ_FIRST & read_valid & read_bank = bank(write_ptr));
  if write_accept then
    if read_valid & read_bank = bank(write_ptr) then
      error "read and write in one bank";
    end;
    if !isundefined(owner[write_ptr % WORDS]) then
      error "intake word written over unsent or unacknowledged data";
    end;
    if !open then
      if closed() = ENTRIES then
        error "frame table overrun";
      end;
      open := true;
      open_start := write_ptr;
      open_length := 0;
    end;
    owner[write_ptr % WORDS] := alloc;
    open_length := open_length + 1;
    write_ptr := (write_ptr + 1) % (2*WORDS);
  end;
  if dropping then consume := candidate; else consume := write_accept; end;
  if consume then
    if word.id != next_write then
      error "intake word lost or repeated";
    end;
    next_write := (word.id + 1) % IDS;
    if dropping then
      dropping := !word.last;
    elsif word.last | open_length = MAX_LEN then
      w.start := open_start;
      w.length := open_length;
      table[alloc % ENTRIES] := w;
      alloc := (alloc + 1) % (2*ENTRIES);
      open := false;
      undefine open_start;
      undefine open_length;
      dropping := !word.last;
    end;
  end;

  -- skid buffer
  if consume & from_skid then
    for i: 0..SKID-2 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;
  if in_valid & (from_skid | !consume) then
    if skid_count = SKID then
      error "intake word lost at a full skid buffer";
    end;
    skid[skid_count] := pin_word;
    skid_count := skid_count + 1;
  end;

  -- input registers
  ready_before := ready;
  pin_valid := valid;
  if valid then
    pin_word.id := next_offer;
    pin_word.last := last;
    if ready then next_offer := (next_offer + 1) % IDS; end;
  else
    undefine pin_word;
  end;
  if claimed_now > ENTRIES + SKID + 2 then
    error "frame claims beyond the skid buffer";
  end;
  claimed := claimed_now;
  pin_open := open_after;

  -- release point, registered
  if RESERVE_SENDING & sending & freed then
    release := sending_start;
  elsif closed() > 0 then
    release := table[head % ENTRIES].start;
  elsif open then
    release := open_start;
  else
    release := write_ptr;
  end;

  ready := ready_next;
  phase := (phase + 1) % 4;
end;
end;

-- an empty engine raises pkt_ready, so this also shows that the packetizer is served
liveness "buffer drains"
  !CHECK_PROGRESS | (closed() = 0 & !open & skid_count = 0 & !pin_valid & !sending);
