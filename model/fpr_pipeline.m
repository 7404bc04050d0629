-- SIZES
const
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  PUQ_DEPTH: 4;
  RESULT_DEPTH: 4;
  PARK_WRITE_DEPTH: 4;
  JOB_DEPTH: 4;
  RECHECK: true;        -- decision-stage recheck against the two updates ahead
  WAY_RECHECK: true;    -- recent-way bit corrected by the two decisions ahead

-- TYPES
type
  Datagram: scalarset(3);
  Way: 0..WAY_COUNT-1;
  WayOrNone: 0..WAY_COUNT;
  Slot: 0..SLOT_COUNT-1;
  SlotOrNone: 0..SLOT_COUNT;
  Age: 0..2;            -- (E - e) mod 16, 2 standing for 2 or more
  Outstanding: 0..9;

  EntryState: enum { INVALID, PENDING, RESOLVED };
  Entry: record
    state: EntryState;
    key: Datagram;
    psid: Datagram;     -- resolved only, the datagram whose first fragment wrote it
    age: Age;
    head: Slot;         -- pending only
  end;
  View: array [Way] of Entry;

  -- the table writes that one decision makes
  Update: record
    write: array [Way] of boolean;
    entry: View;
  end;

  QueuedUpdate: record
    way: Way;
    entry: Entry;
  end;

  StageKind: enum { STAGE_EMPTY, STAGE_LOOKUP, STAGE_SWEEP };
  Stage: record
    kind: StageKind;
    fragment: Datagram;   -- lookup only
    first: boolean;       -- lookup only
    view: View;           -- from edge 5
    live: array [Way] of boolean;   -- stale check beside the compare, edge 6
    recent_way: Way;      -- lookup only, read at edge 6 and corrected
  end;

  Descriptor: record
    next: Slot;
    last: boolean;
    fragment: Datagram;
  end;

  SlotPhase: enum { FREE, ALLOCATED, WRITTEN };
  ParkSlot: record
    phase: SlotPhase;
    descriptor: Descriptor;
  end;

  ParkWrite: record
    slot: Slot;
    descriptor: Descriptor;
  end;

  JobKind: enum { JOB_RELEASE, JOB_DROP_AGED, JOB_DROP_EVICTED };
  Job: record
    kind: JobKind;
    head: Slot;
    psid: Datagram;     -- release only
  end;

-- STATE
var
  req_ready: boolean;
  stage4: Stage;
  stage5: Stage;
  stage6: Stage;
  recent: array [0..1] of Update;   -- decided one and two edges ago

  table: array [Way] of Entry;      -- the macros
  recent_way: Way;                  -- the way of the set used most recently
  recent_way_write: WayOrNone;      -- decided at the last edge, in the register at the next
  port_write: Update;               -- written at the next edge
  puq: array [0..PUQ_DEPTH-1] of QueuedUpdate;
  puq_count: 0..PUQ_DEPTH;

  store: array [Slot] of ParkSlot;
  park_writes: array [0..PARK_WRITE_DEPTH-1] of ParkWrite;
  park_write_count: 0..PARK_WRITE_DEPTH;
  jobs: array [0..JOB_DEPTH-1] of Job;
  job_count: 0..JOB_DEPTH;
  fetch_valid: boolean;             -- drain read data, valid for one cycle
  fetch_slot: Slot;
  fetch_descriptor: Descriptor;

  -- PSID and code are checked as a result is formed. A first fragment's
  -- result enters this FIFO at the edge that queues its release job, and a
  -- drained result two edges later at the earliest, so order needs no tag.
  result_count: 0..RESULT_DEPTH;

  visited: boolean;                 -- the set was swept since the last epoch step

  -- environment and bookkeeping, not in hardware
  shadow: View;                     -- the table as every decision so far left it
  shadow_recent_way: Way;           -- the recent-way bit as every decision so far left it
  outstanding: Outstanding;         -- accepted fragments that have not left

-- ENTRIES
function Live(e: Entry): boolean;
begin
  return e.state != INVALID & e.age < 2;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = INVALID then
    return true;
  end;
  if a.key != b.key | a.age != b.age then
    return false;
  end;
  if a.state = PENDING then
    return a.head = b.head;
  end;
  return a.psid = b.psid;
end;

procedure Older(var e: Entry);
begin
  if !isundefined(e.state) then
    if e.state != INVALID & e.age < 2 then
      e.age := e.age + 1;
    end;
  end;
end;

procedure ClearUpdate(var u: Update);
begin
  undefine u;
  for w: Way do
    u.write[w] := false;
  end;
end;

-- Copies of the recent-way bit that nothing will read are left undefined to
-- keep one state per table content. A victim choice reads the bit only when
-- both ways are live, and a way becomes live only through a write that also
-- sets it, so every copy is dropped while a way is invalid, or stale with no
-- lookup in stage 6 that compared before the epoch step. A write in flight
-- with no lookup in stage 5 enters the register at once, since no read can
-- come before it. While one is in flight, the register's old value is always
-- overlaid by it and is dropped.
procedure ForgetRecentWay();
begin
  if recent_way_write != WAY_COUNT & stage5.kind != STAGE_LOOKUP then
    recent_way := recent_way_write;
    recent_way_write := WAY_COUNT;
  end;
  if shadow[0].state = INVALID | shadow[1].state = INVALID |
     (!(Live(shadow[0]) & Live(shadow[1])) & stage6.kind != STAGE_LOOKUP) then
    undefine shadow_recent_way;
    undefine recent_way;
    recent_way_write := WAY_COUNT;
    if stage6.kind = STAGE_LOOKUP then
      undefine stage6.recent_way;
    end;
  end;
  if WAY_RECHECK & recent_way_write != WAY_COUNT then
    undefine recent_way;
  end;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := STAGE_EMPTY;
end;

-- The newest write to a way that has not reached the macro yet, else the
-- macro. This is also what a search at edge 5 returns.
function Effective(w: Way): Entry;
begin
  for i := PUQ_DEPTH-1 to 0 by -1 do
    if i < puq_count then
      if puq[i].way = w then
        return puq[i].entry;
      end;
    end;
  end;
  if port_write.write[w] then
    return port_write.entry[w];
  end;
  return table[w];
end;

-- PARK STORE
function BufferedWrite(s: Slot): 0..PARK_WRITE_DEPTH;
var
  found: 0..PARK_WRITE_DEPTH;
begin
  found := PARK_WRITE_DEPTH;
  for i: 0..PARK_WRITE_DEPTH-1 do
    if i < park_write_count then
      if park_writes[i].slot = s then
        if found != PARK_WRITE_DEPTH then
          error "two buffered park writes for one slot";
        end;
        found := i;
      end;
    end;
  end;
  return found;
end;

function DescriptorOf(s: Slot): Descriptor;
var
  i: 0..PARK_WRITE_DEPTH;
begin
  if fetch_valid & fetch_slot = s then
    return fetch_descriptor;
  end;
  i := BufferedWrite(s);
  if i != PARK_WRITE_DEPTH then
    return park_writes[i].descriptor;
  end;
  if store[s].phase != WRITTEN then
    error "queue reaches a slot with no descriptor";
  end;
  return store[s].descriptor;
end;

function FreeSlot(): SlotOrNone;
begin
  for s: Slot do
    if store[s].phase = FREE then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

procedure RemoveParkWrite(i: 0..PARK_WRITE_DEPTH-1);
begin
  for j: 0..PARK_WRITE_DEPTH-2 do
    if j >= i then
      park_writes[j] := park_writes[j + 1];
    end;
  end;
  undefine park_writes[PARK_WRITE_DEPTH - 1];
  park_write_count := park_write_count - 1;
end;

procedure Park(s: Slot; f: Datagram; next: SlotOrNone);
begin
  if store[s].phase != FREE then
    error "park into an occupied slot";
  end;
  if park_write_count = PARK_WRITE_DEPTH then
    error "park-write buffer overflow";
  end;
  store[s].phase := ALLOCATED;
  undefine store[s].descriptor;
  undefine park_writes[park_write_count];
  park_writes[park_write_count].slot := s;
  park_writes[park_write_count].descriptor.fragment := f;
  if next = SLOT_COUNT then
    park_writes[park_write_count].descriptor.last := true;
  else
    park_writes[park_write_count].descriptor.last := false;
    park_writes[park_write_count].descriptor.next := next;
  end;
  park_write_count := park_write_count + 1;
end;

procedure PushJob(kind: JobKind; head: Slot);
begin
  if job_count = JOB_DEPTH then
    error "job queue overflow";
  end;
  undefine jobs[job_count];
  jobs[job_count].kind := kind;
  jobs[job_count].head := head;
  job_count := job_count + 1;
end;

procedure DropIfPending(e: Entry; kind: JobKind);
begin
  if e.state = PENDING then
    PushJob(kind, e.head);
  end;
end;

-- RESULT BUFFER
procedure PushResult();
begin
  if result_count = RESULT_DEPTH then
    error "result buffer overflow";
  end;
  result_count := result_count + 1;
end;

procedure CheckPsid(f: Datagram; psid: Datagram);
begin
  if psid != f then
    error "fragment leaves with another datagram's PSID";
  end;
end;

-- A result leaves on res_data.
procedure Egress();
begin
  if outstanding = 0 then
    error "result for a fragment that is not in the slice";
  end;
  outstanding := outstanding - 1;
  result_count := result_count - 1;
end;

-- DECISION
-- Lookup at edge 7. The view is the search result of edge 5 with the two
-- younger updates laid over it, and the recent-way bit is the one read at
-- edge 6 with the writes of the same two decisions laid over it.
function Victim(var recent: Way): Way;
begin
  if isundefined(recent) then
    error "decision misses an earlier decision";
  end;
  if recent != shadow_recent_way then
    error "decision misses an earlier decision";
  end;
  return 1 - recent;
end;

procedure DecideLookup(f: Datagram; first: boolean; view: View; live: array [Way] of boolean;
                       var recent: Way; var update: Update; var use: WayOrNone);
var
  match: WayOrNone;
  free: WayOrNone;
  victim: Way;
  slot: SlotOrNone;
begin
  match := WAY_COUNT;
  free := WAY_COUNT;
  for w: Way do
    if live[w] then
      if view[w].key = f then
        if match != WAY_COUNT then
          error "two live ways hold one datagram";
        end;
        match := w;
      end;
    elsif free = WAY_COUNT then
      free := w;
    end;
  end;
  slot := FreeSlot();

  if first then
    if match != WAY_COUNT then
      victim := match;
      if view[match].state = PENDING then
        cover "first fragment releases a queue" true;
        PushJob(JOB_RELEASE, view[match].head);
        jobs[job_count - 1].psid := f;
      end;
    elsif free != WAY_COUNT then
      victim := free;
      DropIfPending(view[free], JOB_DROP_AGED);
    else
      victim := Victim(recent);
      if view[victim].state = PENDING then
        if view[1 - victim].state = RESOLVED then
          cover "first fragment evicts a pending way before a resolved one" true;
        end;
        cover "first fragment evicts a pending way" true;
      end;
      DropIfPending(view[victim], JOB_DROP_EVICTED);
    end;
    PushResult();
    update.write[victim] := true;
    update.entry[victim].state := RESOLVED;
    update.entry[victim].key := f;
    update.entry[victim].psid := f;
    update.entry[victim].age := 0;
    use := victim;

  elsif match != WAY_COUNT & view[match].state = RESOLVED then
    CheckPsid(f, view[match].psid);
    PushResult();
    use := match;

  elsif match != WAY_COUNT then
    if slot = SLOT_COUNT then
      cover "park store full" true;
      PushResult();
    else
      cover "second park on one queue" true;
      Park(slot, f, view[match].head);
      update.write[match] := true;
      update.entry[match] := view[match];
      update.entry[match].head := slot;
    end;
    use := match;

  elsif free != WAY_COUNT then
    if slot = SLOT_COUNT then
      PushResult();
    else
      if view[free].state = PENDING then
        cover "non-first fragment reuses a stale pending way" true;
      end;
      DropIfPending(view[free], JOB_DROP_AGED);
      Park(slot, f, SLOT_COUNT);
      update.write[free] := true;
      update.entry[free].state := PENDING;
      update.entry[free].key := f;
      update.entry[free].age := 0;
      update.entry[free].head := slot;
      use := free;
    end;

  else
    -- no entry, no free way
    victim := Victim(recent);
    if view[victim].state = PENDING then
      if view[1 - victim].state = RESOLVED then
        cover "no way while the other way is resolved" true;
      end;
      cover "no way for a non-first fragment" true;
      PushResult();
    elsif slot = SLOT_COUNT then
      cover "park store full for a claim" true;
      PushResult();
    else
      -- A resolved entry has no queue, so the claim overwrites it without a job.
      if view[1 - victim].state = PENDING then
        cover "claim while the other way is pending" true;
      end;
      cover "non-first fragment claims a resolved way" true;
      Park(slot, f, SLOT_COUNT);
      update.write[victim] := true;
      update.entry[victim].state := PENDING;
      update.entry[victim].key := f;
      update.entry[victim].age := 0;
      update.entry[victim].head := slot;
      use := victim;
    end;
  end;
end;

procedure DecideSweep(view: View; live: array [Way] of boolean; var update: Update);
begin
  for w: Way do
    if view[w].state != INVALID & !live[w] then
      if view[w].state = PENDING then
        cover "sweep drops a stale queue" true;
      end;
      DropIfPending(view[w], JOB_DROP_AGED);
      update.write[w] := true;
      update.entry[w].state := INVALID;
    end;
  end;
  visited := true;
end;

-- CREDIT
function Lookups(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if stage4.kind = STAGE_LOOKUP then n := n + 1; end;
  if stage5.kind = STAGE_LOOKUP then n := n + 1; end;
  if stage6.kind = STAGE_LOOKUP then n := n + 1; end;
  return n;
end;

function NonFirstLookups(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if stage4.kind = STAGE_LOOKUP then if !stage4.first then n := n + 1; end; end;
  if stage5.kind = STAGE_LOOKUP then if !stage5.first then n := n + 1; end; end;
  if stage6.kind = STAGE_LOOKUP then if !stage6.first then n := n + 1; end; end;
  return n;
end;

function Sweeps(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if stage4.kind = STAGE_SWEEP then n := n + 1; end;
  if stage5.kind = STAGE_SWEEP then n := n + 1; end;
  if stage6.kind = STAGE_SWEEP then n := n + 1; end;
  return n;
end;

function FetchCount(): 0..1;
begin
  if fetch_valid then
    return 1;
  end;
  return 0;
end;

-- Every request in stages 4 to 6, and the one that req_ready admits, must
-- find room when it is decided.
function Credit(): boolean;
begin
  return result_count + FetchCount() + Lookups() + 1 <= RESULT_DEPTH &
         puq_count + Lookups() + 1 <= PUQ_DEPTH &
         park_write_count + NonFirstLookups() + 1 <= PARK_WRITE_DEPTH &
         job_count + Lookups() + 2 * Sweeps() + 1 <= JOB_DEPTH;
end;

-- CLOCK
-- One rising edge of clk_core, with the request offered and res_ready in the
-- cycle before it.
procedure Edge(offer: Stage; sweep: boolean; res_ready: boolean);
var
  accept: boolean;
  search: View;
  view: View;
  live: array [Way] of boolean;
  update: Update;
  view_recent_way: Way;
  use: WayOrNone;
  older_use: WayOrNone;
  old_jobs: 0..JOB_DEPTH;
  old_park_writes: 0..PARK_WRITE_DEPTH;
  descriptor: Descriptor;
  i: 0..PARK_WRITE_DEPTH;
  inject: boolean;
begin
  accept := offer.kind = STAGE_LOOKUP & req_ready;
  old_jobs := job_count;
  old_park_writes := park_write_count;

  -- edge 6 reads the recent-way bit ahead of this edge's decision
  if stage5.kind = STAGE_LOOKUP & !isundefined(recent_way) then
    stage5.recent_way := recent_way;
  end;

  -- edge 5: macro address and queue search
  if stage4.kind != STAGE_EMPTY then
    for w: Way do
      search[w] := Effective(w);
    end;
  end;

  -- edge 7: decision
  ClearUpdate(update);
  use := WAY_COUNT;
  if stage6.kind != STAGE_EMPTY then
    view := stage6.view;
    live := stage6.live;
    undefine view_recent_way;
    if !isundefined(stage6.recent_way) then
      view_recent_way := stage6.recent_way;
    end;
    if RECHECK then
      for k := 1 to 0 by -1 do
        for w: Way do
          if recent[k].write[w] then
            if k = 0 then
              cover "recheck against the update one ahead" true;
            else
              cover "recheck against the update two ahead" true;
            end;
            view[w] := recent[k].entry[w];
            live[w] := Live(view[w]);
          end;
        end;
      end;
    end;
    for w: Way do
      if !SameEntry(view[w], shadow[w]) then
        error "decision misses an earlier decision";
      end;
      if live[w] != Live(view[w]) then
        cover "epoch steps between compare and decision" true;
      end;
    end;
    if stage6.kind = STAGE_LOOKUP then
      DecideLookup(stage6.fragment, stage6.first, view, live, view_recent_way, update, use);
    else
      DecideSweep(view, live, update);
    end;
    for w: Way do
      if update.write[w] then
        shadow[w] := update.entry[w];
      end;
    end;
    if use != WAY_COUNT then
      shadow_recent_way := use;
    end;
  end;

  -- recent-way register, written a cycle after its decision
  older_use := recent_way_write;
  if recent_way_write != WAY_COUNT then
    recent_way := recent_way_write;
  end;
  recent_way_write := use;

  recent[1] := recent[0];
  recent[0] := update;
  for w: Way do
    if update.write[w] then
      recent[1].write[w] := false;
      undefine recent[1].entry[w];
    end;
  end;

  -- table write port
  for w: Way do
    if port_write.write[w] then
      table[w] := port_write.entry[w];
    end;
  end;
  if stage6.kind = STAGE_SWEEP & (update.write[0] | update.write[1]) then
    -- the invalidation takes the port and the queue waits
    for k: 0..PUQ_DEPTH-1 do
      if k < puq_count then
        if update.write[puq[k].way] then
          error "sweep write overtakes a queued update of its way";
        end;
      end;
    end;
    port_write := update;
  elsif puq_count > 0 then
    ClearUpdate(port_write);
    port_write.write[puq[0].way] := true;
    port_write.entry[puq[0].way] := puq[0].entry;
    for k: 0..PUQ_DEPTH-2 do
      puq[k] := puq[k + 1];
    end;
    undefine puq[PUQ_DEPTH - 1];
    puq_count := puq_count - 1;
    for w: Way do
      if update.write[w] then
        if puq_count = PUQ_DEPTH then
          error "update queue overflow";
        end;
        puq[puq_count].way := w;
        puq[puq_count].entry := update.entry[w];
        puq_count := puq_count + 1;
      end;
    end;
  else
    port_write := update;
  end;

  -- A macro word with a write still to come is never read, so it is left
  -- undefined to keep one state per table content.
  for w: Way do
    if port_write.write[w] then
      undefine table[w];
    end;
  end;
  for k: 0..PUQ_DEPTH-1 do
    if k < puq_count then
      undefine table[puq[k].way];
    end;
  end;

  -- res_data
  if result_count > 0 & res_ready then
    Egress();
  end;

  -- drain: the read data of the last edge leaves for the result buffer
  if fetch_valid then
    switch jobs[0].kind
    case JOB_RELEASE:
      CheckPsid(fetch_descriptor.fragment, jobs[0].psid);
      PushResult();
    case JOB_DROP_AGED:
      cover "aged fragment dropped" true;
      PushResult();
    case JOB_DROP_EVICTED:
      PushResult();
    end;
    store[fetch_slot].phase := FREE;
    undefine store[fetch_slot].descriptor;
    if fetch_descriptor.last then
      for k: 0..JOB_DEPTH-2 do
        jobs[k] := jobs[k + 1];
      end;
      undefine jobs[JOB_DEPTH - 1];
      job_count := job_count - 1;
      old_jobs := old_jobs - 1;
    else
      cover "queue of two drained" true;
      jobs[0].head := fetch_descriptor.next;
    end;
    fetch_valid := false;
    undefine fetch_slot;
    undefine fetch_descriptor;
  end;

  -- pipeline advance
  stage6 := stage5;
  if stage6.kind != STAGE_EMPTY then
    for w: Way do
      if !isundefined(stage6.view[w].state) then
        stage6.live[w] := Live(stage6.view[w]);
      end;
    end;
  end;
  stage5 := stage4;
  if stage5.kind != STAGE_EMPTY then
    stage5.view := search;
  end;

  -- The recheck replaces a way that this decision wrote, so the two
  -- younger views drop it, and an update that no stage will recheck
  -- against is dropped.
  if RECHECK then
    for w: Way do
      if update.write[w] then
        if stage5.kind != STAGE_EMPTY then
          undefine stage5.view[w];
        end;
        if stage6.kind != STAGE_EMPTY then
          undefine stage6.view[w];
          undefine stage6.live[w];
        end;
      end;
    end;
  end;
  if stage6.kind = STAGE_EMPTY then
    ClearUpdate(recent[1]);
    if stage5.kind = STAGE_EMPTY then
      ClearUpdate(recent[0]);
    end;
  end;
  -- The bit read at this edge lacks the decisions of this edge and the one
  -- before. The decision stage lays their writes over it a cycle later, and
  -- the model does so here, where both are known.
  if WAY_RECHECK & stage6.kind = STAGE_LOOKUP then
    if older_use != WAY_COUNT then
      cover "recent way taken from the decision two ahead" true;
      stage6.recent_way := older_use;
    end;
    if use != WAY_COUNT then
      cover "recent way taken from the decision one ahead" true;
      stage6.recent_way := use;
    end;
  end;
  ForgetRecentWay();
  ClearStage(stage4);
  inject := sweep & !accept & job_count + Lookups() + 2 * Sweeps() + 2 <= JOB_DEPTH;
  if accept then
    stage4 := offer;
    outstanding := outstanding + 1;
  elsif inject then
    cover "sweep step enters the pipeline" true;
    stage4.kind := STAGE_SWEEP;
  end;

  -- park store port: a drain read ahead of a buffered park write
  if old_jobs > 0 & result_count + Lookups() + 1 <= RESULT_DEPTH then
    fetch_valid := true;
    fetch_slot := jobs[0].head;
    i := BufferedWrite(fetch_slot);
    if i != PARK_WRITE_DEPTH then
      cover "drain reads a buffered park write" true;
      if store[fetch_slot].phase != ALLOCATED then
        error "buffered park write for a slot that is not waiting for it";
      end;
      fetch_descriptor := park_writes[i].descriptor;
      RemoveParkWrite(i);
      if i < old_park_writes then
        old_park_writes := old_park_writes - 1;
      end;
    elsif store[fetch_slot].phase = WRITTEN then
      if park_write_count > 0 then
        cover "drain holds a park write back" true;
      end;
      fetch_descriptor := store[fetch_slot].descriptor;
    else
      error "drain reads a slot that holds no descriptor";
    end;
  elsif old_park_writes > 0 then
    if store[park_writes[0].slot].phase != ALLOCATED then
      error "park write to a slot that is not waiting for it";
    end;
    store[park_writes[0].slot].phase := WRITTEN;
    store[park_writes[0].slot].descriptor := park_writes[0].descriptor;
    RemoveParkWrite(0);
  end;

  -- registered req_ready
  req_ready := Credit();
  if !req_ready & Lookups() > 0 then
    cover "credit holds req_ready low" true;
  end;
end;

-- START
-- After the clearing walk.
startstate
begin
  req_ready := true;
  ClearStage(stage4);
  ClearStage(stage5);
  ClearStage(stage6);
  ClearUpdate(recent[0]);
  ClearUpdate(recent[1]);
  for w: Way do
    undefine table[w];
    table[w].state := INVALID;
    undefine shadow[w];
    shadow[w].state := INVALID;
  end;
  undefine recent_way;
  recent_way_write := WAY_COUNT;
  undefine shadow_recent_way;
  ClearUpdate(port_write);
  undefine puq;
  puq_count := 0;
  for s: Slot do
    undefine store[s];
    store[s].phase := FREE;
  end;
  undefine park_writes;
  park_write_count := 0;
  undefine jobs;
  job_count := 0;
  fetch_valid := false;
  undefine fetch_slot;
  undefine fetch_descriptor;
  result_count := 0;
  visited := false;
  outstanding := 0;
end;

-- EDGES
-- An offer that req_ready refuses is an idle edge, and res_ready does
-- nothing while the result buffer is empty, so those rules are not repeated.
ruleset d: Datagram; first: boolean; res_ready: boolean do
  rule "edge with a request offered"
    req_ready & (!res_ready | result_count > 0)
  ==>
  var
    offer: Stage;
  begin
    ClearStage(offer);
    offer.kind := STAGE_LOOKUP;
    offer.fragment := d;
    offer.first := first;
    Edge(offer, false, res_ready);
  end;
end;

ruleset res_ready: boolean do
  rule "edge with no request"
    !res_ready | result_count > 0
  ==>
  var
    offer: Stage;
  begin
    ClearStage(offer);
    Edge(offer, false, res_ready);
  end;
end;

-- SWEEPER AND EPOCH
-- Only the first visit after an epoch step can find a stale entry, and a
-- later one is an idle cycle to the slice, as is the idle cycle that the
-- sweeper forces when its window has none. One visit per epoch is modelled,
-- in a cycle with no request.
ruleset res_ready: boolean do
  rule "edge with a sweep visit"
    !visited & Sweeps() = 0 & (!res_ready | result_count > 0)
  ==>
  var
    offer: Stage;
  begin
    ClearStage(offer);
    Edge(offer, true, res_ready);
  end;
end;

-- Every copy of every entry ages by one. An entry already two steps old
-- would alias once the difference wraps, which the sweep before each step
-- must prevent.
rule "epoch step"
  visited
==>
var
  current: Entry;
begin
  for w: Way do
    current := Effective(w);
    if current.state != INVALID & current.age >= 2 then
      error "entry outlives two epoch steps";
    end;
  end;
  visited := false;
  for w: Way do
    Older(table[w]);
    Older(shadow[w]);
    if port_write.write[w] then
      Older(port_write.entry[w]);
    end;
    for k: 0..1 do
      if recent[k].write[w] then
        Older(recent[k].entry[w]);
      end;
    end;
    if stage5.kind != STAGE_EMPTY then
      Older(stage5.view[w]);
    end;
    if stage6.kind != STAGE_EMPTY then
      Older(stage6.view[w]);
    end;
  end;
  for k: 0..PUQ_DEPTH-1 do
    if k < puq_count then
      Older(puq[k].entry);
    end;
  end;
  ForgetRecentWay();

end;

-- OWNERSHIP AND CONSERVATION
function SlotsOwnedOnce(): boolean;
var
  visits: array [Slot] of 0..1;
  s: Slot;
  d: Descriptor;
  done: boolean;
begin
  for t: Slot do
    visits[t] := 0;
  end;
  for q: 0..WAY_COUNT+JOB_DEPTH-1 do
    done := true;
    if q < WAY_COUNT then
      if shadow[q].state = PENDING then
        s := shadow[q].head;
        done := false;
      end;
    elsif q - WAY_COUNT < job_count then
      s := jobs[q - WAY_COUNT].head;
      done := false;
    end;
    while !done do
      if visits[s] = 1 then
        return false;
      end;
      visits[s] := 1;
      d := DescriptorOf(s);
      if d.last then
        done := true;
      else
        s := d.next;
      end;
    end;
  end;
  for t: Slot do
    if (store[t].phase = FREE) != (visits[t] = 0) then
      return false;
    end;
  end;
  return true;
end;

-- Every accepted fragment is in a stage, the result buffer or a slot.
function Conserved(): boolean;
var
  n: Outstanding;
begin
  n := Lookups() + result_count;
  for s: Slot do
    if store[s].phase != FREE then
      n := n + 1;
    end;
  end;
  return n = outstanding;
end;

function QueueDatagram(w: Way): Datagram;
var
  d: Descriptor;
begin
  d := DescriptorOf(shadow[w].head);
  return d.fragment;
end;

invariant "a park slot belongs to exactly one queue"
  SlotsOwnedOnce();

invariant "every accepted fragment is held exactly once"
  Conserved();

invariant "a way belongs to one datagram"
  !(Live(shadow[0]) & Live(shadow[1]) & shadow[0].key = shadow[1].key);

invariant "a live entry's PSID is its own datagram's"
  forall w: Way do
    (Live(shadow[w]) & shadow[w].state = RESOLVED) ->
      shadow[w].psid = shadow[w].key
  end;

invariant "a pending queue holds only its own datagram"
  forall w: Way do
    shadow[w].state = PENDING -> QueueDatagram(w) = shadow[w].key
  end;

function WritesKept(): boolean;
var
  current: Entry;
begin
  for w: Way do
    current := Effective(w);
    if !SameEntry(current, shadow[w]) then
      return false;
    end;
  end;
  return true;
end;

invariant "no table update is lost"
  WritesKept();

-- A sweep takes the write port in its own decision slot and a decision
-- writes one set in one cycle, so the port never meets two writes and no
-- update waits behind the write register in operation.
invariant "no update waits behind the write port"
  puq_count = 0;

-- PROGRESS
-- The pipeline always advances and the result buffer drains while
-- res_ready is high, so progress is checked where work can wait on itself:
-- parked fragments, jobs and buffered park writes.
liveness "every parked fragment can leave"
  job_count = 0 & park_write_count = 0 &
  forall s: Slot do store[s].phase = FREE end;
