-- Hop link protocol

const
  -- INIT2 ends only on an INIT with seen set, as before the design review
  OLD_INIT2_RULE: false;
  -- RESET lasts until every word in flight at the reset has arrived
  LONG_RESET: true;

  SEQ_MOD: 4;
  WINDOW: SEQ_MOD - 1;
  CHANNEL_DEPTH: 2;
  VC_SLOTS: 2;
  CREDITS: VC_SLOTS - 1;
  PACKETS: 2;
  REVERSE_PACKETS: 0;
  CRC_ERRORS: 2;
  RESETS: 1;
  MAX_GEN: 2 * RESETS + 2;

type
  Side: 0..1;
  Seq: 0..SEQ_MOD - 1;
  Packet: 0..PACKETS - 1;
  Gen: 0..MAX_GEN;
  LinkState: enum { L_RESET, L_INIT1, L_INIT2, L_RUN };
  WordKind: enum { W_INIT, W_SEQ, W_IDLE, W_BAD };

  -- gen, ack_gen and old are checker-only fields
  Word: record
    kind: WordKind;
    seen: boolean;
    seq: Seq;
    ack: Seq;
    nack: boolean;
    has_flit: boolean;
    packet: Packet;
    head: boolean;
    tail: boolean;
    credit: boolean;
    gen: Gen;
    ack_gen: Gen;
    old: boolean;
  end;

  Entry: record
    has_flit: boolean;
    packet: Packet;
    head: boolean;
    tail: boolean;
    credit: boolean;
  end;

  Endpoint: record
    state: LinkState;

    -- transmitter
    next_seq: Seq;
    last_ack: Seq;
    replay: array [Seq] of Entry;
    replaying: boolean;
    replay_ptr: Seq;
    credits: 0..CREDITS;
    waiting: -1..CREDITS;
    nack_pending: boolean;
    ack_dirty: boolean;

    -- packet source
    source_packet: 0..PACKETS;
    source_mid: boolean;

    -- receiver and its VC buffer
    expected: Seq;
    episode: boolean;
    occupancy: 0..VC_SLOTS;
    open_in: boolean;

    -- checker state
    gen: Gen;
    rx_started: boolean;
    rx_had_flit: boolean;
    rx_gen: Gen;
    last_packet: -1..PACKETS - 1;
    complete: 0..PACKETS;
  end;

var
  ep: array [Side] of Endpoint;
  -- one spare place holds the INIT sent in the same cycle as a receive
  channel: array [Side] of array [0..CHANNEL_DEPTH] of Word;
  channel_count: array [Side] of 0..CHANNEL_DEPTH + 1;
  errors_left: 0..CRC_ERRORS;
  resets_left: 0..RESETS;

function other(s: Side): Side;
begin
  return 1 - s;
end;

function outstanding(s: Side): 0..WINDOW;
begin
  return (ep[s].next_seq - ep[s].last_ack - 1 + SEQ_MOD) % SEQ_MOD;
end;

function window_open(s: Side): boolean;
begin
  return outstanding(s) < WINDOW;
end;

function room(s: Side): boolean;
begin
  return channel_count[s] < CHANNEL_DEPTH;
end;

function packets(s: Side): 0..PACKETS;
begin
  if s = 0 then
    return PACKETS;
  else
    return REVERSE_PACKETS;
  endif;
end;

function source_done(s: Side): boolean;
begin
  return ep[s].source_packet = packets(s) & !ep[s].source_mid;
end;

function initializing(s: Side): boolean;
begin
  return ep[s].state = L_INIT1 | ep[s].state = L_INIT2;
end;

function has_old(s: Side): boolean;
begin
  for i: 0..CHANNEL_DEPTH do
    if i < channel_count[s] then
      if channel[s][i].old then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A word sent before the far end has taken every old word from this end is old too
procedure push(s: Side; var w: Word);
begin
  assert room(s) "push into a full channel";
  w.old := has_old(other(s));
  channel[s][channel_count[s]] := w;
  channel_count[s] := channel_count[s] + 1;
end;

procedure pop(s: Side);
begin
  for i: 0..CHANNEL_DEPTH - 1 do
    channel[s][i] := channel[s][i + 1];
  endfor;
  channel_count[s] := channel_count[s] - 1;
  undefine channel[s][channel_count[s]];
end;

-- Hold the advertised credit at the free slots less the kept one
procedure hold_waiting(s: Side);
begin
  ep[s].waiting := VC_SLOTS - ep[s].occupancy - 1;
end;

procedure restart(s: Side);
begin
  alias e: ep[s] do
    e.next_seq := 0;
    e.last_ack := SEQ_MOD - 1;
    undefine e.replay;
    e.replaying := false;
    undefine e.replay_ptr;
    e.credits := 0;
    e.nack_pending := false;
    e.ack_dirty := false;
    e.expected := 0;
    e.episode := false;

    -- close a cut inbound packet
    if e.open_in then
      assert e.occupancy < VC_SLOTS "no slot left for the poisoned tail";
      e.occupancy := e.occupancy + 1;
      e.open_in := false;
    endif;
    hold_waiting(s);

    -- drop the rest of a cut outbound packet
    if e.source_mid then
      e.source_mid := false;
      e.source_packet := e.source_packet + 1;
    endif;

    e.gen := e.gen + 1;
    e.rx_started := false;
    e.rx_had_flit := false;
  endalias;
end;

procedure take_ack(s: Side; w: Word);
var
  distance: 0..SEQ_MOD - 1;
  position: 0..SEQ_MOD - 1;
  freed: Seq;
begin
  alias e: ep[s] do
    distance := (w.ack - e.last_ack + SEQ_MOD) % SEQ_MOD;
    if distance >= 1 & distance <= outstanding(s) then
      assert w.ack_gen = e.gen "ack taken from another generation";
      if e.replaying then
        position := (e.replay_ptr - e.last_ack - 1 + SEQ_MOD) % SEQ_MOD;
      endif;

      -- free the acknowledged slots
      for i: 1..WINDOW do
        if i <= distance then
          freed := (e.last_ack + i) % SEQ_MOD;
          undefine e.replay[freed];
        endif;
      endfor;
      e.last_ack := w.ack;

      -- move a replay past the acknowledged words
      if e.replaying then
        if outstanding(s) = 0 then
          e.replaying := false;
          undefine e.replay_ptr;
        elsif position < distance then
          e.replay_ptr := (e.last_ack + 1) % SEQ_MOD;
        endif;
      endif;
    endif;

    if w.nack & outstanding(s) > 0 then
      e.replaying := true;
      e.replay_ptr := (e.last_ack + 1) % SEQ_MOD;
    endif;
  endalias;
end;

procedure accept(r: Side; w: Word);
begin
  alias e: ep[r] do
    -- check the stream against the sender
    if e.rx_started then
      assert w.gen = e.rx_gen "accepted a word from another sender generation";
    else
      assert w.gen > e.rx_gen "accepted a word from an old sender generation";
      e.rx_started := true;
      e.rx_gen := w.gen;
    endif;

    e.expected := (e.expected + 1) % SEQ_MOD;
    e.episode := false;
    e.ack_dirty := true;

    -- write the flit into the VC buffer
    if w.has_flit then
      assert e.occupancy < CREDITS "flit arrived without a credit";
      e.occupancy := e.occupancy + 1;
      if w.head then
        assert !e.open_in "head inside an open packet";
        if e.rx_had_flit then
          assert w.packet = e.last_packet + 1 "packet lost, repeated or out of order";
        else
          assert w.packet > e.last_packet "packet delivered twice or out of order";
        endif;
        e.rx_had_flit := true;
        e.last_packet := w.packet;
        e.open_in := !w.tail;
      else
        assert e.open_in & w.packet = e.last_packet "tail without its head";
        e.open_in := false;
      endif;
      if w.tail then
        e.complete := e.complete + 1;
      endif;
    endif;

    if w.credit then
      assert e.credits < CREDITS "credit counter above the advertised credits";
      e.credits := e.credits + 1;
    endif;
  endalias;
end;

procedure receive_run(r: Side; w: Word);
begin
  take_ack(r, w);
  if w.kind = W_SEQ then
    if w.seq = ep[r].expected then
      accept(r, w);
    else
      -- the duplicate is dropped, but the idle stream still carries the ack
      ep[r].ack_dirty := true;
    endif;
  endif;
end;

procedure enter_run(s: Side);
begin
  ep[s].state := L_RUN;
  ep[s].ack_dirty := true;
end;

procedure word_header(s: Side; var w: Word);
begin
  w.ack := (ep[s].expected - 1 + SEQ_MOD) % SEQ_MOD;
  if ep[s].rx_started then
    w.ack_gen := ep[s].rx_gen;
  endif;
  w.nack := ep[s].nack_pending;
  ep[s].nack_pending := false;
  ep[s].ack_dirty := false;
end;

procedure wipe(s: Side);
begin
  alias e: ep[s] do
    e.state := L_RESET;
    undefine e.next_seq;
    undefine e.last_ack;
    undefine e.replay;
    e.replaying := false;
    undefine e.replay_ptr;
    undefine e.credits;
    undefine e.waiting;
    e.nack_pending := false;
    e.ack_dirty := false;
    undefine e.expected;
    e.episode := false;
    e.occupancy := 0;
    e.open_in := false;
    e.rx_started := false;
    e.rx_had_flit := false;
  endalias;
end;

function quiet(): boolean;
begin
  for s: Side do
    if ep[s].state != L_RUN | channel_count[s] != 0 | outstanding(s) != 0 | ep[s].open_in | ep[s].occupancy != 0 | ep[s].waiting != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function finished(): boolean;
begin
  for s: Side do
    if ep[s].state != L_RUN | !source_done(s) | outstanding(s) != 0 | ep[s].open_in then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  for s: Side do
    ep[s].gen := 0;
    ep[s].rx_gen := 0;
    ep[s].last_packet := -1;
    ep[s].complete := 0;
    ep[s].source_packet := 0;
    ep[s].source_mid := false;
    wipe(s);
    channel_count[s] := 0;
    undefine channel[s];
  endfor;
  errors_left := CRC_ERRORS;
  resets_left := RESETS;
end;

ruleset s: Side do

  -- Leave reset, with or without an all-zero word on the wire
  ruleset zero_word: boolean do
    rule "leave reset"
      ep[s].state = L_RESET & (!zero_word | room(s)) & (LONG_RESET -> !has_old(0) & !has_old(1))
    ==>
    var
      w: Word;
    begin
      if zero_word then
        undefine w;
        w.kind := W_BAD;
        push(s, w);
      endif;
      restart(s);
      ep[s].state := L_INIT1;
    endrule;
  endruleset;

  -- Mark the words in flight, which must arrive before the port leaves reset
  rule "reset"
    resets_left > 0 & ep[s].state != L_RESET
  ==>
  begin
    resets_left := resets_left - 1;
    wipe(s);
    for c: Side do
      for i: 0..CHANNEL_DEPTH do
        if i < channel_count[c] then
          channel[c][i].old := true;
        endif;
      endfor;
    endfor;
  endrule;

  rule "send INIT"
    (ep[s].state = L_INIT1 | ep[s].state = L_INIT2) & room(s)
  ==>
  var
    w: Word;
  begin
    undefine w;
    w.kind := W_INIT;
    w.seen := ep[s].state = L_INIT2;
    push(s, w);
  endrule;

  rule "send replayed word"
    ep[s].state = L_RUN & ep[s].replaying & room(s)
  ==>
  var
    w: Word;
  begin
    alias e: ep[s] do
      undefine w;
      w.kind := W_SEQ;
      w.seq := e.replay_ptr;
      w.has_flit := e.replay[e.replay_ptr].has_flit;
      if w.has_flit then
        w.packet := e.replay[e.replay_ptr].packet;
        w.head := e.replay[e.replay_ptr].head;
        w.tail := e.replay[e.replay_ptr].tail;
      endif;
      w.credit := e.replay[e.replay_ptr].credit;
      w.gen := e.gen;
      word_header(s, w);
      push(s, w);

      e.replay_ptr := (e.replay_ptr + 1) % SEQ_MOD;
      if e.replay_ptr = e.next_seq then
        e.replaying := false;
        undefine e.replay_ptr;
      endif;
    endalias;
  endrule;

  -- A new packet is one or two flits long
  ruleset length: 1..2 do
    rule "send new flit"
      ep[s].state = L_RUN & !ep[s].replaying & room(s) & window_open(s) & ep[s].credits > 0 & !source_done(s) & (length = 2 | !ep[s].source_mid)
    ==>
    var
      w: Word;
    begin
      alias e: ep[s] do
        undefine w;
        w.kind := W_SEQ;
        w.seq := e.next_seq;
        w.has_flit := true;
        w.packet := e.source_packet;
        w.head := !e.source_mid;
        w.tail := e.source_mid | length = 1;
        w.credit := e.waiting > 0;
        w.gen := e.gen;
        word_header(s, w);
        push(s, w);

        -- keep the word for replay
        e.replay[e.next_seq].has_flit := true;
        e.replay[e.next_seq].packet := w.packet;
        e.replay[e.next_seq].head := w.head;
        e.replay[e.next_seq].tail := w.tail;
        e.replay[e.next_seq].credit := w.credit;
        e.next_seq := (e.next_seq + 1) % SEQ_MOD;

        if w.credit then
          e.waiting := e.waiting - 1;
        endif;
        e.credits := e.credits - 1;
        if w.tail then
          e.source_mid := false;
          e.source_packet := e.source_packet + 1;
        else
          e.source_mid := true;
        endif;
      endalias;
    endrule;
  endruleset;

  rule "send credit-only word"
    ep[s].state = L_RUN & !ep[s].replaying & room(s) & window_open(s) & ep[s].waiting > 0
  ==>
  var
    w: Word;
  begin
    alias e: ep[s] do
      undefine w;
      w.kind := W_SEQ;
      w.seq := e.next_seq;
      w.has_flit := false;
      w.credit := true;
      w.gen := e.gen;
      word_header(s, w);
      push(s, w);

      e.replay[e.next_seq].has_flit := false;
      e.replay[e.next_seq].credit := true;
      e.next_seq := (e.next_seq + 1) % SEQ_MOD;
      e.waiting := e.waiting - 1;
    endalias;
  endrule;

  -- Idle words are sent only when they carry news, to keep the channels short
  rule "send idle word"
    ep[s].state = L_RUN & !ep[s].replaying & room(s) & (ep[s].ack_dirty | ep[s].nack_pending) & !(window_open(s) & ep[s].waiting > 0)
  ==>
  var
    w: Word;
  begin
    undefine w;
    w.kind := W_IDLE;
    word_header(s, w);
    push(s, w);
  endrule;

  -- A replay ends before the timeout can expire, since the timeout exceeds the window
  rule "replay timeout"
    ep[s].state = L_RUN & outstanding(s) > 0 & !ep[s].replaying
  ==>
  begin
    ep[s].replaying := true;
    ep[s].replay_ptr := (ep[s].last_ack + 1) % SEQ_MOD;
  endrule;

  rule "drain VC buffer"
    ep[s].state != L_RESET & ep[s].occupancy > 0
  ==>
  begin
    alias e: ep[s] do
      e.occupancy := e.occupancy - 1;
      if e.state = L_RUN then
        assert e.waiting < CREDITS "waiting credits above the advertised credits";
        e.waiting := e.waiting + 1;
      else
        hold_waiting(s);
      endif;
    endalias;
  endrule;

  rule "CRC error"
    errors_left > 0 & channel_count[s] > 0 & channel[s][0].kind != W_BAD
  ==>
  var
    old: boolean;
  begin
    errors_left := errors_left - 1;
    old := channel[s][0].old;
    undefine channel[s][0];
    channel[s][0].kind := W_BAD;
    channel[s][0].old := old;
  endrule;

  -- In INIT1 and INIT2 the word sent in the same cycle is an INIT of the current state
  rule "receive word"
    channel_count[other(s)] > 0 & (!initializing(s) | channel_count[s] <= CHANNEL_DEPTH)
  ==>
  var
    w: Word;
    init: Word;
  begin
    if initializing(s) then
      undefine init;
      init.kind := W_INIT;
      init.seen := ep[s].state = L_INIT2;
      init.old := has_old(other(s));
      channel[s][channel_count[s]] := init;
      channel_count[s] := channel_count[s] + 1;
    endif;
    w := channel[other(s)][0];
    pop(other(s));
    alias e: ep[s] do
      switch e.state
      case L_RESET:
        -- received words are ignored in reset

      case L_INIT1:
        if w.kind = W_INIT then
          e.state := L_INIT2;
        endif;

      case L_INIT2:
        if w.kind = W_INIT then
          if w.seen then
            enter_run(s);
          endif;
        elsif (w.kind = W_SEQ | w.kind = W_IDLE) & !OLD_INIT2_RULE then
          enter_run(s);
          receive_run(s, w);
        endif;

      case L_RUN:
        if w.kind = W_INIT then
          if !w.seen then
            restart(s);
            e.state := L_INIT2;
          endif;
        elsif w.kind = W_BAD then
          if !e.episode then
            e.episode := true;
            e.nack_pending := true;
          endif;
        else
          receive_run(s, w);
        endif;
      endswitch;
    endalias;
  endrule;

endruleset;

rule "finished"
  finished()
==>
begin
endrule;

invariant "every credit returns once the link is quiet"
  quiet() -> (ep[0].credits = CREDITS & ep[1].credits = CREDITS);

invariant "without a reset every packet arrives whole"
  (finished() & resets_left = RESETS) -> (ep[1].complete = packets(0) & ep[0].complete = packets(1));

liveness "link comes up and every packet is delivered or cut"
  finished();
