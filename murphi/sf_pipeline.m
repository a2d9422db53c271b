-- lookup pipeline, victim buffer and drain engine, one rule per clock cycle

const
  -- both sets are rows of one bank
  SET_COUNT : 2;
  WAY_COUNT : 1;
  FIRST_TAGS : 3;
  SECOND_TAGS : 2;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 2;
  RESULT_DEPTH : 2;
  SNOOP_CREDITS : 1;
  ACK_DEPTH : 1;
  STEPPING_B : true;

  -- QUERY lookups triple the states
  QUERIES : false;

  -- WATERMARK.level from a full buffer to one above the depth
  LOWEST_WATERMARK : ENTRY_COUNT;

type
  SetIndex : 0..SET_COUNT-1;

  -- each set has its own tags, so the checker can permute each set alone
  FirstTag : scalarset(FIRST_TAGS);
  SecondTag : scalarset(SECOND_TAGS);
  Line : record
    set : SetIndex;
    first : FirstTag;
    second : SecondTag;
  end;

  Way : 0..WAY_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  EntryCount : 0..ENTRY_COUNT;
  Slot : 0..QUEUE_DEPTH-1;
  SlotCount : 0..QUEUE_DEPTH;
  ResultIndex : 0..RESULT_DEPTH-1;
  ResultCount : 0..RESULT_DEPTH;
  SnoopCount : 0..SNOOP_CREDITS;
  AckIndex : 0..ACK_DEPTH-1;
  AckCount : 0..ACK_DEPTH;
  Watermark : 1..ENTRY_COUNT+1;

  -- stage 1 is a lookup in the intake that waits for its grant
  Stage : 1..6;
  LateStage : 7..9;

  Opcode : enum { READ, EVICT, QUERY };
  WaitState : enum { Ready, WaitDrain, WaitSpace };
  EntryStatus : enum { Free, Victim, Draining };
  SnoopState : enum { Unsent, Sent, Delivered, Acknowledged };

  WayRecord : record
    valid : boolean;
    line : Line;
    nru : boolean;
  end;
  Row : array [Way] of WayRecord;

  Lookup : record
    line : Line;
    opcode : Opcode;
    stage : Stage;
    wait : WaitState;
    wait_entry : Entry;
    reserved : boolean;
  end;

  -- cycles 7 to 9 of a lookup that writes its row or still holds its set
  LateRecord : record
    valid : boolean;
    set : SetIndex;
    holds_set : boolean;
    writes : boolean;
  end;

  Result : record
    line : Line;
    read : boolean;
  end;

  EntryRecord : record
    status : EntryStatus;
    line : Line;
    age : Entry;
    results_ahead : ResultCount;
    snoop : SnoopState;
  end;

var
  watermark : Watermark;

  -- macro contents, and the state that the resolution has committed
  bank_rows : array [SetIndex] of Row;
  committed : array [SetIndex] of Row;

  -- intake in age order
  queue : array [Slot] of Lookup;
  queue_count : SlotCount;
  late : array [LateStage] of LateRecord;

  results : array [ResultIndex] of Result;
  result_count : ResultCount;

  entries : array [Entry] of EntryRecord;
  snoop_credits : SnoopCount;
  ack_buffer : array [AckIndex] of Entry;
  ack_count : AckCount;

  -- the one cluster
  holds_first : array [FirstTag] of boolean;
  holds_second : array [SecondTag] of boolean;

-- lines

function same_line(a : Line; b : Line) : boolean;
begin
  if a.set != b.set then
    return false;
  endif;
  if a.set = 0 then
    return a.first = b.first;
  endif;
  return a.second = b.second;
end;

function holds(l : Line) : boolean;
begin
  if l.set = 0 then
    return holds_first[l.first];
  endif;
  return holds_second[l.second];
end;

procedure set_holds(l : Line; value : boolean);
begin
  if l.set = 0 then
    holds_first[l.first] := value;
  else
    holds_second[l.second] := value;
  endif;
end;

function in_set(l : Line) : boolean;
begin
  return exists w : Way do committed[l.set][w].valid & same_line(committed[l.set][w].line, l) end;
end;

function in_buffer(l : Line) : boolean;
begin
  return exists e : Entry do entries[e].status != Free & same_line(entries[e].line, l) end;
end;

-- rows

procedure clear_way(var row : Row; w : Way);
begin
  row[w].valid := false;
  undefine row[w].line;
  undefine row[w].nru;
end;

-- set the way's nru bit, clearing the others when all would be set
procedure touch(var row : Row; w : Way);
begin
  row[w].nru := true;
  if forall v : Way do !row[v].valid | row[v].nru end then
    for v : Way do
      if v != w & row[v].valid then row[v].nru := false; endif;
    endfor;
  endif;
end;

procedure place(var row : Row; w : Way; l : Line);
begin
  row[w].valid := true;
  row[w].line := l;
  row[w].nru := false;
  touch(row, w);
end;

function victim_way(row : Row) : Way;
begin
  for w : Way do
    if row[w].valid & !row[w].nru then return w; endif;
  endfor;
  return 0;
end;

-- victim buffer

function count_status(s : EntryStatus) : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for e : Entry do
    if entries[e].status = s then count := count + 1; endif;
  endfor;
  return count;
end;

function others_in_use(e : Entry) : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for f : Entry do
    if f != e & entries[f].status != Free then count := count + 1; endif;
  endfor;
  return count;
end;

procedure free_entry(e : Entry);
begin
  for f : Entry do
    if f != e & entries[f].status != Free & entries[f].age > entries[e].age then
      entries[f].age := entries[f].age - 1;
    endif;
  endfor;
  entries[e].status := Free;
  undefine entries[e].line;
  undefine entries[e].age;
  undefine entries[e].results_ahead;
  undefine entries[e].snoop;
end;

procedure make_youngest(e : Entry);
begin
  if entries[e].status != Free then
    for f : Entry do
      if f != e & entries[f].status != Free & entries[f].age > entries[e].age then
        entries[f].age := entries[f].age - 1;
      endif;
    endfor;
  endif;
  entries[e].age := others_in_use(e);
end;

-- queues

procedure remove_slot(i : Slot);
begin
  for j : Slot do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_late(s : LateStage);
begin
  late[s].valid := false;
  undefine late[s].set;
  undefine late[s].holds_set;
  undefine late[s].writes;
end;

function slots_held() : SlotCount;
var count : SlotCount;
begin
  count := queue_count;
  for s : LateStage do
    if s < 9 & late[s].valid & late[s].holds_set then count := count + 1; endif;
  endfor;
  return count;
end;

function outstanding_read(l : Line) : boolean;
begin
  return (exists i : Slot do i < queue_count & queue[i].opcode = READ & same_line(queue[i].line, l) end) |
         (exists i : ResultIndex do i < result_count & results[i].read & same_line(results[i].line, l) end);
end;

ruleset level : LOWEST_WATERMARK..ENTRY_COUNT+1 do
startstate "reset"
begin
  watermark := level;
  for s : SetIndex do
    for w : Way do
      clear_way(bank_rows[s], w);
      clear_way(committed[s], w);
    endfor;
  endfor;
  undefine queue;
  queue_count := 0;
  for s : LateStage do clear_late(s); endfor;
  undefine results;
  result_count := 0;
  for e : Entry do
    entries[e].status := Free;
    undefine entries[e].line;
    undefine entries[e].age;
    undefine entries[e].results_ahead;
    undefine entries[e].snoop;
  endfor;
  snoop_credits := SNOOP_CREDITS;
  undefine ack_buffer;
  ack_count := 0;
  for t : FirstTag do holds_first[t] := false; endfor;
  for t : SecondTag do holds_second[t] := false; endfor;
end;
end;

-- one clock cycle

procedure cycle(response_ready : boolean; corrected : boolean);
var
  status : array [Entry] of EntryStatus;
  victims : EntryCount;
  draining : EntryCount;
  free : EntryCount;
  reserved : SlotCount;
  parked : SlotCount;
  queued_results : ResultCount;
  in_flight : SlotCount;
  write_next : boolean;

  eligible : boolean;
  grant : boolean;
  grant_slot : Slot;
  reserve : boolean;
  reserve_slot : Slot;
  wake : array [Slot] of boolean;
  start : boolean;
  start_entry : Entry;
  send : boolean;
  send_entry : Entry;

  acked : boolean;
  acked_entry : Entry;
  departed : boolean;
  departing : Result;

  resolving : boolean;
  slot : Slot;
  lookup : Lookup;
  completes : boolean;
  parks : boolean;
  writes : boolean;
  row : Row;
  hit_way : boolean;
  w : Way;
  hit_entry : boolean;
  e : Entry;
  invalid_found : boolean;
  invalid : Way;
  victim : Way;
  fill : boolean;
  fill_entry : Entry;
  fill_line : Line;
  vacate : boolean;
  written : boolean;
  written_entry : Entry;
begin
  -- registered state
  for x : Entry do status[x] := entries[x].status; endfor;
  victims := count_status(Victim);
  draining := count_status(Draining);
  free := count_status(Free);
  reserved := 0;
  parked := 0;
  in_flight := 0;
  for i : Slot do
    if i < queue_count then
      if queue[i].reserved then reserved := reserved + 1; endif;
      if queue[i].wait = WaitSpace then parked := parked + 1; endif;
      if queue[i].stage > 1 then in_flight := in_flight + 1; endif;
    endif;
  endfor;
  queued_results := result_count;
  write_next := late[8].valid & late[8].writes;

  -- grant of the oldest eligible lookup
  grant := false;
  if !write_next & queued_results + in_flight < RESULT_DEPTH then
    for i : Slot do
      if !grant & i < queue_count then
        eligible := queue[i].stage = 1 & queue[i].wait = Ready;
        for j : Slot do
          if j < i & queue[j].line.set = queue[i].line.set then eligible := false; endif;
        endfor;
        for s : LateStage do
          if s < 9 & late[s].valid & late[s].holds_set & late[s].set = queue[i].line.set then
            eligible := false;
          endif;
        endfor;
        if eligible then
          grant := true;
          grant_slot := i;
        endif;
      endif;
    endfor;
  endif;

  -- space reservation for the oldest lookup parked for space
  reserve := false;
  if free > reserved then
    for i : Slot do
      if !reserve & i < queue_count & queue[i].wait = WaitSpace then
        reserve := true;
        reserve_slot := i;
      endif;
    endfor;
  endif;

  -- drain waits are tested every cycle
  for i : Slot do
    wake[i] := i < queue_count & queue[i].wait = WaitDrain & status[queue[i].wait_entry] != Draining;
  endfor;

  -- drain start on the oldest eligible victim, counting a free entry not yet reserved as space
  start := false;
  if victims >= watermark | draining + free - reserved < parked then
    for x : Entry do
      if status[x] = Victim & entries[x].results_ahead = 0 then
        if !start then
          start := true;
          start_entry := x;
        elsif entries[x].age < entries[start_entry].age then
          start_entry := x;
        endif;
      endif;
    endfor;
  endif;

  -- back-invalidation of the oldest unsent drain
  send := false;
  if snoop_credits > 0 then
    for x : Entry do
      if status[x] = Draining & entries[x].snoop = Unsent then
        if !send then
          send := true;
          send_entry := x;
        elsif entries[x].age < entries[send_entry].age then
          send_entry := x;
        endif;
      endif;
    endfor;
  endif;

  -- macro write at the end of cycle 9
  if late[9].valid then
    assert late[9].writes "cycle 9 without a write";
    for i : Slot do
      if i < queue_count & queue[i].stage = 2 then
        error "read and write meet in the bank";
      endif;
      if i < queue_count & queue[i].stage > 2 & queue[i].line.set = late[9].set then
        error "row written after a lookup of the set read it";
      endif;
    endfor;
    bank_rows[late[9].set] := committed[late[9].set];
  endif;

  -- acknowledgment, applied ahead of the match
  acked := ack_count > 0;
  if acked then
    acked_entry := ack_buffer[0];
    if ack_count > 1 then
      for i : AckIndex do
        if i + 1 < ack_count then ack_buffer[i] := ack_buffer[i + 1]; endif;
      endfor;
    endif;
    ack_count := ack_count - 1;
    undefine ack_buffer[ack_count];
    if status[acked_entry] != Draining | entries[acked_entry].snoop != Acknowledged then
      error "acknowledgment not pending";
    endif;
  endif;

  departed := response_ready & result_count > 0;
  if departed then
    departing := results[0];
  endif;

  -- resolution in cycle 6
  resolving := false;
  for i : Slot do
    if i < queue_count & queue[i].stage = 6 then
      resolving := true;
      slot := i;
    endif;
  endfor;
  completes := false;
  parks := false;
  writes := false;
  fill := false;
  vacate := false;
  written := false;
  if resolving then
    lookup := queue[slot];
    for i : Slot do
      if i < slot & queue[i].line.set = lookup.line.set then
        error "lookup resolved ahead of an older lookup to its set";
      endif;
    endfor;
    if bank_rows[lookup.line.set] != committed[lookup.line.set] then
      error "lookup read a row with an update still to be written";
    endif;

    row := committed[lookup.line.set];
    hit_way := false;
    for x : Way do
      if row[x].valid & same_line(row[x].line, lookup.line) then
        hit_way := true;
        w := x;
      endif;
    endfor;
    hit_entry := false;
    for x : Entry do
      if status[x] != Free & !(acked & acked_entry = x) & same_line(entries[x].line, lookup.line) then
        hit_entry := true;
        e := x;
      endif;
    endfor;
    invalid_found := false;
    for x : Way do
      if !invalid_found & !row[x].valid then
        invalid_found := true;
        invalid := x;
      endif;
    endfor;
    victim := victim_way(row);

    if hit_entry & status[e] = Draining then
      assert !lookup.reserved "lookup with a reservation found its line draining";
      parks := true;
      queue[slot].wait := WaitDrain;
      queue[slot].wait_entry := e;
    else
      switch lookup.opcode
      case READ:
        if hit_way then
          if !row[w].nru then
            touch(row, w);
            writes := true;
          endif;
        elsif hit_entry then
          -- swap back, the set's victim way takes the entry unless a way is invalid
          written := true;
          written_entry := e;
          if invalid_found then
            vacate := true;
            place(row, invalid, lookup.line);
          else
            fill := true;
            fill_entry := e;
            fill_line := row[victim].line;
            place(row, victim, lookup.line);
          endif;
          writes := true;
        elsif invalid_found then
          place(row, invalid, lookup.line);
          writes := true;
        elsif lookup.reserved | free > reserved + parked then
          fill := true;
          fill_entry := ENTRY_COUNT - 1;
          for x : Entry do
            if status[x] = Free & x < fill_entry then fill_entry := x; endif;
          endfor;
          assert status[fill_entry] = Free "allocation without a free entry";
          written := true;
          written_entry := fill_entry;
          fill_line := row[victim].line;
          place(row, victim, lookup.line);
          writes := true;
        else
          parks := true;
          queue[slot].wait := WaitSpace;
        endif;
      case EVICT:
        if hit_way then
          clear_way(row, w);
          writes := true;
        elsif hit_entry then
          written := true;
          written_entry := e;
          vacate := true;
        endif;
      case QUERY:
      endswitch;
      completes := !parks;
    endif;

    if completes then
      committed[lookup.line.set] := row;
    endif;
  endif;

  -- result port, with the fill at the cluster
  if departed then
    for i : ResultIndex do
      if i + 1 < result_count then results[i] := results[i + 1]; endif;
    endfor;
    result_count := result_count - 1;
    undefine results[result_count];
    if departing.read then
      set_holds(departing.line, true);
    endif;
    for x : Entry do
      if status[x] = Victim & entries[x].results_ahead > 0 then
        entries[x].results_ahead := entries[x].results_ahead - 1;
      endif;
    endfor;
  endif;
  if completes then
    assert result_count < RESULT_DEPTH "result queue overflow";
    results[result_count].read := lookup.opcode = READ;
    if lookup.opcode = READ then
      results[result_count].line := lookup.line;
    endif;
    result_count := result_count + 1;
  endif;

  -- victim-buffer writes: acknowledgment, drain start, resolution
  if acked then
    free_entry(acked_entry);
  endif;
  if start & written & written_entry = start_entry then
    start := false;
  endif;
  if start then
    make_youngest(start_entry);
    entries[start_entry].status := Draining;
    entries[start_entry].snoop := Unsent;
    undefine entries[start_entry].results_ahead;
  endif;
  if vacate then
    free_entry(written_entry);
  endif;
  if fill then
    make_youngest(fill_entry);
    entries[fill_entry].status := Victim;
    entries[fill_entry].line := fill_line;
    entries[fill_entry].results_ahead := queued_results;
    if departed then
      entries[fill_entry].results_ahead := queued_results - 1;
    endif;
  endif;

  -- back-invalidation against a snoop credit
  if send then
    for i : ResultIndex do
      if i < result_count & results[i].read & same_line(results[i].line, entries[send_entry].line) then
        error "back-invalidation ahead of a read result of its line";
      endif;
    endfor;
    entries[send_entry].snoop := Sent;
    snoop_credits := snoop_credits - 1;
  endif;

  -- intake: waits, reservation, grant, stages
  for i : Slot do
    if wake[i] then
      queue[i].wait := Ready;
      undefine queue[i].wait_entry;
    endif;
  endfor;
  if reserve then
    queue[reserve_slot].wait := Ready;
    queue[reserve_slot].reserved := true;
  endif;
  for i : Slot do
    if i < queue_count & queue[i].stage > 1 & queue[i].stage < 6 then
      queue[i].stage := queue[i].stage + 1;
    endif;
  endfor;
  if grant then
    queue[grant_slot].stage := 2;
  endif;

  -- cycles 7 to 9, where in stepping B a completing lookup scrubs a corrected row
  if late[8].valid & late[8].writes then
    late[9] := late[8];
  else
    clear_late(9);
  endif;
  late[8] := late[7];
  if resolving & completes then
    late[7].valid := true;
    late[7].set := lookup.line.set;
    late[7].holds_set := true;
    late[7].writes := writes | (STEPPING_B & corrected);
  else
    clear_late(7);
  endif;

  if resolving then
    if completes then
      remove_slot(slot);
    else
      queue[slot].stage := 1;
      queue[slot].reserved := false;
    endif;
  endif;
end;

procedure accept(l : Line; o : Opcode);
begin
  queue[queue_count].line := l;
  queue[queue_count].opcode := o;
  queue[queue_count].stage := 1;
  queue[queue_count].wait := Ready;
  undefine queue[queue_count].wait_entry;
  queue[queue_count].reserved := false;
  queue_count := queue_count + 1;
  if o = EVICT then
    set_holds(l, false);
  endif;
end;

-- requests of the home node: a read once the line's last read has been answered,
-- an eviction when the cluster drops its copy, a query at any time
function request_allowed(l : Line; o : Opcode) : boolean;
begin
  if slots_held() >= QUEUE_DEPTH then
    return false;
  endif;
  switch o
  case READ:
    return !outstanding_read(l);
  case EVICT:
    return holds(l) & !outstanding_read(l);
  case QUERY:
    return QUERIES;
  endswitch;
end;

function reserved_lookups() : SlotCount;
var count : SlotCount;
begin
  count := 0;
  for i : Slot do
    if i < queue_count & queue[i].reserved then count := count + 1; endif;
  endfor;
  return count;
end;

function first_line(t : FirstTag) : Line;
var l : Line;
begin
  l.set := 0;
  l.first := t;
  return l;
end;

function second_line(t : SecondTag) : Line;
var l : Line;
begin
  l.set := 1;
  l.second := t;
  return l;
end;

function resolving_now() : boolean;
begin
  return exists i : Slot do i < queue_count & queue[i].stage = 6 end;
end;

ruleset response_ready : boolean; corrected : boolean do
  rule "cycle"
    (!response_ready | result_count > 0) & (!corrected | (STEPPING_B & resolving_now()))
  ==>
  begin
    cycle(response_ready, corrected);
  end;

  ruleset tag : FirstTag; o : Opcode do
    rule "cycle with a lookup of set 0"
      (!response_ready | result_count > 0) & (!corrected | (STEPPING_B & resolving_now())) &
      request_allowed(first_line(tag), o)
    ==>
    begin
      cycle(response_ready, corrected);
      accept(first_line(tag), o);
    end;
  end;

  ruleset tag : SecondTag; o : Opcode do
    rule "cycle with a lookup of set 1"
      (!response_ready | result_count > 0) & (!corrected | (STEPPING_B & resolving_now())) &
      request_allowed(second_line(tag), o)
    ==>
    begin
      cycle(response_ready, corrected);
      accept(second_line(tag), o);
    end;
  end;
end;

-- mesh stop and cluster

ruleset x : Entry do
  rule "deliver back-invalidation"
    entries[x].status = Draining & entries[x].snoop = Sent
  ==>
  begin
    set_holds(entries[x].line, false);
    entries[x].snoop := Delivered;
    assert snoop_credits < SNOOP_CREDITS "snoop credit overflow";
    snoop_credits := snoop_credits + 1;
  end;

  rule "send acknowledgment"
    entries[x].status = Draining & entries[x].snoop = Delivered & ack_count < ACK_DEPTH
  ==>
  begin
    ack_buffer[ack_count] := x;
    ack_count := ack_count + 1;
    entries[x].snoop := Acknowledged;
  end;
end;

-- ownership

invariant "every held line is tracked"
  (forall t : FirstTag do holds_first[t] ->
     (exists w : Way do committed[0][w].valid & committed[0][w].line.first = t end) |
     (exists e : Entry do entries[e].status != Free & entries[e].line.set = 0 & entries[e].line.first = t end)
   end) &
  (forall t : SecondTag do holds_second[t] ->
     (exists w : Way do committed[1][w].valid & committed[1][w].line.second = t end) |
     (exists e : Entry do entries[e].status != Free & entries[e].line.set = 1 & entries[e].line.second = t end)
   end);

invariant "a line is tracked in one place"
  (forall s : SetIndex do forall w : Way do
     committed[s][w].valid -> !in_buffer(committed[s][w].line)
   end end) &
  (forall s : SetIndex do forall w : Way do forall v : Way do
     (w != v & committed[s][w].valid & committed[s][v].valid) -> !same_line(committed[s][w].line, committed[s][v].line)
   end end end) &
  (forall e : Entry do forall f : Entry do
     (e != f & entries[e].status != Free & entries[f].status != Free) -> !same_line(entries[e].line, entries[f].line)
   end end);

invariant "reservations never exceed the free entries"
  reserved_lookups() <= count_status(Free);

-- progress

liveness "every lookup, result and drain completes"
  queue_count = 0 & result_count = 0 & ack_count = 0 &
  (forall s : LateStage do !late[s].valid end) &
  (forall e : Entry do entries[e].status != Draining end);
