-- Slice pipeline, one rule firing per clock cycle

const
  WAYS: 2;
  LINES: 3;
  MERGE_ENTRIES: 2;
  LANDING_BUFFERS: 2;
  QUEUE_ENTRIES: 2;
  SUBLINES: 4;
  COUNTERS: 2;
  REQUESTS: 4;
  VALUE_MAX: 3;
  PARTIAL_MAX: 2;

  -- design rules, each switched off by one counterexample run
  REPLAY_OWNED_WAY: true;
  REPLAY_INSTALLING_ENTRY: true;
  SWEEP_HIT_OWNS_WAY: true;
  DIRTY_IN_FLOPS: true;
  TAG_READ_BLOCKS_ISSUE: true;
  PARTIAL_ADD_SLOT: 1;
  SWEEP_FILL_GAP: 1;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Counter: 0..COUNTERS-1;
  Value: 0..VALUE_MAX;
  Partial: 0..PARTIAL_MAX;
  EntryIndex: 0..MERGE_ENTRIES-1;
  EntryCount: 0..MERGE_ENTRIES;
  BufferIndex: 0..LANDING_BUFFERS-1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;
  Step: 0..10;

  -- counter k sits in sub-line k, and sub-lines 2 and 3 carry no counter
  LineData: array [Counter] of Value;
  DirtyWord: array [Way] of boolean;

  Request: record
    sweep: boolean;
    halve: boolean;
    line: Line;
    index: Counter;
  end;

  Decision: enum { Hit, Merge, Allocate, SweepHit, Wait, HoldWay, HoldEntry };
  EntryState: enum { Free, Waiting, Landed, Installing };
  SequenceKind: enum { Idle, Install, SweepHitSequence, SweepFill };
  WritebackState: enum { Empty, Reserved, Complete };

  Operation: record
    valid: boolean;
    merge: boolean;
    way: Way;
    entry: EntryIndex;
    line: Line;
    index: Counter;
    value: Value;
    word: DirtyWord;
  end;

var
  -- tag SRAM word of ways 0-1, dirty and pseudo-LRU flops, data SRAMs
  tags: array [Way] of record
    valid: boolean;
    line: Line;
  end;
  dirty: DirtyWord;
  replace: Way;
  data: array [Way] of LineData;

  -- request queue and the stages after issue
  queue: array [QueueIndex] of Request;
  queueCount: QueueCount;
  lookup: boolean;
  readSlot: Operation;
  writeSlot: Operation;
  held: record
    valid: boolean;
    hit: boolean;
    way: Way;
    entry: EntryIndex;
  end;

  -- merge table with partial counts, fill order, landing buffers
  entries: array [EntryIndex] of record
    state: EntryState;
    line: Line;
    sweep: boolean;
    halve: boolean;
    partial: array [Counter] of Partial;
  end;
  fillOrder: array [EntryIndex] of EntryIndex;
  fillOrderCount: EntryCount;
  landing: array [BufferIndex] of record
    valid: boolean;
    entry: EntryIndex;
    data: LineData;
  end;

  -- line sequencer
  sequencer: record
    kind: SequenceKind;
    step: Step;
    entry: EntryIndex;
    buffer: BufferIndex;
    way: Way;
    owned: boolean;
    victimDirty: boolean;
    halve: boolean;
    value: Value;
  end;

  -- write-back buffer of one entry and the output register toward the top
  writeback: record
    state: WritebackState;
    named: boolean;
    line: Line;
    sweep: boolean;
    data: LineData;
  end;
  output: record
    valid: boolean;
    line: Line;
    sweep: boolean;
    data: LineData;
  end;

  -- DRAM behind the top
  memory: array [Line] of LineData;

  -- reference
  reference: array [Line] of LineData;
  requestsLeft: 0..REQUESTS;
  sweepsAccepted: 0..REQUESTS;
  sweepRecords: 0..REQUESTS;

-- Helpers

function Add(a: Value; b: Partial): Value;
begin
  if a + b > VALUE_MAX then
    return VALUE_MAX;
  end;
  return a + b;
end;

function Other(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function HitWay(l: Line): 0..WAYS;
begin
  for w: Way do
    if tags[w].valid & tags[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function Owned(w: Way): boolean;
begin
  return (sequencer.kind = Install & sequencer.owned & sequencer.way = w)
       | (sequencer.kind = SweepHitSequence & SWEEP_HIT_OWNS_WAY & sequencer.way = w);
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
  return (writeback.state != Empty & writeback.named & writeback.line = l)
       | (output.valid & output.line = l);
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

function Busy(): boolean;
begin
  return queueCount > 0 | lookup | readSlot.valid | writeSlot.valid | held.valid
       | sequencer.kind != Idle | fillOrderCount > 0
       | writeback.state != Empty | output.valid;
end;

function StartsSequence(): boolean;
begin
  return sequencer.kind = Idle & fillOrderCount > 0
       & entries[fillOrder[0]].state = Landed & writeback.state = Empty;
end;

-- The lookup decision of the queue head, from the state at the start of the
-- cycle. A sequence that starts in this cycle counts as busy, so a sweep hit
-- and an install never take the sequencer in the same cycle.
function Decide(starting: boolean; w: 0..WAYS; e: EntryCount): Decision;
var r: Request;
begin
  r := queue[0];
  if !r.sweep then
    if w < WAYS then
      if Owned(w) then
        if REPLAY_OWNED_WAY then return Wait; end;
        return HoldWay;
      end;
      return Hit;
    end;
    if e < MERGE_ENTRIES then
      if entries[e].state = Installing then
        if REPLAY_INSTALLING_ENTRY then return Wait; end;
        return HoldEntry;
      end;
      if entries[e].partial[r.index] + 1 > PARTIAL_MAX then
        return Wait;
      end;
      return Merge;
    end;
  else
    if e < MERGE_ENTRIES then
      return Wait;
    end;
    if w < WAYS then
      if Owned(w) | sequencer.kind != Idle | starting | writeback.state != Empty then
        return Wait;
      end;
      return SweepHit;
    end;
  end;
  if InWriteback(r.line) | FreeEntry() = MERGE_ENTRIES then
    return Wait;
  end;
  return Allocate;
end;

procedure Use(var used: DirtyWord; w: Way);
begin
  assert !used[w] "data SRAM slot used twice";
  used[w] := true;
end;

procedure CheckRequestWay(op: Operation);
begin
  assert !Owned(op.way) "request uses a way that a sequence owns";
  assert tags[op.way].valid & tags[op.way].line = op.line
    "request acts on a way that holds another line";
end;

procedure AddPartial(op: Operation);
begin
  assert entries[op.entry].state != Free "partial count added to a free entry";
  assert entries[op.entry].line = op.line "partial count added to another line";
  assert entries[op.entry].partial[op.index] + 1 <= PARTIAL_MAX "partial count overflow";
  entries[op.entry].partial[op.index] := entries[op.entry].partial[op.index] + 1;
end;

procedure Retire(var op: Operation);
begin
  op.valid := false;
  undefine op.merge;
  undefine op.way;
  undefine op.entry;
  undefine op.line;
  undefine op.index;
  undefine op.value;
  undefine op.word;
end;

procedure PopQueue();
begin
  for i: QueueIndex do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure FreeHead(e: EntryIndex);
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
  undefine entries[e].halve;
  undefine entries[e].partial;
end;

procedure FreeBuffer(b: BufferIndex);
begin
  landing[b].valid := false;
  undefine landing[b].entry;
  undefine landing[b].data;
end;

procedure EndSequence();
begin
  sequencer.kind := Idle;
  undefine sequencer.step;
  undefine sequencer.entry;
  undefine sequencer.buffer;
  undefine sequencer.way;
  undefine sequencer.owned;
  undefine sequencer.victimDirty;
  undefine sequencer.halve;
  undefine sequencer.value;
end;

procedure CompleteWriteback(keep: boolean);
begin
  if keep then
    writeback.state := Complete;
  else
    writeback.state := Empty;
    undefine writeback.named;
    undefine writeback.line;
    undefine writeback.sweep;
    undefine writeback.data;
  end;
end;

procedure Initialize(cached: 1..WAYS);
var w: 0..WAYS;
begin
  w := 0;
  for l: Line do
    memory[l][0] := 2;
    memory[l][1] := 1;
    reference[l] := memory[l];
    if w < cached then
      tags[w].valid := true;
      tags[w].line := l;
      dirty[w] := false;
      data[w] := memory[l];
      w := w + 1;
    end;
  end;
  for v: Way do
    if v >= cached then
      tags[v].valid := false;
      undefine tags[v].line;
      dirty[v] := false;
      undefine data[v];
    end;
  end;
  replace := 0;

  undefine queue;
  queueCount := 0;
  lookup := false;
  Retire(readSlot);
  Retire(writeSlot);
  held.valid := false;
  undefine held.hit;
  undefine held.way;
  undefine held.entry;

  for e: EntryIndex do
    entries[e].state := Free;
    undefine entries[e].line;
    undefine entries[e].sweep;
    undefine entries[e].halve;
    undefine entries[e].partial;
  end;
  undefine fillOrder;
  fillOrderCount := 0;
  for b: BufferIndex do
    FreeBuffer(b);
  end;

  EndSequence();
  CompleteWriteback(false);
  output.valid := false;
  undefine output.line;
  undefine output.sweep;
  undefine output.data;

  requestsLeft := REQUESTS;
  sweepsAccepted := 0;
  sweepRecords := 0;
end;

ruleset cached: 1..WAYS do
  startstate "lines cached and clean"
  begin
    Initialize(cached);
  end;
end;

-- Requests from the top

ruleset l: Line; k: Counter do
  rule "increment arrives"
    requestsLeft > 0 & queueCount < QUEUE_ENTRIES
  ==>
  begin
    queue[queueCount].sweep := false;
    queue[queueCount].halve := false;
    queue[queueCount].line := l;
    queue[queueCount].index := k;
    queueCount := queueCount + 1;
    requestsLeft := requestsLeft - 1;
  end;
end;

ruleset l: Line; halve: boolean do
  rule "sweep operation arrives"
    requestsLeft > 0 & queueCount < QUEUE_ENTRIES
  ==>
  begin
    queue[queueCount].sweep := true;
    queue[queueCount].halve := halve;
    queue[queueCount].line := l;
    queue[queueCount].index := 0;
    queueCount := queueCount + 1;
    requestsLeft := requestsLeft - 1;
  end;
end;

-- Top and DRAM: fills return in order, records are written when they leave

rule "fill response"
  exists i: EntryIndex do i < fillOrderCount & entries[fillOrder[i]].state = Waiting end
  & exists b: BufferIndex do !landing[b].valid end
==>
var e: EntryIndex; b: BufferIndex;
begin
  for i: EntryIndex do
    if i < fillOrderCount then
      if isundefined(e) & entries[fillOrder[i]].state = Waiting then
        e := fillOrder[i];
      end;
    end;
  end;
  for c: BufferIndex do
    if isundefined(b) & !landing[c].valid then
      b := c;
    end;
  end;
  landing[b].valid := true;
  landing[b].entry := e;
  landing[b].data := memory[entries[e].line];
  entries[e].state := Landed;
end;

rule "record to top"
  output.valid
==>
begin
  memory[output.line] := output.data;
  if output.sweep then
    sweepRecords := sweepRecords + 1;
  end;
  output.valid := false;
  undefine output.line;
  undefine output.sweep;
  undefine output.data;
end;

-- One clock cycle of the slice

rule "clock"
  Busy()
==>
var
  starting: boolean;
  blocked: boolean;
  acting: boolean;
  decision: Decision;
  hitWay: 0..WAYS;
  match: EntryCount;
  free: EntryCount;
  word: DirtyWord;
  used: DirtyWord;
  r: Request;
  w: Way;
  e: EntryIndex;
  b: BufferIndex;
  k: 0..SUBLINES;
  victim: 0..WAYS;
  op: Operation;
begin
  -- decisions on the state at the start of the cycle
  starting := StartsSequence();

  -- No request is issued in an install's start cycle, in T0, whose tag read
  -- takes the single tag SRAM port, or in T10, which writes the tag.
  blocked := (starting & !entries[fillOrder[0]].sweep)
           | (sequencer.kind = Install & sequencer.step = 0 & TAG_READ_BLOCKS_ISSUE)
           | (sequencer.kind = Install & sequencer.step = 10);
  word := dirty;
  free := FreeEntry();
  acting := lookup;
  if lookup then
    r := queue[0];
    hitWay := HitWay(r.line);
    match := EntryOf(r.line);
    decision := Decide(starting, hitWay, match);
  elsif held.valid then
    r := queue[0];
    if held.hit then
      if !Owned(held.way) then
        acting := true;
        decision := Hit;
        hitWay := held.way;
      end;
    elsif entries[held.entry].state != Installing then
      acting := true;
      decision := Merge;
      match := held.entry;
    end;
  end;
  for v: Way do
    used[v] := false;
  end;

  -- sequencer reads and writes

  -- These come before the request stages, so a partial count added in this
  -- cycle is not seen by a sequencer reading it in the same cycle.
  switch sequencer.kind
  case Install:
    e := sequencer.entry;
    b := sequencer.buffer;
    if sequencer.step = 1 then
      victim := WAYS;
      for v: Way do
        if victim = WAYS & !tags[v].valid then
          victim := v;
        end;
      end;
      if victim = WAYS then
        victim := replace;
      end;
      sequencer.way := victim;
      sequencer.victimDirty := tags[victim].valid & dirty[victim];
      if sequencer.victimDirty then
        writeback.named := true;
        writeback.line := tags[victim].line;
        writeback.sweep := false;
      end;
    elsif sequencer.step >= 3 then
      w := sequencer.way;
      Use(used, w);
      k := (sequencer.step - 3) / 2;
      if k < COUNTERS then
        if sequencer.step % 2 = 1 then
          if sequencer.victimDirty then
            writeback.data[k] := data[w][k];
          end;
        else
          data[w][k] := Add(landing[b].data[k], entries[e].partial[k]);
        end;
      end;
    end;

  case SweepHitSequence:
    w := sequencer.way;
    if sequencer.step % 2 = 1 | sequencer.halve then
      Use(used, w);
    end;
    k := (sequencer.step - 1) / 2;
    if k < COUNTERS then
      if sequencer.step % 2 = 1 then
        sequencer.value := data[w][k];
      elsif sequencer.halve then
        data[w][k] := sequencer.value / 2;
        writeback.data[k] := sequencer.value / 2;
      else
        writeback.data[k] := sequencer.value;
      end;
    end;

  case SweepFill:
    e := sequencer.entry;
    b := sequencer.buffer;
    if sequencer.step >= SWEEP_FILL_GAP then
      k := sequencer.step - SWEEP_FILL_GAP;
      if k < COUNTERS then
        if entries[e].halve then
          writeback.data[k] := Add(landing[b].data[k] / 2, entries[e].partial[k]);
        else
          writeback.data[k] := Add(landing[b].data[k], entries[e].partial[k]);
        end;
      end;
    end;
  else
  end;

  -- request writes, then reads
  if writeSlot.valid then
    op := writeSlot;
    Retire(writeSlot);
    if op.merge then
      AddPartial(op);
    else
      CheckRequestWay(op);
      Use(used, op.way);
      data[op.way][op.index] := op.value;
      if !DIRTY_IN_FLOPS then
        dirty := op.word;
        dirty[op.way] := true;
      end;
    end;
  end;
  if readSlot.valid then
    op := readSlot;
    Retire(readSlot);
    if op.merge then
      if PARTIAL_ADD_SLOT = 1 then
        AddPartial(op);
      else
        writeSlot := op;
      end;
    else
      CheckRequestWay(op);
      Use(used, op.way);
      op.value := Add(data[op.way][op.index], 1);
      writeSlot := op;
    end;
  end;

  -- write-back entry to the output register
  if writeback.state = Complete & !output.valid then
    output.valid := true;
    output.line := writeback.line;
    output.sweep := writeback.sweep;
    output.data := writeback.data;
    CompleteWriteback(false);
  end;

  -- sequencer steps and ends
  switch sequencer.kind
  case Install:
    if sequencer.step = 1 then
      sequencer.owned := true;
    end;
    if sequencer.step = 10 then
      w := sequencer.way;
      tags[w].valid := true;
      tags[w].line := entries[sequencer.entry].line;
      dirty[w] := true;
      replace := Other(w);
      CompleteWriteback(sequencer.victimDirty);
      FreeHead(sequencer.entry);
      FreeBuffer(sequencer.buffer);
      EndSequence();
    else
      sequencer.step := sequencer.step + 1;
    end;

  case SweepHitSequence:
    if sequencer.step = 2 * SUBLINES then
      CompleteWriteback(true);
      EndSequence();
    else
      sequencer.step := sequencer.step + 1;
    end;

  case SweepFill:
    if sequencer.step = SWEEP_FILL_GAP + SUBLINES - 1 then
      CompleteWriteback(true);
      FreeHead(sequencer.entry);
      FreeBuffer(sequencer.buffer);
      EndSequence();
    else
      sequencer.step := sequencer.step + 1;
    end;
  else
  end;

  if starting then
    e := fillOrder[0];
    entries[e].state := Installing;
    sequencer.entry := e;
    sequencer.buffer := BufferOf(e);
    sequencer.step := 0;
    writeback.state := Reserved;
    undefine writeback.data;
    if entries[e].sweep then
      sequencer.kind := SweepFill;
      writeback.named := true;
      writeback.line := entries[e].line;
      writeback.sweep := true;
    else
      sequencer.kind := Install;
      sequencer.owned := false;
      writeback.named := false;
    end;
  end;

  -- lookup commit or held decision, then issue
  if acting then
    Retire(op);
    switch decision
    case Hit:
      op.valid := true;
      op.merge := false;
      op.way := hitWay;
      op.line := r.line;
      op.index := r.index;
      if !DIRTY_IN_FLOPS then
        op.word := word;
      end;
      readSlot := op;
      if DIRTY_IN_FLOPS then
        dirty[hitWay] := true;
      end;
      replace := Other(hitWay);
      reference[r.line][r.index] := Add(reference[r.line][r.index], 1);
      PopQueue();

    case Merge, Allocate:
      if decision = Allocate then
        e := free;
        entries[e].state := Waiting;
        entries[e].line := r.line;
        entries[e].sweep := r.sweep;
        entries[e].halve := r.halve;
        for c: Counter do
          entries[e].partial[c] := 0;
        end;
        fillOrder[fillOrderCount] := e;
        fillOrderCount := fillOrderCount + 1;
      else
        e := match;
      end;
      if r.sweep then
        if r.halve then
          for c: Counter do
            reference[r.line][c] := reference[r.line][c] / 2;
          end;
        end;
        sweepsAccepted := sweepsAccepted + 1;
      else
        reference[r.line][r.index] := Add(reference[r.line][r.index], 1);
        -- A held merge whose entry has been freed loses its increment.
        if entries[e].state != Free then
          op.valid := true;
          op.merge := true;
          op.entry := e;
          op.line := r.line;
          op.index := r.index;
          readSlot := op;
        end;
      end;
      PopQueue();

    case SweepHit:
      dirty[hitWay] := false;
      sequencer.kind := SweepHitSequence;
      sequencer.step := 1;
      sequencer.way := hitWay;
      sequencer.halve := r.halve;
      writeback.state := Reserved;
      writeback.named := true;
      writeback.line := r.line;
      writeback.sweep := true;
      undefine writeback.data;
      if r.halve then
        for c: Counter do
          reference[r.line][c] := reference[r.line][c] / 2;
        end;
      end;
      sweepsAccepted := sweepsAccepted + 1;
      PopQueue();

    case HoldWay:
      held.valid := true;
      held.hit := true;
      held.way := hitWay;

    case HoldEntry:
      held.valid := true;
      held.hit := false;
      held.entry := match;

    else
    end;
    if !lookup then
      held.valid := false;
      undefine held.hit;
      undefine held.way;
      undefine held.entry;
    end;
    lookup := false;
  elsif queueCount > 0 & !held.valid & !blocked then
    lookup := true;
  end;
end;

-- End of a run: start again

ruleset cached: 1..WAYS do
  rule "restart"
    requestsLeft = 0 & !Busy()
  ==>
  begin
    Initialize(cached);
  end;
end;

-- Properties

function CachedLinesMatch(): boolean;
var w: 0..WAYS;
begin
  for l: Line do
    w := HitWay(l);
    if w < WAYS then
      if data[w] != reference[l] then
        return false;
      end;
    elsif memory[l] != reference[l] then
      return false;
    end;
  end;
  return true;
end;

function CleanLinesMatch(): boolean;
begin
  return forall w: Way do !tags[w].valid | dirty[w] | data[w] = memory[tags[w].line] end;
end;

invariant "idle slice holds every increment once"
  Busy() | CachedLinesMatch();

invariant "idle clean line equals DRAM"
  Busy() | CleanLinesMatch();

invariant "idle slice wrote one record per sweep"
  Busy() | sweepRecords = sweepsAccepted;

liveness "idle again" !Busy();

cover "increment to one way reads the tag word while the other way is written"
  lookup & writeSlot.valid & !writeSlot.merge & !queue[0].sweep
  & HitWay(queue[0].line) < WAYS & HitWay(queue[0].line) != writeSlot.way;

cover "increment sees the old tag of the way being installed"
  lookup & !queue[0].sweep & sequencer.kind = Install & sequencer.step = 10
  & HitWay(queue[0].line) = sequencer.way;

cover "increment meets its merge entry installing"
  lookup & !queue[0].sweep & EntryOf(queue[0].line) < MERGE_ENTRIES
  & entries[EntryOf(queue[0].line)].state = Installing;

cover "increment meets a sweep hit on its line"
  lookup & !queue[0].sweep & sequencer.kind = SweepHitSequence
  & HitWay(queue[0].line) = sequencer.way;

cover "sweep fill adds a merged increment"
  sequencer.kind = SweepFill
  & exists c: Counter do entries[sequencer.entry].partial[c] > 0 end;

cover "increment waits for partial-count room"
  lookup & !queue[0].sweep & EntryOf(queue[0].line) < MERGE_ENTRIES
  & entries[EntryOf(queue[0].line)].state != Installing
  & entries[EntryOf(queue[0].line)].partial[queue[0].index] = PARTIAL_MAX;

cover "miss waits while its line is in the write-back buffer"
  lookup & HitWay(queue[0].line) = WAYS & EntryOf(queue[0].line) = MERGE_ENTRIES
  & InWriteback(queue[0].line);

cover "dirty victim after a sweep record of the same line"
  sequencer.kind = Install & sequencer.step = 10 & sequencer.victimDirty
  & output.valid & output.sweep & output.line = writeback.line;
