-- SIZES
const
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  JOB_DEPTH: 2;
  PARK_WRITE_DEPTH: 2;

-- TYPES
type
  Datagram: scalarset(3);
  Generation: 0..1;
  Way: 0..WAY_COUNT-1;
  WayOrNone: 0..WAY_COUNT;
  Slot: 0..SLOT_COUNT-1;
  SlotOrNone: 0..SLOT_COUNT;
  Age: 0..2;            -- (E - e) mod 16, which never passes 2
  Count: 0..SLOT_COUNT;

  -- one datagram, that is a key and the PSID of its first fragment
  Instance: record
    datagram: Datagram;
    generation: Generation;
  end;

  EntryState: enum { INVALID, PENDING, RESOLVED };
  Entry: record
    state: EntryState;
    key: Datagram;
    psid: Instance;     -- resolved only
    age: Age;
    head: Slot;         -- pending only
  end;

  Descriptor: record
    next: Slot;
    last: boolean;
    fragment: Instance;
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
    psid: Instance;     -- release only
  end;

  Code: enum { CODE_FIRST, CODE_HIT, CODE_RELEASED, CODE_DROP_AGED,
               CODE_DROP_EVICTED, CODE_DROP_PARK_FULL, CODE_DROP_NO_WAY };

-- STATE
var
  table: array [Way] of Entry;
  recent_way: Way;      -- the way of the set used most recently
  store: array [Slot] of ParkSlot;
  park_writes: array [0..PARK_WRITE_DEPTH-1] of ParkWrite;
  park_write_count: 0..PARK_WRITE_DEPTH;
  jobs: array [0..JOB_DEPTH-1] of Job;
  job_count: 0..JOB_DEPTH;
  visited: boolean;     -- the set was swept since the last epoch step

  -- environment and bookkeeping, not in hardware
  generation: array [Datagram] of Generation;
  quiet: array [Datagram] of Age;
  parked: array [Datagram] of array [Generation] of Count;

-- HELPERS
function Live(w: Way): boolean;
begin
  return table[w].state != INVALID & table[w].age < 2;
end;

-- A victim choice reads the recent-way bit only when both ways are live,
-- and a way becomes live only through a write that also sets the bit, so it
-- is left undefined otherwise to keep one state per table content.
procedure ForgetRecentWay();
begin
  if !(Live(0) & Live(1)) then
    undefine recent_way;
  end;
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
  i := BufferedWrite(s);
  if i != PARK_WRITE_DEPTH then
    return park_writes[i].descriptor;
  end;
  if store[s].phase != WRITTEN then
    error "queue reaches a slot with no descriptor";
  end;
  return store[s].descriptor;
end;

-- MESSAGES
-- Each receiver raises an error on a message that its state does not expect.

procedure LeaveDrained(f: Instance; code: Code);
begin
  if parked[f.datagram][f.generation] = 0 then
    error "drained fragment was never parked, or leaves twice";
  end;
  if code != CODE_RELEASED & code != CODE_DROP_AGED & code != CODE_DROP_EVICTED then
    error "drained fragment with a lookup code";
  end;
  parked[f.datagram][f.generation] := parked[f.datagram][f.generation] - 1;
end;

procedure CheckPsid(f: Instance; psid: Instance);
begin
  if psid.datagram != f.datagram | psid.generation != f.generation then
    error "fragment leaves with another datagram's PSID";
  end;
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

procedure Allocate(s: Slot; f: Instance; next: SlotOrNone);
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
  parked[f.datagram][f.generation] := parked[f.datagram][f.generation] + 1;
end;

procedure StoreWrite(s: Slot; d: Descriptor);
begin
  if store[s].phase != ALLOCATED then
    error "park write to a slot that is not waiting for it";
  end;
  store[s].phase := WRITTEN;
  store[s].descriptor := d;
end;

procedure WriteEntry(w: Way; state: EntryState; key: Datagram);
begin
  undefine table[w];
  table[w].state := state;
  table[w].key := key;
  table[w].age := 0;
  quiet[key] := 0;
end;

procedure Invalidate(w: Way);
begin
  undefine table[w];
  table[w].state := INVALID;
end;

procedure DropIfPending(w: Way; kind: JobKind);
begin
  if table[w].state = PENDING then
    PushJob(kind, table[w].head);
  end;
end;

-- DECISION
-- One request, decided against the table as every earlier request left it.

procedure Decide(f: Instance; first: boolean);
var
  match: WayOrNone;
  free: WayOrNone;
  victim: Way;
  slot: SlotOrNone;
begin
  match := WAY_COUNT;
  free := WAY_COUNT;
  for w: Way do
    if Live(w) then
      if table[w].key = f.datagram then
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
    -- always inserted
    if match != WAY_COUNT then
      if table[match].state = PENDING then
        cover "first fragment releases a queue" true;
        PushJob(JOB_RELEASE, table[match].head);
        jobs[job_count - 1].psid := f;
      end;
      victim := match;
    elsif free != WAY_COUNT then
      if table[free].state = PENDING then
        cover "first fragment reuses a stale pending way" true;
      end;
      DropIfPending(free, JOB_DROP_AGED);
      victim := free;
    else
      victim := 1 - recent_way;
      if table[victim].state = PENDING then
        if table[1 - victim].state = RESOLVED then
          cover "first fragment evicts a pending way before a resolved one" true;
        end;
        cover "first fragment evicts a pending way" true;
      end;
      DropIfPending(victim, JOB_DROP_EVICTED);
    end;
    WriteEntry(victim, RESOLVED, f.datagram);
    table[victim].psid := f;
    recent_way := victim;

  elsif match != WAY_COUNT & table[match].state = RESOLVED then
    CheckPsid(f, table[match].psid);
    recent_way := match;

  elsif match != WAY_COUNT then
    -- pending, so the fragment goes to the front of the queue
    if slot = SLOT_COUNT then
      cover "park store full" true;
    else
      cover "second park on one queue" true;
      Allocate(slot, f, table[match].head);
      table[match].head := slot;
    end;
    recent_way := match;

  elsif free != WAY_COUNT then
    if slot != SLOT_COUNT then
      if table[free].state = PENDING then
        cover "non-first fragment reuses a stale pending way" true;
      end;
      DropIfPending(free, JOB_DROP_AGED);
      Allocate(slot, f, SLOT_COUNT);
      WriteEntry(free, PENDING, f.datagram);
      table[free].head := slot;
      recent_way := free;
    end;

  else
    -- no entry, no free way
    victim := 1 - recent_way;
    if table[victim].state = PENDING then
      if table[1 - victim].state = RESOLVED then
        cover "no way while the other way is resolved" true;
      end;
      cover "no way for a non-first fragment" true;
    elsif slot = SLOT_COUNT then
      cover "park store full for a claim" true;
    else
      -- A resolved entry has no queue, so the claim overwrites it without a job.
      if table[1 - victim].state = PENDING then
        cover "claim while the other way is pending" true;
      end;
      cover "non-first fragment claims a resolved way" true;
      Allocate(slot, f, SLOT_COUNT);
      WriteEntry(victim, PENDING, f.datagram);
      table[victim].head := slot;
      recent_way := victim;
    end;
  end;
  ForgetRecentWay();
end;

-- START
startstate
begin
  for w: Way do
    undefine table[w];
    table[w].state := INVALID;
  end;
  undefine recent_way;
  for s: Slot do
    undefine store[s];
    store[s].phase := FREE;
  end;
  undefine park_writes;
  park_write_count := 0;
  undefine jobs;
  job_count := 0;
  visited := false;
  for d: Datagram do
    generation[d] := 0;
    quiet[d] := 2;
    for g: Generation do
      parked[d][g] := 0;
    end;
  end;
end;

-- ARRIVALS
-- Any fragment of a datagram's current instance, any number of times.
ruleset d: Datagram; first: boolean do
  rule "fragment arrives"
    job_count < JOB_DEPTH & park_write_count < PARK_WRITE_DEPTH
  ==>
  var
    f: Instance;
  begin
    f.datagram := d;
    f.generation := generation[d];
    Decide(f, first);
  end;
end;

-- A key is used again only after two epoch steps without a write by it, so
-- that its old entries are stale. The instance before last must be gone.
ruleset d: Datagram do
  rule "key reused by a new datagram"
    quiet[d] = 2 & parked[d][1 - generation[d]] = 0
  ==>
  begin
    cover "key reused" true;
    generation[d] := 1 - generation[d];
  end;
end;

-- PARK STORE
rule "park write reaches the store"
  park_write_count > 0
==>
begin
  StoreWrite(park_writes[0].slot, park_writes[0].descriptor);
  for i: 0..PARK_WRITE_DEPTH-2 do
    park_writes[i] := park_writes[i + 1];
  end;
  undefine park_writes[PARK_WRITE_DEPTH - 1];
  park_write_count := park_write_count - 1;
end;

-- DRAIN
-- A drain that reaches a slot whose write is still buffered takes the
-- descriptor from the buffer and cancels the write, so a freed slot is never
-- written afterwards.
rule "drain one fragment"
  job_count > 0
==>
var
  s: Slot;
  i: 0..PARK_WRITE_DEPTH;
  d: Descriptor;
begin
  s := jobs[0].head;
  i := BufferedWrite(s);
  if i != PARK_WRITE_DEPTH then
    cover "drain reads a buffered park write" true;
    if store[s].phase != ALLOCATED then
      error "buffered park write for a slot that is not waiting for it";
    end;
    d := park_writes[i].descriptor;
    for j: 0..PARK_WRITE_DEPTH-2 do
      if j >= i then
        park_writes[j] := park_writes[j + 1];
      end;
    end;
    undefine park_writes[PARK_WRITE_DEPTH - 1];
    park_write_count := park_write_count - 1;
  elsif store[s].phase = WRITTEN then
    d := store[s].descriptor;
  else
    error "drain reached a free slot";
  end;

  switch jobs[0].kind
  case JOB_RELEASE:
    CheckPsid(d.fragment, jobs[0].psid);
    LeaveDrained(d.fragment, CODE_RELEASED);
  case JOB_DROP_AGED:
    cover "aged fragment dropped" true;
    LeaveDrained(d.fragment, CODE_DROP_AGED);
  case JOB_DROP_EVICTED:
    LeaveDrained(d.fragment, CODE_DROP_EVICTED);
  end;

  store[s].phase := FREE;
  undefine store[s].descriptor;
  if d.last then
    for j: 0..JOB_DEPTH-2 do
      jobs[j] := jobs[j + 1];
    end;
    undefine jobs[JOB_DEPTH - 1];
    job_count := job_count - 1;
  else
    cover "queue of two drained" true;
    jobs[0].head := d.next;
  end;
end;

-- SWEEPER AND EPOCH
rule "sweep visits the set"
begin
  for w: Way do
    if table[w].state != INVALID & !Live(w) then
      if table[w].state = PENDING then
        cover "sweep drops a stale queue" true;
      end;
      DropIfPending(w, JOB_DROP_AGED);
      Invalidate(w);
    end;
  end;
  visited := true;
end;

-- Every entry ages by one. An entry already two steps old would alias once
-- the difference wraps, which the sweep before each step must prevent.
rule "epoch step"
  visited
==>
begin
  visited := false;
  for w: Way do
    if table[w].state != INVALID then
      if table[w].age = 2 then
        error "entry outlives two epoch steps";
      end;
      table[w].age := table[w].age + 1;
    end;
  end;
  ForgetRecentWay();
  for d: Datagram do
    if quiet[d] < 2 then
      quiet[d] := quiet[d] + 1;
    end;
  end;
end;

-- OWNERSHIP
-- Walk every queue (pending ways, stale or not, and jobs) and count the
-- visits of each slot.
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
      if table[q].state = PENDING then
        s := table[q].head;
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

-- Occupied slots per datagram match the fragments it has parked.
function ParkedMatchesSlots(): boolean;
var
  n: Count;
  d: Descriptor;
begin
  for k: Datagram do
    for g: Generation do
      n := 0;
      for s: Slot do
        if store[s].phase != FREE then
          d := DescriptorOf(s);
          if d.fragment.datagram = k & d.fragment.generation = g then
            n := n + 1;
          end;
        end;
      end;
      if n != parked[k][g] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "a park slot belongs to exactly one queue"
  SlotsOwnedOnce();

invariant "every parked fragment holds exactly one slot"
  ParkedMatchesSlots();

invariant "a way belongs to one datagram"
  !(Live(0) & Live(1) & table[0].key = table[1].key);

invariant "a live entry's PSID is its own datagram's"
  forall w: Way do
    (Live(w) & table[w].state = RESOLVED) ->
      (table[w].psid.datagram = table[w].key &
       table[w].psid.generation = generation[table[w].key])
  end;

function QueueDatagram(w: Way): Datagram;
var
  d: Descriptor;
begin
  d := DescriptorOf(table[w].head);
  return d.fragment.datagram;
end;

invariant "a pending queue holds only its own datagram"
  forall w: Way do
    table[w].state = PENDING -> QueueDatagram(w) = table[w].key
  end;

-- PROGRESS
liveness "every parked fragment can leave"
  job_count = 0 & park_write_count = 0 &
  forall s: Slot do store[s].phase = FREE end;
