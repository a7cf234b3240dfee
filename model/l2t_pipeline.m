-- CONSTANTS

const
  SETS: 1;
  FAULTS: true;        -- upsets and injected flips in FAULT_LANE
  TAGS: 2;
  LANES: 3;
  FAULT_LANE: 0;       -- injected flips and upsets all hit this lane
  WORD_BITS: 6;        -- per way a tag bit and two state bits
  FLIP_BIT_A: 0;       -- state bit of way 0
  FLIP_BIT_B: 5;       -- tag bit of way 1
  UNDEFINED_WORD: 64;  -- read that met a write to the same word on the same edge
  GARBAGE_WORD: 65;    -- contents after the rail returns

  -- 0 is the planned bank, 1 drops forwarding from S5, 2 counts a repair on a forwarded word,
  -- 3 writes only the differing copies after a forward, 4 forwards from S4 without a set compare
  SEEDED_FAULT: 0;

  ST_I: 0;
  ST_S: 1;
  ST_E: 2;
  ST_M: 3;

  OP_READ: 0;
  OP_READ_EXCL: 1;
  OP_WRITE: 2;
  OP_FLUSH: 3;
  OP_PROBE: 4;
  OP_ERROR: 5;
  OP_SNP_SHARED: 6;
  OP_SNP_INVAL: 7;
  OP_SNP_PROBE: 8;
  OP_WALK_INVALIDATE: 9;
  OP_WALK_FLUSH: 10;
  OP_WALK_SCRUB: 11;
  CHOICES: 15;  -- operation and tag pairs that a lookup in RUN can bring to S2
  QUIET_SET: 1; -- with two sets, set 1 only takes lookups that change no state

-- TYPES

type
  SetT: 0..SETS-1;
  SetOrNone: 0..SETS;
  TagT: 0..TAGS-1;
  LaneT: 0..LANES-1;
  WayT: 0..1;
  WordT: 0..GARBAGE_WORD;
  OpT: 0..11;
  ChoiceT: 0..CHOICES-1;
  FlipT: 0..2;  -- none, FLIP_BIT_A, FLIP_BIT_B
  PhaseT: enum {INIT, RUN};

  ReadStage: record
    valid: boolean;
    invalidate: boolean;  -- an operation of the invalidate walk
    set: SetT;
    read: array[LaneT] of WordT;
    forwarded: boolean;   -- S2 only, set when the stage is loaded
    base: WordT;          -- S2 only, the forwarded or voted word
  end;

  WriteStage: record
    valid: boolean;
    set: SetT;
    word: WordT;
    forwarded: boolean;
    enable: array[LaneT] of boolean;
    flip: FlipT;
  end;

  HoldStage: record
    valid: boolean;
    set: SetT;
    word: WordT;
  end;

-- STATE

var
  copy: array[SetT] of array[LaneT] of WordT;
  architectural: array[SetT] of WordT;  -- the word a sequential bank would hold
  phase: PhaseT;
  walkCount: SetOrNone;
  s0: record valid: boolean; invalidate: boolean; set: SetT; end;
  s1: ReadStage;
  s2: ReadStage;
  s3: WriteStage;
  s4: HoldStage;
  s5: HoldStage;

-- WORD FIELDS

function wayState(word: WordT; way: WayT): 0..3;
begin
  return (word >> (3 * way)) % 4;
end;

function wayTag(word: WordT; way: WayT): TagT;
begin
  return (word >> (3 * way + 2)) % 2;
end;

function setWay(word: WordT; way: WayT; tag: TagT; state: 0..3): WordT;
var
  old: 0..7;
begin
  old := (word >> (3 * way)) % 8;
  return word - (old << (3 * way)) + ((tag * 4 + state) << (3 * way));
end;

function isHit(word: WordT; way: WayT; tag: TagT): boolean;
begin
  return wayState(word, way) != ST_I & wayTag(word, way) = tag;
end;

-- OPERATION TABLES

function nextWord(op: OpT; tag: TagT; word: WordT): WordT;
var
  hit: boolean;
  way: WayT;
  victim: WayT;
  state: 0..3;
begin
  if op = OP_WALK_INVALIDATE then
    return 0;
  endif;
  if op = OP_WALK_FLUSH then
    return setWay(word, tag, wayTag(word, tag), ST_I);
  endif;
  if op = OP_WALK_SCRUB | op = OP_PROBE | op = OP_ERROR | op = OP_SNP_PROBE then
    return word;
  endif;

  hit := isHit(word, 0, tag) | isHit(word, 1, tag);
  if isHit(word, 0, tag) then
    way := 0;
  else
    way := 1;
  endif;
  state := wayState(word, way);

  if !hit then
    if op = OP_READ | op = OP_READ_EXCL then
      if wayState(word, 0) = ST_I then
        victim := 0;
      elsif wayState(word, 1) = ST_I then
        victim := 1;
      else
        victim := tag % 2;
      endif;
      if op = OP_READ then
        return setWay(word, victim, tag, ST_E);
      else
        return setWay(word, victim, tag, ST_M);
      endif;
    endif;
    return word;
  endif;

  switch op
  case OP_READ:
    return word;
  case OP_READ_EXCL:
    return setWay(word, way, tag, ST_M);
  case OP_WRITE:
    return setWay(word, way, tag, ST_M);
  case OP_FLUSH:
    return setWay(word, way, tag, ST_I);
  case OP_SNP_SHARED:
    return setWay(word, way, tag, ST_S);
  case OP_SNP_INVAL:
    return setWay(word, way, tag, ST_I);
  else
    error "operation without a table entry";
  endswitch;
  return word;
end;

-- VOTER

function vote(a: WordT; b: WordT; c: WordT): WordT;
var
  result: WordT;
  ones: 0..3;
begin
  if a >= UNDEFINED_WORD | b >= UNDEFINED_WORD | c >= UNDEFINED_WORD then
    if a = b | a = c then
      return a;
    elsif b = c then
      return b;
    endif;
    return UNDEFINED_WORD;
  endif;
  result := 0;
  for bit: 0..WORD_BITS-1 do
    ones := ((a >> bit) % 2) + ((b >> bit) % 2) + ((c >> bit) % 2);
    if ones >= 2 then
      result := result + (1 << bit);
    endif;
  endfor;
  return result;
end;

-- S2 SELECTION

function forwardHit(set: SetT): boolean;
begin
  if s3.valid & s3.set = set then
    return true;
  endif;
  if s4.valid & (s4.set = set | SEEDED_FAULT = 4) then
    return true;
  endif;
  if SEEDED_FAULT != 1 & s5.valid & s5.set = set then
    return true;
  endif;
  return false;
end;

function forwardWord(set: SetT): WordT;
begin
  if s3.valid & s3.set = set then
    return s3.word;
  endif;
  if s4.valid & (s4.set = set | SEEDED_FAULT = 4) then
    return s4.word;
  endif;
  return s5.word;
end;

function flipMask(flip: FlipT): 0..63;
begin
  if flip = 1 then
    return 1 << FLIP_BIT_A;
  endif;
  return 1 << FLIP_BIT_B;
end;

-- a copy's word once the write still in S3 has landed
function settledCopy(set: SetT; lane: LaneT): WordT;
begin
  if s3.valid & s3.set = set & s3.enable[lane] then
    if lane = FAULT_LANE & s3.flip != 0 then
      return s3.word ^ flipMask(s3.flip);
    endif;
    return s3.word;
  endif;
  return copy[set][lane];
end;

function setBusy(set: SetT): boolean;
begin
  return (s0.valid & s0.set = set) | (s1.valid & s1.set = set) | (s2.valid & s2.set = set) | (s3.valid & s3.set = set);
end;

-- OPERATION CHOICE

-- Choices 0 to 7 are READ, READ_EXCL, WRITE and FLUSH on each tag, 8 to 11 SNP_SHARED and
-- SNP_INVAL on each tag, 12 and 13 the walker flush of each way. Choice 14 stands for PROBE, an
-- error request, SNP_PROBE and SCRUB, which all leave the word as it is.
function choiceOp(choice: ChoiceT): OpT;
begin
  if choice < 8 then
    return choice / 2;
  elsif choice < 12 then
    return OP_SNP_SHARED + (choice - 8) / 2;
  elsif choice < 14 then
    return OP_WALK_FLUSH;
  endif;
  return OP_PROBE;
end;

function choiceTag(choice: ChoiceT): TagT;
begin
  if choice < 14 then
    return choice % 2;
  endif;
  return 0;
end;

function choiceFitsSet(choice: ChoiceT; set: SetT): boolean;
begin
  if SETS = 1 | set != QUIET_SET then
    return true;
  endif;
  return choice = 14;
end;

function s2Op(choice: ChoiceT): OpT;
begin
  if s2.invalidate then
    return OP_WALK_INVALIDATE;
  endif;
  return choiceOp(choice);
end;

-- S2 SELECTION

procedure loadS2Base();
begin
  if s2.valid then
    s2.forwarded := forwardHit(s2.set);
    if s2.forwarded then
      s2.base := forwardWord(s2.set);
    else
      s2.base := vote(s2.read[0], s2.read[1], s2.read[2]);
    endif;
  endif;
end;

function laneWrites(choice: ChoiceT; lane: LaneT): boolean;
var
  next: WordT;
begin
  if s2.invalidate then
    return true;
  endif;
  next := nextWord(choiceOp(choice), choiceTag(choice), s2.base);
  if s2.forwarded & SEEDED_FAULT != 3 then
    return next != s2.base;
  endif;
  return s2.read[lane] != next;
end;

-- With one set, words in S4 and S5 that no lookup can forward any more are dropped to keep the
-- states few. With two sets they stay, so that a forward from the wrong set would be seen.
procedure dropDeadWords();
var
  s5Live: boolean;
  s4Live: boolean;
begin
  if SETS != 1 then
    return;
  endif;
  if s5.valid then
    s5Live := s2.valid & s2.set = s5.set & !(s3.valid & s3.set = s5.set) & !(s4.valid & s4.set = s5.set);
    if !s5Live then
      undefine s5;
      s5.valid := false;
    endif;
  endif;
  if s4.valid then
    s4Live := (s2.valid & s2.set = s4.set & !(s3.valid & s3.set = s4.set))
      | (s1.valid & s1.set = s4.set & !(s2.valid & s2.set = s4.set) & !(s3.valid & s3.set = s4.set));
    if !s4Live then
      undefine s4;
      s4.valid := false;
    endif;
  endif;
end;

-- START

startstate "rail returned"
begin
  for set: SetT do
    for lane: LaneT do
      copy[set][lane] := GARBAGE_WORD;
    endfor;
    architectural[set] := GARBAGE_WORD;
  endfor;
  phase := INIT;
  walkCount := 0;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine s5;
  s5.valid := false;
end;

-- UPSET IN A STORED WORD

-- An upset is placed only while no lookup of that set sits between its read and its write,
-- since a flip inside that window is repaired by the next lookup and not by this one.
ruleset set: SetT; flip: 1..2 do
  rule "upset"
    FAULTS & phase = RUN & !setBusy(set) & copy[set][FAULT_LANE] < UNDEFINED_WORD
  ==>
  begin
    copy[set][FAULT_LANE] := copy[set][FAULT_LANE] ^ flipMask(flip);
  end;
end;

-- INJECTED FLIP IN THE WRITE DATA OF THE FAULT LANE

ruleset flip: 1..2 do
  rule "inject"
    FAULTS & s3.valid & s3.enable[FAULT_LANE] & s3.flip = 0
  ==>
  begin
    s3.flip := flip;
  end;
end;

-- CLOCK EDGE

-- issue is the set of the operation that enters S0 (SETS for none) and choice the operation
-- that reaches S2 this cycle.
ruleset issue: SetOrNone; choice: ChoiceT do
  rule "clock"
    (phase = RUN | issue = SETS | issue = walkCount)
    & ((s2.valid & !s2.invalidate & choiceFitsSet(choice, s2.set)) | choice = 0)
  ==>
  var
    op: OpT;
    tag: TagT;
    forwarded: boolean;
    base: WordT;
    next: WordT;
    repaired: boolean;
    settledDiffers: boolean;
    write: WriteStage;
    sampled: ReadStage;
  begin
    -- S2 VOTE, FORWARD AND NEXT WORD
    undefine write;
    write.valid := false;
    if s2.valid then
      op := s2Op(choice);
      tag := choiceTag(choice);
      forwarded := s2.forwarded;
      base := s2.base;

      if op != OP_WALK_INVALIDATE then
        assert base < UNDEFINED_WORD "lookup used an undefined or unwritten word";
        assert base = architectural[s2.set] "lookup saw a stale word";
        if s3.valid & s3.set = s2.set then
          assert base = s3.word "lookup missed the word written in the previous cycle";
        endif;
      endif;

      next := nextWord(op, tag, base);
      architectural[s2.set] := next;

      write.valid := true;
      write.set := s2.set;
      write.word := next;
      write.forwarded := forwarded;
      write.flip := 0;
      repaired := false;
      for lane: LaneT do
        write.enable[lane] := laneWrites(choice, lane);
        if op != OP_WALK_INVALIDATE & s2.read[lane] != base & (!forwarded | SEEDED_FAULT = 2) then
          repaired := true;
        endif;
      endfor;

      -- a counted repair needs a copy that really differs once the older write lands
      settledDiffers := false;
      for lane: LaneT do
        if settledCopy(s2.set, lane) != base then
          settledDiffers := true;
        endif;
      endfor;
      if repaired then
        assert settledDiffers "repair counted on copies that agree";
      endif;
    endif;

    -- S0 READ SAMPLED ON THE EDGE THAT LANDS THE S3 WRITE
    undefine sampled;
    sampled.valid := false;
    if s0.valid then
      sampled.valid := true;
      sampled.invalidate := s0.invalidate;
      sampled.set := s0.set;
      undefine sampled.forwarded;
      undefine sampled.base;
      for lane: LaneT do
        if s3.valid & s3.set = s0.set & s3.enable[lane] then
          sampled.read[lane] := UNDEFINED_WORD;
        else
          sampled.read[lane] := copy[s0.set][lane];
        endif;
      endfor;
    endif;

    if s3.valid then
      for lane: LaneT do
        copy[s3.set][lane] := settledCopy(s3.set, lane);
      endfor;
      if s3.flip = 0 & (!s3.forwarded | (s3.enable[0] & s3.enable[1] & s3.enable[2])) then
        for lane: LaneT do
          assert copy[s3.set][lane] = s3.word "copies differ after a repairing write";
        endfor;
      endif;
    endif;

    -- SHIFT
    s5 := s4;
    undefine s4;
    s4.valid := false;
    if s3.valid then
      s4.valid := true;
      s4.set := s3.set;
      s4.word := s3.word;
    endif;
    s3 := write;
    s2 := s1;
    s1 := sampled;
    undefine s0;
    s0.valid := false;
    if issue != SETS then
      s0.valid := true;
      s0.set := issue;
      s0.invalidate := phase = INIT;
      if phase = INIT then
        walkCount := walkCount + 1;
        if walkCount = SETS then
          phase := RUN;
        endif;
      endif;
    endif;
    loadS2Base();
    dropDeadWords();
  end;
end;

-- CHECKS ON EVERY STATE

invariant "at most one lane of a settled set is wrong"
  phase = INIT | forall set: SetT do
    forall lane: LaneT do
      lane = FAULT_LANE | setBusy(set) | copy[set][lane] = architectural[set]
    end
  end;
