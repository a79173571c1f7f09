-- SIZE AND VARIANTS
const
  NSOURCES : 2;
  SOURCE_SLOTS : 2;
  DEST_SLOTS : 4;                 -- both sources always fit the one destination
  MAX_COUNT : 2;
  WRITE_QUEUE : 3;
  DEST : NSOURCES;                -- region id of the destination
  NLINES : NSOURCES * SOURCE_SLOTS;
  NREGIONS : NSOURCES + 1;

  -- 0 as specified, 1 destination released with its first source (review case R1),
  -- 2 RELEASE_DONE sent before the write-back response (review case R2),
  -- 3 update beside an acquire marker in the same cycle dropped, 4 destination never released,
  -- 5 FREED or KEPT sent before RELEASE_DONE is taken, 6 ack accepted before MOVED is taken,
  -- 7 acquire marker accepted before ACQUIRE is taken, 8 release marker accepted before RELEASE is taken
  MUTANT : 0;

type
  SourceId : 0..NSOURCES-1;
  RegionId : 0..NREGIONS-1;
  Slot : 0..DEST_SLOTS-1;
  SourceSlot : 0..SOURCE_SLOTS-1;
  Pointer : 0..SOURCE_SLOTS;
  DestCount : 0..DEST_SLOTS;
  LineId : 0..NLINES-1;
  Byte : 0..255;
  Count : 0..MAX_COUNT;
  ItemId : 0..2*NLINES+NREGIONS;  -- 0 idle, then increment and decrement per line, then a marker per region
  QueueIndex : 0..WRITE_QUEUE-1;
  QueueLength : 0..WRITE_QUEUE;

  MapState : enum { MAP_FREE, MAP_ACQUIRE_PENDING, MAP_OWNED, MAP_RELEASE_PENDING, MAP_RELEASE_SENT };

  -- a SENT phase holds a message that the other side has not taken yet
  SourcePhase : enum {
    SOURCE_IDLE, SOURCE_ACQUIRE_SENT, SOURCE_ACQUIRE_WAIT, SOURCE_HEADER, SOURCE_COPY, SOURCE_COPIED,
    SOURCE_MAP_WRITE, SOURCE_MOVED_SENT, SOURCE_MOVED, SOURCE_RELEASE_SENT, SOURCE_RELEASE_WAIT,
    SOURCE_RELEASING, SOURCE_WRITE_BACK, SOURCE_DONE_SENT, SOURCE_RETIRING, SOURCE_DONE };

  DestPhase : enum {
    DEST_NONE, DEST_OPEN, DEST_DRAIN, DEST_DURABLE, DEST_RELEASE_SENT, DEST_RELEASE_WAIT, DEST_RELEASING,
    DEST_WRITE_BACK, DEST_DONE_SENT, DEST_DONE };

  EngineState : enum { ENGINE_NONE, ENGINE_MOVED, ENGINE_ACKED, ENGINE_DONE };

  WriteKind : enum { WRITE_DRAIN, WRITE_MOVE_MAP, WRITE_BACK };

  Location : record
    region : RegionId;
    slot : Slot;
  end;

  Write : record
    kind : WriteKind;
    region : RegionId;
    data : array [Slot] of Byte;  -- beats 1 and 2, undefined for a drain
  end;

  SourceContext : record
    phase : SourcePhase;
    count : array [SourceSlot] of Byte;  -- delta before the merge, then count or redirect
    pointer : Pointer;
    read_error : boolean;
    rank : 0..NSOURCES-1;                -- sources of the destination merged before this one
  end;

  DestContext : record
    phase : DestPhase;
    count : array [Slot] of Byte;
    next : DestCount;
    member : array [SourceId] of boolean;
    open_sources : 0..NSOURCES;
  end;

var
  -- MAPPING PIPELINE
  map_state : array [RegionId] of MapState;
  location : array [LineId] of Location;
  truth : array [LineId] of Count;

  -- DRAM
  dram : array [RegionId] of array [Slot] of Byte;
  write_queue : array [QueueIndex] of Write;
  write_length : QueueLength;

  -- BLOCK
  source : array [SourceId] of SourceContext;
  dest : DestContext;
  disabled : boolean;
  owned : array [RegionId] of boolean;  -- from the acquire marker (destination: the grant) until RELEASE_DONE

  -- COMPRESSION ENGINE
  engine : array [SourceId] of EngineState;

-- BLOCK VIEW
function SourceActive(s : SourceId) : boolean;
begin
  return source[s].phase = SOURCE_HEADER | source[s].phase = SOURCE_COPY | source[s].phase = SOURCE_COPIED
       | source[s].phase = SOURCE_MAP_WRITE | source[s].phase = SOURCE_MOVED_SENT | source[s].phase = SOURCE_MOVED
       | source[s].phase = SOURCE_RELEASE_SENT | source[s].phase = SOURCE_RELEASE_WAIT;
end;

function DestActive() : boolean;
begin
  return dest.phase = DEST_OPEN | dest.phase = DEST_DRAIN | dest.phase = DEST_DURABLE
       | dest.phase = DEST_RELEASE_SENT | dest.phase = DEST_RELEASE_WAIT;
end;

-- a marker or an ack is awaited from the cycle after the transfer that it answers
function MarkerWaiting(r : RegionId; release : boolean) : boolean;
begin
  if r = DEST then
    return release & (dest.phase = DEST_RELEASE_WAIT | (MUTANT = 8 & dest.phase = DEST_RELEASE_SENT));
  elsif release then
    return source[r].phase = SOURCE_RELEASE_WAIT | (MUTANT = 8 & source[r].phase = SOURCE_RELEASE_SENT);
  endif;
  return source[r].phase = SOURCE_ACQUIRE_WAIT | (MUTANT = 7 & source[r].phase = SOURCE_ACQUIRE_SENT);
end;

function AckWaiting(s : SourceId) : boolean;
begin
  return source[s].phase = SOURCE_MOVED | (MUTANT = 6 & source[s].phase = SOURCE_MOVED_SENT);
end;


function CommitDone(s : SourceId) : boolean;
begin
  return !(source[s].phase = SOURCE_IDLE | source[s].phase = SOURCE_ACQUIRE_SENT
         | source[s].phase = SOURCE_ACQUIRE_WAIT | source[s].phase = SOURCE_HEADER | source[s].phase = SOURCE_COPY);
end;

-- lines enter the destination in the order of the header merges
function EarlierCommitted(s : SourceId) : boolean;
begin
  for t : SourceId do
    if t != s & dest.member[t] then
      if !CommitDone(t) then
        if source[t].rank < source[s].rank then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function WritePending(r : RegionId) : boolean;
begin
  for i : QueueIndex do
    if i < write_length then
      if write_queue[i].region = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- DRAM as it will read once every queued write has landed
function DramView(r : RegionId; i : Slot) : Byte;
var value : Byte;
begin
  value := dram[r][i];
  for q : QueueIndex do
    if q < write_length then
      if write_queue[q].region = r & write_queue[q].kind != WRITE_DRAIN then
        value := write_queue[q].data[i];
      endif;
    endif;
  endfor;
  return value;
end;

function DestValue(i : Slot) : Byte;
begin
  if owned[DEST] then
    return dest.count[i];
  endif;
  return DramView(DEST, i);
end;

-- the count that a reader of the whole system would find for a line
function LineValue(l : LineId) : Byte;
var r : RegionId; i : Slot; value : Byte;
begin
  r := location[l].region;
  i := location[l].slot;
  if r = DEST then
    return DestValue(i);
  endif;
  if source[r].phase = SOURCE_HEADER then
    value := (DramView(r, i) + source[r].count[i]) % 256;
  elsif owned[r] then
    value := source[r].count[i];
  else
    value := DramView(r, i);
  endif;
  if value >= 128 then
    return DestValue(value - 128);
  endif;
  return value;
end;

function Finished() : boolean;
begin
  for s : SourceId do
    if !(source[s].phase = SOURCE_DONE | (source[s].phase = SOURCE_IDLE & disabled)) then
      return false;
    endif;
  endfor;
  for r : RegionId do
    if map_state[r] != MAP_FREE then
      return false;
    endif;
  endfor;
  return dest.phase = DEST_DONE & write_length = 0;
end;

-- MESSAGES TO THE MAPPING PIPELINE AND THE ENGINE
-- the mapping side takes an ownership message, op naming the state that it moves into
procedure SendOwnership(r : RegionId; op : MapState);
begin
  if op = MAP_ACQUIRE_PENDING then
    assert map_state[r] = MAP_FREE "ACQUIRE for a region the mapping side does not hold";
  elsif op = MAP_RELEASE_PENDING then
    assert map_state[r] = MAP_OWNED "RELEASE for a region the block does not own";
    if r != DEST then
      assert engine[r] = ENGINE_ACKED "RELEASE before the mapping table holds the moves";
    endif;
  else
    assert map_state[r] = MAP_RELEASE_SENT "RELEASE_DONE before the release marker";
    owned[r] := false;
  endif;
  map_state[r] := op;
end;

procedure SendMoved(s : SourceId);
begin
  assert engine[s] = ENGINE_NONE "MOVED twice or out of order";
  engine[s] := ENGINE_MOVED;
end;

procedure SendFinal(s : SourceId);
begin
  assert engine[s] = ENGINE_ACKED "FREED or KEPT before the ack";
  assert map_state[s] = MAP_FREE "FREED or KEPT before RELEASE_DONE is taken";
  engine[s] := ENGINE_DONE;
end;

procedure Enqueue(kind : WriteKind; r : RegionId);
begin
  assert write_length < WRITE_QUEUE "DRAM write queue overflow";
  write_queue[write_length].kind := kind;
  write_queue[write_length].region := r;
  undefine write_queue[write_length].data;
  for i : Slot do
    if kind = WRITE_BACK & r = DEST then
      write_queue[write_length].data[i] := dest.count[i];
    elsif kind != WRITE_DRAIN & i < SOURCE_SLOTS then
      -- move map: redirect for a moved slot, 0 otherwise; write-back: kept counts, 0 for committed slots
      if i < source[r].pointer then
        if kind = WRITE_MOVE_MAP & source[r].count[i] >= 128 then
          write_queue[write_length].data[i] := source[r].count[i];
        else
          write_queue[write_length].data[i] := 0;
        endif;
      elsif kind = WRITE_BACK then
        write_queue[write_length].data[i] := source[r].count[i];
      else
        write_queue[write_length].data[i] := 0;
      endif;
    elsif kind != WRITE_DRAIN then
      write_queue[write_length].data[i] := 0;
    endif;
  endfor;
  write_length := write_length + 1;
end;

procedure Retire(s : SourceId);
begin
  source[s].phase := SOURCE_RETIRING;
  undefine source[s].count;
  undefine source[s].pointer;
  undefine source[s].read_error;
end;

-- RELEASE_DONE offered, or already taken when done_sent
procedure FinishSource(s : SourceId; done_sent : boolean);
begin
  if done_sent then
    Retire(s);
  else
    source[s].phase := SOURCE_DONE_SENT;
  endif;
end;

-- COUNT LINKS AT THE BLOCK
procedure BlockUpdate(r : RegionId; i : Slot; delta : Byte; acquire_beside : boolean);
var field : Byte; d : Slot;
begin
  if r = DEST then
    if DestActive() then
      dest.count[i] := (dest.count[i] + delta) % 256;
    endif;
    return;
  endif;

  if !(SourceActive(r) | (source[r].phase = SOURCE_ACQUIRE_WAIT & acquire_beside & MUTANT != 3)) then
    return;
  endif;

  if source[r].phase = SOURCE_ACQUIRE_WAIT | source[r].phase = SOURCE_HEADER | i >= source[r].pointer then
    source[r].count[i] := (source[r].count[i] + delta) % 256;
    return;
  endif;

  -- redirect path
  field := source[r].count[i];
  assert field >= 128 "update to a dropped line";
  d := field - 128;
  assert DestActive() "redirected update reaches a released destination";
  dest.count[d] := (dest.count[d] + delta) % 256;
end;

procedure BlockMarker(r : RegionId; release : boolean);
begin
  if r = DEST then
    assert MarkerWaiting(DEST, release) "unexpected marker for the destination";
    dest.phase := DEST_RELEASING;
  elsif release then
    assert MarkerWaiting(r, true) "unexpected release marker";
    source[r].phase := SOURCE_RELEASING;
  else
    assert MarkerWaiting(r, false) "unexpected acquire marker";
    source[r].phase := SOURCE_HEADER;
    owned[r] := true;
  endif;
end;

-- LINK ITEMS
function IsUpdate(k : ItemId) : boolean;
begin
  return k >= 1 & k <= 2*NLINES;
end;

function IsMarker(k : ItemId) : boolean;
begin
  return k > 2*NLINES;
end;

function ItemLine(k : ItemId) : LineId;
begin
  return (k - 1) / 2;
end;

function ItemDelta(k : ItemId) : Byte;
begin
  if (k - 1) % 2 = 0 then
    return 1;
  endif;
  return 255;
end;

function ItemStep(k : ItemId) : -1..1;
begin
  if (k - 1) % 2 = 0 then
    return 1;
  endif;
  return -1;
end;

function ItemRegion(k : ItemId) : RegionId;
begin
  if IsMarker(k) then
    return k - 2*NLINES - 1;
  endif;
  return location[ItemLine(k)].region;
end;

function ItemReady(k : ItemId) : boolean;
begin
  if IsMarker(k) then
    return map_state[ItemRegion(k)] = MAP_ACQUIRE_PENDING | map_state[ItemRegion(k)] = MAP_RELEASE_PENDING;
  elsif IsUpdate(k) then
    return map_state[ItemRegion(k)] != MAP_RELEASE_SENT;
  endif;
  return true;
end;

-- a dead line gets no update, and a count never leaves 0..MAX_COUNT
function StepAllowed(l : LineId; step : -2..2) : boolean;
begin
  return truth[l] > 0 & truth[l] + step >= 0 & truth[l] + step <= MAX_COUNT;
end;

-- Two updates in one cycle give the same result as two cycles in a row at this level, so a cycle
-- carries at most one update, alone or beside a marker.
function PairAllowed(a : ItemId; b : ItemId) : boolean;
begin
  if !(a = 0 | IsMarker(b)) | b = 0 | (IsMarker(a) & a = b) then
    return false;
  endif;
  if !(ItemReady(a) & ItemReady(b)) then
    return false;
  endif;
  if IsUpdate(a) then
    return StepAllowed(ItemLine(a), ItemStep(a));
  endif;
  if IsUpdate(b) then
    return StepAllowed(ItemLine(b), ItemStep(b));
  endif;
  return true;
end;

function MarkerBeside(k : ItemId; other : ItemId) : boolean;
begin
  return IsUpdate(k) & IsMarker(other) & ItemRegion(other) = ItemRegion(k);
end;

function AcquireBeside(k : ItemId; other : ItemId) : boolean;
begin
  return MarkerBeside(k, other) & map_state[ItemRegion(other)] = MAP_ACQUIRE_PENDING;
end;

-- mapping side applies an update to a header it holds
procedure MapUpdate(k : ItemId; beside : boolean);
var r : RegionId; i : Slot;
begin
  r := ItemRegion(k);
  i := location[ItemLine(k)].slot;
  if !beside & (map_state[r] = MAP_FREE | map_state[r] = MAP_ACQUIRE_PENDING) then
    assert !owned[r] "mapping side touched an owned header";
    dram[r][i] := (dram[r][i] + ItemDelta(k)) % 256;
  endif;
  truth[ItemLine(k)] := truth[ItemLine(k)] + ItemStep(k);
end;

ruleset a : ItemId; b : ItemId do
  rule "link cycle"
    a <= b & PairAllowed(a, b)
  ==>
  var acquire_a : boolean; acquire_b : boolean; beside_a : boolean; beside_b : boolean;
  begin
    acquire_a := AcquireBeside(a, b);
    acquire_b := AcquireBeside(b, a);
    beside_a := MarkerBeside(a, b);
    beside_b := MarkerBeside(b, a);

    -- block side, with the contexts as they were before the cycle
    if IsUpdate(a) then
      BlockUpdate(ItemRegion(a), location[ItemLine(a)].slot, ItemDelta(a), acquire_a);
    endif;
    if IsUpdate(b) then
      BlockUpdate(ItemRegion(b), location[ItemLine(b)].slot, ItemDelta(b), acquire_b);
    endif;
    if IsMarker(a) then
      BlockMarker(ItemRegion(a), map_state[ItemRegion(a)] = MAP_RELEASE_PENDING);
    endif;
    if IsMarker(b) then
      BlockMarker(ItemRegion(b), map_state[ItemRegion(b)] = MAP_RELEASE_PENDING);
    endif;

    -- mapping side
    if IsUpdate(a) then
      MapUpdate(a, beside_a);
    endif;
    if IsUpdate(b) then
      MapUpdate(b, beside_b);
    endif;
    for k : ItemId do
      if (k = a | k = b) & IsMarker(k) then
        if map_state[ItemRegion(k)] = MAP_ACQUIRE_PENDING then
          map_state[ItemRegion(k)] := MAP_OWNED;
        else
          map_state[ItemRegion(k)] := MAP_RELEASE_SENT;
        endif;
      endif;
    endfor;
  end;
end;

-- BLOCK
ruleset s : SourceId do
  rule "acquire source"
    source[s].phase = SOURCE_IDLE & !disabled & (s = 0 | source[s-1].phase != SOURCE_IDLE)
    & (dest.phase = DEST_NONE | dest.phase = DEST_OPEN)
  ==>
  begin
    for i : SourceSlot do
      source[s].count[i] := 0;
    endfor;
    source[s].pointer := 0;
    source[s].read_error := false;
    source[s].phase := SOURCE_ACQUIRE_SENT;
  end;

  rule "merge header"
    source[s].phase = SOURCE_HEADER
  ==>
  begin
    for i : SourceSlot do
      assert dram[s][i] < 128 "header holds a redirect";
      source[s].count[i] := (source[s].count[i] + dram[s][i]) % 256;
    endfor;
    if dest.phase = DEST_NONE then
      for i : Slot do
        dest.count[i] := 0;
      endfor;
      dest.next := 0;
      dest.open_sources := 0;
      for t : SourceId do
        dest.member[t] := false;
      endfor;
      dest.phase := DEST_OPEN;
      owned[DEST] := true;
    endif;
    assert dest.phase = DEST_OPEN "source merged with no open destination";
    dest.member[s] := true;
    source[s].rank := dest.open_sources;
    dest.open_sources := dest.open_sources + 1;
    source[s].phase := SOURCE_COPY;
  end;

  rule "commit line"
    source[s].phase = SOURCE_COPY & EarlierCommitted(s) & !source[s].read_error
  ==>
  var p : SourceSlot; d : Slot; live : Byte;
  begin
    p := source[s].pointer;
    live := source[s].count[p];
    if live != 0 then
      d := dest.next;
      source[s].count[p] := 128 + d;
      dest.count[d] := (dest.count[d] + live) % 256;
      dest.next := dest.next + 1;
    endif;
    source[s].pointer := p + 1;
    if p + 1 = SOURCE_SLOTS then
      source[s].phase := SOURCE_COPIED;
      undefine source[s].rank;
    endif;
  end;

  -- the errored line and every later one stay in place
  rule "read error"
    source[s].phase = SOURCE_COPY & EarlierCommitted(s)
  ==>
  begin
    source[s].read_error := true;
    source[s].phase := SOURCE_COPIED;
    undefine source[s].rank;
  end;

  rule "write move map"
    source[s].phase = SOURCE_COPIED & dest.phase = DEST_DURABLE
  ==>
  begin
    Enqueue(WRITE_MOVE_MAP, s);
    source[s].phase := SOURCE_MAP_WRITE;
  end;

  rule "release drain"
    source[s].phase = SOURCE_RELEASING
  ==>
  begin
    if source[s].read_error then
      Enqueue(WRITE_BACK, s);
      source[s].phase := SOURCE_WRITE_BACK;
      if MUTANT = 2 then
        SendOwnership(s, MAP_FREE);
      endif;
    else
      FinishSource(s, false);
    endif;
  end;

  -- retirement starts after the RELEASE_DONE transfer, and the context is freed with the completion
  rule "retire and complete"
    source[s].phase = SOURCE_RETIRING | (MUTANT = 5 & source[s].phase = SOURCE_DONE_SENT)
  ==>
  begin
    SendFinal(s);
    source[s].phase := SOURCE_DONE;

    -- the destination goes with its last source
    if dest.phase != DEST_DONE then
      dest.open_sources := dest.open_sources - 1;
      if (dest.open_sources = 0 | MUTANT = 1) & dest.phase = DEST_DURABLE & MUTANT != 4 then
        dest.phase := DEST_RELEASE_SENT;
      endif;
    endif;
  end;
end;

rule "disable"
  !disabled & source[0].phase != SOURCE_IDLE & source[NSOURCES-1].phase = SOURCE_IDLE
==>
begin
  disabled := true;
end;

-- A candidate not yet acquired does not hold the destination open. S1 then waits for a second
-- destination, which the model leaves out, until the disable.
rule "close destination"
  dest.phase = DEST_OPEN
  & (forall s : SourceId do CommitDone(s) | source[s].phase = SOURCE_IDLE end)
==>
begin
  Enqueue(WRITE_DRAIN, DEST);
  dest.phase := DEST_DRAIN;
end;

rule "release drain destination"
  dest.phase = DEST_RELEASING
==>
begin
  Enqueue(WRITE_BACK, DEST);
  dest.phase := DEST_WRITE_BACK;
  if MUTANT = 2 then
    SendOwnership(DEST, MAP_FREE);
  endif;
end;

-- DRAM WRITE AND RESPONSE
rule "write response"
  write_length > 0
==>
var w : Write; s : SourceId;
begin
  w := write_queue[0];
  for q : QueueIndex do
    if q + 1 < write_length then
      write_queue[q] := write_queue[q + 1];
    endif;
  endfor;
  write_length := write_length - 1;
  undefine write_queue[write_length];

  assert owned[w.region] "block write lands on a header it no longer owns";
  if w.kind != WRITE_DRAIN then
    for i : Slot do
      dram[w.region][i] := w.data[i];
    endfor;
  endif;

  if w.kind = WRITE_DRAIN then
    assert dest.phase = DEST_DRAIN "unexpected drain response";
    dest.phase := DEST_DURABLE;
  elsif w.region = DEST then
    assert dest.phase = DEST_WRITE_BACK "unexpected destination write-back response";
    if MUTANT != 2 then
      dest.phase := DEST_DONE_SENT;
    else
      undefine dest;
      dest.phase := DEST_DONE;
    endif;
  else
    s := w.region;
    if w.kind = WRITE_MOVE_MAP then
      assert source[s].phase = SOURCE_MAP_WRITE "unexpected move map response";
      source[s].phase := SOURCE_MOVED_SENT;
    else
      assert source[s].phase = SOURCE_WRITE_BACK "unexpected write-back response";
      FinishSource(s, MUTANT = 2);
    endif;
  endif;
end;

-- OWNERSHIP AND COMPLETION TRANSFERS
ruleset s : SourceId do
  rule "mapping side takes an ownership message"
    source[s].phase = SOURCE_ACQUIRE_SENT | source[s].phase = SOURCE_RELEASE_SENT | source[s].phase = SOURCE_DONE_SENT
  ==>
  begin
    switch source[s].phase
    case SOURCE_ACQUIRE_SENT:
      SendOwnership(s, MAP_ACQUIRE_PENDING);
      source[s].phase := SOURCE_ACQUIRE_WAIT;
    case SOURCE_RELEASE_SENT:
      SendOwnership(s, MAP_RELEASE_PENDING);
      source[s].phase := SOURCE_RELEASE_WAIT;
    else
      SendOwnership(s, MAP_FREE);
      Retire(s);
    endswitch;
  end;

  rule "engine takes MOVED"
    source[s].phase = SOURCE_MOVED_SENT
  ==>
  begin
    SendMoved(s);
    source[s].phase := SOURCE_MOVED;
  end;
end;

rule "mapping side takes a destination message"
  dest.phase = DEST_RELEASE_SENT | dest.phase = DEST_DONE_SENT
==>
begin
  if dest.phase = DEST_RELEASE_SENT then
    SendOwnership(DEST, MAP_RELEASE_PENDING);
    dest.phase := DEST_RELEASE_WAIT;
  else
    SendOwnership(DEST, MAP_FREE);
    undefine dest;
    dest.phase := DEST_DONE;
  endif;
end;

-- EARLY ANSWERS
-- A marker or an ack taken while the message that it answers is still offered must be counted and
-- ignored. The rules fire only in that window, so that they never hide a deadlock.
function MarkerEarly(r : RegionId; release : boolean) : boolean;
begin
  if r = DEST then
    return release & dest.phase = DEST_RELEASE_SENT;
  elsif release then
    return source[r].phase = SOURCE_RELEASE_SENT;
  endif;
  return source[r].phase = SOURCE_ACQUIRE_SENT;
end;

ruleset r : RegionId; release : boolean do
  rule "early marker"
    MarkerEarly(r, release)
  ==>
  begin
    if MarkerWaiting(r, release) then
      BlockMarker(r, release);
    endif;
  end;
end;

ruleset s : SourceId do
  rule "early ack"
    source[s].phase = SOURCE_MOVED_SENT
  ==>
  begin
    if AckWaiting(s) then
      source[s].phase := SOURCE_RELEASE_SENT;
    endif;
  end;
end;

-- COMPRESSION ENGINE AND MAPPING TABLE
ruleset s : SourceId do
  rule "mapping table update and ack"
    engine[s] = ENGINE_MOVED
  ==>
  begin
    -- the move map is the one owned header that the mapping side reads
    assert !WritePending(s) "move map read while a write to it is queued";
    for i : SourceSlot do
      if dram[s][i] >= 128 then
        location[s * SOURCE_SLOTS + i].region := DEST;
        location[s * SOURCE_SLOTS + i].slot := dram[s][i] - 128;
      else
        assert dram[s][i] = 0 "move map holds a count";
      endif;
    endfor;
    engine[s] := ENGINE_ACKED;

    assert AckWaiting(s) "unexpected cmp_ack";
    source[s].phase := SOURCE_RELEASE_SENT;
  end;
end;

rule "quiescent"
  Finished()
==>
begin
end;

startstate
begin
  for r : RegionId do
    for i : Slot do
      dram[r][i] := 0;
    endfor;
  endfor;
  for l : LineId do
    location[l].region := l / SOURCE_SLOTS;
    location[l].slot := l % SOURCE_SLOTS;
    dram[l / SOURCE_SLOTS][l % SOURCE_SLOTS] := 1;
    truth[l] := 1;
  endfor;
  for r : RegionId do
    map_state[r] := MAP_FREE;
  endfor;
  map_state[DEST] := MAP_OWNED;  -- a granted region belongs to the block
  undefine write_queue;
  write_length := 0;
  for s : SourceId do
    undefine source[s];
    source[s].phase := SOURCE_IDLE;
    engine[s] := ENGINE_NONE;
  endfor;
  undefine dest;
  dest.phase := DEST_NONE;
  disabled := false;
  for r : RegionId do
    owned[r] := false;
  endfor;
end;

-- PROPERTIES
invariant "every line reads its true count"
  forall l : LineId do LineValue(l) = truth[l] end;

invariant "every line reads its true count in DRAM at the end"
  Finished() -> forall l : LineId do dram[location[l].region][location[l].slot] = truth[l] end;

invariant "the mapping side sends updates only while it holds or has handed over the region"
  forall r : RegionId do (owned[r] & r != DEST) -> map_state[r] != MAP_FREE end;

invariant "completions follow the evacuation"
  forall s : SourceId do
    (engine[s] = ENGINE_DONE -> source[s].phase = SOURCE_DONE)
    & (source[s].phase = SOURCE_DONE -> engine[s] = ENGINE_DONE)
  end;

liveness "everything is released"
  Finished();

-- the cases the properties are meant for
cover "two sources in one destination, second acked first"
  engine[1] = ENGINE_ACKED & engine[0] = ENGINE_MOVED;

cover "kept source writes its counts back"
  source[0].phase = SOURCE_WRITE_BACK | source[1].phase = SOURCE_WRITE_BACK;

cover "destination released with one source"
  dest.phase = DEST_RELEASE_WAIT & disabled;

cover "destination closed while a candidate waits"
  dest.phase = DEST_DRAIN & source[1].phase = SOURCE_IDLE & !disabled;

cover "second source merged and committed first"
  source[1].phase = SOURCE_COPIED & source[0].phase = SOURCE_COPY;

cover "everything released with a moved line of count 2"
  Finished() & exists l : LineId do location[l].region = DEST & truth[l] = 2 end;
