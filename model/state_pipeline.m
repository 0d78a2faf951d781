-- State unit read-modify-write schedule, one rule firing per core cycle.
--
-- A record issued in cycle 0 loads the index register, the bank address
-- register in cycle 1, is read at the edge ending cycle 2, has its read data
-- registered in cycle 3, its update in the write-data register in cycle 4 and
-- its write at the edge ending cycle 5. Entry contents are a version number
-- modulo VALUES, and a frame's update adds 1, so a stale read shows as a wrong
-- version. ref holds the entries as a serial order of frame reads and register
-- accesses would leave them.

const
  ENTRIES: 2;                   -- stands for 256
  VALUES: 4;
  SPACING: 4;                   -- cycles between header records
  MAX_WAIT: 6;                  -- cycles a register access may wait after the clear
  HOLD_HEADER_ONLY: false;      -- the stall holds only the header record

type
  index_t: 0..ENTRIES-1;
  clear_t: 0..ENTRIES;
  value_t: 0..VALUES-1;
  age_t: 0..5;
  since_t: 1..SPACING;
  wait_t: 0..MAX_WAIT+1;
  access_t: enum {READ, WRITE};

  record_t: record
    valid: boolean;
    index: index_t;             -- valid records only
    data: value_t;              -- read data at ages 3 and 4, write data at age 5
  end;

  request_t: record
    pending: boolean;
    kind: access_t;
    index: index_t;
    data: value_t;              -- write data, then the read result
  end;

var
  bank: array [index_t] of value_t;
  ref: array [index_t] of value_t;
  stage: array [age_t] of record_t;
  clear_count: clear_t;
  since: since_t;               -- cycles since the parser's last header record
  stalled: boolean;             -- the front was stalled last cycle
  held: record_t;               -- header record held by the stall (variant)
  request: request_t;
  wait: wait_t;

procedure idle_record(var r: record_t);
begin
  r.valid := false;
  undefine r.index;
  undefine r.data;
end;

procedure core_reset();
begin
  for a: age_t do idle_record(stage[a]); end;
  idle_record(held);
  clear_count := 0;
  since := SPACING;
  stalled := false;
  wait := 0;
  for i: index_t do ref[i] := 0; end;
end;

-- STARTSTATE

startstate "power-up"
begin
  -- power-up contents are undefined, and a read of one stops the check
  undefine bank;
  request.pending := false;
  undefine request.kind;
  undefine request.index;
  undefine request.data;
  core_reset();
end;

-- SOFTWARE

ruleset kind: access_t; index: index_t; data: value_t do
  rule "register access"
    !request.pending & (kind = WRITE | data = 0)
  ==>
  begin
    request.pending := true;
    request.kind := kind;
    request.index := index;
    if kind = WRITE then
      request.data := data;
    else
      undefine request.data;
    end;
  end;
endruleset;

rule "core reset"
  clear_count = ENTRIES
==>
begin
  core_reset();
end;

-- CORE CYCLE

ruleset header: boolean; index: index_t do
  rule "core cycle"
    header | index = 0
  ==>
  var clearing: boolean;
      open: boolean;
      grant: boolean;
      stall: boolean;
      produce: boolean;
      issue: record_t;
      edge_ops: 0..4;
      next: array [age_t] of record_t;
  begin

    -- GRANT AND STALL

    clearing := clear_count < ENTRIES;
    open := false;
    for a: age_t do
      if a >= 2 & stage[a].valid then open := true; end;
    end;
    grant := request.pending & !clearing & !open;
    stall := request.pending & !clearing & !grant & since = SPACING & !stalled;

    -- RECORD ISSUE

    produce := header & !clearing & since = SPACING & !(stall & !HOLD_HEADER_ONLY);
    idle_record(issue);
    if held.valid then
      issue := held;
      idle_record(held);
    end;
    if produce then
      if stall then
        held.valid := true;
        held.index := index;
        undefine held.data;
      else
        assert !issue.valid "two records in one cycle";
        issue.valid := true;
        issue.index := index;
        undefine issue.data;
      end;
    end;

    -- BANK EDGE

    edge_ops := 0;
    for a: age_t do next[a] := stage[a]; end;

    if clearing then
      bank[clear_count] := 0;
      clear_count := clear_count + 1;
      edge_ops := edge_ops + 1;
    end;

    if stage[2].valid then
      assert bank[stage[2].index] = ref[stage[2].index] "frame read missed an earlier update";
      next[2].data := bank[stage[2].index];
      ref[stage[2].index] := (ref[stage[2].index] + 1) % VALUES;
      edge_ops := edge_ops + 1;
    end;

    if stage[5].valid then
      assert ref[stage[5].index] = stage[5].data "update overwrote a later change";
      bank[stage[5].index] := stage[5].data;
      edge_ops := edge_ops + 1;
    end;

    if grant then
      assert clear_count = ENTRIES "access before the clear finished";
      if request.kind = WRITE then
        bank[request.index] := request.data;
        ref[request.index] := request.data;
      else
        assert bank[request.index] = ref[request.index] "register read missed an earlier update";
        request.data := bank[request.index];
      end;
      edge_ops := edge_ops + 1;
    end;

    assert edge_ops <= 1 "two operations on the bank in one edge";

    -- PIPELINE ADVANCE

    stage[0] := issue;
    stage[1] := next[0];
    stage[2] := next[1];
    stage[3] := next[2];
    stage[4] := next[3];
    if next[4].valid then
      next[4].data := (next[4].data + 1) % VALUES;
    end;
    stage[5] := next[4];

    if produce then
      since := 1;
    elsif since < SPACING & !(stall & !HOLD_HEADER_ONLY) then
      since := since + 1;
    end;
    stalled := stall;

    -- ACCESS DONE

    if grant then
      request.pending := false;
      undefine request.kind;
      undefine request.index;
      undefine request.data;
      wait := 0;
    elsif request.pending & !clearing then
      wait := wait + 1;
      assert wait <= MAX_WAIT "register access starved";
    end;
  end;
endruleset;
