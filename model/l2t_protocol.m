-- CONSTANTS

const
  TAGS: 3;   -- three lines on one set, so a miss can meet two valid ways
  CORES: 2;
  BUS_TAGS: 2;  -- lines that the rest of the bus also requests, the third is only the cores'
  DEPTH: 2;  -- data-array commands not yet performed

  -- false is the interface table as written, true the amended entry
  WRITE_IN_S_UPGRADES: true;   -- WRITE hit in S: no change, no command, UPGRADE
  EXCL_IN_S_FILLS: true;       -- READ_EXCL hit in S: M, FILL of the same way, UPGRADE
  WALKER_SOURCE_ZERO: true;    -- walker commands have source 0
  -- 0 is no seeded fault, 1 drops the EVICT of a snoop hit in M
  SEEDED_FAULT: 0;

-- TYPES

type
  TagT: 0..TAGS-1;
  TagOrNone: 0..TAGS;  -- TAGS is none
  WayT: 0..1;
  CoreT: scalarset(CORES);
  SlotT: 0..DEPTH-1;
  CountT: 0..DEPTH;
  MesiT: enum {I, S, E, M};
  CmdT: enum {DC_READ, DC_WRITE, DC_EVICT, DC_FILL};
  BusT: enum {B_I, B_S, B_M, B_WAIT_S, B_WAIT_M};
  PhaseT: enum {RUN, FLUSH, OFF};
  CoreOpT: enum {READ, READ_EXCL, WRITE, FLUSH_LINE, PROBE};
  SnoopOpT: enum {SNP_SHARED, SNP_INVAL, SNP_PROBE};

  WayEntry: record
    tag: TagT;
    state: MesiT;
  end;

  Command: record
    cmd: CmdT;
    way: WayT;
    line: TagT;        -- the line the data array holds or fetches, not a field of the port
    victimDirty: boolean;
    victimLine: TagT;
    source: boolean;
    current: boolean;  -- no other holder wrote the line since the lookup, for a READ
  end;

  LineData: record
    valid: boolean;
    line: TagT;
    latest: boolean;   -- holds the last value written to the line
  end;

-- STATE

var
  ways: array[WayT] of WayEntry;
  queue: array[SlotT] of Command;
  count: CountT;
  data: array[WayT] of LineData;
  memoryLatest: array[TagT] of boolean;
  bus: array[TagT] of BusT;          -- the rest of the system bus, one holder per line
  busLatest: array[TagT] of boolean;
  busFromArray: array[TagT] of boolean;  -- a waiting bus request expects the data array's supply
  permission: array[CoreT] of TagOrNone; -- the line a core may write
  upgrading: array[CoreT] of TagOrNone;  -- the line whose other holders a core still has to invalidate
  phase: PhaseT;
  flushWay: 0..2;

-- COMMAND QUEUE

procedure push(cmd: CmdT; way: WayT; line: TagT; victimDirty: boolean; victimLine: TagT; source: boolean);
begin
  assert count < DEPTH "command queue overflow";
  undefine queue[count];
  queue[count].cmd := cmd;
  queue[count].way := way;
  queue[count].line := line;
  queue[count].victimDirty := victimDirty;
  if victimDirty then
    queue[count].victimLine := victimLine;
  endif;
  queue[count].source := source;
  if cmd = DC_READ then
    queue[count].current := true;
  endif;
  count := count + 1;
end;

procedure pop();
begin
  for slot: SlotT do
    if slot + 1 < count then
      queue[slot] := queue[slot + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

function fillQueued(way: WayT): boolean;
begin
  for slot: SlotT do
    if slot < count & queue[slot].cmd = DC_FILL & queue[slot].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

-- Write-backs queued behind a fill of the same line come from a later lookup.
function writebackQueued(line: TagT): boolean;
begin
  for slot: SlotT do
    if slot < count then
      if queue[slot].cmd = DC_FILL & queue[slot].line = line then
        return false;
      endif;
      if queue[slot].cmd = DC_EVICT & queue[slot].line = line then
        return true;
      endif;
      if queue[slot].cmd = DC_FILL & queue[slot].victimDirty & queue[slot].victimLine = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function supplyQueued(line: TagT): boolean;
begin
  for slot: SlotT do
    if slot < count & queue[slot].cmd = DC_EVICT & queue[slot].source & queue[slot].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

-- LOOKUP HELPERS

function hitWay(tag: TagT): 0..2;  -- 2 is a miss
begin
  for way: WayT do
    if ways[way].state != I & ways[way].tag = tag then
      return way;
    endif;
  endfor;
  return 2;
end;

function victimWay(tag: TagT): WayT;
begin
  if ways[0].state = I then
    return 0;
  elsif ways[1].state = I then
    return 1;
  endif;
  return tag % 2;
end;

-- a line leaving M must leave with a write-back
procedure checkLeaveM(way: WayT; oldTag: TagT; oldState: MesiT; cmd: CmdT; victimDirty: boolean; made: boolean);
begin
  if oldState = M & (ways[way].state != M | ways[way].tag != oldTag) then
    assert made & ((cmd = DC_EVICT) | (cmd = DC_FILL & victimDirty)) "M line left without a write-back";
  endif;
end;

-- CORE OPERATIONS

ruleset core: CoreT; op: CoreOpT; tag: TagT do
  rule "core request"
    phase = RUN & count < DEPTH & (op != WRITE | permission[core] = tag) & upgrading[core] = TAGS
  ==>
  var
    hit: 0..2;
    way: WayT;
    oldTag: TagT;
    oldState: MesiT;
  begin
    hit := hitWay(tag);
    if hit = 2 then
      if op = READ | op = READ_EXCL then
        way := victimWay(tag);
        oldTag := ways[way].tag;
        oldState := ways[way].state;
        push(DC_FILL, way, tag, oldState = M, oldTag, false);
        ways[way].tag := tag;
        if op = READ then
          ways[way].state := E;
        else
          ways[way].state := M;
          permission[core] := tag;
        endif;
        checkLeaveM(way, oldTag, oldState, DC_FILL, oldState = M, true);
      elsif op = WRITE | op = FLUSH_LINE then
        if permission[core] = tag then
          permission[core] := TAGS;
        endif;
      endif;
    else
      way := hit;
      oldTag := ways[way].tag;
      oldState := ways[way].state;
      switch op
      case READ:
        push(DC_READ, way, tag, false, 0, false);
      case READ_EXCL:
        if oldState = S then
          if EXCL_IN_S_FILLS then
            push(DC_FILL, way, tag, false, 0, false);
            permission[core] := tag;
          else
            push(DC_READ, way, tag, false, 0, false);
            upgrading[core] := tag;
          endif;
        else
          push(DC_READ, way, tag, false, 0, false);
          permission[core] := tag;
        endif;
        ways[way].state := M;
      case WRITE:
        if oldState = S & WRITE_IN_S_UPGRADES then
          permission[core] := TAGS;
        else
          push(DC_WRITE, way, tag, false, 0, false);
          ways[way].state := M;
        endif;
      case FLUSH_LINE:
        if oldState = M then
          push(DC_EVICT, way, tag, false, 0, false);
        endif;
        ways[way].state := I;
        if permission[core] = tag then
          permission[core] := TAGS;
        endif;
        checkLeaveM(way, oldTag, oldState, DC_EVICT, false, oldState = M);
      case PROBE:
      endswitch;
    endif;
  end;
end;

-- The core invalidates the other bus holders after UPGRADE, behind any bus request that the bank
-- looked up before. It fails when another holder took the line in M meanwhile.
ruleset core: CoreT do
  rule "core invalidates other holders"
    upgrading[core] != TAGS & bus[upgrading[core]] != B_WAIT_S & bus[upgrading[core]] != B_WAIT_M
  ==>
  var
    tag: TagT;
  begin
    tag := upgrading[core];
    upgrading[core] := TAGS;
    if bus[tag] = B_S then
      bus[tag] := B_I;
      undefine busLatest[tag];
      permission[core] := tag;
    elsif bus[tag] = B_I then
      permission[core] := tag;
    endif;
  end;
end;

-- SNOOPS FROM THE REST OF THE BUS

ruleset tag: TagT; op: SnoopOpT do
  rule "bus request"
    tag < BUS_TAGS & phase != OFF & count < DEPTH
    & ((op = SNP_SHARED & bus[tag] = B_I) | (op = SNP_INVAL & (bus[tag] = B_I | bus[tag] = B_S)) | op = SNP_PROBE)
  ==>
  var
    hit: 0..2;
    way: WayT;
    oldState: MesiT;
    supplies: boolean;
  begin
    hit := hitWay(tag);
    supplies := false;
    if hit != 2 & op != SNP_PROBE then
      way := hit;
      oldState := ways[way].state;
      if oldState = M & SEEDED_FAULT != 1 then
        push(DC_EVICT, way, tag, false, 0, true);
        supplies := true;
      endif;
      if op = SNP_SHARED then
        ways[way].state := S;
      else
        ways[way].state := I;
      endif;
      checkLeaveM(way, tag, oldState, DC_EVICT, false, supplies);
    endif;

    if op = SNP_SHARED then
      bus[tag] := B_WAIT_S;
    elsif op = SNP_INVAL then
      bus[tag] := B_WAIT_M;
    endif;
    if op != SNP_PROBE then
      undefine busLatest[tag];
      busFromArray[tag] := supplies;
    endif;
  end;
end;

-- From ISOLATE to RUN the snoop unit answers miss without a lookup.
ruleset tag: TagT; op: SnoopOpT do
  rule "bus request answered by the snoop unit"
    tag < BUS_TAGS & phase = OFF & ((op = SNP_SHARED & bus[tag] = B_I) | (op = SNP_INVAL & (bus[tag] = B_I | bus[tag] = B_S)))
  ==>
  begin
    if op = SNP_SHARED then
      bus[tag] := B_WAIT_S;
    else
      bus[tag] := B_WAIT_M;
    endif;
    undefine busLatest[tag];
    busFromArray[tag] := false;
  end;
end;

-- A bus read waits behind a queued write-back of the same line.
ruleset tag: TagT do
  rule "bus request served by memory"
    (bus[tag] = B_WAIT_S | bus[tag] = B_WAIT_M) & !busFromArray[tag] & !writebackQueued(tag)
  ==>
  begin
    assert memoryLatest[tag] "bus read an old line from memory";
    busLatest[tag] := memoryLatest[tag];
    if bus[tag] = B_WAIT_S then
      bus[tag] := B_S;
    else
      bus[tag] := B_M;
    endif;
    undefine busFromArray[tag];
  end;

  rule "bus holder writes"
    bus[tag] = B_M
  ==>
  begin
    busLatest[tag] := true;
    memoryLatest[tag] := false;
    for slot: SlotT do
      if slot < count & queue[slot].cmd = DC_READ & queue[slot].line = tag then
        queue[slot].current := false;
      endif;
    endfor;
    for way: WayT do
      if data[way].valid & data[way].line = tag then
        data[way].latest := false;
      endif;
    endfor;
  end;

  rule "bus holder evicts"
    bus[tag] = B_M | bus[tag] = B_S
  ==>
  begin
    if bus[tag] = B_M then
      memoryLatest[tag] := busLatest[tag];
    endif;
    bus[tag] := B_I;
    undefine busLatest[tag];
  end;
end;

-- DATA ARRAY

-- A fill waits for a bus request that the bank looked up before it and that memory serves.
rule "data array performs a command"
  count > 0
  & !(queue[0].cmd = DC_FILL & (bus[queue[0].line] = B_WAIT_S | bus[queue[0].line] = B_WAIT_M) & !busFromArray[queue[0].line])
==>
var
  command: Command;
  line: TagT;
begin
  command := queue[0];
  line := command.line;
  switch command.cmd
  case DC_FILL:
    if command.victimDirty then
      assert data[command.way].valid & data[command.way].line = command.victimLine "write-back of a line the data array does not hold";
      memoryLatest[command.victimLine] := data[command.way].latest;
    endif;

    -- exclusive fetch, except from a holder that waits for this bank's own supply
    if bus[line] = B_M then
      memoryLatest[line] := busLatest[line];
      bus[line] := B_I;
      undefine busLatest[line];
    elsif bus[line] = B_S then
      bus[line] := B_I;
      undefine busLatest[line];
    endif;
    assert memoryLatest[line] "fill fetched an old line";
    data[command.way].valid := true;
    data[command.way].line := line;
    data[command.way].latest := memoryLatest[line];
  case DC_READ:
    assert data[command.way].valid & data[command.way].line = line "read of a line the data array does not hold";
    -- the read returns the line as it was at its lookup
    if command.current then
      assert data[command.way].latest "core read an old line";
    endif;
  case DC_WRITE:
    assert data[command.way].valid & data[command.way].line = line "write to a line the data array does not hold";
    data[command.way].latest := true;
    memoryLatest[line] := false;
    if bus[line] = B_S | bus[line] = B_M then
      busLatest[line] := false;
    endif;
  case DC_EVICT:
    assert data[command.way].valid & data[command.way].line = line "eviction of a line the data array does not hold";
    memoryLatest[line] := data[command.way].latest;
    if command.source then
      assert (bus[line] = B_WAIT_S | bus[line] = B_WAIT_M) & busFromArray[line] "line supplied to the bus with no request waiting";
      busLatest[line] := data[command.way].latest;
      assert busLatest[line] "bus was supplied an old line";
      if bus[line] = B_WAIT_S then
        bus[line] := B_S;
      else
        bus[line] := B_M;
      endif;
      undefine busFromArray[line];
    endif;
  endswitch;
  pop();
end;

-- WALKER AND POWER SEQUENCE

rule "power-down request"
  phase = RUN & forall core: CoreT do upgrading[core] = TAGS end
==>
begin
  phase := FLUSH;
  flushWay := 0;
end;

rule "flush walk"
  phase = FLUSH & flushWay < 2 & count < DEPTH
==>
var
  way: WayT;
  oldState: MesiT;
begin
  way := flushWay;
  oldState := ways[way].state;
  if oldState = M then
    push(DC_EVICT, way, ways[way].tag, false, 0, !WALKER_SOURCE_ZERO);
  endif;
  ways[way].state := I;
  checkLeaveM(way, ways[way].tag, oldState, DC_EVICT, false, oldState = M);
  flushWay := flushWay + 1;
end;

rule "isolate and switch off"
  phase = FLUSH & flushWay = 2 & count = 0
==>
begin
  for way: WayT do
    assert ways[way].state = I "line still valid at power-off";
  endfor;
  phase := OFF;
  undefine ways;
  undefine flushWay;
  for core: CoreT do
    permission[core] := TAGS;
  endfor;
end;

rule "rail returns and the invalidate walk runs"
  phase = OFF
==>
begin
  for way: WayT do
    ways[way].tag := 0;
    ways[way].state := I;
  endfor;
  phase := RUN;
end;

-- START

startstate
begin
  for way: WayT do
    ways[way].tag := 0;
    ways[way].state := I;
    undefine data[way];
    data[way].valid := false;
  endfor;
  undefine queue;
  count := 0;
  for tag: TagT do
    memoryLatest[tag] := true;
    bus[tag] := B_I;
    undefine busLatest[tag];
    undefine busFromArray[tag];
  endfor;
  for core: CoreT do
    permission[core] := TAGS;
    upgrading[core] := TAGS;
  endfor;
  phase := RUN;
  undefine flushWay;
end;

-- OWNERSHIP AND DATA

-- a way with its fill still queued does not hold the line yet
function l2Holds(tag: TagT; owner: boolean): boolean;
begin
  if phase = OFF then
    return false;
  endif;
  for way: WayT do
    if ways[way].tag = tag & ways[way].state != I & !fillQueued(way) then
      if !owner then
        return true;
      endif;
      if (ways[way].state = E | ways[way].state = M) & !exists core: CoreT do upgrading[core] = tag end then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "one owner and no sharer beside it"
  forall tag: TagT do
    !(l2Holds(tag, true) & bus[tag] != B_I)
    & !((bus[tag] = B_M | bus[tag] = B_WAIT_M) & l2Holds(tag, false))
  end;

invariant "the last written value survives"
  forall tag: TagT do
    memoryLatest[tag]
    | ((bus[tag] = B_S | bus[tag] = B_M) & busLatest[tag])
    | exists way: WayT do data[way].valid & data[way].line = tag & data[way].latest end
  end;

invariant "a bus holder has the last written value"
  forall tag: TagT do
    (bus[tag] != B_S & bus[tag] != B_M) | busLatest[tag]
  end;

invariant "a bus request that waits for the data array has its supply queued"
  forall tag: TagT do
    (bus[tag] != B_WAIT_S & bus[tag] != B_WAIT_M) | !busFromArray[tag] | supplyQueued(tag)
  end;
