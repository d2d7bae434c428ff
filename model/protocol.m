-- Messages between one slice, the top and the DRAM controller

const
  LINES: 5;
  MERGE_ENTRIES: 4;
  LANDING_BUFFERS: 2;
  FILL_ENTRIES: 2;
  TOP_WRITEBACKS: 1;
  DRAM_QUEUE: 1;
  INCREMENTS: 4;
  SWEEPS: 2;
  RESETS: 1;
  VALUE_MAX: 3;
  PARTIAL_MAX: 3;
  SERIAL_MAX: 15;

  -- design rules, each switched off by one counterexample run
  WRITEBACK_RULE: true;
  RESET_CLEARS_DRAM: true;
  TOP_HOLDS_FILLS: true;
  WRITEBACKS_IN_ORDER: true;

type
  Line: scalarset(LINES);
  Value: 0..VALUE_MAX;
  Partial: 0..PARTIAL_MAX;
  Serial: 0..SERIAL_MAX;
  Epoch: 0..RESETS;
  EntryIndex: 0..MERGE_ENTRIES-1;
  EntryCount: 0..MERGE_ENTRIES;
  BufferIndex: 0..LANDING_BUFFERS-1;
  FillIndex: 0..FILL_ENTRIES-1;
  FillCount: 0..FILL_ENTRIES;
  TopIndex: 0..TOP_WRITEBACKS-1;
  TopCount: 0..TOP_WRITEBACKS;
  DramIndex: 0..DRAM_QUEUE-1;
  DramCount: 0..DRAM_QUEUE;
  EntryState: enum { Free, Waiting, Landed };

  LineRecord: record
    line: Line;
    value: Value;
    sweep: boolean;
    serial: Serial;
  end;

  FillRequest: record
    line: Line;
    epoch: Epoch;
  end;

  DramItem: record
    fill: boolean;
    line: Line;
    value: Value;
    sweep: boolean;
    serial: Serial;
    epoch: Epoch;
  end;

var
  -- slice: one way, merge entries, landing buffers, write-back entry
  way: record
    valid: boolean;
    line: Line;
    value: Value;
    dirty: boolean;
  end;
  entries: array [EntryIndex] of record
    state: EntryState;
    line: Line;
    sweep: boolean;
    partial: Partial;
    sent: boolean;
    expect: Value;
  end;
  fillOrder: array [EntryIndex] of EntryIndex;
  fillOrderCount: EntryCount;
  landing: array [BufferIndex] of record
    valid: boolean;
    entry: EntryIndex;
    value: Value;
  end;
  writeback: record
    valid: boolean;
    data: LineRecord;
  end;
  fillRequestCredits: FillCount;
  writebackCredits: TopCount;

  -- top
  fillRequests: array [FillIndex] of record
    request: FillRequest;
    hold: TopCount;
  end;
  fillRequestCount: FillCount;
  outstanding: EntryCount;
  response: record
    valid: boolean;
    value: Value;
    epoch: Epoch;
  end;
  landingCredits: 0..LANDING_BUFFERS;
  topWritebacks: array [TopIndex] of LineRecord;
  topWritebackCount: TopCount;

  -- DRAM controller: separate fill and write-back queues, or one shared queue
  memory: array [Line] of Value;
  dramFills: array [DramIndex] of FillRequest;
  dramFillCount: DramCount;
  dramWritebacks: array [DramIndex] of LineRecord;
  dramWritebackCount: DramCount;
  dramQueue: array [DramIndex] of DramItem;
  dramQueueCount: DramCount;

  -- reference
  reference: array [Line] of Value;
  made: array [Line] of Serial;
  written: array [Line] of Serial;
  epoch: Epoch;
  incrementsLeft: 0..INCREMENTS;
  sweepsLeft: 0..SWEEPS;
  resetsLeft: 0..RESETS;

-- Helpers

function Add(a: Value; b: 0..VALUE_MAX + PARTIAL_MAX): Value;
begin
  if a + b > VALUE_MAX then
    return VALUE_MAX;
  end;
  return a + b;
end;

function Cached(l: Line): boolean;
begin
  return way.valid & way.line = l;
end;

function EntryOf(l: Line): EntryCount;
begin
  for e: EntryIndex do
    if entries[e].state != Free & entries[e].line = l then
      return e;
    end;
  end;
  return MERGE_ENTRIES;
end;

function FreeEntry(): EntryCount;
begin
  for e: EntryIndex do
    if entries[e].state = Free then
      return e;
    end;
  end;
  return MERGE_ENTRIES;
end;

function InWriteback(l: Line): boolean;
begin
  return writeback.valid & writeback.data.line = l;
end;

function FreeBuffer(): 0..LANDING_BUFFERS;
begin
  for b: BufferIndex do
    if !landing[b].valid then
      return b;
    end;
  end;
  return LANDING_BUFFERS;
end;

function BufferOf(e: EntryIndex): BufferIndex;
begin
  for b: BufferIndex do
    if landing[b].valid & landing[b].entry = e then
      return b;
    end;
  end;
  error "landed entry has no landing buffer";
end;

function UnsentEntry(): EntryCount;
begin
  for i: EntryIndex do
    if i < fillOrderCount then
      if !entries[fillOrder[i]].sent then
        return fillOrder[i];
      end;
    end;
  end;
  return MERGE_ENTRIES;
end;

function NextToLand(): EntryCount;
begin
  for i: EntryIndex do
    if i < fillOrderCount then
      if entries[fillOrder[i]].state = Waiting then
        return fillOrder[i];
      end;
    end;
  end;
  return MERGE_ENTRIES;
end;

function DramFillPending(l: Line): boolean;
begin
  if WRITEBACK_RULE then
    return exists i: DramIndex do i < dramFillCount & dramFills[i].line = l end;
  end;
  return exists i: DramIndex do i < dramQueueCount & dramQueue[i].fill & dramQueue[i].line = l end;
end;

function DramWritebackPending(l: Line): boolean;
begin
  return exists i: DramIndex do i < dramWritebackCount & dramWritebacks[i].line = l end;
end;

function DramFillRoom(): boolean;
begin
  if WRITEBACK_RULE then
    return dramFillCount < DRAM_QUEUE;
  end;
  return dramQueueCount < DRAM_QUEUE;
end;

function DramWritebackRoom(): boolean;
begin
  if WRITEBACK_RULE then
    return dramWritebackCount < DRAM_QUEUE;
  end;
  return dramQueueCount < DRAM_QUEUE;
end;

function LandedCount(): 0..LANDING_BUFFERS;
var n: 0..LANDING_BUFFERS;
begin
  n := 0;
  for b: BufferIndex do
    if landing[b].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function SweepThenVictim(): boolean;
begin
  for t: TopIndex do
    if t < topWritebackCount & topWritebacks[t].sweep then
      if writeback.valid & !writeback.data.sweep
         & writeback.data.line = topWritebacks[t].line then
        return true;
      end;
      for u: TopIndex do
        if t < u & u < topWritebackCount & !topWritebacks[u].sweep
           & topWritebacks[u].line = topWritebacks[t].line then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Without the ordered path a record may pass sweep records that wait for the
-- sweep unit, as in a design that routes them through it.
function VictimPassesSweeps(t: TopIndex): boolean;
begin
  return !topWritebacks[t].sweep
       & forall u: TopIndex do u >= t | topWritebacks[u].sweep end;
end;

function Quiescent(): boolean;
begin
  return (forall e: EntryIndex do entries[e].state = Free end)
       & (forall b: BufferIndex do !landing[b].valid end)
       & !writeback.valid
       & fillRequestCount = 0 & outstanding = 0 & !response.valid
       & topWritebackCount = 0
       & dramFillCount = 0 & dramWritebackCount = 0 & dramQueueCount = 0;
end;

procedure NewRecord(l: Line; v: Value; sweep: boolean);
begin
  assert !writeback.valid "write-back entry taken twice";
  made[l] := made[l] + 1;
  writeback.valid := true;
  writeback.data.line := l;
  writeback.data.value := v;
  writeback.data.sweep := sweep;
  writeback.data.serial := made[l];
end;

procedure WriteMemory(r: LineRecord);
begin
  assert r.serial = written[r.line] + 1 "write-backs of one line reached DRAM out of order";
  written[r.line] := r.serial;
  memory[r.line] := r.value;
end;

procedure FreeEntrySlot(e: EntryIndex);
begin
  assert fillOrderCount > 0 & fillOrder[0] = e "entry freed out of fill order";
  for i: EntryIndex do
    if i + 1 < fillOrderCount then
      fillOrder[i] := fillOrder[i + 1];
    end;
  end;
  fillOrderCount := fillOrderCount - 1;
  undefine fillOrder[fillOrderCount];
  entries[e].state := Free;
  undefine entries[e].line;
  undefine entries[e].sweep;
  undefine entries[e].partial;
  undefine entries[e].sent;
  undefine entries[e].expect;
end;

procedure ClearEngine();
begin
  way.valid := false;
  undefine way.line;
  undefine way.value;
  undefine way.dirty;
  for e: EntryIndex do
    entries[e].state := Free;
    undefine entries[e].line;
    undefine entries[e].sweep;
    undefine entries[e].partial;
    undefine entries[e].sent;
    undefine entries[e].expect;
    undefine fillOrder[e];
  end;
  fillOrderCount := 0;
  for b: BufferIndex do
    landing[b].valid := false;
    undefine landing[b].entry;
    undefine landing[b].value;
  end;
  writeback.valid := false;
  undefine writeback.data;
  fillRequestCredits := FILL_ENTRIES;
  writebackCredits := TOP_WRITEBACKS;
  undefine fillRequests;
  fillRequestCount := 0;
  outstanding := 0;
  response.valid := false;
  undefine response.value;
  undefine response.epoch;
  landingCredits := LANDING_BUFFERS;
  undefine topWritebacks;
  topWritebackCount := 0;
end;

procedure Initialize(cachedLine: Line);
begin
  ClearEngine();
  way.valid := true;
  way.line := cachedLine;
  way.value := 2;
  way.dirty := false;
  for l: Line do
    memory[l] := 2;
    reference[l] := 2;
    made[l] := 0;
    written[l] := 0;
  end;
  undefine dramFills;
  dramFillCount := 0;
  undefine dramWritebacks;
  dramWritebackCount := 0;
  undefine dramQueue;
  dramQueueCount := 0;
  epoch := 0;
  incrementsLeft := INCREMENTS;
  sweepsLeft := SWEEPS;
  resetsLeft := RESETS;
end;

ruleset l: Line do
  startstate "one line cached"
  begin
    Initialize(l);
  end;
end;

-- Slice: increments and sweep operations, atomic here

ruleset l: Line do
  rule "increment hit"
    incrementsLeft > 0 & Cached(l)
  ==>
  begin
    way.value := Add(way.value, 1);
    way.dirty := true;
    reference[l] := Add(reference[l], 1);
    incrementsLeft := incrementsLeft - 1;
  end;

  rule "increment merge"
    incrementsLeft > 0 & !Cached(l) & EntryOf(l) < MERGE_ENTRIES
    & entries[EntryOf(l)].partial < PARTIAL_MAX
  ==>
  var e: EntryIndex;
  begin
    e := EntryOf(l);
    entries[e].partial := entries[e].partial + 1;
    reference[l] := Add(reference[l], 1);
    incrementsLeft := incrementsLeft - 1;
  end;

  rule "increment allocate"
    incrementsLeft > 0 & !Cached(l) & EntryOf(l) = MERGE_ENTRIES
    & !InWriteback(l) & FreeEntry() < MERGE_ENTRIES
  ==>
  var e: EntryIndex;
  begin
    e := FreeEntry();
    entries[e].state := Waiting;
    entries[e].line := l;
    entries[e].sweep := false;
    entries[e].partial := 1;
    entries[e].sent := false;
    entries[e].expect := reference[l];
    fillOrder[fillOrderCount] := e;
    fillOrderCount := fillOrderCount + 1;
    reference[l] := Add(reference[l], 1);
    incrementsLeft := incrementsLeft - 1;
  end;

  rule "sweep hit"
    sweepsLeft > 0 & Cached(l) & !writeback.valid
  ==>
  begin
    way.value := way.value / 2;
    way.dirty := false;
    NewRecord(l, way.value, true);
    reference[l] := reference[l] / 2;
    sweepsLeft := sweepsLeft - 1;
  end;

  rule "sweep allocate"
    sweepsLeft > 0 & !Cached(l) & EntryOf(l) = MERGE_ENTRIES
    & !InWriteback(l) & FreeEntry() < MERGE_ENTRIES
  ==>
  var e: EntryIndex;
  begin
    e := FreeEntry();
    entries[e].state := Waiting;
    entries[e].line := l;
    entries[e].sweep := true;
    entries[e].partial := 0;
    entries[e].sent := false;
    entries[e].expect := reference[l];
    fillOrder[fillOrderCount] := e;
    fillOrderCount := fillOrderCount + 1;
    reference[l] := reference[l] / 2;
    sweepsLeft := sweepsLeft - 1;
  end;
end;

-- Slice to top

rule "fill request to top"
  UnsentEntry() < MERGE_ENTRIES & fillRequestCredits > 0
==>
var e: EntryIndex;
begin
  e := UnsentEntry();
  entries[e].sent := true;
  fillRequestCredits := fillRequestCredits - 1;
  assert fillRequestCount < FILL_ENTRIES "top fill buffer overrun";
  fillRequests[fillRequestCount].request.line := entries[e].line;
  fillRequests[fillRequestCount].request.epoch := epoch;
  fillRequests[fillRequestCount].hold := topWritebackCount;
  fillRequestCount := fillRequestCount + 1;
end;

rule "write-back to top"
  writeback.valid & writebackCredits > 0
==>
begin
  writebackCredits := writebackCredits - 1;
  assert topWritebackCount < TOP_WRITEBACKS "top write-back register overrun";
  topWritebacks[topWritebackCount] := writeback.data;
  topWritebackCount := topWritebackCount + 1;
  writeback.valid := false;
  undefine writeback.data;
end;

-- Slice: line sequencer, atomic here

rule "install"
  fillOrderCount > 0 & entries[fillOrder[0]].state = Landed
  & !entries[fillOrder[0]].sweep & !writeback.valid
==>
var e: EntryIndex; b: BufferIndex;
begin
  e := fillOrder[0];
  b := BufferOf(e);
  if way.valid & way.dirty then
    NewRecord(way.line, way.value, false);
  end;
  way.valid := true;
  way.line := entries[e].line;
  way.value := Add(landing[b].value, entries[e].partial);
  way.dirty := true;
  FreeEntrySlot(e);
  landing[b].valid := false;
  undefine landing[b].entry;
  undefine landing[b].value;
  landingCredits := landingCredits + 1;
end;

rule "sweep fill"
  fillOrderCount > 0 & entries[fillOrder[0]].state = Landed
  & entries[fillOrder[0]].sweep & !writeback.valid
==>
var e: EntryIndex; b: BufferIndex;
begin
  e := fillOrder[0];
  b := BufferOf(e);
  NewRecord(entries[e].line, Add(landing[b].value / 2, entries[e].partial), true);
  FreeEntrySlot(e);
  landing[b].valid := false;
  undefine landing[b].entry;
  undefine landing[b].value;
  landingCredits := landingCredits + 1;
end;

-- Top: fill requests, held behind the slice's earlier write-backs

rule "fill request to DRAM"
  fillRequestCount > 0
  & (fillRequests[0].hold = 0 | !TOP_HOLDS_FILLS)
  & DramFillRoom()
==>
var r: FillRequest;
begin
  r := fillRequests[0].request;
  for i: FillIndex do
    if i + 1 < fillRequestCount then
      fillRequests[i] := fillRequests[i + 1];
    end;
  end;
  fillRequestCount := fillRequestCount - 1;
  undefine fillRequests[fillRequestCount];
  fillRequestCredits := fillRequestCredits + 1;

  assert !DramFillPending(r.line) "line requested again before its response";
  if WRITEBACK_RULE then
    dramFills[dramFillCount] := r;
    dramFillCount := dramFillCount + 1;
  else
    dramQueue[dramQueueCount].fill := true;
    dramQueue[dramQueueCount].line := r.line;
    dramQueue[dramQueueCount].epoch := r.epoch;
    dramQueueCount := dramQueueCount + 1;
  end;
  outstanding := outstanding + 1;
end;

-- Top: write-back path, in order unless switched off

ruleset t: TopIndex do
  rule "write-back to DRAM"
    t < topWritebackCount & (t = 0 | !WRITEBACKS_IN_ORDER & VictimPassesSweeps(t))
    & DramWritebackRoom()
  ==>
  var r: LineRecord;
  begin
    r := topWritebacks[t];
    for i: TopIndex do
      if i >= t & i + 1 < topWritebackCount then
        topWritebacks[i] := topWritebacks[i + 1];
      end;
    end;
    topWritebackCount := topWritebackCount - 1;
    undefine topWritebacks[topWritebackCount];
    writebackCredits := writebackCredits + 1;
    for i: FillIndex do
      if i < fillRequestCount & fillRequests[i].hold > 0 then
        fillRequests[i].hold := fillRequests[i].hold - 1;
      end;
    end;

    if WRITEBACK_RULE then
      dramWritebacks[dramWritebackCount] := r;
      dramWritebackCount := dramWritebackCount + 1;
    else
      dramQueue[dramQueueCount].fill := false;
      dramQueue[dramQueueCount].line := r.line;
      dramQueue[dramQueueCount].value := r.value;
      dramQueue[dramQueueCount].sweep := r.sweep;
      dramQueue[dramQueueCount].serial := r.serial;
      dramQueueCount := dramQueueCount + 1;
    end;
  end;
end;

-- Top: response register and landing credits

rule "response to slice"
  response.valid & landingCredits > 0
==>
var e: EntryIndex; b: BufferIndex;
begin
  landingCredits := landingCredits - 1;
  assert NextToLand() < MERGE_ENTRIES "fill response with no fill waiting";
  e := NextToLand();
  assert entries[e].sent "fill response before its request";
  assert response.epoch = epoch "fill response from before rst_n";
  assert FreeBuffer() < LANDING_BUFFERS "landing buffer overrun";
  b := FreeBuffer();
  assert response.value = entries[e].expect "fill missed an earlier write-back";
  landing[b].valid := true;
  landing[b].entry := e;
  landing[b].value := response.value;
  entries[e].state := Landed;
  response.valid := false;
  undefine response.value;
  undefine response.epoch;
end;

-- DRAM controller

procedure Respond(r: FillRequest);
begin
  assert outstanding > 0 "fill response with no request outstanding";
  outstanding := outstanding - 1;
  response.valid := true;
  response.value := memory[r.line];
  response.epoch := r.epoch;
end;

rule "DRAM fill response"
  WRITEBACK_RULE & dramFillCount > 0 & !response.valid
  & !DramWritebackPending(dramFills[0].line)
==>
begin
  Respond(dramFills[0]);
  for i: DramIndex do
    if i + 1 < dramFillCount then
      dramFills[i] := dramFills[i + 1];
    end;
  end;
  dramFillCount := dramFillCount - 1;
  undefine dramFills[dramFillCount];
end;

rule "DRAM write"
  WRITEBACK_RULE & dramWritebackCount > 0
==>
begin
  WriteMemory(dramWritebacks[0]);
  for i: DramIndex do
    if i + 1 < dramWritebackCount then
      dramWritebacks[i] := dramWritebacks[i + 1];
    end;
  end;
  dramWritebackCount := dramWritebackCount - 1;
  undefine dramWritebacks[dramWritebackCount];
end;

-- Shared queue served in order. A fill at its head blocks the write-backs
-- behind it until the engine takes its response.
rule "DRAM shared queue"
  !WRITEBACK_RULE & dramQueueCount > 0
  & (!dramQueue[0].fill | !response.valid)
==>
var r: FillRequest; w: LineRecord;
begin
  if dramQueue[0].fill then
    r.line := dramQueue[0].line;
    r.epoch := dramQueue[0].epoch;
    Respond(r);
  else
    w.line := dramQueue[0].line;
    w.value := dramQueue[0].value;
    w.sweep := dramQueue[0].sweep;
    w.serial := dramQueue[0].serial;
    WriteMemory(w);
  end;
  for i: DramIndex do
    if i + 1 < dramQueueCount then
      dramQueue[i] := dramQueue[i + 1];
    end;
  end;
  dramQueueCount := dramQueueCount - 1;
  undefine dramQueue[dramQueueCount];
end;

-- rst_n with fills outstanding

rule "rst_n"
  resetsLeft > 0 & incrementsLeft > 0
  & exists e: EntryIndex do entries[e].state = Waiting end
==>
var pending: DramCount;
begin
  ClearEngine();

  -- Write-backs that the controller already took still reach DRAM, so the
  -- reference restarts from the value they leave.
  for l: Line do
    reference[l] := memory[l];
    made[l] := written[l];
  end;
  for i: DramIndex do
    if i < dramWritebackCount then
      reference[dramWritebacks[i].line] := dramWritebacks[i].value;
      made[dramWritebacks[i].line] := dramWritebacks[i].serial;
    end;
    if i < dramQueueCount then
      if !dramQueue[i].fill then
        reference[dramQueue[i].line] := dramQueue[i].value;
        made[dramQueue[i].line] := dramQueue[i].serial;
      end;
    end;
  end;

  if RESET_CLEARS_DRAM then
    undefine dramFills;
    dramFillCount := 0;
    pending := 0;
    for i: DramIndex do
      if i < dramQueueCount then
        if !dramQueue[i].fill then
          dramQueue[pending] := dramQueue[i];
          pending := pending + 1;
        end;
      end;
    end;
    for i: DramIndex do
      if i >= pending then
        undefine dramQueue[i];
      end;
    end;
    dramQueueCount := pending;
  end;

  epoch := epoch + 1;
  resetsLeft := resetsLeft - 1;
end;

-- End of a run: start again

ruleset l: Line do
  rule "restart"
    incrementsLeft = 0 & sweepsLeft = 0 & Quiescent()
  ==>
  begin
    Initialize(l);
  end;
end;

-- Properties

function CountersMatch(): boolean;
begin
  for l: Line do
    if Cached(l) then
      if way.value != reference[l] then
        return false;
      end;
    elsif memory[l] != reference[l] then
      return false;
    end;
  end;
  return true;
end;

invariant "quiescent engine holds every increment once"
  !Quiescent() | CountersMatch();

invariant "quiescent clean line equals DRAM"
  !Quiescent() | !way.valid | way.dirty | way.value = memory[way.line];

invariant "credits match the room behind them"
  fillRequestCredits + fillRequestCount = FILL_ENTRIES
  & writebackCredits + topWritebackCount = TOP_WRITEBACKS
  & landingCredits + LandedCount() = LANDING_BUFFERS;

liveness "quiescent again" Quiescent();

cover "sweep record and a later victim of one line in flight"
  SweepThenVictim();

cover "fill request held behind a write-back"
  fillRequestCount > 0 & fillRequests[0].hold > 0
  & exists t: TopIndex do t < topWritebackCount
      & topWritebacks[t].line = fillRequests[0].request.line end;

cover "fill response waits for a landing buffer"
  response.valid & landingCredits = 0 & writeback.valid;

cover "fill_resp_ready low with a fill in DRAM and the write-back path full"
  response.valid & landingCredits = 0 & writeback.valid
  & topWritebackCount = TOP_WRITEBACKS & dramFillCount > 0;

cover "rst_n with a fill outstanding"
  epoch > 0;
