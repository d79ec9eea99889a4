-- ----------------------------------------------------------------------------
-- miss_protocol.m : miss, fill and heap-write message model
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES     : 2;
  LINES       : 2;
  WAYS        : 2;
  WRITE_IDS   : 2;
  LANES       : 2;
  ROB_DEPTH   : 2;
  START_LIMIT : 2;

type
  EntryId     : 0..ENTRIES-1;
  LineId      : 0..LINES-1;
  WayId       : 0..WAYS-1;
  WriteId     : scalarset(WRITE_IDS);
  LaneId      : scalarset(LANES);
  RobSlot     : 0..ROB_DEPTH-1;
  Version     : 0..START_LIMIT;
  WaiterCount : 0..LANES*ROB_DEPTH;
  RangeCode   : 1..3;

  DataKind    : enum { Fresh, Torn, Zero };
  EntryState  : enum { Free, Allocated, Issued, Filled };
  RobState    : enum { Empty, Pending, Served };

  Descriptor : record
    kind    : DataKind;
    line    : LineId;
    version : Version;
  end;

  MissEntry : record
    state   : EntryState;
    line    : LineId;
    waiters : WaiterCount;
    overlap : array[WriteId] of boolean;
    refetch : boolean;
    written : boolean;
  end;

  ReadChannel : record
    busy    : boolean;
    sampled : boolean;
    data    : Descriptor;
  end;

  FillBuffer : record
    valid : boolean;
    entry : EntryId;
    data  : Descriptor;
  end;

  CacheWay : record
    valid : boolean;
    line  : LineId;
    data  : Descriptor;
  end;

  PendingWrite : record
    busy  : boolean;
    range : array[LineId] of boolean;
  end;

  RobEntry : record
    state    : RobState;
    line     : LineId;
    entry    : EntryId;
    required : Version;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  mshr   : array[EntryId] of MissEntry;
  read   : array[EntryId] of ReadChannel;
  fill   : FillBuffer;
  cache  : array[WayId] of CacheWay;
  write  : array[WriteId] of PendingWrite;
  memory : array[LineId] of Version;
  starts : 0..START_LIMIT;
  rob    : array[LaneId] of array[RobSlot] of RobEntry;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function PendingCount(line : LineId) : 0..WRITE_IDS;
var n : 0..WRITE_IDS;
begin
  n := 0;
  for w : WriteId do
    if write[w].busy & write[w].range[line] then
      n := n + 1;
    end;
  end;
  return n;
end;

function RobUsed(lane : LaneId) : 0..ROB_DEPTH;
var n : 0..ROB_DEPTH;
begin
  n := 0;
  for s : RobSlot do
    if rob[lane][s].state != Empty then
      n := n + 1;
    end;
  end;
  return n;
end;

function CacheHit(line : LineId) : boolean;
begin
  return exists w : WayId do cache[w].valid & cache[w].line = line end;
end;

function FillMatch(line : LineId) : boolean;
begin
  return fill.valid & mshr[fill.entry].line = line;
end;

function EntryMatch(line : LineId) : boolean;
begin
  return exists k : EntryId do mshr[k].state != Free & mshr[k].line = line end;
end;

function EntryFree() : boolean;
begin
  return exists k : EntryId do mshr[k].state = Free end;
end;

function WaitersOf(k : EntryId) : WaiterCount;
var n : WaiterCount;
begin
  n := 0;
  for lane : LaneId do
    for s : RobSlot do
      if rob[lane][s].state = Pending & rob[lane][s].entry = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure ClearEntry(k : EntryId);
begin
  mshr[k].state := Free;
  undefine mshr[k].line;
  mshr[k].waiters := 0;
  undefine mshr[k].overlap;
  undefine mshr[k].refetch;
  undefine mshr[k].written;
end;

procedure ClearFill();
begin
  fill.valid := false;
  undefine fill.entry;
  undefine fill.data;
end;

procedure ClearRead(k : EntryId);
begin
  read[k].busy := false;
  undefine read[k].sampled;
  undefine read[k].data;
end;

procedure ClearWay(w : WayId);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].data;
end;

procedure ClearRob(lane : LaneId; s : RobSlot);
begin
  rob[lane][s].state := Empty;
  undefine rob[lane][s].line;
  undefine rob[lane][s].entry;
  undefine rob[lane][s].required;
end;

-- A lookup after a start must see at least the version that the matching end
-- creates, so the bound counts every write still pending on the line.
procedure Deliver(lane : LaneId; s : RobSlot; data : Descriptor);
begin
  assert data.kind != Torn "torn descriptor delivered";
  assert data.line = rob[lane][s].line "descriptor of another line delivered";
  if data.kind = Fresh then
    assert data.version >= rob[lane][s].required "stale descriptor delivered";
  end;
  rob[lane][s].state := Served;
  undefine rob[lane][s].entry;
  undefine rob[lane][s].required;
end;

-- Refetch drop
procedure DropFill();
var k : EntryId;
begin
  k := fill.entry;
  mshr[k].state := Allocated;
  undefine mshr[k].written;
  ClearFill();
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for k : EntryId do
    ClearEntry(k);
    ClearRead(k);
  end;
  ClearFill();
  for w : WayId do
    ClearWay(w);
  end;
  for w : WriteId do
    write[w].busy := false;
    undefine write[w].range;
  end;
  for l : LineId do
    memory[l] := 0;
  end;
  starts := 0;
  for lane : LaneId do
    for s : RobSlot do
      ClearRob(lane, s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookup, merge and allocation
-- ----------------------------------------------------------------------------

ruleset lane : LaneId; line : LineId do
  rule "lookup"
    RobUsed(lane) < ROB_DEPTH &
    (CacheHit(line) | FillMatch(line) | EntryMatch(line) | EntryFree())
  ==>
  var s : RobSlot;
      done : boolean;
  begin
    s := RobUsed(lane);
    rob[lane][s].state := Pending;
    rob[lane][s].line := line;
    rob[lane][s].required := memory[line] + PendingCount(line);

    if CacheHit(line) then
      for w : WayId do
        if cache[w].valid & cache[w].line = line then
          Deliver(lane, s, cache[w].data);
        end;
      end;

    elsif FillMatch(line) then
      Deliver(lane, s, fill.data);

    elsif EntryMatch(line) then
      for k : EntryId do
        if mshr[k].state != Free & mshr[k].line = line then
          mshr[k].waiters := mshr[k].waiters + 1;
          rob[lane][s].entry := k;
        end;
      end;

    else
      done := false;
      for k : EntryId do
        if !done & mshr[k].state = Free then
          done := true;
          mshr[k].state := Allocated;
          mshr[k].line := line;
          mshr[k].waiters := 1;
          mshr[k].refetch := false;
          for w : WriteId do
            mshr[k].overlap[w] := write[w].busy & write[w].range[line];
          end;
          rob[lane][s].entry := k;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Gather and AXI return
-- ----------------------------------------------------------------------------

ruleset k : EntryId do
  rule "issue"
    mshr[k].state = Allocated &
    forall w : WriteId do !mshr[k].overlap[w] end
  ==>
  begin
    assert !read[k].busy "read issued twice for one arid";
    mshr[k].state := Issued;
    mshr[k].refetch := false;
    read[k].busy := true;
    read[k].sampled := false;
  end;
end;

-- L2 samples memory once at any time between the AR and the R beat
ruleset k : EntryId; failed : boolean do
  rule "l2 read"
    read[k].busy & !read[k].sampled
  ==>
  var line : LineId;
  begin
    line := mshr[k].line;
    read[k].sampled := true;
    read[k].data.line := line;
    if failed then
      read[k].data.kind := Zero;
    elsif PendingCount(line) > 0 then
      read[k].data.kind := Torn;
    else
      read[k].data.kind := Fresh;
      read[k].data.version := memory[line];
    end;
  end;
end;

ruleset k : EntryId do
  rule "read return"
    read[k].busy & read[k].sampled & !fill.valid
  ==>
  begin
    assert mshr[k].state = Issued "read data for an entry that is not issued";
    if mshr[k].refetch then
      mshr[k].state := Allocated;
      mshr[k].refetch := false;
    else
      mshr[k].state := Filled;
      mshr[k].written := false;
      fill.valid := true;
      fill.entry := k;
      fill.data := read[k].data;
    end;
    ClearRead(k);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fill, drain and free
-- ----------------------------------------------------------------------------

ruleset victim : WayId do
  rule "tag write"
    fill.valid & !mshr[fill.entry].written
  ==>
  var line : LineId;
  begin
    line := mshr[fill.entry].line;
    assert fill.data.kind != Torn "torn line written to the cache";
    if fill.data.kind = Fresh then
      for w : WayId do
        if w != victim then
          assert !(cache[w].valid & cache[w].line = line) "line in two ways";
        end;
      end;
      cache[victim].valid := true;
      cache[victim].line := line;
      cache[victim].data := fill.data;
    end;
    mshr[fill.entry].written := true;
  end;
end;

ruleset lane : LaneId; s : RobSlot do
  rule "drain"
    fill.valid & rob[lane][s].state = Pending & rob[lane][s].entry = fill.entry
  ==>
  begin
    assert mshr[fill.entry].waiters > 0 "drain with a zero waiter count";
    mshr[fill.entry].waiters := mshr[fill.entry].waiters - 1;
    Deliver(lane, s, fill.data);
  end;
end;

rule "free"
  fill.valid & mshr[fill.entry].waiters = 0 & mshr[fill.entry].written
==>
begin
  ClearEntry(fill.entry);
  ClearFill();
end;

-- ----------------------------------------------------------------------------
-- Heap-write notifications and flush
-- ----------------------------------------------------------------------------

-- A start marks every overlapping entry from its issue until it is freed. An
-- entry in the fill buffer loses its data even when the tag write is done,
-- because waiters that merge later would otherwise be served the old line.
ruleset w : WriteId; code : RangeCode do
  rule "notify start"
    !write[w].busy & starts < START_LIMIT
  ==>
  begin
    starts := starts + 1;
    write[w].busy := true;
    for l : LineId do
      write[w].range[l] := ((code >> l) & 1) = 1;
    end;

    for v : WayId do
      ClearWay(v);
    end;

    for k : EntryId do
      if mshr[k].state != Free then
        if write[w].range[mshr[k].line] then
          mshr[k].overlap[w] := true;
          if mshr[k].state = Issued then
            mshr[k].refetch := true;
          elsif mshr[k].state = Filled then
            DropFill();
          end;
        end;
      end;
    end;
  end;
end;

ruleset w : WriteId do
  rule "notify end"
    write[w].busy
  ==>
  begin
    for l : LineId do
      if write[w].range[l] then
        memory[l] := memory[l] + 1;
      end;
    end;
    for k : EntryId do
      if mshr[k].state != Free then
        mshr[k].overlap[w] := false;
      end;
    end;
    write[w].busy := false;
    undefine write[w].range;
  end;
end;

rule "ring flush"
  exists w : WayId do cache[w].valid end
==>
begin
  for w : WayId do
    ClearWay(w);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer retire
-- ----------------------------------------------------------------------------

ruleset lane : LaneId do
  rule "retire"
    rob[lane][0].state = Served
  ==>
  begin
    for s : RobSlot do
      if s < ROB_DEPTH - 1 then
        rob[lane][s] := rob[lane][s + 1];
      end;
    end;
    ClearRob(lane, ROB_DEPTH - 1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one entry per line"
  forall i : EntryId do forall j : EntryId do
    (i != j & mshr[i].state != Free & mshr[j].state != Free)
    -> mshr[i].line != mshr[j].line
  end end;

invariant "line in at most one way"
  forall i : WayId do forall j : WayId do
    (i != j & cache[i].valid & cache[j].valid) -> cache[i].line != cache[j].line
  end end;

invariant "cached line has no open gather"
  forall w : WayId do forall k : EntryId do
    (cache[w].valid & mshr[k].state != Free & mshr[k].line = cache[w].line)
    -> (mshr[k].state = Filled & mshr[k].written)
  end end;

invariant "fill buffer holds the filled entry"
  forall k : EntryId do
    (mshr[k].state = Filled) = (fill.valid & fill.entry = k)
  end;

invariant "read in flight only for an issued entry"
  forall k : EntryId do
    read[k].busy = (mshr[k].state = Issued)
  end;

invariant "waiter count matches the waiting lookups"
  forall k : EntryId do
    mshr[k].waiters = WaitersOf(k)
  end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "cached line is current"
  forall w : WayId do
    cache[w].valid ->
      (cache[w].data.kind = Fresh &
       cache[w].data.version = memory[cache[w].line] &
       PendingCount(cache[w].line) = 0)
  end;

invariant "every pending write holds its entries"
  forall k : EntryId do forall w : WriteId do
    (mshr[k].state != Free & write[w].busy & write[w].range[mshr[k].line])
    -> mshr[k].overlap[w]
  end end;

invariant "held issue is marked for refetch"
  forall k : EntryId do
    (mshr[k].state = Issued & exists w : WriteId do mshr[k].overlap[w] end)
    -> mshr[k].refetch
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

ruleset lane : LaneId; s : RobSlot do
  liveness "every waiter is served"
    rob[lane][s].state != Pending;
end;
