-- One bank's DEC stage, line port and release path, one rule firing per core clock edge
-- Leaves out the predictor, the verdict FIFO, other banks and credits; one miss per waiter and one CANCEL

const
  LINES: 2;
  ENTRIES: 2;
  WAITERS: 3;
  SLOTS: 2;
  ROWS: 3;
  SNOOPS: 3;
  HISTORY: 7;  -- LX edges remembered, writebacks taken k-4 to k+2
  WINDOW: 5;   -- a miss may enter CMP up to this age of a returned line (taken at most 4 edges after it)
  OLD: 7;

  -- design rules, switched off one at a time to see what they protect
  TIMEOUT_ON: true;
  SAME_EDGE_RULE: true;
  FIRST_COPY_WAIT: true;
  BOTH_BEATS: true;
  HISTORY_ON: true;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  waiter_t: 0..WAITERS-1;
  slot_t: 0..SLOTS-1;
  position_t: 0..WAITERS-1;
  count_t: 0..WAITERS;
  snoop_index_t: 0..SNOOPS-1;
  age_t: 0..OLD;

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
    written: 0..2;
    list: list_t;
  end;

  op_t: enum { MISS, CANCEL };
  request_r: record
    valid: boolean;
    op: op_t;
    waiter: waiter_t;
    line: line_t;
  end;

  code_t: enum { V_FORWARD, V_PARK_SNOOP, V_PARK, V_CANCEL_DONE };
  verdict_r: record
    valid: boolean;
    code: code_t;
    waiter: waiter_t;
    line: line_t;
    entry: entry_t;
    gen: boolean;
  end;

  kind_t: enum { WRITEBACK, SNOOP_DATA, SNOOP_NODATA };
  beat_r: record
    valid: boolean;
    beat: 0..1;
    kind: kind_t;
    line: line_t;
    entry: entry_t;
    gen: boolean;
    release: boolean;
    slot: slot_t;
  end;

  -- copy registers: first copy from the line path, buffered copy from the line buffer
  copy_state_t: enum { EMPTY, HALF, FULL };
  copy_r: record
    state: copy_state_t;
    waiter: waiter_t;
    line: line_t;
    slot: slot_t;
  end;

  source_t: enum { NONE, FIRST, BUFFERED };

  snoop_r: record
    line: line_t;
    entry: entry_t;
    gen: boolean;
  end;

  stage_t: enum { IDLE, IN_PIPE, PARKED_WAITER, DONE };
  waiter_r: record
    stage: stage_t;
    line: line_t;
    verdict_out: boolean;
    ahead: array [waiter_t] of boolean;
  end;

var
  entry: array [entry_t] of entry_r;
  slot: array [slot_t] of slot_r;
  cmp: request_r;
  dec: verdict_r;
  ret_valid: boolean;
  ret_waiter: waiter_t;
  lx: beat_r;
  lm: beat_r;
  first: copy_r;
  buffered: copy_r;
  sending: source_t;
  round_robin: slot_t;

  -- environment: owner, snoops owed, budgets
  owned: array [line_t] of boolean;
  home_age: array [line_t] of age_t;
  home_kind: array [line_t] of kind_t;
  snoop_count: 0..SNOOPS;
  snoop: array [snoop_index_t] of snoop_r;
  cancel_used: boolean;
  finished: boolean;
  waiter: array [waiter_t] of waiter_r;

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

-- first beat of a waiter's outcome leaves the bank
procedure leave(w: waiter_t);
begin
  assert waiter[w].stage = PARKED_WAITER "outcome for a waiter that is not parked";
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

procedure finish(w: waiter_t);
begin
  undefine waiter[w];
  waiter[w].stage := DONE;
end;

procedure clear_copy(var copy: copy_r);
begin
  undefine copy;
  copy.state := EMPTY;
end;

function drained(): boolean;
begin
  return (forall w: waiter_t do waiter[w].stage = IDLE | waiter[w].stage = DONE end)
    & (forall e: entry_t do entry[e].state = FREE end)
    & (forall s: slot_t do !slot[s].busy end)
    & !cmp.valid & !dec.valid & !ret_valid & !lx.valid & !lm.valid
    & first.state = EMPTY & buffered.state = EMPTY & sending = NONE & snoop_count = 0;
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
  undefine cmp;
  cmp.valid := false;
  undefine dec;
  dec.valid := false;
  ret_valid := false;
  undefine ret_waiter;
  undefine lx;
  lx.valid := false;
  undefine lm;
  lm.valid := false;
  clear_copy(first);
  clear_copy(buffered);
  sending := NONE;
  round_robin := 0;
  for l: line_t do
    owned[l] := true;
    home_age[l] := OLD;
    undefine home_kind[l];
  end;
  snoop_count := 0;
  undefine snoop;
  cancel_used := false;
  finished := false;
  for w: waiter_t do
    undefine waiter[w];
    waiter[w].stage := IDLE;
  end;
end;

-- one core clock edge; request 0 none, then MISS per waiter and line, then CANCEL per line;
-- line 0 none, then WRITEBACK per line, then the answer to an owed snoop
ruleset request: 0..WAITERS*LINES+LINES; line_in: 0..LINES+SNOOPS;
        take: boolean; ret_ready: boolean; tick: boolean do
rule "edge"
  (request >= 1 & request <= WAITERS*LINES ->
     waiter[(request-1)/LINES].stage = IDLE
     & (owned[(request-1)%LINES] | home_age[(request-1)%LINES] <= WINDOW))
  & (request > WAITERS*LINES -> !cancel_used)
  & (line_in != 0 -> !(lx.valid & lx.beat = 0))
  & (line_in >= 1 & line_in <= LINES -> owned[line_in-1])
  & (line_in > LINES -> line_in = LINES+1 & snoop_count > 0)  -- one owner answers in order
  & (take -> sending = NONE & (first.state != EMPTY | buffered.state = FULL | (!BOTH_BEATS & buffered.state = HALF)))
  & (ret_ready -> ret_valid & !dec.valid)
  & (tick -> TIMEOUT_ON & exists i: entry_t do entry[i].state = PARKED end)
==>
var
  old_entry: array [entry_t] of entry_r;
  leaving: array [entry_t] of boolean;
  old_slot_busy: array [slot_t] of boolean;
  port_busy: boolean;
  hit: boolean; e: entry_t; found: boolean; f: entry_t; s: slot_t;
  next_lm: beat_r;
  next_dec: verdict_r;
  w: waiter_t; l: line_t;
  first_frees: boolean;
  offer: source_t;
  rows: 0..ROWS;
  request_op: 0..2; rw: waiter_t; rl: line_t;
  line_op: 0..2; ll: line_t; answer: snoop_index_t;
begin
  request_op := 0;
  if request >= 1 & request <= WAITERS*LINES then
    request_op := 1;
    rw := (request-1)/LINES;
    rl := (request-1)%LINES;
  elsif request > WAITERS*LINES then
    request_op := 2;
    rl := request-WAITERS*LINES-1;
  end;
  line_op := 0;
  if line_in >= 1 & line_in <= LINES then
    line_op := 1;
    ll := line_in-1;
  elsif line_in > LINES then
    line_op := 2;
    answer := line_in-LINES-1;
  end;

  old_entry := entry;
  for i: slot_t do
    old_slot_busy[i] := slot[i].busy;
  end;
  rows := rows_used();
  for i: entry_t do
    leaving[i] := false;
  end;

  -- collector and verdict merge
  first_frees := false;
  if sending = FIRST then
    assert first.state = FULL "first copy lost its second beat";
    assert first.line = waiter[first.waiter].line "first copy carries another line";
    finish(first.waiter);
    clear_copy(first);
    first_frees := true;
    sending := NONE;
  elsif sending = BUFFERED then
    assert buffered.state = FULL "buffered copy lost its second beat";
    assert buffered.line = waiter[buffered.waiter].line "buffered copy carries another line";
    finish(buffered.waiter);
    clear_copy(buffered);
    sending := NONE;
  else
    offer := NONE;
    if first.state != EMPTY then
      offer := FIRST;
    elsif buffered.state = FULL | (!BOTH_BEATS & buffered.state = HALF) then
      offer := BUFFERED;
    end;
    if take & offer = FIRST then
      assert first.line = waiter[first.waiter].line "first copy carries another line";
      leave(first.waiter);
      sending := FIRST;
    elsif take & offer = BUFFERED then
      assert buffered.line = waiter[buffered.waiter].line "buffered copy carries another line";
      leave(buffered.waiter);
      sending := BUFFERED;
    end;
  end;

  if dec.valid then
    if dec.code != V_CANCEL_DONE then
      w := dec.waiter;
      if dec.code = V_FORWARD then
        finish(w);
      else
        waiter[w].verdict_out := true;
      end;
      if dec.code = V_PARK_SNOOP then
        snoop[snoop_count].line := dec.line;
        snoop[snoop_count].entry := dec.entry;
        snoop[snoop_count].gen := dec.gen;
        snoop_count := snoop_count + 1;
      end;
    end;
  elsif ret_valid & ret_ready then
    assert waiter[ret_waiter].verdict_out "RETURN ahead of its PARK verdict";
    leave(ret_waiter);
    finish(ret_waiter);
    ret_valid := false;
    undefine ret_waiter;
  end;

  -- LM: the line port's compare result lands
  undefine next_lm;
  next_lm.valid := false;
  port_busy := false;
  if lx.valid then
    next_lm := lx;
    next_lm.release := false;
    if lx.beat = 0 then
      hit := false;
      if lx.kind = WRITEBACK then
        for i: entry_t do
          if old_entry[i].state = PARKED & old_entry[i].line = lx.line then
            hit := true;
            e := i;
          end;
        end;
      else
        e := lx.entry;
        hit := old_entry[e].state = PARKED & old_entry[e].gen = lx.gen & old_entry[e].line = lx.line;
      end;
      if hit then
        leaving[e] := true;
        if lx.kind = SNOOP_NODATA then
          entry[e].state := RETURNING;
        else
          found := false;
          for i: slot_t do
            if !found & !old_slot_busy[i] then
              found := true;
              s := i;
            end;
          end;
          if found then
            slot[s].busy := true;
            slot[s].line := lx.line;
            slot[s].written := 1;
            slot[s].list := entry[e].list;
            undefine entry[e].line;
            undefine entry[e].list;
            entry[e].state := FREE;
            next_lm.release := true;
            next_lm.slot := s;
            port_busy := true;
          else
            entry[e].state := RETURNING;
          end;
        end;
      end;
    elsif lm.valid & lm.release then
      s := lm.slot;
      assert slot[s].busy & slot[s].line = lx.line "second beat written to a slot of another line";
      slot[s].written := 2;
      next_lm.release := true;
      next_lm.slot := s;
      port_busy := true;
    end;
    if !next_lm.release then
      undefine next_lm.slot;
    end;
  end;

  -- timeout tick
  if tick then
    for i: entry_t do
      if old_entry[i].state = PARKED & !leaving[i] then
        leaving[i] := true;
        entry[i].state := RETURNING;
      end;
    end;
  end;

  -- DEC: match and allocate against the table as it stood before this edge
  undefine next_dec;
  next_dec.valid := false;
  if cmp.valid then
    next_dec.valid := true;
    l := cmp.line;
    next_dec.line := l;
    hit := false;
    for i: entry_t do
      if old_entry[i].state != FREE & old_entry[i].line = l then
        hit := true;
        e := i;
      end;
    end;
    if cmp.op = CANCEL then
      next_dec.code := V_CANCEL_DONE;
      if hit & old_entry[e].state = PARKED & !leaving[e] then
        leaving[e] := true;
        entry[e].state := RETURNING;
      end;
    else
      w := cmp.waiter;
      next_dec.waiter := w;
      if HISTORY_ON & home_age[l] < HISTORY & home_kind[l] = WRITEBACK then
        next_dec.code := V_FORWARD;
      elsif hit then
        if old_entry[e].state = PARKED & (!leaving[e] | !SAME_EDGE_RULE) & rows < ROWS then
          next_dec.code := V_PARK;
          if entry[e].state = FREE then
            -- the list has already moved to a slot: the append lands in a list nobody reads
            waiter[w].stage := PARKED_WAITER;
            undefine waiter[w].ahead;
          else
            park(entry[e].list, w);
            waiter[w].stage := PARKED_WAITER;
          end;
        else
          next_dec.code := V_FORWARD;
        end;
      else
        found := false;
        for i: entry_t do
          if !found & old_entry[i].state = FREE then
            found := true;
            f := i;
          end;
        end;
        if found & rows + 2 <= ROWS then
          next_dec.code := V_PARK_SNOOP;
          entry[f].state := PARKED;
          entry[f].line := l;
          entry[f].gen := !old_entry[f].gen;
          entry[f].list.count := 0;
          park(entry[f].list, w);
          waiter[w].stage := PARKED_WAITER;
          next_dec.entry := f;
          next_dec.gen := entry[f].gen;
        else
          next_dec.code := V_FORWARD;
        end;
      end;
    end;
  end;

  -- RETURN register, one waiter at a time from a returning entry
  if !ret_valid then
    found := false;
    for i: entry_t do
      if !found & old_entry[i].state = RETURNING then
        found := true;
        e := i;
      end;
    end;
    if found then
      ret_valid := true;
      ret_waiter := entry[e].list.item[0];
      list_pop(entry[e].list);
      if entry[e].list.count = 0 then
        undefine entry[e].line;
        undefine entry[e].list;
        entry[e].state := FREE;
      end;
    end;
  end;

  -- first-copy register takes the first waiter and beat 0 from the line path
  if lm.valid & lm.release & lm.beat = 0 then
    s := lm.slot;
    if first.state = EMPTY | first_frees | !FIRST_COPY_WAIT then
      if first.state != EMPTY & !first_frees then
        -- overwritten while still offered
        undefine waiter[first.waiter];
        waiter[first.waiter].stage := PARKED_WAITER;
      end;
      first.state := HALF;
      first.waiter := slot[s].list.item[0];
      first.line := lm.line;
      undefine first.slot;
      list_pop(slot[s].list);
    end;
  elsif lm.valid & lm.release & lm.beat = 1 & first.state = HALF & first.line = lm.line then
    first.state := FULL;
  end;

  -- buffered copy: reads wait while a line writes the buffer
  if !port_busy then
    if buffered.state = EMPTY then
      found := false;
      for i: slot_t do
        if !found & slot[(round_robin + i) % SLOTS].busy & slot[(round_robin + i) % SLOTS].list.count > 0 then
          found := true;
          s := (round_robin + i) % SLOTS;
        end;
      end;
      if found then
        assert slot[s].written >= 1 "buffered copy reads a beat not yet written";
        buffered.state := HALF;
        buffered.waiter := slot[s].list.item[0];
        buffered.line := slot[s].line;
        buffered.slot := s;
        list_pop(slot[s].list);
        round_robin := (s + 1) % SLOTS;
      end;
    elsif buffered.state = HALF then
      s := buffered.slot;
      assert slot[s].busy & slot[s].line = buffered.line "buffered copy reads a slot of another line";
      if slot[s].written = 2 then
        buffered.state := FULL;
      end;
    end;
  end;

  -- a slot frees once its last waiter has left and its beats are no longer needed
  for i: slot_t do
    if slot[i].busy & slot[i].list.count = 0 & slot[i].written = 2
       & !(buffered.state = HALF & buffered.slot = i) then
      undefine slot[i];
      slot[i].busy := false;
    end;
  end;
  if buffered.state = FULL then
    undefine buffered.slot;
  end;

  -- writeback history, which is also the owner's view of returned lines
  for i: line_t do
    if home_age[i] < OLD then
      home_age[i] := home_age[i] + 1;
    end;
  end;

  -- LX: next beat from the line pins
  lm := next_lm;
  if lx.valid & lx.beat = 0 then
    lx.beat := 1;
    undefine lx.release;
    undefine lx.slot;
  elsif line_op = 1 then
    undefine lx;
    lx.valid := true;
    lx.beat := 0;
    lx.kind := WRITEBACK;
    lx.line := ll;
    owned[ll] := false;
    home_age[ll] := 0;
    home_kind[ll] := WRITEBACK;
  elsif line_op = 2 then
    undefine lx;
    lx.valid := true;
    lx.beat := 0;
    lx.line := snoop[answer].line;
    lx.entry := snoop[answer].entry;
    lx.gen := snoop[answer].gen;
    if owned[lx.line] then
      lx.kind := SNOOP_DATA;
      owned[lx.line] := false;
      home_age[lx.line] := 0;
      home_kind[lx.line] := SNOOP_DATA;
    else
      lx.kind := SNOOP_NODATA;
    end;
    for i: snoop_index_t do
      if i >= answer & i < snoop_count - 1 then
        snoop[i] := snoop[i + 1];
      end;
    end;
    snoop_count := snoop_count - 1;
    undefine snoop[snoop_count];
  else
    undefine lx;
    lx.valid := false;
  end;

  -- CMP: next request
  dec := next_dec;
  if request_op = 1 then
    cmp.valid := true;
    cmp.op := MISS;
    cmp.waiter := rw;
    cmp.line := rl;
    waiter[rw].stage := IN_PIPE;
    waiter[rw].line := rl;
    waiter[rw].verdict_out := false;
  elsif request_op = 2 then
    cmp.valid := true;
    cmp.op := CANCEL;
    undefine cmp.waiter;
    cmp.line := rl;
    cancel_used := true;
  else
    undefine cmp;
    cmp.valid := false;
  end;
end;
end;

-- idle end of every run; any other state whose edges all leave it unchanged is a deadlock
rule "drained"
  drained()
==>
begin
  finished := !finished;
end;

invariant "one entry per line"
  forall i: entry_t do forall j: entry_t do
    i != j & entry[i].state != FREE & entry[j].state != FREE -> entry[i].line != entry[j].line
  end end;

-- DR3: a writeback that has passed the line port leaves no parked entry of its line behind
invariant "no parking after writeback"
  forall l: line_t do
    !isundefined(home_kind[l]) & home_kind[l] = WRITEBACK & home_age[l] >= 1 ->
      forall e: entry_t do !(entry[e].state = PARKED & entry[e].line = l) end
  end;

invariant "parked waiters are held"
  forall w: waiter_t do
    waiter[w].stage = PARKED_WAITER ->
      (exists e: entry_t do entry[e].state != FREE &
         exists i: position_t do i < entry[e].list.count & entry[e].list.item[i] = w end end)
      | (exists s: slot_t do slot[s].busy &
         exists i: position_t do i < slot[s].list.count & slot[s].list.item[i] = w end end)
      | (first.state != EMPTY & first.waiter = w)
      | (buffered.state != EMPTY & buffered.waiter = w)
      | (ret_valid & ret_waiter = w)
  end;
