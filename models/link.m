-- 2-bit sequence and pop counts and 1-bit header counts stand in for 8 and 2 bits
const
  IDS: 1;
  DEPTH: 3;
  SEQ_MOD: 4;
  HDR_MOD: 2;
  POP_MOD: 4;
  FAULTS: 1;
  FAULT_CLASS: 0;
  ROUNDS: 4;
  NAK_REPEATS: 3;
  NAKS_WITHOUT_PROGRESS: 3;
  NAK_LIMIT: NAKS_WITHOUT_PROGRESS * (NAK_REPEATS + 1);
  REFRESH_AHEAD: 3;
  -- the release credit rule fails this check with two faults, so link_nak runs without it
  CHECK_NAK_CREDIT: 1;
  -- credits that every flit but a NAK leaves unspent
  HELD_BACK: 0;
  -- the release session rule fails this check first, so late_session runs without it
  CHECK_SESSION_CLEARS: 1;

type
  port: 0..1;
  ident: 0..IDS-1;
  seqnum: 0..SEQ_MOD-1;
  popcount: 0..POP_MOD-1;
  hdrcount: 0..HDR_MOD-1;
  credit: 0..DEPTH;
  roundnum: 0..ROUNDS-1;
  fifoindex: 0..DEPTH;
  slot: 0..DEPTH-1;
  linkstate: enum { DOWN, TRAIN, UP };
  flitkind: enum { TRAINING, NAK, REPLAY_START, REFRESH, SEQUENCED };
  damage: enum { INTACT, CRC_FAIL, LANE_LOST, LANE_LOST_ALIKE };
  phase: enum { FREE, SENT, AT_FAR };

  flit: record
    kind: flitkind;
    hurt: damage;
    ack_low: hdrcount;
    credit_low: hdrcount;
    seq: seqnum;
    id: ident;
    gen: boolean;
    orphan: boolean;
    number: seqnum;
    ack_full: seqnum;
    credit_full: popcount;
    new_session: boolean;
    seen: boolean;
    up: boolean;
    round: roundnum;
    echo: roundnum;
  end;

  payload: record
    id: ident;
    gen: boolean;
  end;

  -- one direction, lanes and far receive FIFO together
  channel: record
    entry: array [slot] of flit;
    length: fifoindex;
  end;

  node: record
    state: linkstate;
    seen: boolean;
    sent_seen: boolean;
    got_seen: boolean;
    echo_due: boolean;
    round: roundnum;
    far_round: roundnum;
    new_session: boolean;
    took_flit: boolean;
    next: seqnum;
    oldest: seqnum;
    replay_buffer: array [seqnum] of payload;
    credits: credit;
    spent: popcount;
    pop_view: popcount;
    sent_ack: seqnum;
    sent_pop: popcount;
    nak_due: boolean;
    start_due: boolean;
    start_number: seqnum;
    replaying: boolean;
    replay_next: seqnum;
    expected: seqnum;
    check_number: seqnum;
    nak_pending: boolean;
    nak_repeats: 0..NAK_REPEATS;
    stalled_naks: 0..NAKS_WITHOUT_PROGRESS;
    start_wait: boolean;
    pops: popcount;
    other_pop: boolean;
    skewed: boolean;
    alike: boolean;
    -- for the checks only
    naks_sent: 0..NAK_LIMIT;
    refresh_spent_credit: boolean;
    answer_owed: boolean;
  end;

var
  link: array [port] of node;
  wire: array [port] of channel;
  request: array [ident] of phase;
  request_gen: array [ident] of boolean;
  far_pending: array [ident] of boolean;
  far_gen: array [ident] of boolean;
  faults_left: 0..FAULTS;

function other(p: port): port;
begin
  return 1 - p;
end;

function window(base: seqnum; top: seqnum): seqnum;
begin
  return (top - base + SEQ_MOD) % SEQ_MOD;
end;

function lanes_quiet(): boolean;
begin
  return wire[0].length = 0 & wire[1].length = 0;
end;

function pending_flit(p: port): boolean;
begin
  return link[p].nak_due | link[p].start_due | link[p].replaying;
end;

function training_in_flight(p: port): boolean;
begin
  for i: slot do
    if i < wire[p].length & wire[p].entry[i].kind = TRAINING then
      return true;
    endif;
  endfor;
  return false;
end;

-- A round number is reused only after every flit that echoes it has left the
-- lanes. An answer that the far end owes is written within one training
-- interval, which is shorter than a reset, so it counts as in flight.
function round_in_flight(p: port): boolean;
var q: port;
begin
  q := other(p);
  if link[q].echo_due & link[q].far_round = (link[p].round + 1) % ROUNDS then
    return true;
  endif;
  for i: slot do
    if i < wire[q].length & wire[q].entry[i].kind = TRAINING & wire[q].entry[i].seen then
      if wire[q].entry[i].echo = (link[p].round + 1) % ROUNDS then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the last credit goes only on a flit that returns credit, or both ends can spend it at once and wait
function control_credit(p: port): boolean;
begin
  return link[p].credits >= 2 | link[p].credits = 1 & link[p].pops != link[p].sent_pop;
end;

function nak_credit(p: port): boolean;
begin
  return control_credit(p);
end;

function start_credit(p: port): boolean;
begin
  return link[p].credits >= HELD_BACK + 2
    | link[p].credits = HELD_BACK + 1 & link[p].pops != link[p].sent_pop;
end;

function sequenced_credit(p: port): boolean;
begin
  return link[p].credits >= HELD_BACK + 2;
end;

-- While a NAK is pending the last credit is kept for the NAK repeat. The far
-- end rebuilds its view from the headers that the port then drops unchecked,
-- so it sends no refresh that would give the credit back.
function refresh_credit(p: port): boolean;
begin
  return link[p].credits >= HELD_BACK + 2
    | link[p].credits = HELD_BACK + 1 & link[p].pops != link[p].sent_pop & !link[p].nak_pending;
end;

-- counts three ahead
function refresh_urgent(p: port): boolean;
begin
  return (link[p].expected - link[p].sent_ack + SEQ_MOD) % SEQ_MOD >= REFRESH_AHEAD
    | (link[p].pops - link[p].sent_pop + POP_MOD) % POP_MOD >= REFRESH_AHEAD;
end;

-- the port's own refresh rule, which decides only when the link is quiet
function refresh_wanted(p: port): boolean;
begin
  return link[p].expected != link[p].sent_ack | link[p].other_pop | refresh_urgent(p);
end;

-- a flit that an end in UP will send within a few cycles
function ready(p: port): boolean;
begin
  if link[p].state != UP then
    return false;
  endif;
  return link[p].echo_due
    | link[p].nak_due & nak_credit(p)
    | link[p].start_due & start_credit(p)
    | link[p].replaying & !link[p].start_due & sequenced_credit(p)
    | refresh_wanted(p) & refresh_credit(p);
end;

-- The timers run far longer than a round trip and than the wait for an idle
-- refresh, so they expire only with the lanes empty and with no flit that an
-- end has the credit to send.
function link_quiet(): boolean;
begin
  return lanes_quiet() & !ready(0) & !ready(1);
end;

procedure clear_replay(p: port);
begin
  for s: seqnum do
    undefine link[p].replay_buffer[s];
  endfor;
end;

procedure drop_control(p: port);
begin
  link[p].nak_due := false;
  link[p].start_due := false;
  undefine link[p].start_number;
  link[p].replaying := false;
  undefine link[p].replay_next;
  link[p].nak_pending := false;
  link[p].nak_repeats := 0;
  link[p].stalled_naks := 0;
  link[p].naks_sent := 0;
  link[p].refresh_spent_credit := false;
end;

procedure enter_train(p: port);
begin
  link[p].state := TRAIN;
  link[p].round := (link[p].round + 1) % ROUNDS;
  undefine link[p].far_round;
  link[p].seen := false;
  link[p].sent_seen := false;
  link[p].got_seen := false;
  link[p].echo_due := false;
  link[p].answer_owed := false;
  link[p].took_flit := false;
  link[p].skewed := false;
  link[p].alike := false;
  link[p].credits := 0;
  link[p].spent := 0;
  link[p].pop_view := 0;
  link[p].sent_ack := 0;
  link[p].sent_pop := 0;
  link[p].other_pop := false;
  drop_control(p);
  link[p].start_wait := true;
  undefine link[p].check_number;
end;

-- new session
procedure restart_session(p: port);
begin
  link[p].next := 0;
  link[p].oldest := 0;
  link[p].expected := 0;
  link[p].check_number := 0;
  clear_replay(p);
  drop_control(p);
  if p = 0 then
    for i: ident do
      request[i] := FREE;
    endfor;
    -- requests still in flight can reach the far end after the clear
    for i: slot do
      if i < wire[0].length & wire[0].entry[i].kind = SEQUENCED then
        wire[0].entry[i].orphan := true;
      endif;
    endfor;
  else
    for i: ident do
      far_pending[i] := false;
      undefine far_gen[i];
    endfor;
  endif;
end;

procedure go_up(p: port);
begin
  link[p].state := UP;
  link[p].new_session := false;
  link[p].credits := DEPTH - 1;
  link[p].spent := 0;
  link[p].pop_view := 0;
  link[p].start_due := true;
  link[p].start_number := link[p].oldest;
  link[p].start_wait := true;
end;

-- a reset drops the oldest flits (the receive FIFO) or the newest (the transmit FIFO)
procedure drop_oldest(p: port; n: fifoindex);
begin
  for i: slot do
    if i + n < DEPTH then
      wire[p].entry[i] := wire[p].entry[i + n];
    else
      undefine wire[p].entry[i];
    endif;
  endfor;
  wire[p].length := wire[p].length - n;
end;

procedure drop_newest(p: port; n: fifoindex);
begin
  for i: slot do
    if i >= wire[p].length - n then
      undefine wire[p].entry[i];
    endif;
  endfor;
  wire[p].length := wire[p].length - n;
end;

-- counts are filled at the lane FIFO write, never stored for replay
procedure send(p: port; var f: flit);
begin
  assert wire[p].length < DEPTH "receive FIFO overflow";
  if f.kind != TRAINING then
    assert link[p].credits >= 1 "flit sent without a credit";
    link[p].credits := link[p].credits - 1;
    link[p].spent := (link[p].spent + 1) % POP_MOD;
    f.ack_low := link[p].expected % HDR_MOD;
    f.credit_low := link[p].pops % HDR_MOD;
    -- track what the far end can take from the low bits, so an aliased advance is refreshed
    if f.kind = SEQUENCED then
      link[p].sent_ack := (link[p].sent_ack
        + (link[p].expected - link[p].sent_ack + SEQ_MOD) % HDR_MOD) % SEQ_MOD;
      link[p].sent_pop := (link[p].sent_pop
        + (link[p].pops - link[p].sent_pop + POP_MOD) % HDR_MOD) % POP_MOD;
    else
      link[p].sent_ack := link[p].expected;
      link[p].sent_pop := link[p].pops;
    endif;
    if link[p].sent_pop = link[p].pops then
      link[p].other_pop := false;
    endif;
  endif;
  f.hurt := INTACT;
  if p = 0 & f.kind = SEQUENCED then
    f.orphan := false;
  endif;
  wire[p].entry[wire[p].length] := f;
  wire[p].length := wire[p].length + 1;
end;

-- a request counts as accepted once the far end holds it, an answer once its request is free
function accepted(p: port; s: seqnum): boolean;
var i: ident;
begin
  i := link[p].replay_buffer[s].id;
  if request_gen[i] != link[p].replay_buffer[s].gen then
    return true;
  endif;
  if p = 0 then
    return request[i] != SENT;
  else
    return request[i] != AT_FAR;
  endif;
end;

procedure acknowledge(p: port; step: seqnum);
begin
  for k: seqnum do
    if k < step then
      assert accepted(p, (link[p].oldest + k) % SEQ_MOD)
        "acknowledgement of a flit that the far end did not accept";
    endif;
  endfor;
  link[p].oldest := (link[p].oldest + step) % SEQ_MOD;
end;

procedure take_ack(p: port; value: seqnum; full: boolean);
var step: seqnum;
begin
  if full then
    assert window(link[p].oldest, value) <= window(link[p].oldest, link[p].next)
      "acknowledgement past the last flit sent";
    acknowledge(p, window(link[p].oldest, value));
  else
    step := (value - link[p].oldest % HDR_MOD + HDR_MOD) % HDR_MOD;
    if step > window(link[p].oldest, link[p].next) then
      step := window(link[p].oldest, link[p].next);
    endif;
    acknowledge(p, step);
  endif;
end;

procedure take_credit(p: port; step: popcount);
begin
  assert link[p].credits + step <= DEPTH - 1 "credits above the far FIFO depth less one";
  link[p].credits := link[p].credits + step;
  link[p].pop_view := (link[p].pop_view + step) % POP_MOD;
end;

procedure take_counts(p: port; f: flit);
begin
  take_ack(p, f.ack_low, false);
  take_credit(p, (f.credit_low - link[p].pop_view % HDR_MOD + HDR_MOD) % HDR_MOD);
  if f.kind = NAK | f.kind = REPLAY_START | f.kind = REFRESH then
    take_ack(p, f.ack_full, true);
    take_credit(p, (f.credit_full - link[p].pop_view + POP_MOD) % POP_MOD);
  endif;
end;

procedure deliver(p: port; f: flit);
begin
  if p = 1 then
    -- the neighbor accepts a request
    if request[f.id] = SENT & request_gen[f.id] = f.gen then
      assert !far_pending[f.id] "request delivered twice";
      request[f.id] := AT_FAR;
      far_pending[f.id] := true;
      far_gen[f.id] := f.gen;
    else
      assert f.orphan "request delivered that was not sent";
    endif;
  else
    assert request[f.id] = AT_FAR "answer to a request that is not awaiting";
    assert request_gen[f.id] = f.gen "answer with the wrong data";
    request[f.id] := FREE;
  endif;
end;

procedure bad_flit(p: port);
begin
  if link[p].state = UP & !link[p].nak_pending then
    -- retrain in place of a fourth NAK with no flit accepted
    if link[p].stalled_naks = NAKS_WITHOUT_PROGRESS then
      enter_train(p);
      return;
    endif;
    link[p].stalled_naks := link[p].stalled_naks + 1;
    link[p].nak_pending := true;
    link[p].nak_repeats := 0;
    link[p].nak_due := true;
  endif;
end;

-- requests that a session clear would answer with far-side error or drop
function outstanding(p: port): boolean;
begin
  for i: ident do
    if p = 0 & request[i] != FREE | p = 1 & far_pending[i] then
      return true;
    endif;
  endfor;
  return false;
end;

-- A new-session flit with seen set, of the far round of this UP, that arrives
-- before any other good flit of the far end, was written before the far end
-- came up in this session, so it is stale. The far end's core reset restarts
-- its round, so its new round can equal the old one.
function ends_up(p: port; f: flit): boolean;
begin
  return f.round != link[p].far_round
    | f.new_session & (!f.seen | link[p].took_flit);
end;

-- the far end still trains, so it may have missed our last training flit
function answer_due(p: port; f: flit): boolean;
begin
  return !f.up;
end;

procedure good_training(p: port; f: flit);
begin
  -- An answer taken in UP keeps the view, which the far end has taken from this
  -- end's flits. It moves P only where this end came up as it wrote its seen
  -- flit, after it had discarded flits behind the far end's seen flit.
  if link[p].state = TRAIN | !f.up then
    link[p].pops := f.credit_full;
    link[p].sent_pop := 0;
    link[p].other_pop := false;
  elsif link[p].pops != f.credit_full then
    link[p].pops := f.credit_full;
    link[p].other_pop := link[p].other_pop | link[p].pops != link[p].sent_pop;
  endif;
  if link[p].state = UP then
    if ends_up(p, f) then
      enter_train(p);
    else
      if !f.up then
        link[p].answer_owed := true;
      endif;
      if answer_due(p, f) then
        link[p].echo_due := true;
      endif;
    endif;
  endif;
  -- a port that clears its session makes the far end clear its own
  if link[p].state = TRAIN then
    if f.new_session then
      assert CHECK_SESSION_CLEARS = 0 | faults_left < FAULTS | !outstanding(p)
        "session cleared with a request outstanding and no fault";
      restart_session(p);
      link[p].new_session := true;
    endif;
    link[p].seen := true;
    -- a seen flit that echoed an older far round proves nothing to the far end
    if !isundefined(link[p].far_round) then
      if f.round != link[p].far_round then
        link[p].sent_seen := false;
      endif;
    endif;
    link[p].far_round := f.round;
    if f.seen & f.echo = link[p].round then
      link[p].got_seen := true;
    endif;
    if link[p].sent_seen & link[p].got_seen then
      go_up(p);
    endif;
  endif;
end;

procedure good_sequenced(p: port; f: flit);
begin
  link[p].check_number := (link[p].check_number + 1) % SEQ_MOD;
  if f.seq = link[p].expected then
    link[p].expected := (link[p].expected + 1) % SEQ_MOD;
    link[p].stalled_naks := 0;
    link[p].naks_sent := 0;
    deliver(p, f);
  endif;
end;

-- q is the sender, the FIFO is at the other port
procedure receive(q: port; f: flit);
var p: port;
var passes: boolean;
begin
  p := other(q);
  if link[p].state = DOWN then
    return;
  endif;

  -- a lost lane word leaves the lanes one word apart until training
  if f.hurt = LANE_LOST | f.hurt = LANE_LOST_ALIKE then
    if link[p].state != UP then
      return;
    endif;
    link[p].skewed := true;
    link[p].alike := f.hurt = LANE_LOST_ALIKE;
  endif;

  -- Where the skewed lane carries the same word in neighboring flits, a control
  -- flit joined across the gap passes while every sequenced or training flit fails.
  passes := f.hurt = INTACT
    & (!link[p].skewed | link[p].alike & f.kind != TRAINING & f.kind != SEQUENCED);

  -- In TRAIN the deskew drops every word without the marker, uncounted. Only a
  -- training flit can end TRAIN, since flits of an older round can still be in flight.
  if link[p].state = TRAIN & f.kind != TRAINING then
    return;
  endif;

  -- a flit is training when two or more lane words carry the marker, so one error never changes its class
  if f.kind != TRAINING then
    link[p].pops := (link[p].pops + 1) % POP_MOD;
    if !passes | f.kind != REFRESH then
      link[p].other_pop := true;
    endif;
  endif;

  if !passes then
    bad_flit(p);
    return;
  endif;

  if f.kind = TRAINING then
    good_training(p, f);
    return;
  endif;

  -- sequenced flits go unchecked until the replay start
  if f.kind = SEQUENCED then
    if link[p].nak_pending | link[p].start_wait then
      return;
    endif;
    if f.seq != link[p].check_number then
      bad_flit(p);
      return;
    endif;
  endif;
  link[p].took_flit := true;

  take_counts(p, f);
  switch f.kind
  case NAK:
    link[p].oldest := f.number;
    link[p].start_due := true;
    link[p].start_number := f.number;
    link[p].replaying := false;
    undefine link[p].replay_next;
  case REPLAY_START:
    link[p].check_number := f.number;
    link[p].nak_pending := false;
    link[p].nak_repeats := 0;
    link[p].refresh_spent_credit := false;
    link[p].start_wait := false;
  case SEQUENCED:
    good_sequenced(p, f);
  else
  endswitch;
end;

procedure core_reset(p: port);
begin
  link[p].state := DOWN;
  link[p].new_session := true;
  link[p].round := 0;
  undefine link[p].far_round;
  link[p].pops := 0;
  link[p].other_pop := false;
  link[p].skewed := false;
  link[p].alike := false;
  link[p].credits := 0;
  link[p].spent := 0;
  link[p].pop_view := 0;
  link[p].sent_ack := 0;
  link[p].sent_pop := 0;
  link[p].seen := false;
  link[p].sent_seen := false;
  link[p].got_seen := false;
  link[p].echo_due := false;
  link[p].answer_owed := false;
  link[p].took_flit := false;
  link[p].start_wait := true;
  restart_session(p);
  undefine link[p].check_number;
  drop_oldest(other(p), wire[other(p)].length);
end;

startstate
begin
  undefine link;
  undefine wire;
  for p: port do
    wire[p].length := 0;
  endfor;
  for i: ident do
    request[i] := FREE;
    request_gen[i] := false;
  endfor;
  for p: port do
    core_reset(p);
  endfor;
  faults_left := FAULTS;
end;

ruleset p: port do

  -- training
  -- a reset lasts longer than the flight of the flits launched before it
  rule "leave down"
    link[p].state = DOWN & wire[p].length = 0 & !round_in_flight(p)
  ==>
  begin
    enter_train(p);
  end;

  rule "send training"
    (link[p].state = TRAIN | link[p].state = UP & link[p].echo_due) & !training_in_flight(p)
  ==>
  var f: flit;
  begin
    undefine f;
    f.kind := TRAINING;
    f.new_session := link[p].new_session;
    f.seen := link[p].seen;
    f.up := link[p].state = UP;
    f.round := link[p].round;
    f.credit_full := link[p].spent;
    if link[p].seen then
      f.echo := link[p].far_round;
    endif;
    send(p, f);
    link[p].echo_due := false;
    if link[p].state = UP then
      assert link[p].answer_owed "training flit in UP with no training flit to answer";
      link[p].answer_owed := false;
    endif;
    if link[p].state = TRAIN & link[p].seen then
      link[p].sent_seen := true;
      if link[p].got_seen then
        go_up(p);
      endif;
    endif;
  end;

  -- control flits
  rule "send NAK"
    link[p].state = UP & link[p].nak_due & nak_credit(p)
  ==>
  var f: flit;
  begin
    undefine f;
    f.kind := NAK;
    f.number := link[p].expected;
    f.ack_full := link[p].expected;
    f.credit_full := link[p].pops;
    send(p, f);
    link[p].nak_due := false;
    assert link[p].naks_sent < NAK_LIMIT "NAKs without an accepted flit and without training";
    link[p].naks_sent := link[p].naks_sent + 1;
  end;

  rule "NAK timer"
    link[p].state = UP & link[p].nak_pending & !link[p].nak_due & link_quiet()
  ==>
  begin
    if link[p].nak_repeats = NAK_REPEATS then
      enter_train(p);
    else
      assert control_credit(p) | !link[p].refresh_spent_credit
        "NAK repeat without a credit after a refresh spent the last one";
      assert CHECK_NAK_CREDIT = 0 | nak_credit(p)
        -- a far end out of UP sends a training flit within 24 core cycles,
        -- which retrains the port before a repeat falls due at 128
        | link[other(p)].state != UP
        -- skewed lanes retrain on the empty-lane rule at 32 cycles, also before a repeat
        | link[p].skewed
        "NAK repeat due without a credit";
      link[p].nak_repeats := link[p].nak_repeats + 1;
      link[p].nak_due := true;
    endif;
  end;

  rule "send replay start"
    link[p].state = UP & link[p].start_due & start_credit(p)
  ==>
  var f: flit;
  begin
    undefine f;
    f.kind := REPLAY_START;
    f.number := link[p].start_number;
    f.ack_full := link[p].expected;
    f.credit_full := link[p].pops;
    send(p, f);
    link[p].start_due := false;
    if link[p].start_number != link[p].next then
      link[p].replaying := true;
      link[p].replay_next := link[p].start_number;
    endif;
    undefine link[p].start_number;
  end;

  rule "replay flit"
    link[p].state = UP & link[p].replaying & !link[p].start_due & sequenced_credit(p)
  ==>
  var f: flit;
  begin
    undefine f;
    f.kind := SEQUENCED;
    f.seq := link[p].replay_next;
    f.id := link[p].replay_buffer[f.seq].id;
    f.gen := link[p].replay_buffer[f.seq].gen;
    send(p, f);
    link[p].replay_next := (link[p].replay_next + 1) % SEQ_MOD;
    if link[p].replay_next = link[p].next then
      link[p].replaying := false;
      undefine link[p].replay_next;
    endif;
  end;

  rule "ack timeout"
    link[p].state = UP & !pending_flit(p) & link[p].oldest != link[p].next & link_quiet()
  ==>
  begin
    link[p].start_due := true;
    link[p].start_number := link[p].oldest;
  end;

  -- sent whenever a count is ahead, more eagerly than the port's rule
  rule "send refresh"
    link[p].state = UP & refresh_credit(p)
    & (link[p].expected != link[p].sent_ack | link[p].pops != link[p].sent_pop)
  ==>
  var f: flit;
  begin
    undefine f;
    f.kind := REFRESH;
    f.ack_full := link[p].expected;
    f.credit_full := link[p].pops;
    send(p, f);
    if link[p].nak_pending & link[p].credits = 0 then
      link[p].refresh_spent_credit := true;
    endif;
  end;

  -- receive FIFO
  rule "pop receive FIFO"
    wire[p].length > 0
  ==>
  var f: flit;
  begin
    f := wire[p].entry[0];
    for i: slot do
      if i + 1 < DEPTH then
        wire[p].entry[i] := wire[p].entry[i + 1];
      else
        undefine wire[p].entry[i];
      endif;
    endfor;
    wire[p].length := wire[p].length - 1;
    receive(p, f);
  end;

  -- a lost credit report is recovered by training
  rule "credit timeout"
    link[p].state = UP & link[p].credits < 2 & link_quiet() & faults_left < FAULTS
  ==>
  begin
    enter_train(p);
  end;

  -- the flits of a busy link refill the lanes before the empty-lane timer runs out
  rule "skewed lanes retrain"
    link[p].state = UP & link[p].skewed & link_quiet()
  ==>
  begin
    enter_train(p);
  end;

  -- one error per flit, one class of fault per run
  ruleset i: slot do
    -- a second error hits only a NAK or a replay start
    rule "corrupt flit"
      FAULT_CLASS = 0 & faults_left > 0 & i < wire[p].length & wire[p].entry[i].hurt = INTACT
      & (faults_left = FAULTS | wire[p].entry[i].kind = NAK | wire[p].entry[i].kind = REPLAY_START)
    ==>
    begin
      wire[p].entry[i].hurt := CRC_FAIL;
      faults_left := faults_left - 1;
    end;

    rule "lose lane word"
      FAULT_CLASS = 1 & faults_left > 0 & i < wire[p].length & wire[p].entry[i].hurt = INTACT
    ==>
    begin
      wire[p].entry[i].hurt := LANE_LOST;
      faults_left := faults_left - 1;
    end;

    rule "lose lane word among alike words"
      FAULT_CLASS = 1 & faults_left > 0 & i < wire[p].length & wire[p].entry[i].hurt = INTACT
    ==>
    begin
      wire[p].entry[i].hurt := LANE_LOST_ALIKE;
      faults_left := faults_left - 1;
    end;
  endruleset;

  -- resets
  ruleset n: fifoindex do
    rule "transmit link reset"
      FAULT_CLASS = 2 & faults_left > 0 & link[p].state != DOWN & n <= wire[p].length
    ==>
    begin
      faults_left := faults_left - 1;
      link[p].state := DOWN;
      drop_newest(p, n);
    end;

    rule "receive lane reset"
      FAULT_CLASS = 2 & faults_left > 0 & link[p].state != DOWN & n <= wire[other(p)].length
    ==>
    begin
      faults_left := faults_left - 1;
      link[p].state := DOWN;
      drop_oldest(other(p), n);
    end;
  endruleset;

  ruleset n: fifoindex do
    rule "core reset"
      FAULT_CLASS = 3 & faults_left > 0 & n <= wire[p].length
    ==>
    begin
      faults_left := faults_left - 1;
      core_reset(p);
      drop_newest(p, n);
    end;
  endruleset;

endruleset;

-- traffic
ruleset i: ident do
  rule "send request"
    link[0].state = UP & !pending_flit(0) & sequenced_credit(0)
    & request[i] = FREE & window(link[0].oldest, link[0].next) < SEQ_MOD - 1
  ==>
  var f: flit;
  begin
    request_gen[i] := !request_gen[i];
    request[i] := SENT;
    link[0].replay_buffer[link[0].next].id := i;
    link[0].replay_buffer[link[0].next].gen := request_gen[i];
    undefine f;
    f.kind := SEQUENCED;
    f.seq := link[0].next;
    f.id := i;
    f.gen := request_gen[i];
    send(0, f);
    link[0].next := (link[0].next + 1) % SEQ_MOD;
  end;

  rule "send answer"
    link[1].state = UP & !pending_flit(1) & sequenced_credit(1)
    & far_pending[i] & window(link[1].oldest, link[1].next) < SEQ_MOD - 1
  ==>
  var f: flit;
  begin
    link[1].replay_buffer[link[1].next].id := i;
    link[1].replay_buffer[link[1].next].gen := far_gen[i];
    undefine f;
    f.kind := SEQUENCED;
    f.seq := link[1].next;
    f.id := i;
    f.gen := far_gen[i];
    send(1, f);
    link[1].next := (link[1].next + 1) % SEQ_MOD;
    far_pending[i] := false;
    undefine far_gen[i];
  end;
endruleset;

-- safety
invariant "credits within the far FIFO depth"
  forall p: port do link[p].credits <= DEPTH - 1 endforall;

-- at idle each credit is held or counted by the far end
invariant "credits and unreported pops fill the far FIFO less one at idle"
  forall p: port do
    link[p].state = UP & link[other(p)].state = UP
    & lanes_quiet() & !link[0].echo_due & !link[1].echo_due
    -> link[p].credits + (link[other(p)].pops - link[p].pop_view + POP_MOD) % POP_MOD = DEPTH - 1
  endforall;

invariant "replay window within the sequence space"
  forall p: port do window(link[p].oldest, link[p].next) <= SEQ_MOD - 1 endforall;

-- progress
liveness "every request answered on a trained link"
  link[0].state = UP & link[1].state = UP
  & forall i: ident do request[i] = FREE endforall;

liveness "requester can send"
  link[0].state = UP & !pending_flit(0) & sequenced_credit(0);

liveness "responder can send"
  link[1].state = UP & !pending_flit(1) & sequenced_credit(1);
