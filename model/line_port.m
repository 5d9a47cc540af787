-- Lane in-flight table, line port crossing and channel controller, one set

const
  BucketCount: 2;
  ValueLimit: 5;
  OperationLimit: 5;
  EngineResetLimit: 2;
  ChannelResetLimit: 2;
  TableDepth: 2;
  WritebackDepth: 2;
  RequestDepth: 3;
  BeatDepth: 2;
  ReadLimit: 2;

  -- The clk_mc side forwards a write-back only once it holds both beats.
  -- Set false to see an engine reset tear a write-back at the controller.
  HoldWholeWriteback: true;

  -- After an engine reset the clk_mc side also drops the acknowledgement of
  -- a write-back it held from before the reset. Set false for the plan as
  -- written, where that acknowledgement reaches the new engine state.
  DropStaleAcknowledge: true;

  -- The engine keeps unacknowledged write-backs over a channel reset and
  -- sends them again. Set false to see the update lost without it.
  ResendAfterChannelReset: true;

type
  Bucket: 0..BucketCount-1;
  Value: 0..ValueLimit;
  Serial: 0..OperationLimit;

  RequestKind: enum { FillRead, WritebackFirst, WritebackLast };
  Request: record
    kind: RequestKind;
    bucket: Bucket;
    value: Value;
  end;
  RequestQueue: record
    count: 0..RequestDepth;
    item: array [0..RequestDepth-1] of Request;
  end;

  Beat: record
    value: Value;
    last: boolean;
  end;
  BeatQueue: record
    count: 0..BeatDepth;
    item: array [0..BeatDepth-1] of Beat;
  end;

  Line: record
    valid: boolean;
    bucket: Bucket;
    dirty: boolean;
    value: Value;
  end;

  Parked: record
    bucket: Bucket;
    serial: Serial;
  end;
  TableIndex: 0..TableDepth-1;
  Table: record
    count: 0..TableDepth;
    item: array [0..TableDepth-1] of Parked;
  end;

  FillState: enum { FillIdle, FillPending, FillRequested, FillHalf };
  Fill: record
    state: FillState;
    bucket: Bucket;
    value: Value;
  end;

  SendState: enum { Unsent, FirstSent, Sent };
  Writeback: record
    bucket: Bucket;
    value: Value;
    send: SendState;
  end;
  WritebackBuffer: record
    count: 0..WritebackDepth;
    item: array [0..WritebackDepth-1] of Writeback;
  end;

  Held: record
    beats: 0..2;
    bucket: Bucket;
    value: Value;
    orphan: boolean;
  end;

  Partial: record
    holding: boolean;
    bucket: Bucket;
    value: Value;
  end;

var
  -- engine side (clk_eng)
  line: Line;
  table: Table;
  fill: Fill;
  writebacks: WritebackBuffer;
  engineInReset: boolean;
  channelClearPending: boolean;

  -- crossings
  toChannel: RequestQueue;
  toEngine: BeatQueue;
  acknowledges: 0..WritebackDepth;

  -- clk_mc side
  held: Held;
  readsOutstanding: 0..ReadLimit;
  readsToDrop: 0..ReadLimit;
  acknowledgesToDrop: 0..1;
  channelInReset: boolean;
  engineClearPending: boolean;

  -- channel controller and memory
  controllerQueue: RequestQueue;
  controllerPartial: Partial;
  controllerReturn: BeatQueue;
  memory: array [Bucket] of Value;

  -- checker state
  latest: array [Bucket] of Value;
  arrived: array [Bucket] of Serial;
  finished: array [Bucket] of Serial;
  operationsIssued: 0..OperationLimit;
  engineResets: 0..EngineResetLimit;
  channelResets: 0..ChannelResetLimit;

-- queue helpers

procedure PushRequest(var queue: RequestQueue; request: Request);
begin
  assert queue.count < RequestDepth "request queue overflow";
  queue.item[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure PopRequest(var queue: RequestQueue);
begin
  for i := 0 to RequestDepth-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure ClearRequests(var queue: RequestQueue);
begin
  queue.count := 0;
  undefine queue.item;
end;

procedure PushBeat(var queue: BeatQueue; value: Value; last: boolean);
begin
  assert queue.count < BeatDepth "beat queue overflow";
  queue.item[queue.count].value := value;
  queue.item[queue.count].last := last;
  queue.count := queue.count + 1;
end;

procedure PopBeat(var queue: BeatQueue);
begin
  for i := 0 to BeatDepth-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure ClearBeats(var queue: BeatQueue);
begin
  queue.count := 0;
  undefine queue.item;
end;

procedure MakeRequest(var request: Request; kind: RequestKind; bucket: Bucket; value: Value);
begin
  request.kind := kind;
  request.bucket := bucket;
  request.value := value;
end;

-- checker functions

-- Value of a bucket once every write-back on its way has landed.
function Settled(bucket: Bucket): Value;
var
  result: Value;
begin
  result := memory[bucket];
  for i := 0 to RequestDepth-1 do
    if i < controllerQueue.count then
      if controllerQueue.item[i].kind = WritebackLast & controllerQueue.item[i].bucket = bucket then
        result := controllerQueue.item[i].value;
      end;
    end;
  end;
  if held.beats = 2 & held.bucket = bucket then
    result := held.value;
  end;
  for i := 0 to RequestDepth-1 do
    if i < toChannel.count then
      if toChannel.item[i].kind = WritebackLast & toChannel.item[i].bucket = bucket then
        result := toChannel.item[i].value;
      end;
    end;
  end;
  for i := 0 to WritebackDepth-1 do
    if i < writebacks.count then
      if writebacks.item[i].bucket = bucket then
        result := writebacks.item[i].value;
      end;
    end;
  end;
  return result;
end;

function Current(bucket: Bucket): Value;
begin
  if line.valid & line.bucket = bucket then
    return line.value;
  end;
  return Settled(bucket);
end;

function Increment(value: Value): Value;
begin
  if value < ValueLimit then
    return value + 1;
  end;
  return value;
end;

function Crossing(): boolean;
begin
  return !engineInReset & !channelInReset & !engineClearPending & !channelClearPending;
end;

function Parks(bucket: Bucket): boolean;
begin
  if !line.valid | line.bucket != bucket then
    return true;
  end;
  return exists i: 0..TableDepth-1 do i < table.count & table.item[i].bucket = bucket end;
end;

procedure Finish(bucket: Bucket; serial: Serial);
begin
  assert serial = finished[bucket] "same-key operations out of order";
  finished[bucket] := finished[bucket] + 1;
end;

procedure Update(serial: Serial);
begin
  line.value := Increment(line.value);
  line.dirty := true;
  latest[line.bucket] := line.value;
  Finish(line.bucket, serial);
end;

procedure RemoveParked(index: TableIndex);
begin
  for i := 0 to TableDepth-2 do
    if i >= index & i + 1 < table.count then
      table.item[i] := table.item[i+1];
    end;
  end;
  table.count := table.count - 1;
  undefine table.item[table.count];
end;

procedure ClearFill();
begin
  fill.state := FillIdle;
  undefine fill.bucket;
  undefine fill.value;
end;

-- replay parked operations of the line in arrival order
procedure ReplayLine();
var
  index: 0..TableDepth;
begin
  index := 0;
  while index < table.count do
    if table.item[index].bucket = line.bucket then
      Update(table.item[index].serial);
      RemoveParked(index);
    else
      index := index + 1;
    end;
  end;
end;

procedure AbandonFill();
var
  index: 0..TableDepth;
begin
  index := 0;
  while index < table.count do
    if table.item[index].bucket = fill.bucket then
      Finish(table.item[index].bucket, table.item[index].serial);
      RemoveParked(index);
    else
      index := index + 1;
    end;
  end;
  ClearFill();
end;

procedure PopWriteback();
begin
  for i := 0 to WritebackDepth-2 do
    if i + 1 < writebacks.count then
      writebacks.item[i] := writebacks.item[i+1];
    end;
  end;
  writebacks.count := writebacks.count - 1;
  undefine writebacks.item[writebacks.count];
end;

procedure ClearLine();
begin
  line.valid := false;
  undefine line.bucket;
  undefine line.dirty;
  undefine line.value;
end;

procedure ClearHeld();
begin
  held.beats := 0;
  undefine held.bucket;
  undefine held.value;
  undefine held.orphan;
end;

procedure ClearCrossings();
begin
  ClearRequests(toChannel);
  ClearBeats(toEngine);
  acknowledges := 0;
end;

-- The controller commits every write-back it took whole in order, even at a
-- channel reset, and forgets reads.
procedure CommitTakenWrites();
begin
  for i := 0 to RequestDepth-1 do
    if i < controllerQueue.count then
      if controllerQueue.item[i].kind = WritebackLast then
        memory[controllerQueue.item[i].bucket] := controllerQueue.item[i].value;
      end;
    end;
  end;
end;

startstate "empty cache, zero memory"
begin
  ClearLine();
  table.count := 0;
  undefine table.item;
  ClearFill();
  writebacks.count := 0;
  undefine writebacks.item;
  engineInReset := false;
  channelClearPending := false;
  ClearCrossings();
  ClearHeld();
  readsOutstanding := 0;
  readsToDrop := 0;
  acknowledgesToDrop := 0;
  channelInReset := false;
  engineClearPending := false;
  ClearRequests(controllerQueue);
  controllerPartial.holding := false;
  undefine controllerPartial.bucket;
  undefine controllerPartial.value;
  ClearBeats(controllerReturn);
  for b: Bucket do
    memory[b] := 0;
    latest[b] := 0;
    arrived[b] := 0;
    finished[b] := 0;
  end;
  operationsIssued := 0;
  engineResets := 0;
  channelResets := 0;
end;

-- engine side

ruleset bucket: Bucket do
  rule "operation arrives"
    !engineInReset & operationsIssued < OperationLimit & table.count < TableDepth
  ==>
  var
    serial: Serial;
  begin
    serial := arrived[bucket];
    arrived[bucket] := arrived[bucket] + 1;
    operationsIssued := operationsIssued + 1;
    if Parks(bucket) then
      table.item[table.count].bucket := bucket;
      table.item[table.count].serial := serial;
      table.count := table.count + 1;
    else
      Update(serial);
    end;
  end;
end;

rule "miss takes the set's fill"
  !engineInReset & fill.state = FillIdle & table.count > 0
  & !(line.valid & line.dirty & writebacks.count = WritebackDepth)
==>
begin
  assert !(line.valid & line.bucket = table.item[0].bucket) "parked operation on a cached line";
  if line.valid & line.dirty then
    writebacks.item[writebacks.count].bucket := line.bucket;
    writebacks.item[writebacks.count].value := line.value;
    writebacks.item[writebacks.count].send := Unsent;
    writebacks.count := writebacks.count + 1;
  end;
  ClearLine();
  fill.state := FillPending;
  fill.bucket := table.item[0].bucket;
end;

rule "write-back beat to the crossing"
  Crossing() & toChannel.count < RequestDepth
  & exists i: 0..WritebackDepth-1 do i < writebacks.count & writebacks.item[i].send != Sent end
==>
var
  request: Request;
  index: 0..WritebackDepth-1;
begin
  index := 0;
  while writebacks.item[index].send = Sent do
    index := index + 1;
  end;
  if writebacks.item[index].send = Unsent then
    MakeRequest(request, WritebackFirst, writebacks.item[index].bucket, writebacks.item[index].value);
    writebacks.item[index].send := FirstSent;
  else
    MakeRequest(request, WritebackLast, writebacks.item[index].bucket, writebacks.item[index].value);
    writebacks.item[index].send := Sent;
  end;
  PushRequest(toChannel, request);
end;

rule "fill read to the crossing"
  Crossing() & toChannel.count < RequestDepth & fill.state = FillPending
  & forall i: 0..WritebackDepth-1 do i >= writebacks.count | writebacks.item[i].send = Sent end
==>
var
  request: Request;
begin
  MakeRequest(request, FillRead, fill.bucket, 0);
  undefine request.value;
  PushRequest(toChannel, request);
  fill.state := FillRequested;
end;

rule "engine takes a fill beat"
  Crossing() & toEngine.count > 0
==>
var
  beat: Beat;
begin
  beat := toEngine.item[0];
  PopBeat(toEngine);
  if fill.state = FillRequested & !beat.last then
    fill.state := FillHalf;
    fill.value := beat.value;
  elsif fill.state = FillHalf & beat.last then
    assert beat.value = fill.value "fill beats from two reads";
    assert beat.value = latest[fill.bucket] "fill returned stale data";
    line.valid := true;
    line.bucket := fill.bucket;
    line.dirty := false;
    line.value := beat.value;
    ClearFill();

    ReplayLine();
  else
    error "unexpected fill beat at the engine";
  end;
end;

rule "engine takes a write-back acknowledgement"
  Crossing() & acknowledges > 0
==>
begin
  acknowledges := acknowledges - 1;
  if writebacks.count = 0 then
    error "acknowledgement with no write-back outstanding";
  end;
  if writebacks.item[0].send != Sent then
    error "acknowledgement for a write-back not yet sent";
  end;
  PopWriteback();
end;

-- Every operation that waits on the abandoned fill ends with status error,
-- and every unacknowledged write-back is sent again ahead of any new read.
rule "engine clears after a channel reset"
  !engineInReset & !channelInReset & channelClearPending
==>
begin
  if fill.state = FillRequested | fill.state = FillHalf then
    AbandonFill();
  end;
  if ResendAfterChannelReset then
    for i := 0 to WritebackDepth-1 do
      if i < writebacks.count then
        writebacks.item[i].send := Unsent;
      end;
    end;
  else
    writebacks.count := 0;
    undefine writebacks.item;
  end;
  channelClearPending := false;
end;

-- clk_mc side

-- Reads left over from an engine reset still count, so the side stops
-- taking reads while its counter is full.
rule "clk_mc side takes a request"
  Crossing() & toChannel.count > 0 & held.beats < 2 & controllerQueue.count < RequestDepth
  & (toChannel.item[0].kind != FillRead | readsOutstanding < ReadLimit)
==>
var
  request: Request;
begin
  request := toChannel.item[0];
  PopRequest(toChannel);
  switch request.kind
  case FillRead:
    if held.beats != 0 then
      error "read between the beats of a write-back";
    end;
    readsOutstanding := readsOutstanding + 1;
    PushRequest(controllerQueue, request);
  case WritebackFirst:
    if held.beats != 0 then
      error "write-back starts inside another";
    end;
    held.beats := 1;
    held.bucket := request.bucket;
    held.value := request.value;
    held.orphan := false;
    if !HoldWholeWriteback then
      PushRequest(controllerQueue, request);
    end;
  case WritebackLast:
    if held.beats != 1 | held.bucket != request.bucket then
      error "write-back second beat without its first";
    end;
    if HoldWholeWriteback then
      held.beats := 2;
    else
      PushRequest(controllerQueue, request);
      ClearHeld();
      acknowledges := acknowledges + 1;
    end;
  end;
end;

rule "clk_mc side sends a whole write-back"
  !channelInReset & held.beats = 2 & controllerQueue.count + 2 <= RequestDepth
==>
var
  request: Request;
begin
  MakeRequest(request, WritebackFirst, held.bucket, held.value);
  PushRequest(controllerQueue, request);
  request.kind := WritebackLast;
  PushRequest(controllerQueue, request);
  ClearHeld();

  if acknowledgesToDrop > 0 then
    acknowledgesToDrop := acknowledgesToDrop - 1;
  elsif Crossing() then
    assert acknowledges < WritebackDepth "acknowledgement overflow";
    acknowledges := acknowledges + 1;
  end;
end;

rule "clk_mc side takes a controller beat"
  !channelInReset & controllerReturn.count > 0
  & (readsToDrop > 0 | (Crossing() & toEngine.count < BeatDepth))
==>
var
  beat: Beat;
begin
  beat := controllerReturn.item[0];
  PopBeat(controllerReturn);
  if readsOutstanding = 0 then
    error "fill beat with no read outstanding";
  end;
  if readsToDrop > 0 then
    if beat.last then
      readsToDrop := readsToDrop - 1;
    end;
  else
    PushBeat(toEngine, beat.value, beat.last);
  end;
  if beat.last then
    readsOutstanding := readsOutstanding - 1;
  end;
end;

-- A half-held write-back belongs to the reset engine state and is dropped.
rule "clk_mc side clears after an engine reset"
  !channelInReset & engineClearPending
==>
begin
  if held.beats = 1 then
    ClearHeld();
  end;
  if held.beats = 2 & DropStaleAcknowledge then
    acknowledgesToDrop := 1;
  end;
  readsToDrop := readsOutstanding;
  engineClearPending := false;
end;

-- channel controller

rule "controller takes a request"
  controllerQueue.count > 0
  & (controllerQueue.item[0].kind != FillRead | controllerReturn.count = 0)
==>
var
  request: Request;
begin
  request := controllerQueue.item[0];
  switch request.kind
  case FillRead:
    if controllerPartial.holding then
      error "controller: read inside a write-back";
    end;
    PushBeat(controllerReturn, memory[request.bucket], false);
    PushBeat(controllerReturn, memory[request.bucket], true);
    PopRequest(controllerQueue);
  case WritebackFirst:
    if controllerPartial.holding then
      error "controller: write-back starts inside another";
    end;
    controllerPartial.holding := true;
    controllerPartial.bucket := request.bucket;
    controllerPartial.value := request.value;
    PopRequest(controllerQueue);
  case WritebackLast:
    if !controllerPartial.holding | controllerPartial.bucket != request.bucket then
      error "controller: second beat without its first";
    end;
    memory[request.bucket] := request.value;
    controllerPartial.holding := false;
    undefine controllerPartial.bucket;
    undefine controllerPartial.value;
    PopRequest(controllerQueue);
  end;
end;

-- resets

rule "engine reset asserted"
  !engineInReset & engineResets < EngineResetLimit
==>
begin
  -- an engine reset loses the cache, so the reference becomes what memory
  -- will hold once the clk_mc side has sent what it holds whole
  ClearLine();
  writebacks.count := 0;
  undefine writebacks.item;
  ClearCrossings();
  if held.beats = 2 then
    held.orphan := true;
  end;
  for b: Bucket do
    latest[b] := Settled(b);
    finished[b] := arrived[b];
  end;

  table.count := 0;
  undefine table.item;
  ClearFill();
  channelClearPending := false;
  engineInReset := true;
  engineResets := engineResets + 1;
  if !channelInReset then
    engineClearPending := true;
  end;
end;

rule "engine reset released"
  engineInReset
==>
begin
  engineInReset := false;
end;

rule "channel reset asserted"
  !channelInReset & channelResets < ChannelResetLimit
==>
var
  orphanBucket: Bucket;
  orphaned: boolean;
begin
  orphaned := held.beats = 2 & held.orphan;
  if orphaned then
    orphanBucket := held.bucket;
  end;

  ClearCrossings();
  ClearHeld();
  readsOutstanding := 0;
  readsToDrop := 0;
  acknowledgesToDrop := 0;
  engineClearPending := false;
  CommitTakenWrites();
  ClearRequests(controllerQueue);
  controllerPartial.holding := false;
  undefine controllerPartial.bucket;
  undefine controllerPartial.value;
  ClearBeats(controllerReturn);

  -- a write-back held whole from before an engine reset has no engine copy
  -- left to send again, so the earlier engine reset loses it
  if orphaned then
    latest[orphanBucket] := Current(orphanBucket);
  end;

  channelInReset := true;
  channelClearPending := true;
  channelResets := channelResets + 1;
end;

rule "channel reset released"
  channelInReset
==>
begin
  channelInReset := false;
end;

-- properties

invariant "every answered update is current"
  forall b: Bucket do Current(b) = latest[b] end;

invariant "a clean cached line matches memory"
  !line.valid | line.dirty | line.value = Settled(line.bucket);

invariant "a line is never cached while its fill is outstanding"
  fill.state = FillIdle | !line.valid | line.bucket != fill.bucket;

invariant "a set has at most one fill at the controller"
  readsOutstanding <= 1 | readsToDrop > 0;

liveness "the lane drains"
  table.count = 0 & fill.state = FillIdle & writebacks.count = 0
  & toChannel.count = 0 & toEngine.count = 0 & acknowledges = 0
  & held.beats = 0 & readsOutstanding = 0 & controllerQueue.count = 0
  & controllerReturn.count = 0 & !engineInReset & !channelInReset
  & !engineClearPending & !channelClearPending;
