-- line protocol between two ends, one line word per step

const
  WINDOW: 2;
  SEQS: 5;
  FRAMES: 2;
  REVERSE_FRAMES: 0;
  BLOCK_WORDS: 2;
  IN_FLIGHT: 1;
  RESETS: 1;

  -- protocol options, each one set false gives a known counterexample
  HUNT_SLOTS_ONLY: true;
  RESTART_FLAG: true;
  IGNORE_ACKS_WHILE_RESTARTING: true;
  INIT_SEEN_FLAG: true;
  KEEP_NUMBERS_AT_INIT: true;
  GUARD_TIME: true;

type
  node_t: 0..1;
  seq_t: 0..SEQS-1;
  id_t: 0..FRAMES-1;
  count_t: 0..WINDOW;
  dist_t: 0..BLOCK_WORDS;

  kind_t: enum { W_HDR, W_PAY, W_CRC, W_ACK, W_NACK, W_INIT, W_GAP, W_GUARD };

  word_t: record
    kind: kind_t;
    slot: boolean;
    seq: seq_t;
    id: id_t;
    dist: dist_t;
    restart: boolean;
    restart_seen: boolean;
    seen: boolean;
  end;

  link_t: enum { L_INIT, L_UP };
  tx_t: enum { T_IDLE, T_PAY, T_CRC };
  rx_t: enum { R_BOUND, R_PAY, R_CRC, R_HUNT, R_SKIP };

  node_state: record
    link: link_t;
    got_init: boolean;
    restarting: boolean;
    guard: boolean;
    answer_restart: boolean;
    resets: 0..RESETS;

    count: count_t;
    first: id_t;
    ack_seq: seq_t;
    next: count_t;
    high: count_t;
    go_back: boolean;
    tx: tx_t;
    nack_pending: boolean;

    expected: seq_t;
    rx: rx_t;
    skip: dist_t;
    rx_id: id_t;
    rx_stream: boolean;
    rx_bad: boolean;
    nack_sent: boolean;
  end;

  channel_t: record
    count: 0..IN_FLIGHT+1;
    words: array [0..IN_FLIGHT] of word_t;
  end;

  -- ghost state of the frames that one end sends
  ghost_t: record
    next_id: 0..FRAMES;
    delivered: 0..FRAMES;
    delivered_max: 0..FRAMES;
    lost_below: 0..FRAMES;
    repeat_ok: boolean;
    repeat_from: 0..FRAMES;
  end;

var
  node: array [node_t] of node_state;
  init_downs: array [node_t] of 0..1;
  line: array [node_t] of channel_t;
  ghost: array [node_t] of ghost_t;

function peer(n: node_t): node_t;
begin
  return 1 - n;
end;

function offered(n: node_t): 0..FRAMES;
begin
  if n = 0 then return FRAMES; else return REVERSE_FRAMES; end;
end;

function frame_rest(t: tx_t): 0..3;
begin
  switch t
  case T_PAY: return 2;
  case T_CRC: return 1;
  else return 0;
  end;
end;

function rx_rest(r: rx_t): 0..3;
begin
  switch r
  case R_PAY: return 2;
  case R_CRC: return 1;
  else return 0;
  end;
end;

function distance(rest: 0..3): dist_t;
begin
  if rest < BLOCK_WORDS then
    return rest;
  else
    return BLOCK_WORDS;
  end;
end;

-- channel

procedure push(n: node_t; w: word_t);
begin
  assert line[n].count <= IN_FLIGHT "line full";
  line[n].words[line[n].count] := w;
  line[n].count := line[n].count + 1;
end;

procedure pop(n: node_t);
begin
  for i: 0..IN_FLIGHT-1 do
    if i + 1 < line[n].count then
      line[n].words[i] := line[n].words[i + 1];
    end;
  end;
  line[n].count := line[n].count - 1;
  undefine line[n].words[line[n].count];
end;

-- transmit side

procedure free_frames(n: node_t; k: count_t);
var
  x: node_state;
begin
  x := node[n];
  for i: 0..WINDOW-1 do
    if i < k then
      if x.first + i >= ghost[n].delivered_max then
        error "frame freed before delivery";
      end;
    end;
  end;
  x.count := x.count - k;
  x.ack_seq := (x.ack_seq + k) % SEQS;
  if x.count = 0 then
    undefine x.first;
  else
    x.first := x.first + k;
  end;
  if x.next >= k then x.next := x.next - k; else x.next := 0; end;
  x.high := x.high - k;
  node[n] := x;
end;

procedure take_ack(n: node_t; seq: seq_t);
var
  k: 0..SEQS-1;
begin
  if !node[n].restarting | !IGNORE_ACKS_WHILE_RESTARTING then
    k := (seq + SEQS - node[n].ack_seq) % SEQS;
    if k <= node[n].high then
      free_frames(n, k);
    elsif k < SEQS - WINDOW then
      error "acknowledgement beyond the frames sent";
    end;
  end;
end;

procedure go_up(n: node_t);
begin
  if !KEEP_NUMBERS_AT_INIT then
    node[n].expected := 0;
    node[n].ack_seq := 0;
    node[n].next := 0;
    node[n].high := 0;
  end;
  node[n].link := L_UP;
  node[n].go_back := true;
  node[n].answer_restart := false;
  node[n].nack_sent := false;
  node[n].nack_pending := false;
end;

procedure go_down(n: node_t; got: boolean);
begin
  node[n].link := L_INIT;
  node[n].got_init := got;
  node[n].nack_pending := false;
  node[n].go_back := false;
end;

procedure up_on_word(n: node_t);
begin
  if node[n].link = L_INIT & node[n].got_init & !node[n].restarting then
    go_up(n);
  end;
end;

procedure request_nack(n: node_t);
begin
  if node[n].link = L_UP & !node[n].nack_sent then
    node[n].nack_pending := true;
    node[n].nack_sent := true;
  end;
end;

-- receive side

procedure down_by_init(n: node_t);
begin
  if init_downs[n] = 1 then
    error "link taken down twice by INIT words after one fault";
  end;
  init_downs[n] := 1;
  go_down(n, true);
end;

procedure take_init(n: node_t; w: word_t);
begin
  if w.restart_seen & node[n].restarting & !node[n].guard then
    node[n].restarting := false;
  end;

  if w.restart then
    if node[n].link = L_UP then
      down_by_init(n);
    end;
    node[n].got_init := true;
    node[n].expected := 0;
    node[n].ack_seq := 0;
    node[n].next := 0;
    node[n].high := 0;
    node[n].nack_sent := false;
    node[n].answer_restart := true;
  elsif node[n].link = L_UP then
    if !w.seen | !INIT_SEEN_FLAG then
      down_by_init(n);
    end;
    take_ack(n, w.seq);
  else
    node[n].got_init := true;
    take_ack(n, w.seq);
    if (w.seen | !INIT_SEEN_FLAG) & !node[n].restarting then
      go_up(n);
    end;
  end;
end;

procedure take_control(n: node_t; w: word_t);
begin
  switch w.kind
  case W_ACK:
    up_on_word(n);
    take_ack(n, w.seq);
  case W_NACK:
    up_on_word(n);
    take_ack(n, w.seq);
    if !node[n].restarting & node[n].link = L_UP then
      node[n].go_back := true;
    end;
  case W_INIT:
    take_init(n, w);
  else
    error "control word expected";
  end;
end;

procedure deliver(n: node_t);
var
  src: node_t;
  f: id_t;
  g: ghost_t;
begin
  src := peer(n);
  f := node[n].rx_id;
  g := ghost[src];
  if f = g.delivered then
  elsif f > g.delivered & f <= g.lost_below then
  elsif g.repeat_ok & f < g.delivered & f >= g.repeat_from then
  else
    error "frame delivered out of order or twice";
  end;
  g.delivered := f + 1;
  if g.delivered > g.delivered_max then
    g.delivered_max := g.delivered;
  end;
  g.repeat_ok := false;
  ghost[src] := g;
end;

procedure cut_frame(n: node_t);
begin
  node[n].rx := R_HUNT;
  undefine node[n].rx_id;
  node[n].rx_stream := false;
  node[n].rx_bad := false;
  node[n].skip := 0;
end;

procedure take_header(n: node_t; w: word_t);
var
  d: 0..SEQS-1;
begin
  up_on_word(n);
  node[n].rx := R_PAY;
  node[n].rx_id := w.id;
  node[n].rx_bad := false;
  node[n].rx_stream := false;
  if node[n].link = L_UP then
    d := (w.seq + SEQS - node[n].expected) % SEQS;
    if d = 0 then
      node[n].rx_stream := true;
    elsif d >= SEQS - WINDOW then
    elsif d < WINDOW then
      request_nack(n);
    else
      error "frame outside the window";
    end;
  end;
end;

-- time passes: every word sent before the reset was seen has arrived
function guard_word(): word_t;
var
  w: word_t;
begin
  undefine w;
  w.kind := W_GUARD;
  w.slot := false;
  return w;
end;

procedure receive(n: node_t; w: word_t; corrupt: boolean);
begin
  if w.kind = W_GAP then
    request_nack(n);
    cut_frame(n);
    push(n, guard_word());

  elsif w.kind = W_GUARD then
    node[n].guard := false;

  elsif w.slot then
    if !corrupt then
      if node[n].rx = R_SKIP & w.dist != distance(node[n].skip) then
        error "boundary distance disagrees with the skip";
      end;
      if node[n].rx != R_HUNT & node[n].rx != R_SKIP
         & w.dist != distance(rx_rest(node[n].rx)) then
        error "boundary distance disagrees with the frame count";
      end;
      take_control(n, w);
      if node[n].rx = R_HUNT then
        if w.dist = 0 then
          node[n].rx := R_BOUND;
        elsif w.dist < BLOCK_WORDS then
          node[n].rx := R_SKIP;
          node[n].skip := w.dist;
        end;
      end;
    end;

  else
    switch node[n].rx
    case R_HUNT:
      if !HUNT_SLOTS_ONLY & w.kind = W_PAY then
        -- payload that happens to pass the check of an ACK
        take_ack(n, (node[n].ack_seq + node[n].high) % SEQS);
      end;
    case R_SKIP:
      if w.kind != W_PAY & w.kind != W_CRC then
        error "skip ended off a frame boundary";
      end;
      node[n].skip := node[n].skip - 1;
      if node[n].skip = 0 then
        node[n].rx := R_BOUND;
      end;
    case R_BOUND:
      if corrupt then
        request_nack(n);
        cut_frame(n);
      elsif w.kind = W_HDR then
        take_header(n, w);
      elsif w.kind = W_ACK | w.kind = W_NACK | w.kind = W_INIT then
        take_control(n, w);
      else
        error "frame word at a boundary";
      end;
    case R_PAY:
      if w.kind != W_PAY then
        error "payload word expected";
      end;
      if corrupt then node[n].rx_bad := true; end;
      node[n].rx := R_CRC;
    case R_CRC:
      if w.kind != W_CRC then
        error "CRC word expected";
      end;
      if corrupt | node[n].rx_bad then
        request_nack(n);
        cut_frame(n);
      else
        if node[n].rx_stream then
          deliver(n);
          node[n].expected := (node[n].expected + 1) % SEQS;
          node[n].nack_sent := false;
        end;
        node[n].rx := R_BOUND;
              undefine node[n].rx_id;
        node[n].rx_stream := false;
      end;
    end;
  end;
end;

-- a word lost with word lock still lets time pass
procedure flush_head(n: node_t);
begin
  if line[peer(n)].words[0].kind = W_GAP then
    push(n, guard_word());
  elsif line[peer(n)].words[0].kind = W_GUARD then
    node[n].guard := false;
  end;
  pop(peer(n));
end;

-- transmit words

function control_word(n: node_t; slot: boolean): word_t;
var
  w: word_t;
begin
  undefine w;
  w.slot := slot;
  w.seq := node[n].expected;
  if slot then
    w.dist := distance(frame_rest(node[n].tx));
  end;
  if node[n].link = L_INIT & node[n].tx = T_IDLE then
    w.kind := W_INIT;
    w.restart := node[n].restarting;
    w.restart_seen := node[n].answer_restart;
    w.seen := node[n].got_init;
  elsif node[n].nack_pending then
    w.kind := W_NACK;
  else
    w.kind := W_ACK;
  end;
  return w;
end;

procedure send_control(n: node_t; slot: boolean);
var
  w: word_t;
begin
  w := control_word(n, slot);
  if w.kind = W_NACK then
    node[n].nack_pending := false;
  end;
  push(n, w);
end;

procedure end_frame(n: node_t);
begin
  node[n].tx := T_IDLE;
  if node[n].go_back then
    node[n].next := 0;
    node[n].go_back := false;
  end;
end;

function can_start_frame(n: node_t): boolean;
begin
  return node[n].link = L_UP & !node[n].go_back & node[n].next < node[n].count
         & node[n].tx = T_IDLE;
end;

-- start state: both ends just out of reset

startstate
begin
  for n: node_t do
    undefine node[n];
    node[n].link := L_INIT;
    node[n].got_init := false;
    node[n].restarting := RESTART_FLAG;
    node[n].guard := false;
    node[n].answer_restart := false;
    node[n].resets := 0;
    node[n].count := 0;
    node[n].ack_seq := 0;
    node[n].next := 0;
    node[n].high := 0;
    node[n].go_back := false;
    node[n].tx := T_IDLE;
    node[n].nack_pending := false;
    node[n].expected := 0;
    node[n].rx := R_HUNT;
    node[n].skip := 0;
    node[n].rx_stream := false;
    node[n].rx_bad := false;
    node[n].nack_sent := false;

    undefine line[n];
    line[n].count := 0;
    init_downs[n] := 0;

    ghost[n].next_id := 0;
    ghost[n].delivered := 0;
    ghost[n].delivered_max := 0;
    ghost[n].lost_below := 0;
    ghost[n].repeat_ok := false;
    ghost[n].repeat_from := 0;
  end;
end;

ruleset n: node_t do

  rule "packetizer offers a frame"
    node[n].count < WINDOW & ghost[n].next_id < offered(n)
  ==>
  begin
    if node[n].count = 0 then
      node[n].first := ghost[n].next_id;
    end;
    node[n].count := node[n].count + 1;
    ghost[n].next_id := ghost[n].next_id + 1;
  end;

  rule "send control word"
    line[n].count < IN_FLIGHT & node[n].tx = T_IDLE
  ==>
  begin
    if node[n].go_back then
      node[n].next := 0;
      node[n].go_back := false;
    end;
    send_control(n, false);
  end;

  -- the marker may fall anywhere, so the slot comes at any word
  rule "send control slot"
    line[n].count < IN_FLIGHT
  ==>
  begin
    send_control(n, true);
  end;

  rule "send header"
    line[n].count < IN_FLIGHT & can_start_frame(n)
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.kind := W_HDR;
    w.slot := false;
    w.seq := (node[n].ack_seq + node[n].next) % SEQS;
    w.id := node[n].first + node[n].next;
    push(n, w);
    node[n].next := node[n].next + 1;
    if node[n].next > node[n].high then
      node[n].high := node[n].next;
    end;
    node[n].tx := T_PAY;
  end;

  rule "send frame word"
    line[n].count < IN_FLIGHT & node[n].tx != T_IDLE
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.slot := false;
    if node[n].tx = T_PAY then
      w.kind := W_PAY;
      node[n].tx := T_CRC;
    else
      w.kind := W_CRC;
      end_frame(n);
    end;
    push(n, w);
  end;

  rule "replay timer expires"
    node[n].link = L_UP & node[n].high > 0 & !node[n].go_back
  ==>
  begin
    node[n].go_back := true;
  end;

  rule "receive word"
    line[peer(n)].count > 0
  ==>
  begin
    receive(n, line[peer(n)].words[0], false);
    pop(peer(n));
  end;

  rule "receive corrupted word"
    line[peer(n)].count > 0 & line[peer(n)].words[0].kind != W_GAP
    & line[peer(n)].words[0].kind != W_GUARD
  ==>
  begin
    receive(n, line[peer(n)].words[0], true);
    pop(peer(n));
  end;

  rule "word lock lost"
    node[n].rx != R_HUNT | line[peer(n)].count > 0 | node[n].link = L_UP
  ==>
  begin
    while line[peer(n)].count > 0 do
      flush_head(n);
    end;
    cut_frame(n);
    go_down(n, false);
    init_downs[0] := 0;
    init_downs[1] := 0;
  end;

  rule "core reset"
    node[n].resets < RESETS
  ==>
  var
    w: word_t;
    other: node_t;
  begin
    other := peer(n);
    init_downs[0] := 0;
    init_downs[1] := 0;

    ghost[n].lost_below := ghost[n].next_id;
    ghost[other].repeat_ok := true;
    if node[other].count > 0 then
      ghost[other].repeat_from := node[other].first;
    else
      ghost[other].repeat_from := ghost[other].next_id;
    end;

    node[n].resets := node[n].resets + 1;
    node[n].link := L_INIT;
    node[n].got_init := false;
    node[n].restarting := RESTART_FLAG;
    node[n].guard := GUARD_TIME;
    node[n].answer_restart := false;
    node[n].count := 0;
    undefine node[n].first;
    node[n].ack_seq := 0;
    node[n].next := 0;
    node[n].high := 0;
    node[n].go_back := false;
    node[n].tx := T_IDLE;
    node[n].nack_pending := false;
    node[n].expected := 0;
    cut_frame(n);
    node[n].nack_sent := false;

    -- words still in the serializer are lost and the far end sees a gap
    while line[n].count > 0 do
      flush_head(other);
    end;
    undefine w;
    w.kind := W_GAP;
    w.slot := false;
    push(n, w);
  end;

end;

-- properties

invariant "window never exceeded"
  forall n: node_t do
    node[n].next <= node[n].count & node[n].high <= node[n].count
  end;

invariant "no frame lost without a core reset"
  forall n: node_t do
    ghost[n].lost_below = 0 ->
      (node[n].count = 0 | node[n].first <= ghost[n].delivered_max)
  end;

liveness "every frame delivered and freed"
  forall n: node_t do
    ghost[n].next_id = offered(n) & node[n].count = 0
  end;
