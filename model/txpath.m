-- Hop port transmit path

const
  GRANT_IN_PULSE: false;

  VCS: 2;
  CREDITS: 2;
  FAR_SLOTS: CREDITS + 1;
  SKID_DEPTH: 2;
  WINDOW: 2;
  INPUTS: 2;
  PACKETS: 2;
  RESTARTS: 2;
  INIT_CYCLES: SKID_DEPTH + 4;

type
  VC: 0..VCS - 1;
  Input: 0..INPUTS - 1;
  Owner: 0..INPUTS;
  Gen: 0..RESTARTS;
  Event: enum { RX_NONE, RX_CREDIT, RX_RESTART, RX_UP };
  AckEvent: enum { ACK_NONE, ACK_ONE, ACK_NACK };

  -- gen is a checker-only field that counts the restarts behind the epoch bit
  Flit: record
    valid: boolean;
    vc: VC;
    input: Input;
    head: boolean;
    tail: boolean;
    drop: boolean;
    epoch: boolean;
    gen: Gen;
  end;

  InputVC: record
    left: 0..PACKETS;
    mid: boolean;
    out_vc: VC;
    dropping: boolean;
    cut: boolean;
  end;

var
  -- allocator
  alloc_credit: array [VC] of 0..CREDITS;
  alloc_skid: 0..SKID_DEPTH;
  alloc_epoch: boolean;
  alloc_gen: Gen;
  owner: array [VC] of Owner;
  inputs: array [Input] of InputVC;

  -- registered notices from the hop port
  notice_credit: boolean;
  notice_credit_vc: VC;
  notice_skid: boolean;
  notice_restart: boolean;

  -- SW1, SEL and SW2 registers, and the TX1 skid buffer
  grant_reg: Flit;
  sel_reg: Flit;
  sw2_reg: Flit;
  skid: array [0..SKID_DEPTH - 1] of Flit;
  skid_count: 0..SKID_DEPTH;

  -- hop port
  hop_credit: array [VC] of 0..CREDITS;
  hop_epoch: boolean;
  hop_gen: Gen;
  link_up: boolean;
  init_count: 0..INIT_CYCLES;
  outstanding: 0..WINDOW;
  replay_left: 0..WINDOW;

  -- far end VC buffers
  far_occupancy: array [VC] of 0..FAR_SLOTS;
  far_waiting: array [VC] of -1..CREDITS;
  far_open: array [VC] of boolean;

  restarts_left: 0..RESTARTS;

function free_vc(): Owner;
begin
  for v: VC do
    if owner[v] = INPUTS then
      return v;
    endif;
  endfor;
  return VCS;
end;

function credit_for(v: VC): 0..CREDITS + 1;
begin
  if notice_credit & notice_credit_vc = v then
    return alloc_credit[v] + 1;
  else
    return alloc_credit[v];
  endif;
end;

function skid_for(): 0..SKID_DEPTH + 1;
begin
  if notice_skid then
    return alloc_skid + 1;
  else
    return alloc_skid;
  endif;
end;

function eligible(i: Input): boolean;
var
  v: Owner;
begin
  if skid_for() = 0 | (notice_restart & !GRANT_IN_PULSE) then
    return false;
  endif;
  alias p: inputs[i] do
    if p.dropping then
      return p.mid | p.left > 0;
    elsif p.mid then
      return credit_for(p.out_vc) > 0;
    elsif p.left > 0 then
      v := free_vc();
      return v < VCS & credit_for(v) > 0;
    else
      return false;
    endif;
  endalias;
end;

function stale(f: Flit): boolean;
begin
  return f.drop | f.epoch != hop_epoch;
end;

function current_flits(v: VC): 0..SKID_DEPTH + 3;
var
  n: 0..SKID_DEPTH + 3;
begin
  n := 0;
  if grant_reg.valid then
    if grant_reg.vc = v & !grant_reg.drop & grant_reg.gen = hop_gen then n := n + 1; endif;
  endif;
  if sel_reg.valid then
    if sel_reg.vc = v & !sel_reg.drop & sel_reg.gen = hop_gen then n := n + 1; endif;
  endif;
  if sw2_reg.valid then
    if sw2_reg.vc = v & !sw2_reg.drop & sw2_reg.gen = hop_gen then n := n + 1; endif;
  endif;
  for k: 0..SKID_DEPTH - 1 do
    if k < skid_count then
      if skid[k].vc = v & !skid[k].drop & skid[k].gen = hop_gen then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function in_flight(): 0..SKID_DEPTH + 3;
var
  n: 0..SKID_DEPTH + 3;
begin
  n := skid_count;
  if grant_reg.valid then n := n + 1; endif;
  if sel_reg.valid then n := n + 1; endif;
  if sw2_reg.valid then n := n + 1; endif;
  return n;
end;

procedure clear_flit(var f: Flit);
begin
  undefine f;
  f.valid := false;
end;

function finished(): boolean;
begin
  for i: Input do
    if inputs[i].left != 0 | inputs[i].mid | inputs[i].dropping then
      return false;
    endif;
  endfor;
  for v: VC do
    if owner[v] != INPUTS | far_open[v] then
      return false;
    endif;
  endfor;
  return in_flight() = 0;
end;

startstate
begin
  for v: VC do
    alloc_credit[v] := CREDITS;
    hop_credit[v] := CREDITS;
    owner[v] := INPUTS;
    far_occupancy[v] := 0;
    far_waiting[v] := 0;
    far_open[v] := false;
  endfor;
  alloc_skid := SKID_DEPTH;
  alloc_epoch := false;
  alloc_gen := 0;
  for i: Input do
    inputs[i].left := PACKETS;
    inputs[i].mid := false;
    undefine inputs[i].out_vc;
    inputs[i].dropping := false;
    inputs[i].cut := false;
  endfor;
  notice_credit := false;
  undefine notice_credit_vc;
  notice_skid := false;
  notice_restart := false;
  clear_flit(grant_reg);
  clear_flit(sel_reg);
  clear_flit(sw2_reg);
  undefine skid;
  skid_count := 0;
  hop_epoch := false;
  hop_gen := 0;
  link_up := true;
  undefine init_count;
  outstanding := 0;
  replay_left := 0;
  restarts_left := RESTARTS;
end;

-- One rule firing is one clock cycle
ruleset grant: 0..INPUTS; length: 1..2; event: Event; event_vc: VC; ack: AckEvent; drain: 0..VCS do
  rule "cycle"
    (grant = INPUTS | eligible(grant))
    & (length = 1 | (grant < INPUTS & !inputs[grant].mid))
    & (event = RX_CREDIT | event_vc = 0)
    & (event != RX_CREDIT | (link_up & far_waiting[event_vc] > 0))
    & (event != RX_RESTART | (link_up & restarts_left > 0))
    & (event != RX_UP | (!link_up & init_count = INIT_CYCLES))
    & (ack = ACK_NONE | (link_up & event != RX_RESTART & outstanding > 0))
    & (drain = VCS | far_occupancy[drain] > 0)
  ==>
  var
    owner_before: array [VC] of Owner;
    popped: boolean;
    new_grant: Flit;
    v: Owner;
    head: Flit;
  begin
    popped := false;

    -- drop a stale skid head at TX2
    if skid_count > 0 then
      head := skid[0];
      assert (head.epoch != hop_epoch) = (head.gen != hop_gen) "epoch bit aliases an older restart";
      if stale(head) then
        popped := true;
      endif;
    endif;

    -- choose the TX2 word
    if link_up then
      if replay_left > 0 then
        replay_left := replay_left - 1;
      elsif skid_count > 0 & !popped & outstanding < WINDOW then
        alias f: skid[0] do
          assert hop_credit[f.vc] > 0 "flit reached TX2 without a downstream credit";
          hop_credit[f.vc] := hop_credit[f.vc] - 1;
          outstanding := outstanding + 1;
          assert far_occupancy[f.vc] < FAR_SLOTS "far end VC buffer overflow";
          far_occupancy[f.vc] := far_occupancy[f.vc] + 1;
          if f.head then
            assert !far_open[f.vc] "head inside an open packet at the far end";
          else
            assert far_open[f.vc] "body flit without its head at the far end";
          endif;
          far_open[f.vc] := !f.tail;
        endalias;
        popped := true;
      endif;
    endif;

    if popped then
      for k: 0..SKID_DEPTH - 2 do
        skid[k] := skid[k + 1];
      endfor;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    endif;

    -- far end drains a flit
    if drain < VCS then
      far_occupancy[drain] := far_occupancy[drain] - 1;
      if link_up then
        assert far_waiting[drain] < CREDITS "far end returns more credits than it advertised";
        far_waiting[drain] := far_waiting[drain] + 1;
      else
        far_waiting[drain] := CREDITS - far_occupancy[drain];
      endif;
    endif;

    -- grant one flit to this output
    owner_before := owner;
    clear_flit(new_grant);
    if grant < INPUTS then
      alias p: inputs[grant] do
        new_grant.valid := true;
        new_grant.input := grant;
        new_grant.epoch := alloc_epoch;
        new_grant.gen := alloc_gen;
        new_grant.drop := p.dropping;
        if p.mid then
          new_grant.vc := p.out_vc;
          new_grant.head := false;
          new_grant.tail := true;
        else
          new_grant.head := true;
          new_grant.tail := length = 1;
          p.left := p.left - 1;
          if p.dropping then
            new_grant.vc := 0;
            p.out_vc := 0;
          else
            v := free_vc();
            new_grant.vc := v;
            p.out_vc := v;
            owner[v] := grant;
          endif;
        endif;
        if new_grant.drop then
          assert p.cut "flit dropped from a packet that no restart cut";
        else
          alloc_credit[new_grant.vc] := credit_for(new_grant.vc) - 1;
          if notice_credit & notice_credit_vc = new_grant.vc then
            notice_credit := false;
          endif;
        endif;
        alloc_skid := skid_for() - 1;
        notice_skid := false;
        if new_grant.tail then
          if !new_grant.drop then
            owner[new_grant.vc] := INPUTS;
          endif;
          p.mid := false;
          p.dropping := false;
          p.cut := false;
          undefine p.out_vc;
        else
          p.mid := true;
        endif;
      endalias;
    endif;

    -- take the registered notices
    if notice_credit then
      alloc_credit[notice_credit_vc] := alloc_credit[notice_credit_vc] + 1;
    endif;
    if notice_skid then
      alloc_skid := alloc_skid + 1;
    endif;
    if notice_restart then
      assert !notice_credit "credit notice in the cycle of the restart pulse";
      for c: VC do
        alloc_credit[c] := 0;
        if owner_before[c] < INPUTS then
          inputs[owner_before[c]].dropping := true;
          inputs[owner_before[c]].cut := inputs[owner_before[c]].mid;
        endif;
        owner[c] := INPUTS;
      endfor;
      alloc_epoch := !alloc_epoch;
      alloc_gen := alloc_gen + 1;
    endif;

    -- take the word at RX2
    notice_credit := false;
    undefine notice_credit_vc;
    notice_restart := false;
    switch event
    case RX_CREDIT:
      far_waiting[event_vc] := far_waiting[event_vc] - 1;
      assert hop_credit[event_vc] < CREDITS "hop port counter above the advertised credits";
      hop_credit[event_vc] := hop_credit[event_vc] + 1;
      notice_credit := true;
      notice_credit_vc := event_vc;

    case RX_RESTART:
      restarts_left := restarts_left - 1;
      for c: VC do
        hop_credit[c] := 0;
        if far_open[c] then
          assert far_occupancy[c] < FAR_SLOTS "no slot left for the poisoned tail";
          far_occupancy[c] := far_occupancy[c] + 1;
          far_open[c] := false;
        endif;
        far_waiting[c] := CREDITS - far_occupancy[c];
      endfor;
      hop_epoch := !hop_epoch;
      hop_gen := hop_gen + 1;
      link_up := false;
      init_count := 0;
      outstanding := 0;
      replay_left := 0;
      notice_restart := true;

    case RX_UP:
      link_up := true;
      undefine init_count;

    else
      if !link_up then
        if init_count < INIT_CYCLES then
          init_count := init_count + 1;
        endif;
      endif;
    endswitch;

    -- take the ack or nack
    switch ack
    case ACK_ONE:
      outstanding := outstanding - 1;
      if replay_left > outstanding then
        replay_left := outstanding;
      endif;
    case ACK_NACK:
      replay_left := outstanding;
    endswitch;

    -- registered skid credit
    notice_skid := popped;

    -- pipeline registers and skid write
    if sw2_reg.valid then
      assert skid_count < SKID_DEPTH "skid buffer overflow";
      skid[skid_count] := sw2_reg;
      skid_count := skid_count + 1;
    endif;
    sw2_reg := sel_reg;
    sel_reg := grant_reg;
    grant_reg := new_grant;
  endrule;
endruleset;

invariant "skid credits cover every flit past SW1"
  alloc_skid + in_flight() + (notice_skid ? 1 : 0) = SKID_DEPTH;

invariant "allocator count plus flits in flight equals the hop port counter"
  notice_restart | forall v: VC do
    hop_credit[v] = alloc_credit[v] + current_flits(v) + ((notice_credit & notice_credit_vc = v) ? 1 : 0)
  endforall;

invariant "credits are conserved across the link"
  forall v: VC do
    hop_credit[v] + far_waiting[v] + far_occupancy[v] = CREDITS
  endforall;

liveness "every packet leaves and no output VC stays owned"
  finished();
