-- ----------------------------------------------------------------------------
-- pipeline.m : cycle model of lookup, miss tracking and dedupe
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The two halves meet only at the ROB and are checked one at a time, each with
-- the other half replaced by a free environment there, because the coupled
-- model runs far past five minutes. HALF selects the half, and DESIGN selects
-- the frozen dedupe or the one with the late change's valid bits.
--
-- The dedupe half reads only the head of each lane. The late change's run
-- keeps LATE_ROB_DEPTH ROB entries and a mask queue of MASK_QUEUE_DEPTH
-- entries per lane, holds every value at 0 and clears stage 0 only. One
-- queue entry is the smallest depth that fills, so the lane hold is reached.
-- With two ROB entries it was still growing past 15 million states after
-- 240 s. Its sends come from clear valid bits alone, and the frozen run
-- checks the values with every bit set. The lines between the late change's
-- labels are left out of the frozen runs, which keeps their states small.
--
-- Line l sits alone in bank l, so two lanes meet only on one line, and its set
-- is one valid bit, because a second copy of a line is caught at the fill
-- writer whichever way it would take. Key 0 is slot 0 of stage 0, key 1 slot 0
-- of stage 1 and key 2 slot 1 of stage 0, so keys 0 and 1 are two rows of
-- shadow macro 0 and key 2 is in macro 1.
const
  LOOKUP_HALF   : 1;
  DEDUPE_HALF   : 2;
  HALF          : LOOKUP_HALF;

  FROZEN_DESIGN : 1;
  ECO_DESIGN    : 2;
  DESIGN        : FROZEN_DESIGN;

  LANES         : 2;
  ROB_DEPTH     : 2;
  LINES         : 2;
  ENTRIES       : 2;
  KEYS          : 3;
  STAGES        : 2;
  MACROS        : 2;
  CREDITS       : 2;

  LATE_ROB_DEPTH   : 1;
  MASK_QUEUE_DEPTH : 1;
  LATE_VALUES      : 1;
  LATE_STAGES      : 1;

type
  LaneId      : 0..LANES-1;
  RobIndex    : 0..ROB_DEPTH-1;
  RobSlot     : 0..LATE_ROB_DEPTH-1;
  QueueSlot   : 0..MASK_QUEUE_DEPTH-1;
  RobCount    : 0..ROB_DEPTH;
  LineId      : 0..LINES-1;
  EntryId     : 0..ENTRIES-1;
  KeyId       : 0..KEYS-1;
  MacroId     : 0..MACROS-1;
  Value       : 0..LINES-1;
  WaiterCount : 0..LANES*ROB_DEPTH;
  StageId     : 0..STAGES-1;

  -- Wide enough that an overdrawn count fails the invariant, not its range
  CreditCount : -LANES..CREDITS;
  Outstanding : 0..CREDITS+LANES;
  MaskCount   : -1..MASK_QUEUE_DEPTH+1;
  PairIndex   : 0..1;

  BindCode    : 0..LINES*KEYS;
  RebindBits  : 0..(1 << STAGES) - 1;
  ReturnCode  : 0..ENTRIES;
  NoteCode    : 0..4;

  StageKind   : enum { Lookup, Drain };
  EntryState  : enum { Free, Allocated, Issued, Filled };
  RobState    : enum { Empty, Waiting, Ready, Emitted };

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

  MaskBits : array[StageId] of boolean;

  -- mask is the marker's mask as emitted, kept for the sequential reference.
  -- The late change's pipeline reads the mask queues instead.
  RobEntry : record
    state   : RobState;
    line    : LineId;
    key     : KeyId;
    value   : Value;
    pending : boolean;
    entry   : EntryId;
    -- Late change
    marker  : boolean;
    mask    : MaskBits;
    -- End of late change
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

  -- expected and first come from the sequential reference, not the RTL
  CompareSlot : record
    valid    : boolean;
    lane     : LaneId;
    key      : KeyId;
    value    : Value;
    queued   : boolean;
    held     : Value;
    expected : Value;
    -- Late change
    first    : boolean;
    -- End of late change
  end;

  WriteEntry : record
    valid : boolean;
    key   : KeyId;
    value : Value;
  end;

  PortRegister : record
    pending : boolean;
    key     : KeyId;
    value   : Value;
  end;

  MaskWrite : record
    valid : boolean;
    index : RobSlot;
    bits  : MaskBits;
  end;

  MaskEntry : record
    valid : boolean;
    index : RobSlot;
    bits  : MaskBits;
  end;

  Machine : record
    issue         : array[LaneId] of IssueSlot;
    tag           : array[LaneId] of LaneStage;
    data          : array[LaneId] of LaneStage;
    rob           : array[LaneId] of array[RobIndex] of RobEntry;
    mshr          : array[EntryId] of MissEntry;
    ar            : AddressRegister;
    read          : array[EntryId] of ReadChannel;
    fill          : FillBuffer;
    cache         : array[LineId] of boolean;
    write         : PendingWrite;
    bank_turn     : LaneId;
    next_lane     : LaneId;
    compare       : array[PairIndex] of CompareSlot;
    entry         : array[MacroId] of WriteEntry;
    memory        : array[KeyId] of Value;
    read_data     : array[MacroId] of Value;
    port          : array[PairIndex] of PortRegister;
    credits       : CreditCount;
    outstanding   : Outstanding;
    table         : array[KeyId] of Value;
    reference     : array[KeyId] of Value;
    order         : LaneId;
    -- Late change
    shadow_valid  : array[KeyId] of boolean;
    update_clear  : array[PairIndex] of MaskBits;
    rob_head      : array[LaneId] of RobSlot;
    mask_head     : array[LaneId] of RobSlot;
    mask_queue    : array[LaneId] of array[QueueSlot] of MaskEntry;
    write_pointer : array[LaneId] of QueueSlot;
    read_pointer  : array[LaneId] of QueueSlot;
    leave_pending : array[LaneId] of boolean;
    match_pending : array[LaneId] of boolean;
    mask_write    : array[LaneId] of MaskWrite;
    mask_count    : array[LaneId] of MaskCount;
    mask_full     : array[LaneId] of boolean;
    full_seen     : array[LaneId] of boolean;
    pending_clear : array[StageId] of boolean;
    cleared       : array[KeyId] of boolean;
    -- End of late change
  end;

var
  m : Machine;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function MacroOf(key : KeyId) : MacroId;
begin
  if key = 2 then
    return 1;
  end;
  return 0;
end;

function StageOf(key : KeyId) : StageId;
begin
  if key = 1 then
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

function DedupeDepth() : RobCount;
begin
  if DESIGN = ECO_DESIGN then
    return LATE_ROB_DEPTH;
  end;
  return 1;
end;

-- Binding n goes to lane n mod 2, and the ROBs hold the bindings from the
-- next to leave, in lane next_lane, onwards
function EmitLane() : LaneId;
begin
  return (m.next_lane + RobUsed(0) + RobUsed(1)) % LANES;
end;

-- A lane takes one binding per cycle
function CanEmit() : boolean;
var lane : LaneId;
begin
  lane := EmitLane();
  -- Late change
  if m.full_seen[lane] then
    return false;
  end;
  -- End of late change
  return RobUsed(lane) < DedupeDepth() &
         !exists i : RobIndex do m.rob[lane][i].state = Emitted end;
end;

-- Late change
function MaskSet(bits : MaskBits) : boolean;
begin
  return exists stage : StageId do bits[stage] end;
end;

function Flagged(entry : RobEntry) : boolean;
begin
  return entry.state != Empty & entry.marker & MaskSet(entry.mask);
end;

-- The removal of the previous cycle, which the queue applies at this edge
function MaskPop(lane : LaneId) : boolean;
begin
  return m.leave_pending[lane] & m.match_pending[lane];
end;

-- mask_head and the read pointer take their step one edge after the leave,
-- so the match adds the pending step
function HeadIndex(lane : LaneId) : RobSlot;
begin
  return (m.mask_head[lane] + (m.leave_pending[lane] ? 1 : 0)) % LATE_ROB_DEPTH;
end;

function HeadPointer(lane : LaneId) : QueueSlot;
begin
  return (m.read_pointer[lane] + (MaskPop(lane) ? 1 : 0)) % MASK_QUEUE_DEPTH;
end;

-- The entry at the queue's head matches a marker at the ROB head with its
-- index
function HeadMatch(lane : LaneId) : boolean;
var entry : MaskEntry;
begin
  entry := m.mask_queue[lane][HeadPointer(lane)];
  return m.rob[lane][0].state = Ready & m.rob[lane][0].marker &
         entry.valid & entry.index = HeadIndex(lane);
end;

-- An entry that the edge clears counts until that edge
function Popped(lane : LaneId; q : QueueSlot) : boolean;
begin
  return MaskPop(lane) & m.read_pointer[lane] = q;
end;

function QueueEntries(lane : LaneId) : MaskCount;
var n : MaskCount;
begin
  n := 0;
  for q : QueueSlot do
    if m.mask_queue[lane][q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function LiveEntries(lane : LaneId) : MaskCount;
var n : MaskCount;
begin
  n := 0;
  for q : QueueSlot do
    if m.mask_queue[lane][q].valid & !Popped(lane, q) then
      n := n + 1;
    end;
  end;
  return n;
end;

function FlaggedInFlight(lane : LaneId) : MaskCount;
var n : MaskCount;
begin
  n := 0;
  for i : RobIndex do
    if Flagged(m.rob[lane][i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A valid bit after the release of the pair in the compare register
function ValidAfterPair(key : KeyId) : boolean;
var v : boolean;
begin
  v := m.shadow_valid[key] & !m.update_clear[0][StageOf(key)];
  if m.compare[0].valid then
    v := v | m.compare[0].key = key;
  end;
  v := v & !m.update_clear[1][StageOf(key)];
  if m.compare[1].valid then
    v := v | m.compare[1].key = key;
  end;
  return v;
end;
-- End of late change

function EffectiveShadow(key : KeyId) : Value;
begin
  if m.entry[MacroOf(key)].valid & m.entry[MacroOf(key)].key = key then
    return m.entry[MacroOf(key)].value;
  end;
  return m.memory[key];
end;

function InFlight(key : KeyId) : boolean;
begin
  return exists p : PairIndex do
    (m.compare[p].valid & m.compare[p].key = key) |
    (m.port[p].pending & m.port[p].key = key)
  end;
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
  -- Late change
  undefine entry.marker;
  undefine entry.mask;
  -- End of late change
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

procedure ClearCompare(var slot : CompareSlot);
begin
  slot.valid := false;
  undefine slot.lane;
  undefine slot.key;
  undefine slot.value;
  undefine slot.queued;
  undefine slot.held;
  undefine slot.expected;
  -- Late change
  undefine slot.first;
  -- End of late change
end;

procedure ClearWrite(var entry : WriteEntry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.value;
end;

procedure ClearPort(var port : PortRegister);
begin
  port.pending := false;
  undefine port.key;
  undefine port.value;
end;

-- Late change
procedure ClearMaskWrite(var write : MaskWrite);
begin
  write.valid := false;
  undefine write.index;
  undefine write.bits;
end;

procedure ClearMaskEntry(var entry : MaskEntry);
begin
  entry.valid := false;
  undefine entry.index;
  undefine entry.bits;
end;
-- End of late change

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
    ClearCompare(m.compare[p]);
    ClearPort(m.port[p]);
  end;
  for mc : MacroId do
    ClearWrite(m.entry[mc]);
    undefine m.read_data[mc];
  end;
  for key : KeyId do
    m.memory[key] := 0;
    m.reference[key] := 0;
    m.table[key] := 0;
  end;

  -- Late change
  for key : KeyId do
    m.shadow_valid[key] := true;
    m.cleared[key] := false;
  end;
  for p : PairIndex do
    for stage : StageId do
      m.update_clear[p][stage] := false;
    end;
  end;
  for lane : LaneId do
    m.rob_head[lane] := 0;
    m.mask_head[lane] := 0;
    for q : QueueSlot do
      ClearMaskEntry(m.mask_queue[lane][q]);
    end;
    m.write_pointer[lane] := 0;
    m.read_pointer[lane] := 0;
    m.leave_pending[lane] := false;
    m.match_pending[lane] := false;
    ClearMaskWrite(m.mask_write[lane]);
    m.mask_count[lane] := 0;
    m.mask_full[lane] := false;
    m.full_seen[lane] := false;
  end;
  for stage : StageId do
    m.pending_clear[stage] := false;
  end;
  -- End of late change

  m.credits := CREDITS;
  m.outstanding := 0;
  m.order := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Inputs sampled on the edge: an R beat, a notification (1 to 3 start with
-- a range, 4 end), l2_arready and a bank grant for the fill writer. Bindings,
-- credits and the far side of the ROB are registered inputs and change between
-- edges.
procedure LookupClock(beat : ReturnCode; note : NoteCode; arready : boolean;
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
  index      : RobCount;
begin
  n := m;
  for lane : LaneId do
    request[lane] := false;
    from_issue[lane] := false;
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

  -- --------------------------------------------------------------------------
  -- Issue slot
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
  end;

  m := n;
end;

procedure DedupeClock();
var
  n             : Machine;
  accept        : boolean;
  load          : boolean;
  old           : Value;
  changed       : array[PairIndex] of boolean;
  candidate     : array[PairIndex] of boolean;
  send          : array[PairIndex] of boolean;
  update        : array[PairIndex] of PortRegister;
  sent          : 0..LANES;
  older         : LaneId;
  room          : boolean;
  head          : array[PairIndex] of RobEntry;
  lane          : array[PairIndex] of LaneId;
  macro         : array[PairIndex] of MacroId;
  older_match   : boolean;
  younger_match : boolean;
  same_slot     : boolean;
  go            : array[PairIndex] of boolean;
  reads         : array[PairIndex] of boolean;
  valid_read    : array[PairIndex] of boolean;
  mask          : array[PairIndex] of MaskBits;
  match         : array[LaneId] of boolean;
  leave         : boolean;
  slot          : QueueSlot;
  key           : KeyId;
  bit           : boolean;
begin
  n := m;

  -- --------------------------------------------------------------------------
  -- Cycle 6: send decision and credits
  -- --------------------------------------------------------------------------

  accept := !m.port[0].pending & !m.port[1].pending;
  load := accept & m.compare[0].valid;
  for p : PairIndex do
    valid_read[p] := true;
  end;

  -- Late change
  -- Valid bits of the pair in compare, from the state before the pair and
  -- the pair's own clears
  if DESIGN = ECO_DESIGN then
    if m.compare[0].valid then
      key := m.compare[0].key;
      valid_read[0] := m.shadow_valid[key] & !m.update_clear[0][StageOf(key)];
    end;
    if m.compare[1].valid then
      key := m.compare[1].key;
      valid_read[1] := ((m.shadow_valid[key] & !m.update_clear[0][StageOf(key)]) |
                        m.compare[0].key = key) & !m.update_clear[1][StageOf(key)];
    end;
  end;
  -- End of late change

  for p : PairIndex do
    changed[p] := false;
    if m.compare[p].valid then
      if m.compare[p].queued then
        old := m.compare[p].held;
      else
        old := m.read_data[MacroOf(m.compare[p].key)];
      end;
      assert old = m.compare[p].expected "shadow compare used a stale value";
      changed[p] := !valid_read[p] | old != m.compare[p].value;
      -- Late change
      if load then
        assert !m.compare[p].first | changed[p]
          "first binding of a cleared slot dropped";
        assert changed[p] = (m.compare[p].first | m.compare[p].expected != m.compare[p].value)
          "send decision differs from the table and the valid bit";
      end;
      -- End of late change
    end;
  end;

  for p : PairIndex do
    candidate[p] := m.port[p].pending | (load & changed[p]);
    if m.port[p].pending then
      update[p] := m.port[p];
    elsif candidate[p] then
      update[p].key := m.compare[p].key;
      update[p].value := m.compare[p].value;
    end;
  end;
  send[0] := candidate[0] & m.credits >= 1;
  if candidate[0] then
    send[1] := candidate[1] & m.credits >= 2;
  else
    send[1] := candidate[1] & m.credits >= 1;
  end;

  sent := 0;
  for p : PairIndex do
    ClearPort(n.port[p]);
    if send[p] then
      n.table[update[p].key] := update[p].value;
      sent := sent + 1;
    elsif candidate[p] then
      n.port[p].pending := true;
      n.port[p].key := update[p].key;
      n.port[p].value := update[p].value;
    end;
  end;
  n.credits := m.credits - sent;
  n.outstanding := m.outstanding + sent;

  -- --------------------------------------------------------------------------
  -- Cycle 4: pair selection against the write queue
  -- --------------------------------------------------------------------------

  older := m.next_lane;
  lane[0] := older;
  lane[1] := 1 - older;
  room := !m.compare[0].valid | accept;
  go[0] := false;
  go[1] := false;
  older_match := false;
  younger_match := false;
  same_slot := false;

  if room & m.rob[lane[0]][0].state = Ready then
    head[0] := m.rob[lane[0]][0];
    macro[0] := MacroOf(head[0].key);
    older_match := m.entry[macro[0]].valid & m.entry[macro[0]].key = head[0].key;
    go[0] := !m.entry[macro[0]].valid | older_match;
  end;

  if go[0] & m.rob[lane[1]][0].state = Ready then
    head[1] := m.rob[lane[1]][0];
    macro[1] := MacroOf(head[1].key);
    same_slot := head[1].key = head[0].key;
    younger_match := m.entry[macro[1]].valid & m.entry[macro[1]].key = head[1].key;
    go[1] := same_slot |
             (macro[1] != macro[0] & (!m.entry[macro[1]].valid | younger_match));
  end;

  reads[0] := go[0] & !older_match;
  reads[1] := go[1] & !same_slot & !younger_match;

  -- --------------------------------------------------------------------------
  -- Rebind masks and valid bits
  -- --------------------------------------------------------------------------

  -- Late change
  -- Masks of the markers at the heads
  if DESIGN = ECO_DESIGN then
    for l : LaneId do
      match[l] := HeadMatch(l);
    end;
    for p : PairIndex do
      for stage : StageId do
        mask[p][stage] := false;
      end;
      if go[p] & match[lane[p]] then
        mask[p] := m.mask_queue[lane[p]][HeadPointer(lane[p])].bits;
      end;
    end;

    -- The leave and the match are registered, and the queue takes the step
    -- one edge later. The write one edge after the emission wins over a
    -- clear of the same entry, but a write onto a valid entry that this
    -- edge does not clear is an error.
    for l : LaneId do
      leave := (go[0] & lane[0] = l) | (go[1] & lane[1] = l);
      if MaskPop(l) then
        ClearMaskEntry(n.mask_queue[l][m.read_pointer[l]]);
      end;
      n.read_pointer[l] := HeadPointer(l);
      n.mask_head[l] := HeadIndex(l);
      n.leave_pending[l] := leave;
      n.match_pending[l] := match[l];

      if m.mask_write[l].valid then
        slot := m.write_pointer[l];
        assert !m.mask_queue[l][slot].valid | Popped(l, slot) "mask written into a full queue";
        n.mask_queue[l][slot].valid := true;
        n.mask_queue[l][slot].index := m.mask_write[l].index;
        n.mask_queue[l][slot].bits := m.mask_write[l].bits;
        n.write_pointer[l] := (slot + 1) % MASK_QUEUE_DEPTH;
      end;
      ClearMaskWrite(n.mask_write[l]);

      -- Flagged markers in flight fall at the edge that clears the entry.
      -- The emission rule of an edge follows its clock rule, so it reads
      -- mask_full through full_seen, as it stood before the edge.
      if MaskPop(l) then
        n.mask_count[l] := m.mask_count[l] - 1;
      end;
      n.mask_full[l] := n.mask_count[l] = MASK_QUEUE_DEPTH;
      n.full_seen[l] := m.mask_full[l];
    end;

    -- The pair in compare updates the valid bits at its release, in the
    -- order older clear, older set, younger clear, younger set. A credit
    -- stall holds the bits, the clears and the compare register together.
    if room then
      for k : KeyId do
        bit := m.shadow_valid[k] & !m.update_clear[0][StageOf(k)];
        if m.compare[0].valid then
          bit := bit | m.compare[0].key = k;
        end;
        bit := bit & !m.update_clear[1][StageOf(k)];
        if m.compare[1].valid then
          bit := bit | m.compare[1].key = k;
        end;
        n.shadow_valid[k] := bit;
      end;
      n.update_clear := mask;
    end;
  end;
  -- End of late change

  -- --------------------------------------------------------------------------
  -- Write queue and shadow macros
  -- --------------------------------------------------------------------------

  -- An entry is written to its macro in the cycle after its load
  for mc : MacroId do
    if m.entry[mc].valid then
      n.memory[m.entry[mc].key] := m.entry[mc].value;
    end;
    ClearWrite(n.entry[mc]);
  end;

  for p : PairIndex do
    if reads[p] then
      assert !m.entry[macro[p]].valid "shadow macro read and written in one cycle";
      assert p = 0 | !reads[0] | macro[0] != macro[1] "two reads of one shadow macro";
      n.read_data[macro[p]] := m.memory[head[p].key];
    end;
  end;

  -- Only the younger of a same-slot pair is queued
  if go[0] & !(go[1] & same_slot) then
    n.entry[macro[0]].valid := true;
    n.entry[macro[0]].key := head[0].key;
    n.entry[macro[0]].value := head[0].value;
  end;
  if go[1] then
    n.entry[macro[1]].valid := true;
    n.entry[macro[1]].key := head[1].key;
    n.entry[macro[1]].value := head[1].value;
  end;

  -- --------------------------------------------------------------------------
  -- Cycle 5: compare register and the sequential reference
  -- --------------------------------------------------------------------------

  if go[0] then
    for p : PairIndex do
      ClearCompare(n.compare[p]);
      if go[p] then
        key := head[p].key;
        n.compare[p].valid := true;
        n.compare[p].lane := lane[p];
        n.compare[p].key := key;
        n.compare[p].value := head[p].value;
        n.compare[p].queued := !reads[p];
        if p = 0 & older_match then
          n.compare[p].held := m.entry[macro[0]].value;
        elsif p = 1 & same_slot then
          n.compare[p].held := head[0].value;
        elsif p = 1 & younger_match then
          n.compare[p].held := m.entry[macro[1]].value;
        end;

        assert lane[p] = n.order "binding left out of order";
        n.order := 1 - n.order;
        n.compare[p].expected := n.reference[key];
        n.reference[key] := head[p].value;

        -- Late change
        for k : KeyId do
          if head[p].mask[StageOf(k)] then
            n.cleared[k] := true;
          end;
        end;
        n.compare[p].first := n.cleared[key];
        n.cleared[key] := false;
        -- End of late change

        for i : RobIndex do
          if i < ROB_DEPTH - 1 then
            n.rob[lane[p]][i] := m.rob[lane[p]][i + 1];
          end;
        end;
        ClearRob(n.rob[lane[p]][ROB_DEPTH - 1]);

        -- Late change
        if DESIGN = ECO_DESIGN then
          n.rob_head[lane[p]] := (m.rob_head[lane[p]] + 1) % LATE_ROB_DEPTH;
        end;
        -- End of late change
      end;
    end;
    if !go[1] then
      n.next_lane := lane[1];
    end;
  elsif accept then
    for p : PairIndex do
      ClearCompare(n.compare[p]);
    end;
  end;

  -- Late change
  -- An emitted binding is in its ROB entry by the edge after its emission,
  -- which is the edge that writes its mask
  if DESIGN = ECO_DESIGN then
    for l : LaneId do
      for i : RobIndex do
        if n.rob[l][i].state = Emitted then
          n.rob[l][i].state := Ready;
        end;
      end;
    end;
  end;
  -- End of late change

  -- A macro output that no compare slot reads is left undefined
  for mc : MacroId do
    if !exists p : PairIndex do
         n.compare[p].valid & !n.compare[p].queued & MacroOf(n.compare[p].key) = mc
       end then
      undefine n.read_data[mc];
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
    LookupClock(beat, note, arready, fill_grant);
  end;
end;

rule "dedupe half clock"
  HALF = DEDUPE_HALF
==>
begin
  DedupeClock();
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

-- A binding reaches the dedupe half with its data, since only the heads are
-- read there. A draw marker takes its rebind bits and the pending ring clears
-- as it is emitted. For a flagged marker its lane's mask write register loads
-- and the lane's count rises at the same time. In the late run the binding is
-- in its ROB entry from the next edge, which writes the mask, although the
-- RTL's first binding of a draw reaches the head three edges later.
ruleset key : KeyId; value : Value; marker : boolean; rebind : RebindBits do
  rule "resolved binding"
    HALF = DEDUPE_HALF &
    (marker | rebind = 0) &
    (DESIGN = ECO_DESIGN | !marker) &
    (DESIGN = FROZEN_DESIGN | (value < LATE_VALUES & (rebind >> LATE_STAGES) = 0)) &
    CanEmit()
  ==>
  var lane  : LaneId;
      index : RobCount;
  begin
    lane := EmitLane();
    index := RobUsed(lane);
    m.rob[lane][index].key := key;
    m.rob[lane][index].value := value;
    m.rob[lane][index].state := Ready;

    -- Late change
    if DESIGN = ECO_DESIGN then
      m.rob[lane][index].state := Emitted;
      m.rob[lane][index].marker := marker;
      for stage : StageId do
        m.rob[lane][index].mask[stage] := marker & (((rebind >> stage) & 1) = 1 | m.pending_clear[stage]);
        if marker then
          m.pending_clear[stage] := false;
        end;
      end;
      if MaskSet(m.rob[lane][index].mask) then
        m.mask_write[lane].valid := true;
        m.mask_write[lane].index := (m.rob_head[lane] + index) % LATE_ROB_DEPTH;
        m.mask_write[lane].bits := m.rob[lane][index].mask;
        m.mask_count[lane] := m.mask_count[lane] + 1;
      end;
      m.mask_full[lane] := m.mask_count[lane] = MASK_QUEUE_DEPTH;
    end;
    -- End of late change
  end;
end;

-- Late change
ruleset stage : StageId do
  rule "ring clear"
    HALF = DEDUPE_HALF & DESIGN = ECO_DESIGN & stage < LATE_STAGES &
    !m.pending_clear[stage]
  ==>
  begin
    m.pending_clear[stage] := true;
  end;
end;
-- End of late change

ruleset lane : LaneId do
  rule "dedupe takes the head"
    HALF = LOOKUP_HALF & m.rob[lane][0].state = Ready
  ==>
  begin
    RetireHead(m, lane);
  end;
end;

rule "credit return"
  HALF = DEDUPE_HALF & m.outstanding > 0
==>
begin
  m.outstanding := m.outstanding - 1;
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

-- The reference holds the last value of each slot, which is also the last one
-- sent, because a dropped binding equals it
invariant "resource table holds the last sent value"
  forall key : KeyId do !InFlight(key) -> m.table[key] = m.reference[key] end;

-- Late change
invariant "valid bits follow the clears"
  DESIGN = FROZEN_DESIGN |
  forall key : KeyId do ValidAfterPair(key) = !m.cleared[key] end;

invariant "mask_head follows the ROB head"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do HeadIndex(lane) = m.rob_head[lane] end;

invariant "head marker finds its own mask"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do
    m.rob[lane][0].state = Ready ->
    (HeadMatch(lane) = Flagged(m.rob[lane][0]) &
     (HeadMatch(lane) ->
      m.mask_queue[lane][HeadPointer(lane)].bits = m.rob[lane][0].mask))
  end;

invariant "no queue entry left behind by a marker"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do forall q : QueueSlot do
    (m.mask_queue[lane][q].valid & !Popped(lane, q)) ->
    exists i : RobIndex do
      Flagged(m.rob[lane][i]) &
      (m.rob_head[lane] + i) % LATE_ROB_DEPTH = m.mask_queue[lane][q].index &
      m.rob[lane][i].mask = m.mask_queue[lane][q].bits
    end
  end end;

invariant "every flagged marker in flight is queued"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do
    FlaggedInFlight(lane) = LiveEntries(lane) + (m.mask_write[lane].valid ? 1 : 0)
  end;

invariant "count never below the entries and the write in flight"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do
    m.mask_count[lane] >= QueueEntries(lane) + (m.mask_write[lane].valid ? 1 : 0)
  end;

invariant "count within the queue depth"
  DESIGN = FROZEN_DESIGN |
  forall lane : LaneId do m.mask_count[lane] <= MASK_QUEUE_DEPTH end;
-- End of late change

invariant "credits respected"
  m.outstanding <= CREDITS & m.credits + m.outstanding = CREDITS;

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
   !m.compare[0].valid & !m.port[0].pending & !m.port[1].pending &
   (forall mc : MacroId do !m.entry[mc].valid end));
