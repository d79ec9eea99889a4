-- ----------------------------------------------------------------------------
-- pipeline.m : cycle model of lookup, miss tracking and dedupe
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The two halves meet only at the ROB and are checked one at a time, each with
-- the other half replaced by a free environment there, because the coupled
-- model runs far past five minutes. HALF selects the half.
--
-- Line l sits alone in bank l, so two lanes meet only on one line, and its set
-- is one valid bit, because a second copy of a line is caught at the fill
-- writer whichever way it would take. Keys 0 and 1 share shadow macro 0 (slot
-- 0 of stages 0 and 1), key 2 is in macro 1.
const
  LOOKUP_HALF : 1;
  DEDUPE_HALF : 2;
  HALF        : LOOKUP_HALF;

  LANES       : 2;
  ROB_DEPTH   : 2;
  LINES       : 2;
  ENTRIES     : 2;
  KEYS        : 3;
  MACROS      : 2;
  QUEUE_DEPTH : 3;
  CREDITS     : 2;

type
  LaneId      : 0..LANES-1;
  RobIndex    : 0..ROB_DEPTH-1;
  RobCount    : 0..ROB_DEPTH;
  LineId      : 0..LINES-1;
  EntryId     : 0..ENTRIES-1;
  KeyId       : 0..KEYS-1;
  MacroId     : 0..MACROS-1;
  Value       : 0..LINES-1;
  WaiterCount : 0..LANES*ROB_DEPTH;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  QueueCount  : 0..QUEUE_DEPTH;
  CreditCount : 0..CREDITS;
  PairIndex   : 0..1;

  BindCode    : 0..LINES*KEYS;
  ReturnCode  : 0..ENTRIES;
  NoteCode    : 0..4;

  StageKind   : enum { Lookup, Drain };
  EntryState  : enum { Free, Allocated, Issued, Filled };
  RobState    : enum { Empty, Waiting, Ready };

  IssueSlot : record
    valid : boolean;
    line  : LineId;
    index : RobIndex;
  end;

  LaneStage : record
    valid : boolean;
    kind  : StageKind;
    line  : LineId;
    index : RobIndex;
    entry : EntryId;
  end;

  RobEntry : record
    state   : RobState;
    line    : LineId;
    key     : KeyId;
    value   : Value;
    pending : boolean;
    entry   : EntryId;
  end;

  MissEntry : record
    state   : EntryState;
    line    : LineId;
    waiters : WaiterCount;
    overlap : boolean;
    refetch : boolean;
    written : boolean;
  end;

  AddressRegister : record
    valid : boolean;
    entry : EntryId;
  end;

  ReadChannel : record
    busy  : boolean;
    stale : boolean;
  end;

  FillBuffer : record
    valid : boolean;
    entry : EntryId;
    stale : boolean;
  end;

  PendingWrite : record
    busy  : boolean;
    range : array[LineId] of boolean;
  end;

  DedupeSlot : record
    valid   : boolean;
    lane    : LaneId;
    key     : KeyId;
    value   : Value;
    old     : Value;
    changed : boolean;
  end;

  QueueEntry : record
    valid : boolean;
    key   : KeyId;
    value : Value;
  end;

  Machine : record
    issue     : array[LaneId] of IssueSlot;
    tag       : array[LaneId] of LaneStage;
    data      : array[LaneId] of LaneStage;
    rob       : array[LaneId] of array[RobIndex] of RobEntry;
    mshr      : array[EntryId] of MissEntry;
    ar        : AddressRegister;
    read      : array[EntryId] of ReadChannel;
    fill      : FillBuffer;
    cache     : array[LineId] of boolean;
    write     : PendingWrite;
    bank_turn : LaneId;
    next_lane : LaneId;
    compare   : array[PairIndex] of DedupeSlot;
    emit      : array[PairIndex] of DedupeSlot;
    queue     : array[QueueIndex] of QueueEntry;
    shadow    : array[KeyId] of Value;
    credits   : CreditCount;
    reference : array[KeyId] of Value;
    table     : array[KeyId] of Value;
    order     : LaneId;
  end;

var
  m : Machine;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function MacroOf(key : KeyId) : MacroId;
begin
  if key = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

function BindLine(code : BindCode) : LineId;
begin
  return (code - 1) / KEYS;
end;

function BindKey(code : BindCode) : KeyId;
begin
  return (code - 1) % KEYS;
end;

function RobUsed(lane : LaneId) : RobCount;
var n : RobCount;
begin
  n := 0;
  for i : RobIndex do
    if m.rob[lane][i].state != Empty then
      n := n + 1;
    end;
  end;
  return n;
end;

function QueueUsed() : QueueCount;
var n : QueueCount;
begin
  n := 0;
  for q : QueueIndex do
    if m.queue[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function QueueHolds(key : KeyId) : boolean;
begin
  return exists q : QueueIndex do m.queue[q].valid & m.queue[q].key = key end;
end;

function QueueNewest(key : KeyId) : Value;
var v : Value;
begin
  for q : QueueIndex do
    if m.queue[q].valid & m.queue[q].key = key then
      v := m.queue[q].value;
    end;
  end;
  return v;
end;

function EffectiveShadow(key : KeyId) : Value;
begin
  if QueueHolds(key) then
    return QueueNewest(key);
  end;
  return m.shadow[key];
end;

function WaitersOf(k : EntryId) : WaiterCount;
var n : WaiterCount;
begin
  n := 0;
  for lane : LaneId do
    for i : RobIndex do
      if m.rob[lane][i].state = Waiting & m.rob[lane][i].pending &
         m.rob[lane][i].entry = k then
        n := n + 1;
      end;
    end;
    if m.tag[lane].valid & m.tag[lane].kind = Drain & m.tag[lane].entry = k then
      n := n + 1;
    end;
    if m.data[lane].valid & m.data[lane].kind = Drain & m.data[lane].entry = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function Covered(line : LineId) : boolean;
begin
  return m.write.busy & m.write.range[line];
end;

procedure ClearStage(var stage : LaneStage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.line;
  undefine stage.index;
  undefine stage.entry;
end;

procedure ClearRob(var entry : RobEntry);
begin
  entry.state := Empty;
  undefine entry.line;
  undefine entry.key;
  undefine entry.value;
  undefine entry.pending;
  undefine entry.entry;
end;

procedure ClearEntry(var entry : MissEntry);
begin
  entry.state := Free;
  undefine entry.line;
  entry.waiters := 0;
  undefine entry.overlap;
  undefine entry.refetch;
  undefine entry.written;
end;

procedure ClearSlot(var slot : DedupeSlot);
begin
  slot.valid := false;
  undefine slot.lane;
  undefine slot.key;
  undefine slot.value;
  undefine slot.old;
  undefine slot.changed;
end;

procedure ClearQueueEntry(var entry : QueueEntry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.value;
end;

procedure RetireHead(var s : Machine; lane : LaneId);
begin
  for i : RobIndex do
    if i < ROB_DEPTH - 1 then
      s.rob[lane][i] := s.rob[lane][i + 1];
    end;
  end;
  ClearRob(s.rob[lane][ROB_DEPTH - 1]);
  if s.issue[lane].valid then
    assert s.issue[lane].index >= 1 "retired entry still in the lane";
    s.issue[lane].index := s.issue[lane].index - 1;
  end;
  if s.tag[lane].valid then
    assert s.tag[lane].index >= 1 "retired entry still in the lane";
    s.tag[lane].index := s.tag[lane].index - 1;
  end;
  if s.data[lane].valid then
    assert s.data[lane].index >= 1 "retired entry still in the lane";
    s.data[lane].index := s.data[lane].index - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for lane : LaneId do
    m.issue[lane].valid := false;
    undefine m.issue[lane].line;
    undefine m.issue[lane].index;
    ClearStage(m.tag[lane]);
    ClearStage(m.data[lane]);
    for i : RobIndex do
      ClearRob(m.rob[lane][i]);
    end;
  end;
  for k : EntryId do
    ClearEntry(m.mshr[k]);
    m.read[k].busy := false;
    undefine m.read[k].stale;
  end;
  m.ar.valid := false;
  undefine m.ar.entry;
  m.fill.valid := false;
  undefine m.fill.entry;
  undefine m.fill.stale;
  for l : LineId do
    m.cache[l] := false;
  end;
  m.write.busy := false;
  undefine m.write.range;
  m.bank_turn := 0;
  m.next_lane := 0;
  for p : PairIndex do
    ClearSlot(m.compare[p]);
    ClearSlot(m.emit[p]);
  end;
  for q : QueueIndex do
    ClearQueueEntry(m.queue[q]);
  end;
  for key : KeyId do
    m.shadow[key] := 0;
    m.reference[key] := 0;
    m.table[key] := 0;
  end;
  m.credits := CREDITS;
  m.order := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Inputs sampled on the edge: an R beat, a notification (1 to 3 start with
-- a range, 4 end), l2_arready and a bank grant for the fill writer. Bindings,
-- credits and the far side of the ROB are registered inputs and change between
-- edges.
procedure Clock(beat : ReturnCode; note : NoteCode; arready : boolean;
                fill_grant : boolean);
var
  n          : Machine;
  start      : boolean;
  finish     : boolean;
  range      : array[LineId] of boolean;
  line       : LineId;
  k          : EntryId;
  found      : boolean;
  merges     : array[EntryId] of WaiterCount;
  drained    : array[EntryId] of WaiterCount;
  allocated  : array[LaneId] of boolean;
  new_entry  : array[LaneId] of EntryId;
  taken      : array[EntryId] of boolean;
  tag_held   : array[LaneId] of boolean;
  drain_lane : array[LaneId] of boolean;
  request    : array[LaneId] of boolean;
  cand_line  : array[LaneId] of LineId;
  cand_index : array[LaneId] of RobIndex;
  from_issue : array[LaneId] of boolean;
  winner     : LaneId;
  fill_write : boolean;
  fill_line  : LineId;
  accepted   : boolean;
  emitted    : boolean;
  advance    : boolean;
  pushes     : QueueCount;
  enter      : boolean;
  pair       : boolean;
  older      : LaneId;
  younger    : LaneId;
  need       : array[PairIndex] of boolean;
  source     : array[PairIndex] of Value;
  key        : KeyId;
  busy_macro : array[MacroId] of boolean;
  retired    : array[LaneId] of RobCount;
  queue_new  : array[QueueIndex] of QueueEntry;
  queue_n    : QueueCount;
  done_macro : array[MacroId] of boolean;
  index      : RobCount;
begin
  n := m;
  retired[0] := 0;
  retired[1] := 0;
  for lane : LaneId do
    request[lane] := false;
    from_issue[lane] := false;
  end;
  for mc : MacroId do
    busy_macro[mc] := false;
  end;
  start := note >= 1 & note <= 3;
  finish := note = 4;
  for l : LineId do
    range[l] := ((note >> l) & 1) = 1;
  end;
  for e : EntryId do
    merges[e] := 0;
    drained[e] := 0;
    taken[e] := false;
  end;

  fill_write := fill_grant;
  if m.fill.valid then
    fill_line := m.mshr[m.fill.entry].line;
  end;

  if HALF = LOOKUP_HALF then

    -- --------------------------------------------------------------------------
    -- Cycle 3: lane result into the ROB
    -- --------------------------------------------------------------------------

    for lane : LaneId do
      if m.data[lane].valid then
        index := m.data[lane].index;
        assert m.rob[lane][index].state = Waiting "ROB entry written twice";
        assert !m.rob[lane][index].pending "ROB entry written while it waits on an entry";
        assert m.data[lane].line = m.rob[lane][index].line "descriptor of another line delivered";
        n.rob[lane][index].state := Ready;
        n.rob[lane][index].value := m.data[lane].line;
        undefine n.rob[lane][index].pending;
        if m.data[lane].kind = Drain then
          drained[m.data[lane].entry] := drained[m.data[lane].entry] + 1;
        end;
        ClearStage(n.data[lane]);
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Cycle 2: tag compare, MSHR and fill buffer compare, merge or allocate
    -- --------------------------------------------------------------------------

    for lane : LaneId do
      tag_held[lane] := false;
      allocated[lane] := false;
      if m.tag[lane].valid then
        index := m.tag[lane].index;
        if m.tag[lane].kind = Drain then
          n.data[lane] := m.tag[lane];
        else
          line := m.tag[lane].line;
          if m.cache[line] then
            assert !Covered(line) "hit on a line under a pending write";
            n.data[lane] := m.tag[lane];
          elsif m.fill.valid & fill_line = line then
            assert !m.fill.stale "stale fill buffer served to a lookup";
            n.data[lane] := m.tag[lane];
          else
            found := false;
            for e : EntryId do
              if m.mshr[e].state != Free & m.mshr[e].line = line then
                found := true;
                k := e;
              end;
            end;
            if !found & lane = 1 & allocated[0] then
              if m.tag[0].line = line then
                found := true;
                k := new_entry[0];
              end;
            end;
            if found then
              merges[k] := merges[k] + 1;
              n.rob[lane][index].pending := true;
              n.rob[lane][index].entry := k;
            else
              for e : EntryId do
                if !found & m.mshr[e].state = Free & !taken[e] then
                  found := true;
                  k := e;
                end;
              end;
              if found then
                taken[k] := true;
                allocated[lane] := true;
                new_entry[lane] := k;
                n.mshr[k].state := Allocated;
                n.mshr[k].line := line;
                n.mshr[k].refetch := false;
                n.mshr[k].overlap := (Covered(line) & !finish) | (start & range[line]);
                undefine n.mshr[k].written;
                merges[k] := merges[k] + 1;
                n.rob[lane][index].pending := true;
                n.rob[lane][index].entry := k;
              else
                tag_held[lane] := true;
              end;
            end;
            ClearStage(n.data[lane]);
          end;
        end;
        if !tag_held[lane] then
          ClearStage(n.tag[lane]);
        end;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Cycle 1: drain and lookup arbitration for the lane slots and banks
    -- --------------------------------------------------------------------------

    for lane : LaneId do
      drain_lane[lane] := false;
      request[lane] := false;
      from_issue[lane] := m.issue[lane].valid;
      if from_issue[lane] then
        cand_line[lane] := m.issue[lane].line;
        cand_index[lane] := m.issue[lane].index;
      end;
      if !tag_held[lane] then
        if m.fill.valid then
          for i : RobIndex do
            if !drain_lane[lane] & m.rob[lane][i].state = Waiting &
               m.rob[lane][i].pending & m.rob[lane][i].entry = m.fill.entry then
              assert !m.fill.stale "stale fill buffer drained";
              drain_lane[lane] := true;
              n.rob[lane][i].pending := false;
              undefine n.rob[lane][i].entry;
              n.tag[lane].valid := true;
              n.tag[lane].kind := Drain;
              n.tag[lane].index := i;
              n.tag[lane].entry := m.fill.entry;
              n.tag[lane].line := fill_line;
            end;
          end;
        end;
        request[lane] := from_issue[lane] & !drain_lane[lane];
        if request[lane] & fill_write then
          if cand_line[lane] = fill_line then
            request[lane] := false;
          end;
        end;
      end;
    end;

    if request[0] & request[1] then
      if cand_line[0] = cand_line[1] then
        winner := m.bank_turn;
        request[1 - winner] := false;
        n.bank_turn := 1 - winner;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Gather issue and AXI
    -- --------------------------------------------------------------------------

    accepted := m.ar.valid & arready;
    if accepted then
      k := m.ar.entry;
      assert !m.read[k].busy "arid issued twice";
      n.read[k].busy := true;
      n.read[k].stale := m.mshr[k].refetch;
      n.ar.valid := false;
      undefine n.ar.entry;
    end;
    if !m.ar.valid | accepted then
      found := false;
      for e : EntryId do
        if !found & m.mshr[e].state = Allocated & !m.mshr[e].overlap then
          found := true;
          k := e;
        end;
      end;
      if found then
        assert !Covered(m.mshr[k].line) "gather issued under a pending write";
        n.ar.valid := true;
        n.ar.entry := k;
        n.mshr[k].state := Issued;
        n.mshr[k].refetch := false;
      end;
    end;

    if beat != ENTRIES then
      k := beat;
      assert m.mshr[k].state = Issued "read data for an entry that is not issued";
      n.read[k].busy := false;
      undefine n.read[k].stale;
      if m.mshr[k].refetch then
        n.mshr[k].state := Allocated;
        n.mshr[k].refetch := false;
      else
        assert !m.read[k].stale "stale read not marked for refetch";
        n.mshr[k].state := Filled;
        n.mshr[k].written := false;
        n.fill.valid := true;
        n.fill.entry := k;
        n.fill.stale := false;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Fill writer and waiter counts
    -- --------------------------------------------------------------------------

    if fill_write then
      assert !m.fill.stale "stale line written to the cache";
      assert !m.cache[fill_line] "line cached twice";
      n.cache[fill_line] := true;
      n.mshr[m.fill.entry].written := true;
    end;

    for e : EntryId do
      if m.mshr[e].state != Free | taken[e] then
        n.mshr[e].waiters := m.mshr[e].waiters + merges[e] - drained[e];
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Heap-write notifications
    -- --------------------------------------------------------------------------

    -- The flush wins over a fill writer's valid bit on the same edge. An entry
    -- allocated on this edge took the start or end through its own bypass.
    if start then
      n.write.busy := true;
      n.write.range := range;
      for l : LineId do
        n.cache[l] := false;
      end;
      for e : EntryId do
        if m.mshr[e].state != Free & n.mshr[e].state != Free then
          if range[n.mshr[e].line] then
            n.mshr[e].overlap := true;
            if n.mshr[e].state = Issued then
              n.mshr[e].refetch := true;
              if n.read[e].busy then
                n.read[e].stale := true;
              end;
            elsif n.mshr[e].state = Filled then
              n.mshr[e].state := Allocated;
              undefine n.mshr[e].written;
              n.fill.valid := false;
              undefine n.fill.entry;
              undefine n.fill.stale;
            end;
          end;
        end;
      end;
      if n.fill.valid then
        if range[n.mshr[n.fill.entry].line] then
          n.fill.stale := true;
        end;
      end;
    end;

    if finish then
      n.write.busy := false;
      undefine n.write.range;
      for e : EntryId do
        if m.mshr[e].state != Free & n.mshr[e].state != Free then
          n.mshr[e].overlap := false;
        end;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Free
    -- --------------------------------------------------------------------------

    if m.fill.valid & n.fill.valid then
      k := m.fill.entry;
      if n.mshr[k].state = Filled & n.mshr[k].waiters = 0 & n.mshr[k].written then
        ClearEntry(n.mshr[k]);
        n.fill.valid := false;
        undefine n.fill.entry;
        undefine n.fill.stale;
      end;
    end;

  end;

  if HALF = DEDUPE_HALF then

    -- --------------------------------------------------------------------------
    -- Cycle 6: credit check and update output
    -- --------------------------------------------------------------------------

    pushes := 0;
    for p : PairIndex do
      if m.emit[p].valid & m.emit[p].changed then
        pushes := pushes + 1;
      end;
    end;
    emitted := pushes <= m.credits;
    if emitted then
      n.credits := m.credits - pushes;
      for p : PairIndex do
        if m.emit[p].valid then
          if m.emit[p].changed then
            n.table[m.emit[p].key] := m.emit[p].value;
          end;
          ClearSlot(n.emit[p]);
        end;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Cycle 5: shadow compare against the sequential reference
    -- --------------------------------------------------------------------------

    advance := m.compare[0].valid & emitted;
    pushes := 0;
    if advance then
      for p : PairIndex do
        if m.compare[p].valid then
          key := m.compare[p].key;
          assert m.compare[p].lane = n.order "binding left out of order";
          assert m.compare[p].old = n.reference[key] "shadow compare used a stale value";
          n.emit[p] := m.compare[p];
          n.emit[p].changed := m.compare[p].value != m.compare[p].old;
          undefine n.emit[p].old;
          if n.emit[p].changed then
            pushes := pushes + 1;
          end;
          n.reference[key] := m.compare[p].value;
          n.order := 1 - n.order;
          ClearSlot(n.compare[p]);
        end;
      end;
    end;

    -- --------------------------------------------------------------------------
    -- Cycle 4: pair selection, shadow read or bypass
    -- --------------------------------------------------------------------------

    -- A pair enters only while two queue entries stay free after this edge's
    -- pushes, because its own writes are queued one edge later.
    older := m.next_lane;
    younger := 1 - older;
    enter := (!m.compare[0].valid | advance) &
             QueueUsed() + pushes + 2 <= QUEUE_DEPTH &
             m.rob[older][0].state = Ready;
    if enter then
      pair := m.rob[younger][0].state = Ready;

      for p : PairIndex do
        need[p] := false;
        if p = 0 | pair then
          if p = 0 then
            key := m.rob[older][0].key;
          else
            key := m.rob[younger][0].key;
          end;
          need[p] := false;
          if p = 1 & key = m.rob[older][0].key then
            source[p] := m.rob[older][0].value;
          elsif m.compare[1].valid & m.compare[1].key = key then
            source[p] := m.compare[1].value;
          elsif m.compare[0].valid & m.compare[0].key = key then
            source[p] := m.compare[0].value;
          elsif QueueHolds(key) then
            source[p] := QueueNewest(key);
          else
            need[p] := true;
            source[p] := m.shadow[key];
          end;
        end;
      end;

      if pair & need[0] & need[1] then
        if MacroOf(m.rob[older][0].key) = MacroOf(m.rob[younger][0].key) then
          pair := false;
        end;
      end;

      for p : PairIndex do
        if p = 0 | pair then
          if p = 0 then
            n.compare[p].lane := older;
          else
            n.compare[p].lane := younger;
          end;
          n.compare[p].valid := true;
          n.compare[p].key := m.rob[n.compare[p].lane][0].key;
          n.compare[p].value := m.rob[n.compare[p].lane][0].value;
          n.compare[p].old := source[p];
          undefine n.compare[p].changed;
          if need[p] then
            assert !busy_macro[MacroOf(n.compare[p].key)] "two reads of one shadow macro";
            busy_macro[MacroOf(n.compare[p].key)] := true;
          end;
          retired[n.compare[p].lane] := 1;
        end;
      end;
      if !pair then
        n.next_lane := younger;
      end;
    end;

    -- Shadow write queue: the oldest write of every idle macro retires, then the
    -- compare stage appends its changed values
    queue_n := 0;
    for q : QueueIndex do
      ClearQueueEntry(queue_new[q]);
    end;
    for mc : MacroId do
      done_macro[mc] := busy_macro[mc];
    end;
    for q : QueueIndex do
      if m.queue[q].valid then
        if !done_macro[MacroOf(m.queue[q].key)] then
          done_macro[MacroOf(m.queue[q].key)] := true;
          n.shadow[m.queue[q].key] := m.queue[q].value;
        else
          queue_new[queue_n] := m.queue[q];
          queue_n := queue_n + 1;
        end;
      end;
    end;
    if advance then
      for p : PairIndex do
        if n.emit[p].valid then
          if n.emit[p].changed then
            queue_new[queue_n].valid := true;
            queue_new[queue_n].key := n.emit[p].key;
            queue_new[queue_n].value := n.emit[p].value;
            queue_n := queue_n + 1;
          end;
        end;
      end;
    end;
    n.queue := queue_new;

  end;

  -- --------------------------------------------------------------------------
  -- Issue slot and ROB retire
  -- --------------------------------------------------------------------------

  for lane : LaneId do
    if request[lane] then
      n.tag[lane].valid := true;
      n.tag[lane].kind := Lookup;
      n.tag[lane].line := cand_line[lane];
      n.tag[lane].index := cand_index[lane];
      undefine n.tag[lane].entry;
      n.issue[lane].valid := false;
      undefine n.issue[lane].line;
      undefine n.issue[lane].index;
    end;
    if retired[lane] = 1 then
      RetireHead(n, lane);
    end;
  end;

  m := n;
end;

ruleset beat : ReturnCode; note : NoteCode; arready : boolean;
        fill_grant : boolean do
  rule "lookup half clock"
    HALF = LOOKUP_HALF &
    (beat = ENTRIES | (m.read[beat].busy & !m.fill.valid)) &
    (note = 0 | (note < 4 & !m.write.busy) | (note = 4 & m.write.busy)) &
    (!arready | m.ar.valid) &
    (!fill_grant | (m.fill.valid & !m.mshr[m.fill.entry].written))
  ==>
  begin
    Clock(beat, note, arready, fill_grant);
  end;
end;

rule "dedupe half clock"
  HALF = DEDUPE_HALF
==>
begin
  Clock(ENTRIES, 0, false, false);
end;

-- ----------------------------------------------------------------------------
-- Registered inputs
-- ----------------------------------------------------------------------------

-- The lookup half needs no slot, so its bindings use key 0 only
ruleset lane : LaneId; code : BindCode do
  rule "binding"
    HALF = LOOKUP_HALF & code != 0 & BindKey(code) = 0 &
    !m.issue[lane].valid & RobUsed(lane) < ROB_DEPTH
  ==>
  var index : RobIndex;
  begin
    index := RobUsed(lane);
    m.rob[lane][index].state := Waiting;
    m.rob[lane][index].line := BindLine(code);
    m.rob[lane][index].key := BindKey(code);
    m.rob[lane][index].pending := false;
    m.issue[lane].valid := true;
    m.issue[lane].line := BindLine(code);
    m.issue[lane].index := index;
  end;
end;

-- A binding reaches the dedupe half with its data, since only the head of a
-- lane is ever read there, and one ROB entry per lane is enough to meet every
-- pair and stall
ruleset lane : LaneId; code : BindCode do
  rule "resolved binding"
    HALF = DEDUPE_HALF & code != 0 & m.rob[lane][0].state = Empty
  ==>
  begin
    m.rob[lane][0].state := Ready;
    m.rob[lane][0].line := BindLine(code);
    m.rob[lane][0].key := BindKey(code);
    m.rob[lane][0].value := BindLine(code);
  end;
end;

ruleset lane : LaneId do
  rule "dedupe takes the head"
    HALF = LOOKUP_HALF & m.rob[lane][0].state = Ready
  ==>
  begin
    RetireHead(m, lane);
  end;
end;

rule "credit return"
  HALF = DEDUPE_HALF & m.credits < CREDITS
==>
begin
  m.credits := m.credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Ownership and waiters
-- ----------------------------------------------------------------------------

invariant "one entry per line"
  forall i : EntryId do forall j : EntryId do
    (i != j & m.mshr[i].state != Free & m.mshr[j].state != Free)
    -> m.mshr[i].line != m.mshr[j].line
  end end;

invariant "cached line has no open gather"
  forall l : LineId do forall k : EntryId do
    (m.cache[l] & m.mshr[k].state != Free &
     m.mshr[k].line = l)
    -> (m.mshr[k].state = Filled & m.mshr[k].written)
  end end;

invariant "waiter count matches the waiting ROB entries"
  forall k : EntryId do m.mshr[k].waiters = WaitersOf(k) end;

invariant "fill buffer holds the filled entry"
  forall k : EntryId do
    (m.mshr[k].state = Filled) = (m.fill.valid & m.fill.entry = k)
  end;

invariant "read in flight only for an issued entry"
  forall k : EntryId do m.read[k].busy -> m.mshr[k].state = Issued end;

-- ----------------------------------------------------------------------------
-- Heap-write hazard
-- ----------------------------------------------------------------------------

invariant "overlap bit equals the pending range"
  forall k : EntryId do
    m.mshr[k].state != Free -> m.mshr[k].overlap = Covered(m.mshr[k].line)
  end;

invariant "gather under a pending write is marked for refetch"
  forall k : EntryId do
    (m.mshr[k].state = Issued & m.mshr[k].overlap) -> m.mshr[k].refetch
  end;

invariant "no valid line under a pending write"
  forall l : LineId do
    m.cache[l] -> !Covered(l)
  end;

-- ----------------------------------------------------------------------------
-- Dedupe
-- ----------------------------------------------------------------------------

invariant "shadow equals the sequential reference"
  forall key : KeyId do EffectiveShadow(key) = m.reference[key] end;

invariant "resource table equals the reference once the emitter is empty"
  (!m.emit[0].valid & !m.compare[0].valid) ->
    forall key : KeyId do m.table[key] = m.reference[key] end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- The head of each lane can always be served, so every binding is served in
-- turn once the far side takes the heads
ruleset lane : LaneId do
  liveness "the ROB head is always served"
    m.rob[lane][0].state != Waiting;
end;

liveness "every resolved binding leaves and the shadow queue drains"
  HALF = LOOKUP_HALF |
  ((forall lane : LaneId do m.rob[lane][0].state = Empty end) &
   !m.compare[0].valid & !m.emit[0].valid & !m.queue[0].valid);
