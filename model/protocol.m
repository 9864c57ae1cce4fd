-- Spin-wait parking protocol between the home, one owner, the waiting cores and one bank
-- Cut to one miss per waiter, one CANCEL and one new ownership per line to stay under five minutes

const
  LINES: 2;
  ENTRIES: 2;
  WAITERS: 3;
  SLOTS: 2;
  ROWS: 3;
  VALUES: 2;
  CANCELS: 1;
  REQ_DEPTH: 3;
  VRD_DEPTH: 4;
  LIN_DEPTH: 2;
  SNP_DEPTH: 2;

  -- home assumptions and design rules, switched off one at a time to see what they protect
  TIMEOUT_ON: true;
  HOME_ORDERED: true;
  GRANT_AT_SEND: true;
  HISTORY_ON: true;

type
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  waiter_t: scalarset(WAITERS);
  position_t: 0..WAITERS-1;
  slot_t: 0..SLOTS-1;
  value_t: 0..VALUES-1;
  count_t: 0..WAITERS;

  list_t: record
    count: count_t;
    item: array [position_t] of waiter_t;
  end;

  entry_state_t: enum { FREE, PARKED, RETURNING };
  entry_r: record
    state: entry_state_t;
    line: line_t;
    gen: boolean;
    list: list_t;
  end;

  slot_r: record
    busy: boolean;
    line: line_t;
    value: value_t;
    list: list_t;
  end;

  op_t: enum { MISS, CANCEL };
  req_r: record
    op: op_t;
    waiter: waiter_t;
    line: line_t;
    lines_ahead: 0..LIN_DEPTH;
    after_writeback: boolean;
  end;

  code_t: enum { V_FORWARD, V_PARK_SNOOP, V_PARK, V_RETURN, V_CANCEL_DONE };
  vrd_r: record
    code: code_t;
    waiter: waiter_t;
    line: line_t;
    entry: entry_t;
    gen: boolean;
  end;

  kind_t: enum { WRITEBACK, SNOOP_DATA, SNOOP_NODATA };
  lin_r: record
    kind: kind_t;
    line: line_t;
    entry: entry_t;
    gen: boolean;
    value: value_t;
  end;

  snoop_r: record
    line: line_t;
    entry: entry_t;
    gen: boolean;
  end;

  -- SENT: miss sent, no verdict yet; WAITING: parked as far as the home knows
  stage_t: enum { IDLE, SENT, WAITING, DONE };
  waiter_r: record
    stage: stage_t;
    line: line_t;
    served: boolean;
    stale: boolean;
    inbox: boolean;
    inbox_value: value_t;
    ahead: array [waiter_t] of boolean;
  end;

var
  entry: array [entry_t] of entry_r;
  slot: array [slot_t] of slot_r;

  req_count: 0..REQ_DEPTH;
  req: array [0..REQ_DEPTH-1] of req_r;
  vrd_count: 0..VRD_DEPTH;
  vrd: array [0..VRD_DEPTH-1] of vrd_r;
  lin_count: 0..LIN_DEPTH;
  lin: array [0..LIN_DEPTH-1] of lin_r;
  snp_count: 0..SNP_DEPTH;
  snp: array [0..SNP_DEPTH-1] of snoop_r;

  owned: array [line_t] of boolean;
  value: array [line_t] of value_t;
  waiter: array [waiter_t] of waiter_r;
  cancel_open: boolean;
  cancels: 0..CANCELS;

-- list helpers
procedure list_push(var list: list_t; w: waiter_t);
begin
  list.item[list.count] := w;
  list.count := list.count + 1;
end;

procedure list_pop(var list: list_t);
begin
  for i: position_t do
    if i < list.count - 1 then
      list.item[i] := list.item[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

function rows_used(): 0..ROWS;
var used: 0..ROWS;
begin
  used := 0;
  for e: entry_t do
    if entry[e].state != FREE then
      used := used + entry[e].list.count;
    end;
  end;
  for s: slot_t do
    if slot[s].busy then
      used := used + slot[s].list.count;
    end;
  end;
  return used;
end;

procedure send_verdict(code: code_t; w: waiter_t; l: line_t);
begin
  vrd[vrd_count].code := code;
  vrd[vrd_count].waiter := w;
  vrd[vrd_count].line := l;
  vrd_count := vrd_count + 1;
end;

procedure send_line(kind: kind_t; l: line_t; e: entry_t; g: boolean);
begin
  lin[lin_count].kind := kind;
  lin[lin_count].line := l;
  if kind != WRITEBACK then
    lin[lin_count].entry := e;
    lin[lin_count].gen := g;
  end;
  if kind != SNOOP_NODATA then
    lin[lin_count].value := value[l];
  end;
  lin_count := lin_count + 1;
end;

-- waiter appended behind the current list
procedure park(var list: list_t; w: waiter_t);
begin
  for x: waiter_t do
    waiter[w].ahead[x] := false;
  end;
  for i: position_t do
    if i < list.count then
      waiter[w].ahead[list.item[i]] := true;
    end;
  end;
  list_push(list, w);
end;

-- a waiter leaves the bank by a copy or a RETURN
procedure leave(w: waiter_t);
begin
  for x: waiter_t do
    assert !waiter[w].ahead[x] "waiter served ahead of an earlier waiter of its line";
  end;
  undefine waiter[w].ahead;
  for y: waiter_t do
    if !isundefined(waiter[y].ahead[w]) then
      waiter[y].ahead[w] := false;
    end;
  end;
end;

function waiting(w: waiter_t): boolean;
begin
  return waiter[w].stage = SENT | waiter[w].stage = WAITING;
end;

-- home serves a waiter by its own snoop
procedure home_serves(w: waiter_t);
begin
  owned[waiter[w].line] := false;
  undefine waiter[w];
  waiter[w].stage := DONE;
  waiter[w].inbox := false;
end;

startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].gen := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
  end;
  for l: line_t do
    owned[l] := true;
    value[l] := 0;
  end;
  undefine req;
  undefine vrd;
  undefine lin;
  undefine snp;
  req_count := 0;
  vrd_count := 0;
  lin_count := 0;
  snp_count := 0;
  for w: waiter_t do
    undefine waiter[w];
    waiter[w].stage := IDLE;
    waiter[w].inbox := false;
  end;
  cancel_open := false;
  cancels := 0;
end;

-- home: a core misses on a line that the owner holds
ruleset w: waiter_t; l: line_t do
  rule "core miss"
    waiter[w].stage = IDLE & owned[l] & req_count < REQ_DEPTH
  ==>
  begin
    waiter[w].stage := SENT;
    waiter[w].line := l;
    waiter[w].served := false;
    waiter[w].stale := false;
    req[req_count].op := MISS;
    req[req_count].waiter := w;
    req[req_count].line := l;
    req[req_count].lines_ahead := lin_count;
    req[req_count].after_writeback := false;
    req_count := req_count + 1;
  end;
end;

-- home: cancel the parked waiters of a line
ruleset l: line_t do
  rule "home cancel"
    !cancel_open & cancels < CANCELS & req_count < REQ_DEPTH
  ==>
  begin
    cancel_open := true;
    cancels := cancels + 1;
    req[req_count].op := CANCEL;
    req[req_count].line := l;
    req[req_count].lines_ahead := lin_count;
    req[req_count].after_writeback := false;
    req_count := req_count + 1;
  end;
end;

-- home: take one verdict
rule "home verdict"
  vrd_count > 0 & (vrd[0].code != V_PARK_SNOOP | snp_count < SNP_DEPTH)
==>
var w: waiter_t;
begin
  if vrd[0].code != V_CANCEL_DONE then
    w := vrd[0].waiter;
  end;
  switch vrd[0].code
  case V_FORWARD:
    assert waiter[w].stage = SENT & !waiter[w].served "FORWARD for a waiter that is not waiting for a verdict";
    home_serves(w);
  case V_PARK, V_PARK_SNOOP:
    assert waiter[w].stage = SENT "PARK for a waiter that is not waiting for a verdict";
    if vrd[0].code = V_PARK_SNOOP then
      snp[snp_count].line := vrd[0].line;
      snp[snp_count].entry := vrd[0].entry;
      snp[snp_count].gen := vrd[0].gen;
      snp_count := snp_count + 1;
    end;
    if waiter[w].served then
      undefine waiter[w];
      waiter[w].stage := DONE;
      waiter[w].inbox := false;
    else
      waiter[w].stage := WAITING;
    end;
  case V_RETURN:
    assert waiter[w].stage = WAITING & !waiter[w].served "RETURN for a waiter that is not parked";
    home_serves(w);
  case V_CANCEL_DONE:
    assert cancel_open "CANCEL_DONE without a CANCEL";
    cancel_open := false;
  end;
  for i: 0..VRD_DEPTH-1 do
    if i < vrd_count - 1 then
      vrd[i] := vrd[i + 1];
    end;
  end;
  vrd_count := vrd_count - 1;
  undefine vrd[vrd_count];
end;

-- owner: answer the home's snoop
rule "owner snoop answer"
  snp_count > 0 & lin_count < LIN_DEPTH
==>
var l: line_t;
begin
  l := snp[0].line;
  if owned[l] then
    owned[l] := false;
    send_line(SNOOP_DATA, l, snp[0].entry, snp[0].gen);
  else
    send_line(SNOOP_NODATA, l, snp[0].entry, snp[0].gen);
  end;
  for i: 0..SNP_DEPTH-1 do
    if i < snp_count - 1 then
      snp[i] := snp[i + 1];
    end;
  end;
  snp_count := snp_count - 1;
  undefine snp[snp_count];
end;

ruleset l: line_t do
  rule "owner writeback"
    owned[l] & lin_count < LIN_DEPTH
  ==>
  var e: entry_t;
  begin
    owned[l] := false;
    clear e;
    send_line(WRITEBACK, l, e, false);
  end;

  -- the owner takes the line again and writes it; the home invalidates sharers and pending grants
  rule "owner acquires and writes"
    !owned[l] & value[l] < VALUES - 1
  ==>
  begin
    for w: waiter_t do
      if waiting(w) & waiter[w].line = l then
        if GRANT_AT_SEND | waiter[w].stage = WAITING then
          waiter[w].stale := true;
        end;
      end;
    end;
    owned[l] := true;
    value[l] := value[l] + 1;
  end;
end;

-- bank DEC: one request
rule "bank request"
  req_count > 0 & vrd_count < VRD_DEPTH & (!HOME_ORDERED | req[0].lines_ahead = 0)
==>
var l: line_t; w: waiter_t; hit: boolean; e: entry_t; found: boolean; free: entry_t;
begin
  l := req[0].line;
  hit := false;
  for i: entry_t do
    if entry[i].state != FREE & entry[i].line = l then
      hit := true;
      e := i;
    end;
  end;

  if req[0].op = CANCEL then
    if hit & entry[e].state = PARKED then
      entry[e].state := RETURNING;
    end;
    vrd[vrd_count].code := V_CANCEL_DONE;
    vrd_count := vrd_count + 1;
  else
    w := req[0].waiter;
    if HISTORY_ON & req[0].after_writeback then
      send_verdict(V_FORWARD, w, l);
    elsif hit then
      if entry[e].state = PARKED & rows_used() < ROWS then
        park(entry[e].list, w);
        send_verdict(V_PARK, w, l);
      else
        send_verdict(V_FORWARD, w, l);
      end;
    else
      found := false;
      for i: entry_t do
        if !found & entry[i].state = FREE then
          found := true;
          free := i;
        end;
      end;
      if found & rows_used() + 2 <= ROWS then
        entry[free].state := PARKED;
        entry[free].line := l;
        entry[free].gen := !entry[free].gen;
        entry[free].list.count := 0;
        park(entry[free].list, w);
        send_verdict(V_PARK_SNOOP, w, l);
        vrd[vrd_count - 1].entry := free;
        vrd[vrd_count - 1].gen := entry[free].gen;
      else
        send_verdict(V_FORWARD, w, l);
      end;
    end;
  end;

  for i: 0..REQ_DEPTH-1 do
    if i < req_count - 1 then
      req[i] := req[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine req[req_count];
end;

-- bank line port: one line message; a writeback may or may not fall in the history window of a queued miss
ruleset history: boolean do
rule "bank line"
  lin_count > 0 & (lin[0].kind = WRITEBACK | !history)
==>
var l: line_t; hit: boolean; e: entry_t; found: boolean; s: slot_t;
begin
  l := lin[0].line;
  hit := false;
  if lin[0].kind = WRITEBACK then
    if history then
      for i: 0..REQ_DEPTH-1 do
        if i < req_count & req[i].op = MISS & req[i].line = l then
          req[i].after_writeback := true;
        end;
      end;
    end;
    for i: entry_t do
      if entry[i].state = PARKED & entry[i].line = l then
        hit := true;
        e := i;
      end;
    end;
  else
    e := lin[0].entry;
    hit := entry[e].state = PARKED & entry[e].gen = lin[0].gen & entry[e].line = l;
  end;

  if hit then
    if lin[0].kind = SNOOP_NODATA then
      entry[e].state := RETURNING;
    else
      found := false;
      for i: slot_t do
        if !found & !slot[i].busy then
          found := true;
          s := i;
        end;
      end;
      if found then
        slot[s].busy := true;
        slot[s].line := l;
        slot[s].value := lin[0].value;
        slot[s].list := entry[e].list;
        undefine entry[e].line;
        undefine entry[e].list;
        entry[e].state := FREE;
      else
        entry[e].state := RETURNING;
      end;
    end;
  end;

  for i: 0..LIN_DEPTH-1 do
    if i < lin_count - 1 then
      lin[i] := lin[i + 1];
    end;
  end;
  lin_count := lin_count - 1;
  undefine lin[lin_count];
  for i: 0..REQ_DEPTH-1 do
    if i < req_count & req[i].lines_ahead > 0 then
      req[i].lines_ahead := req[i].lines_ahead - 1;
    end;
  end;
end;
end;

-- bank: RETURN verdicts of a returning entry, in list order
ruleset e: entry_t do
  rule "bank return"
    entry[e].state = RETURNING & vrd_count < VRD_DEPTH
  ==>
  var w: waiter_t;
  begin
    w := entry[e].list.item[0];
    leave(w);
    send_verdict(V_RETURN, w, entry[e].line);
    list_pop(entry[e].list);
    if entry[e].list.count = 0 then
      undefine entry[e].line;
      undefine entry[e].list;
      entry[e].state := FREE;
    end;
  end;

  rule "bank timeout"
    TIMEOUT_ON & entry[e].state = PARKED
  ==>
  begin
    entry[e].state := RETURNING;
  end;
end;

-- bank release: one copy from a slot
ruleset s: slot_t do
  rule "bank copy"
    slot[s].busy & !waiter[slot[s].list.item[0]].inbox
  ==>
  var w: waiter_t;
  begin
    w := slot[s].list.item[0];
    leave(w);
    waiter[w].inbox := true;
    waiter[w].inbox_value := slot[s].value;
    list_pop(slot[s].list);
    if slot[s].list.count = 0 then
      undefine slot[s];
      slot[s].busy := false;
    end;
  end;
end;

-- waiter: a copy arrives
ruleset w: waiter_t do
  rule "waiter copy"
    waiter[w].inbox
  ==>
  var l: line_t;
  begin
    assert waiting(w) & !waiter[w].served "copy for a waiter that is not waiting";
    l := waiter[w].line;
    if !waiter[w].stale then
      assert !owned[l] "shared copy while the owner holds the line";
      assert waiter[w].inbox_value = value[l] "copy is not the latest data";
    end;
    waiter[w].inbox := false;
    undefine waiter[w].inbox_value;
    waiter[w].served := true;
    if waiter[w].stage = WAITING then
      undefine waiter[w];
      waiter[w].stage := DONE;
      waiter[w].inbox := false;
    end;
  end;
end;

-- structure
invariant "one entry per line"
  forall i: entry_t do forall j: entry_t do
    i != j & entry[i].state != FREE & entry[j].state != FREE -> entry[i].line != entry[j].line
  end end;

invariant "parked waiters are waiting"
  (forall e: entry_t do entry[e].state != FREE ->
     forall i: position_t do i < entry[e].list.count -> waiting(entry[e].list.item[i]) end end)
  & (forall s: slot_t do slot[s].busy ->
     forall i: position_t do i < slot[s].list.count -> waiting(slot[s].list.item[i]) end end);

-- every run ends here; the checker reports any other state without a successor as a deadlock
rule "drained"
  (forall w: waiter_t do waiter[w].stage = IDLE | waiter[w].stage = DONE end)
  & (forall e: entry_t do entry[e].state = FREE end)
  & (forall s: slot_t do !slot[s].busy end)
  & req_count = 0 & vrd_count = 0 & lin_count = 0 & snp_count = 0 & !cancel_open
==>
begin
end;
