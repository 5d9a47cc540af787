-- Lane pipeline cycle by cycle: one two-way set with three buckets, one other set

const
  BucketCount: 4;
  SetCount: 2;
  WayCount: 2;
  ValueLimit: 5;
  OperationLimit: 5;
  TableDepth: 2;
  PortDepth: 4;

  -- The plan as written picks the victim at the miss in T and leaves it
  -- valid until the fill lands. The fixed lane picks it only once no older
  -- operation on the set is between T and W, and clears its valid bit then,
  -- so later hits to it park. Each half can be turned off alone.
  VictimWaitsForOlder: true;
  VictimClearsValid: true;

  -- Set false for an in-flight check that also parks behind an entry being
  -- replayed ahead of it.
  CheckSkipsReplaying: true;

  -- Set false to drop the C2-to-C1 forward.
  ForwardToC1: true;

  -- Set true to keep the dirty bits in the tag word, read at I and written
  -- back whole at W, as the plan had them before review.
  DirtyInTagWord: false;

type
  Bucket: 0..BucketCount-1;
  SetIndex: 0..SetCount-1;
  Way: 0..WayCount-1;
  Value: 0..ValueLimit;
  Serial: 0..OperationLimit;
  Stage: 0..5;

  SlotKind: enum { Bubble, Operation, Victim, Install };
  Slot: record
    kind: SlotKind;
    set: SetIndex;
    bucket: Bucket;
    serial: Serial;
    replay: boolean;
    behind: boolean;
    way: Way;
    value: Value;
    result: Value;
    victimValid: boolean;
    victimBucket: Bucket;
    victimDirty: boolean;
    word: array [Way] of boolean;
  end;

  EntryState: enum { Waiting, Ready, Replaying };
  Entry: record
    bucket: Bucket;
    serial: Serial;
    state: EntryState;
  end;
  TableIndex: 0..TableDepth-1;
  Table: record
    count: 0..TableDepth;
    item: array [TableIndex] of Entry;
  end;

  FillState: enum { NoFill, NeedVictim, VictimChosen, Requested, Arrived, Installing };
  Fill: record
    state: FillState;
    bucket: Bucket;
    way: Way;
    value: Value;
  end;

  PortKind: enum { Writeback, Read };
  PortRequest: record
    kind: PortKind;
    bucket: Bucket;
    value: Value;
  end;
  Port: record
    count: 0..PortDepth;
    item: array [0..PortDepth-1] of PortRequest;
  end;

  IssueSource: enum { IssueInstall, IssueVictim, IssueReplay, IssueOpen };

var
  even: boolean;
  pipe: array [Stage] of Slot;

  -- tag macro, valid, dirty and LRU flops, data macros
  tag: array [SetIndex] of array [Way] of Bucket;
  valid: array [SetIndex] of array [Way] of boolean;
  dirty: array [SetIndex] of array [Way] of boolean;
  lru: array [SetIndex] of Way;
  data: array [SetIndex] of array [Way] of Value;

  table: Table;
  fill: array [SetIndex] of Fill;
  port: Port;
  memory: array [Bucket] of Value;

  -- checker state
  latest: array [Bucket] of Value;
  arrived: array [Bucket] of Serial;
  finished: array [Bucket] of Serial;
  operationsIssued: 0..OperationLimit;

function SetOf(bucket: Bucket): SetIndex;
begin
  if bucket < 3 then
    return 0;
  end;
  return 1;
end;

function Other(way: Way): Way;
begin
  return WayCount - 1 - way;
end;

function Increment(value: Value): Value;
begin
  if value < ValueLimit then
    return value + 1;
  end;
  return value;
end;

function Holds(set: SetIndex; way: Way; bucket: Bucket): boolean;
begin
  return !isundefined(tag[set][way]) & tag[set][way] = bucket;
end;

-- checker functions

function Settled(bucket: Bucket): Value;
var
  result: Value;
begin
  result := memory[bucket];
  for i := 0 to PortDepth-1 do
    if i < port.count then
      if port.item[i].kind = Writeback & port.item[i].bucket = bucket then
        result := port.item[i].value;
      end;
    end;
  end;
  return result;
end;

-- A victim whose valid bit is clear still owns its data until the victim
-- step has queued the write-back.
function Current(bucket: Bucket): Value;
var
  set: SetIndex;
begin
  set := SetOf(bucket);
  for way: Way do
    if Holds(set, way, bucket) & valid[set][way] then
      return data[set][way];
    end;
  end;
  if fill[set].state = VictimChosen then
    if Holds(set, fill[set].way, bucket) then
      return data[set][fill[set].way];
    end;
  end;
  return Settled(bucket);
end;

procedure Finish(bucket: Bucket; serial: Serial);
begin
  assert serial = finished[bucket] "same-key operations out of order";
  finished[bucket] := finished[bucket] + 1;
end;

-- in-flight table

function EntryOf(bucket: Bucket; serial: Serial): TableIndex;
begin
  for i := 0 to TableDepth-1 do
    if i < table.count then
      if table.item[i].bucket = bucket & table.item[i].serial = serial then
        return i;
      end;
    end;
  end;
  error "replayed operation has no entry";
end;

procedure RemoveEntry(index: TableIndex);
begin
  for i := 0 to TableDepth-2 do
    if i >= index & i + 1 < table.count then
      table.item[i] := table.item[i+1];
    end;
  end;
  table.count := table.count - 1;
  undefine table.item[table.count];
end;

-- New operations in I and T may still park, so each holds an entry in reserve.
function TableRoom(): boolean;
var
  reserved: 0..2;
begin
  reserved := 0;
  for stage := 0 to 1 do
    if pipe[stage].kind = Operation then
      if !pipe[stage].replay then
        reserved := reserved + 1;
      end;
    end;
  end;
  return table.count + reserved < TableDepth;
end;

function Source(): IssueSource;
begin
  for set: SetIndex do
    if fill[set].state = Arrived then
      return IssueInstall;
    end;
  end;
  for set: SetIndex do
    if fill[set].state = NeedVictim then
      return IssueVictim;
    end;
  end;
  if exists i: TableIndex do i < table.count & table.item[i].state = Ready end then
    return IssueReplay;
  end;
  return IssueOpen;
end;

procedure Empty(var slot: Slot);
begin
  undefine slot;
  slot.kind := Bubble;
end;

procedure PushPort(kind: PortKind; bucket: Bucket; value: Value);
begin
  assert port.count < PortDepth "line port queue overflow";
  port.item[port.count].kind := kind;
  port.item[port.count].bucket := bucket;
  if kind = Writeback then
    port.item[port.count].value := value;
  else
    undefine port.item[port.count].value;
  end;
  port.count := port.count + 1;
end;

procedure PopPort();
begin
  for i := 0 to PortDepth-2 do
    if i + 1 < port.count then
      port.item[i] := port.item[i+1];
    end;
  end;
  port.count := port.count - 1;
  undefine port.item[port.count];
end;

-- issue, even cycles only

procedure Issue(arrival: boolean; bucket: Bucket);
var
  slot: Slot;
  index: TableIndex;
begin
  Empty(slot);
  switch Source()
  case IssueInstall:
    for set: SetIndex do
      if slot.kind = Bubble & fill[set].state = Arrived then
        slot.kind := Install;
        slot.set := set;
        fill[set].state := Installing;
      end;
    end;
  case IssueVictim:
    for set: SetIndex do
      if slot.kind = Bubble & fill[set].state = NeedVictim then
        slot.kind := Victim;
        slot.set := set;
      end;
    end;
  case IssueReplay:
    index := 0;
    while table.item[index].state != Ready do
      index := index + 1;
    end;
    table.item[index].state := Replaying;
    slot.kind := Operation;
    slot.bucket := table.item[index].bucket;
    slot.serial := table.item[index].serial;
    slot.set := SetOf(slot.bucket);
    slot.replay := true;
  case IssueOpen:
    if arrival then
      slot.kind := Operation;
      slot.bucket := bucket;
      slot.serial := arrived[bucket];
      slot.set := SetOf(bucket);
      slot.replay := false;
      arrived[bucket] := arrived[bucket] + 1;
      operationsIssued := operationsIssued + 1;
    end;
  end;
  pipe[0] := slot;
end;

-- stages

-- I: in-flight check against older entries of the same bucket. An entry
-- being replayed ahead is skipped, because pipeline order already keeps it
-- first and a replayed operation that meets it would park with no fill due.
procedure StageI();
var
  own: 0..TableDepth;
begin
  if pipe[0].kind = Operation then
    own := table.count;
    if pipe[0].replay then
      own := EntryOf(pipe[0].bucket, pipe[0].serial);
    end;
    if DirtyInTagWord then
      for w: Way do
        pipe[0].word[w] := dirty[pipe[0].set][w];
      end;
    end;
    pipe[0].behind := exists i: TableIndex do
      i < own & table.item[i].bucket = pipe[0].bucket
      & (table.item[i].state != Replaying | !CheckSkipsReplaying)
    end;
  end;
end;

procedure ChooseVictim(set: SetIndex; var way: Way);
begin
  if !valid[set][0] then
    way := 0;
  elsif !valid[set][1] then
    way := 1;
  else
    way := lru[set];
  end;
end;

procedure Park(var slot: Slot);
var
  index: TableIndex;
begin
  if slot.replay then
    index := EntryOf(slot.bucket, slot.serial);
    table.item[index].state := Waiting;
  else
    assert table.count < TableDepth "in-flight table overflow";
    table.item[table.count].bucket := slot.bucket;
    table.item[table.count].serial := slot.serial;
    table.item[table.count].state := Waiting;
    table.count := table.count + 1;
  end;
end;

-- T: tag compare, hit way, miss; the victim step picks its way here
procedure StageT();
var
  set: SetIndex;
  hit: boolean;
  way: Way;
  bucket: Bucket;
begin
  if pipe[1].kind = Bubble then
    return;
  end;
  set := pipe[1].set;
  switch pipe[1].kind
  case Operation:
    bucket := pipe[1].bucket;
    hit := false;
    for w: Way do
      if valid[set][w] & Holds(set, w, bucket) then
        hit := true;
        way := w;
      end;
    end;
    if hit & !pipe[1].behind then
      pipe[1].way := way;
    else
      Park(pipe[1]);
      if !hit & fill[set].state = NoFill then
        fill[set].bucket := bucket;
        if !VictimWaitsForOlder then
          ChooseVictim(set, way);
          fill[set].state := VictimChosen;
          fill[set].way := way;
          Empty(pipe[1]);
          pipe[1].kind := Victim;
          pipe[1].set := set;
          pipe[1].way := way;
          pipe[1].victimValid := valid[set][way];
          if valid[set][way] then
            pipe[1].victimBucket := tag[set][way];
          end;
          if VictimClearsValid then
            valid[set][way] := false;
          end;
        else
          fill[set].state := NeedVictim;
          Empty(pipe[1]);
        end;
      else
        Empty(pipe[1]);
      end;
    end;
  case Victim:
    if exists stage: 2..5 do pipe[stage].kind = Operation & pipe[stage].set = set end then
      Empty(pipe[1]);
    else
      ChooseVictim(set, way);
      fill[set].state := VictimChosen;
      fill[set].way := way;
      pipe[1].way := way;
      pipe[1].victimValid := valid[set][way];
      if valid[set][way] then
        pipe[1].victimBucket := tag[set][way];
      end;
      if VictimClearsValid then
        valid[set][way] := false;
      end;
    end;
  else
  end;
end;

-- R: data read on an even cycle
procedure StageR();
var
  set: SetIndex;
begin
  if pipe[2].kind = Bubble then
    return;
  end;
  set := pipe[2].set;
  switch pipe[2].kind
  case Operation:
    pipe[2].value := data[set][pipe[2].way];
  case Victim:
    if pipe[2].victimValid then
      pipe[2].value := data[set][pipe[2].way];
      pipe[2].victimDirty := dirty[set][pipe[2].way];
    end;
  else
  end;
end;

-- C1: a same-bucket operation two cycles ahead forwards its merged slot
procedure StageC1();
begin
  if pipe[3].kind = Operation & ForwardToC1 then
    if pipe[5].kind = Operation then
      if pipe[5].bucket = pipe[3].bucket then
        pipe[3].value := pipe[5].result;
      end;
    end;
  end;
end;

-- C2: saturating add and merge
procedure StageC2();
begin
  if pipe[4].kind = Operation then
    pipe[4].result := Increment(pipe[4].value);
  end;
end;

-- W: write on an odd cycle, dirty and LRU in place, response
procedure StageW();
var
  set: SetIndex;
  way: Way;
begin
  if pipe[5].kind = Bubble then
    return;
  end;
  set := pipe[5].set;
  switch pipe[5].kind
  case Operation:
    way := pipe[5].way;
    data[set][way] := pipe[5].result;
    if DirtyInTagWord then
      dirty[set][Other(way)] := pipe[5].word[Other(way)];
    end;
    dirty[set][way] := true;
    lru[set] := Other(way);
    assert pipe[5].result = Increment(latest[pipe[5].bucket]) "operation missed the previous update of its key";
    latest[pipe[5].bucket] := pipe[5].result;
    Finish(pipe[5].bucket, pipe[5].serial);
    if pipe[5].replay then
      RemoveEntry(EntryOf(pipe[5].bucket, pipe[5].serial));
    end;
  case Victim:
    if pipe[5].victimValid then
      if pipe[5].victimDirty then
        PushPort(Writeback, pipe[5].victimBucket, pipe[5].value);
      end;
    end;
    PushPort(Read, fill[set].bucket, 0);
    fill[set].state := Requested;
  case Install:
    way := fill[set].way;
    assert fill[set].value = latest[fill[set].bucket] "fill returned stale data";
    tag[set][way] := fill[set].bucket;
    data[set][way] := fill[set].value;
    valid[set][way] := true;
    dirty[set][way] := false;
    lru[set] := Other(way);
    for i := 0 to TableDepth-1 do
      if i < table.count then
        if SetOf(table.item[i].bucket) = set & table.item[i].state = Waiting then
          table.item[i].state := Ready;
        end;
      end;
    end;
    undefine fill[set];
    fill[set].state := NoFill;
  else
  end;
end;

procedure Cycle(arrival: boolean; bucket: Bucket);
begin
  if even then
    Issue(arrival, bucket);
  else
    Empty(pipe[0]);
  end;

  StageI();
  StageT();
  StageR();
  StageC1();
  StageC2();
  StageW();

  for stage := 5 to 1 by -1 do
    pipe[stage] := pipe[stage-1];
  end;
  Empty(pipe[0]);
  even := !even;
end;

-- X and Y fill the set, X is least recently used
ruleset dirtyX: boolean; dirtyY: boolean do
  startstate "set holds X and Y"
  begin
    even := true;
    for stage: Stage do
      Empty(pipe[stage]);
    end;
    undefine tag;
    undefine data;
    for set: SetIndex do
      for way: Way do
        valid[set][way] := false;
        dirty[set][way] := false;
      end;
      lru[set] := 0;
      undefine fill[set];
      fill[set].state := NoFill;
    end;
    for b: Bucket do
      memory[b] := 0;
      latest[b] := 0;
      arrived[b] := 0;
      finished[b] := 0;
    end;
    tag[0][0] := 0;
    tag[0][1] := 1;
    valid[0][0] := true;
    valid[0][1] := true;
    dirty[0][0] := dirtyX;
    dirty[0][1] := dirtyY;
    data[0][0] := dirtyX ? 1 : 0;
    data[0][1] := dirtyY ? 1 : 0;
    latest[0] := data[0][0];
    latest[1] := data[0][1];
    table.count := 0;
    undefine table.item;
    port.count := 0;
    undefine port.item;
    operationsIssued := 0;
  end;
end;

-- lane clock

ruleset bucket: Bucket do
  rule "even cycle, operation arrives"
    even & operationsIssued < OperationLimit & Source() = IssueOpen & TableRoom()
  ==>
  begin
    Cycle(true, bucket);
  end;
end;

rule "cycle without arrival"
  true
==>
begin
  Cycle(false, 0);
end;

-- line port and memory, on their own clock

rule "memory takes a write-back"
  port.count > 0 & port.item[0].kind = Writeback
==>
begin
  memory[port.item[0].bucket] := port.item[0].value;
  PopPort();
end;

rule "memory returns a fill"
  port.count > 0 & port.item[0].kind = Read
==>
var
  set: SetIndex;
begin
  set := SetOf(port.item[0].bucket);
  assert fill[set].state = Requested & fill[set].bucket = port.item[0].bucket "unexpected fill";
  fill[set].value := memory[port.item[0].bucket];
  fill[set].state := Arrived;
  PopPort();
end;

-- properties

invariant "every answered update is in the cache or memory"
  forall b: Bucket do Current(b) = latest[b] end;

invariant "a valid line that differs from memory is dirty"
  forall set: SetIndex do forall way: Way do
    !valid[set][way] | dirty[set][way] | data[set][way] = Settled(tag[set][way])
  end end;

invariant "a bucket is valid in one way at most"
  forall set: SetIndex do
    !(valid[set][0] & valid[set][1] & tag[set][0] = tag[set][1])
  end;

liveness "the lane drains"
  table.count = 0 & port.count = 0
  & forall stage: Stage do pipe[stage].kind = Bubble end
  & forall set: SetIndex do fill[set].state = NoFill end;
