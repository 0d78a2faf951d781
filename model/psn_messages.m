-- PSN messages of two queue pairs that share one state-bank index.
--
-- QP 0 owns the entry (qp_tag = QP 0) and QP 1 aliases it (same low 8 bits,
-- other tag). Each runs a requester whose requests cross the lane towards its
-- receiver, and gets the responses to its own requests (sent on the reverse
-- direction, which is not modelled) back across the lane. PSN arithmetic is
-- modulo MOD with the half-window rule of the state update, so MOD stands for
-- 2^24 and HALF for 2^23. The state unit's read-modify-write is one atomic
-- step here; the pipeline model checks that it is atomic in the lane.

const
  MOD: 8;
  HALF: 4;
  REQ_OFFSET: 6;                -- entry req_offset
  REV_OFFSET: 3;                -- req_offset of the reverse direction
  RSP_OFFSET: 5;                -- entry rsp_offset, MOD - REV_OFFSET
  WIRE_SLOTS: 2;
  DIRECT_SLOTS: 1;
  DELAY_SLOTS: 1;
  MAX_OUT: 2;                   -- outstanding requests of each requester
  EVERY: 3;                     -- count value that stands for 255
  UPSTREAM_LOSS: true;          -- frames can be lost before the lane
  CANONICAL: true;
  ALIAS_REQ_PSN: 1;             -- QP 1 sends fixed PSNs, only its tag matters
  ALIAS_RSP_PSN: 2;

type
  psn_t: 0..MOD-1;
  dist_t: 0..MOD;
  qp_t: 0..1;
  class_t: enum {REQ, RSP};
  kind_t: enum {SEND, READ_ZERO, READ_LONG};   -- READ with DMA length 0 and with 768 bytes
  action_t: enum {NONE, DROP, DELAY};
  count_t: 0..EVERY;
  pmtu_t: 1..2;                 -- 256 and 512 bytes
  step_t: 1..3;
  outcount_t: 0..MAX_OUT;
  outindex_t: 0..MAX_OUT-1;
  wirecount_t: 0..WIRE_SLOTS;
  wireindex_t: 0..WIRE_SLOTS-1;
  directcount_t: 0..DIRECT_SLOTS;
  directindex_t: 0..DIRECT_SLOTS-1;
  delaycount_t: 0..DELAY_SLOTS;
  delayindex_t: 0..DELAY_SLOTS-1;

  frame_t: record
    qp: qp_t;
    cls: class_t;
    kind: kind_t;               -- requests only
    psn: psn_t;
    orig: psn_t;                -- PSN as the sender gave it
    retx: boolean;              -- QP 0 requests only: sent before
  end;

  entry_t: record
    qp_tag: qp_t;
    req_epsn: psn_t;
    action: action_t;
    on_req: boolean;
    on_rsp: boolean;
    pmtu: pmtu_t;
    count: count_t;
  end;

var
  entry: entry_t;

  wire: array [wireindex_t] of frame_t;
  wire_count: wirecount_t;
  direct: array [directindex_t] of frame_t;
  direct_count: directcount_t;
  delayed: array [delayindex_t] of frame_t;
  delayed_count: delaycount_t;

  -- QP 0 requester
  snd_una: psn_t;
  snd_max: psn_t;
  out_kind: array [outindex_t] of kind_t;
  out_count: outcount_t;
  resend: outcount_t;           -- outstanding requests already sent in this pass
  upstream_gap: boolean;

  -- QP 0 receiver, in the shifted space
  rcv_epsn: psn_t;

  -- QP 0 own requests on the reverse direction and their responses
  own_una: psn_t;
  own_count: outcount_t;
  own_answered: outcount_t;

-- PSN HELPERS

function add(a: psn_t; b: dist_t): psn_t;
begin
  return (a + b) % MOD;
end;

function sub(a: psn_t; b: psn_t): psn_t;
begin
  return (a + MOD - b) % MOD;
end;

function step(k: kind_t; pmtu: pmtu_t): step_t;
begin
  switch k
  case SEND:      return 1;
  case READ_ZERO: return 1;
  case READ_LONG: if pmtu = 1 then return 3; else return 2; end;
  end;
end;

function out_psn(i: outcount_t): psn_t;
var p: psn_t;
begin
  p := snd_una;
  for j: outindex_t do
    if j < i then
      p := add(p, step(out_kind[j], entry.pmtu));
    end;
  end;
  return p;
end;

-- Distance of a QP 0 frame of one class behind a reference PSN, else 0.
function frame_back(f: frame_t; c: class_t; top: psn_t): dist_t;
begin
  if f.qp = 0 & f.cls = c then
    return sub(top, f.orig);
  end;
  return 0;
end;

-- Largest distance behind the newest PSN of one space of any PSN still in
-- play. A sender must keep it within HALF, which is the assumption under
-- which the half-window rule classifies every frame correctly.
function spread(c: class_t; top: psn_t; oldest: dist_t): dist_t;
var worst: dist_t;
begin
  worst := oldest;
  for i: wireindex_t do
    if i < wire_count & frame_back(wire[i], c, top) > worst then
      worst := frame_back(wire[i], c, top);
    end;
  end;
  for i: directindex_t do
    if i < direct_count & frame_back(direct[i], c, top) > worst then
      worst := frame_back(direct[i], c, top);
    end;
  end;
  for i: delayindex_t do
    if i < delayed_count & frame_back(delayed[i], c, top) > worst then
      worst := frame_back(delayed[i], c, top);
    end;
  end;
  return worst;
end;

function request_spread(): dist_t;
var oldest: dist_t;
begin
  oldest := sub(snd_max, snd_una);
  if sub(snd_max, entry.req_epsn) > oldest then
    oldest := sub(snd_max, entry.req_epsn);
  end;
  return spread(REQ, snd_max, oldest);
end;

function response_spread(): dist_t;
begin
  return spread(RSP, add(own_una, own_count), own_count);
end;

-- One alias frame in flight is enough to meet every QP 0 frame at the entry.
function alias_in_flight(): boolean;
begin
  for i: wireindex_t do
    if i < wire_count & wire[i].qp = 1 then return true; end;
  end;
  for i: directindex_t do
    if i < direct_count & direct[i].qp = 1 then return true; end;
  end;
  return false;
end;

-- CHANNELS

procedure wire_push(f: frame_t);
begin
  assert wire_count < WIRE_SLOTS "wire overrun";
  wire[wire_count] := f;
  wire_count := wire_count + 1;
end;

procedure direct_push(f: frame_t);
begin
  assert direct_count < DIRECT_SLOTS "bypass ring overrun";
  direct[direct_count] := f;
  direct_count := direct_count + 1;
end;

procedure delayed_push(f: frame_t);
begin
  delayed[delayed_count] := f;
  delayed_count := delayed_count + 1;
end;

-- Each channel keeps unused slots undefined, so equal contents are one state.
procedure wire_pop();
begin
  for i: wireindex_t do
    if i + 1 < wire_count then wire[i] := wire[i + 1]; end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure direct_pop();
begin
  for i: directindex_t do
    if i + 1 < direct_count then direct[i] := direct[i + 1]; end;
  end;
  direct_count := direct_count - 1;
  undefine direct[direct_count];
end;

procedure delayed_pop();
begin
  for i: delayindex_t do
    if i + 1 < delayed_count then delayed[i] := delayed[i + 1]; end;
  end;
  delayed_count := delayed_count - 1;
  undefine delayed[delayed_count];
end;

-- RECEIVERS

procedure receive(f: frame_t);
var d: psn_t;
    p: psn_t;
    acked: dist_t;
begin
  if f.qp = 1 then
    -- no entry of its own, so the alias passes unchanged
    if f.cls = REQ then
      assert f.psn = ALIAS_REQ_PSN "alias request was rewritten";
    else
      assert f.psn = ALIAS_RSP_PSN "alias response was rewritten";
    end;
    return;
  end;

  if f.cls = REQ then
    assert f.psn = add(f.orig, REQ_OFFSET) "request not shifted by req_offset";
    p := sub(f.psn, REQ_OFFSET);
    assert sub(snd_max, p) >= 1 & sub(snd_max, p) <= HALF "request PSN the requester never sent";
    d := sub(f.psn, rcv_epsn);
    if d = 0 then
      rcv_epsn := add(rcv_epsn, step(f.kind, entry.pmtu));
    end;
    -- behind: duplicate, acknowledged again; ahead: NAK, the requester times out
  else
    -- responses must come back in the space of QP 0's own requests
    assert f.psn = add(add(f.orig, REV_OFFSET), RSP_OFFSET) "response not shifted by rsp_offset";
    d := sub(f.psn, own_una);
    if d < own_count then
      acked := d + 1;
      own_una := add(f.psn, 1);
      own_count := own_count - acked;
      if own_answered > acked then
        own_answered := own_answered - acked;
      else
        own_answered := 0;
      end;
    else
      assert sub(own_una, f.psn) >= 1 & sub(own_una, f.psn) <= HALF "response to a request never sent";
    end;
  end;
end;

-- CANONICAL FORM

-- Every rule is the same under a rotation of one PSN space, so each space is
-- rotated to put its oldest unacknowledged PSN at 0. This divides the states
-- by MOD twice and loses no behaviour of the wrap.
procedure rotate_frame(var f: frame_t; c: class_t; r: psn_t);
begin
  if f.qp = 0 & f.cls = c then
    f.psn := sub(f.psn, r);
    f.orig := sub(f.orig, r);
  end;
end;

procedure rotate_frames(c: class_t; r: psn_t);
begin
  for i: wireindex_t do
    if i < wire_count then rotate_frame(wire[i], c, r); end;
  end;
  for i: directindex_t do
    if i < direct_count then rotate_frame(direct[i], c, r); end;
  end;
  for i: delayindex_t do
    if i < delayed_count then rotate_frame(delayed[i], c, r); end;
  end;
end;

procedure canonical();
var r: psn_t;
begin
  if CANONICAL then
    r := snd_una;
    snd_una := sub(snd_una, r);
    snd_max := sub(snd_max, r);
    entry.req_epsn := sub(entry.req_epsn, r);
    rcv_epsn := sub(rcv_epsn, r);
    rotate_frames(REQ, r);

    r := own_una;
    own_una := 0;
    rotate_frames(RSP, r);
  end;
end;

-- STARTSTATE

-- Rule settings: none; drop of a request and of its retransmission; drop
-- with one count for both classes; one delayed request; one delayed
-- response; every request delayed. A drop of every request would stop the
-- queue pair for good, so it is left out.
ruleset setting: 0..5 do
  startstate "configure"
  begin
    switch setting
    case 0: entry.action := NONE;  entry.on_req := false; entry.on_rsp := false; entry.count := 0;
    case 1: entry.action := DROP;  entry.on_req := true;  entry.on_rsp := false; entry.count := 2;
    case 2: entry.action := DROP;  entry.on_req := true;  entry.on_rsp := true;  entry.count := 2;
    case 3: entry.action := DELAY; entry.on_req := true;  entry.on_rsp := false; entry.count := 1;
    case 4: entry.action := DELAY; entry.on_req := false; entry.on_rsp := true;  entry.count := 1;
    case 5: entry.action := DELAY; entry.on_req := true;  entry.on_rsp := false; entry.count := EVERY;
    end;

    entry.qp_tag := 0;
    entry.req_epsn := 6;
    entry.pmtu := 2;

    undefine wire;
    wire_count := 0;
    undefine direct;
    direct_count := 0;
    undefine delayed;
    delayed_count := 0;

    snd_una := 6;
    snd_max := 6;
    undefine out_kind;
    out_count := 0;
    resend := 0;
    upstream_gap := false;
    rcv_epsn := add(6, REQ_OFFSET);

    own_una := 7;
    own_count := 0;
    own_answered := 0;
    canonical();
  end;
endruleset;

-- QP 0 REQUESTER

ruleset k: kind_t; lost: boolean do
  rule "new request"
    resend = out_count & out_count < MAX_OUT & wire_count < WIRE_SLOTS
    & request_spread() + step(k, entry.pmtu) <= HALF
    & (UPSTREAM_LOSS | !lost)
  ==>
  var f: frame_t;
  begin
    f.qp := 0;
    f.cls := REQ;
    f.kind := k;
    f.psn := snd_max;
    f.orig := snd_max;
    f.retx := false;
    if lost then
      upstream_gap := true;
    else
      wire_push(f);
    end;
    out_kind[out_count] := k;
    out_count := out_count + 1;
    resend := out_count;
    snd_max := add(snd_max, step(k, entry.pmtu));
  end;
endruleset;

ruleset lost: boolean do
  rule "retransmit"
    resend < out_count & wire_count < WIRE_SLOTS & (UPSTREAM_LOSS | !lost)
  ==>
  var f: frame_t;
  begin
    f.qp := 0;
    f.cls := REQ;
    f.kind := out_kind[resend];
    f.psn := out_psn(resend);
    f.orig := f.psn;
    f.retx := true;
    if lost then
      upstream_gap := true;
    else
      wire_push(f);
    end;
    resend := resend + 1;
  end;
endruleset;

-- A timeout can fire at any time. The NAK of an out-of-order request has the
-- same effect, so it is not modelled apart.
rule "timeout"
  resend > 0
==>
begin
  resend := 0;
end;

-- The acknowledgement crosses the reverse direction as a response, and its
-- rsp_offset there is assumed to be minus this entry's req_offset.
rule "acknowledge"
  out_count > 0 & sub(sub(rcv_epsn, REQ_OFFSET), snd_una) >= step(out_kind[0], entry.pmtu)
  & sub(sub(rcv_epsn, REQ_OFFSET), snd_una) <= HALF
==>
var s: step_t;
begin
  s := step(out_kind[0], entry.pmtu);
  snd_una := add(snd_una, s);
  for i: outindex_t do
    if i + 1 < out_count then out_kind[i] := out_kind[i + 1]; end;
  end;
  out_count := out_count - 1;
  undefine out_kind[out_count];
  if resend > 0 then resend := resend - 1; end;

  -- every lost request has now been received, so none can open a gap
  if out_count = 0 then upstream_gap := false; end;
  canonical();
end;

-- QP 0 OWN REQUESTS AND THEIR RESPONSES

rule "own request"
  own_count < MAX_OUT & response_spread() + 1 <= HALF
==>
begin
  own_count := own_count + 1;
end;

rule "remote response"
  own_answered < own_count & wire_count < WIRE_SLOTS
==>
var f: frame_t;
begin
  f.qp := 0;
  f.cls := RSP;
  undefine f.kind;
  f.orig := add(own_una, own_answered);
  f.psn := add(f.orig, REV_OFFSET);
  undefine f.retx;
  wire_push(f);
  own_answered := own_answered + 1;
end;

rule "own timeout"
  own_answered > 0
==>
begin
  own_answered := 0;
end;

-- QP 1, THE ALIAS

ruleset c: class_t do
  rule "alias frame"
    wire_count < WIRE_SLOTS & !alias_in_flight()
  ==>
  var f: frame_t;
  begin
    f.qp := 1;
    f.cls := c;
    if c = REQ then
      f.kind := SEND;
      f.psn := ALIAS_REQ_PSN;
    else
      undefine f.kind;
      f.psn := ALIAS_RSP_PSN;
    end;
    f.orig := f.psn;
    undefine f.retx;
    wire_push(f);
  end;
endruleset;

-- STATE UNIT

rule "state update"
  wire_count > 0 & direct_count < DIRECT_SLOTS
==>
var f: frame_t;
    before: entry_t;
    d: psn_t;
    s: step_t;
    applies: boolean;
begin
  f := wire[0];
  wire_pop();
  before := entry;

  if f.qp != entry.qp_tag then
    -- tag_mismatch: unchanged, no write-back
    direct_push(f);
  else
    if f.cls = REQ then
      s := step(f.kind, entry.pmtu);
      d := sub(f.psn, entry.req_epsn);
      if d = 0 then
        entry.req_epsn := add(f.psn, s);
      elsif d >= HALF then
        -- psn_error, duplicate
        assert f.retx "first transmission taken as a duplicate";
      else
        -- psn_error, ahead
        assert upstream_gap "request ahead with nothing lost";
        entry.req_epsn := add(f.psn, s);
      end;
      f.psn := add(f.psn, REQ_OFFSET);
    else
      f.psn := add(f.psn, RSP_OFFSET);
    end;

    applies := entry.action != NONE & entry.count != 0
               & ((f.cls = REQ & entry.on_req) | (f.cls = RSP & entry.on_rsp));
    if applies & entry.count != EVERY then
      entry.count := entry.count - 1;
    end;

    -- a spent rule can never apply again, so its fields are idle
    if entry.count = 0 then
      entry.action := NONE;
      entry.on_req := false;
      entry.on_rsp := false;
    end;
    if applies & before.action = DROP then
      -- rule_drop, after the write-back
    elsif applies & before.action = DELAY then
      if delayed_count < DELAY_SLOTS then
        delayed_push(f);
      end;
      -- else overflow_drop, after the write-back
    else
      direct_push(f);
    end;
  end;

  if f.qp != before.qp_tag then
    assert entry = before "entry changed by a frame of another tag";
  end;
  assert entry.qp_tag = before.qp_tag "tag changed by a frame";
  if f.cls = RSP then
    assert entry.req_epsn = before.req_epsn "response moved req_epsn";
  end;
end;

-- EGRESS

rule "send direct"
  direct_count > 0
==>
var f: frame_t;
begin
  f := direct[0];
  direct_pop();
  receive(f);
  canonical();
end;

-- release time is free, so any order against direct frames is covered
rule "release delayed"
  delayed_count > 0
==>
var f: frame_t;
begin
  f := delayed[0];
  delayed_pop();
  receive(f);
  canonical();
end;

-- PROPERTIES

invariant "req_epsn never ahead of the requester"
  sub(snd_max, entry.req_epsn) <= HALF;

invariant "receiver never ahead of the requester"
  sub(snd_max, sub(rcv_epsn, REQ_OFFSET)) <= HALF;

liveness "queue pair drains"
  out_count = 0 & own_count = 0 & wire_count = 0 & direct_count = 0 & delayed_count = 0;
