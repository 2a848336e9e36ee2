const
  LINES: 2;              -- lines of the slice
  TILES: 4;              -- tile t maps to line t % LINES, so tiles 0 and 2 share line 0
  PIXELS: 2;             -- pixels of a tile, pixel p sits in bank p and in fill beat 0
  BUFFER: 1;             -- quad buffer entries behind Q0
  QUEUE: 2;              -- fragment queue entries
  HOLD: 2;               -- most clocks a pixel holds P3, ceil(4 / LANES)
  BEATS: 9;              -- beats of a fill or an evict, the last one is the mask beat
  FILL_BUFFER: 8;        -- fill buffer entries
  EV_SLOTS: 2;           -- evict slot credits
  QUADS: 3;              -- quads offered in one run
  BACKGROUND: 0;         -- pixels of other resident lines keep the pipeline full, and lines miss by themselves
  DROP_EMPTY: 0;         -- the top drops quads with no covered sample
  REPLACE_WAITS: 1;      -- replacement also waits while the victim is filling or evicting
  TAG_REREAD: 1;         -- a tag write at Q2 makes the quad in Q1 read its tag word again
  SCOREBOARD: 1;         -- issue holds a pixel that matches a stage from P2 to P7

  MASK_BEAT: BEATS - 1;
  CREDITS: BUFFER + 3;   -- Q0, the quad buffer, Q1 and Q2
  COVERS: 4;             -- coverage codes of two pixels
  INPUTS: TILES * COVERS;
  EXTRAS: BACKGROUND * 2;          -- a background pixel for bank 0 or 2, one in each pair
  STARTS: BACKGROUND * LINES * 2;  -- a miss on line l with a clean or dirty victim

type
  Line: 0..LINES - 1;
  Owner: 0..LINES;       -- LINES stands for the resident lines of background traffic
  Tile: 0..TILES - 1;
  Pixel: 0..PIXELS - 1;
  Bank: 0..3;
  Version: 0..1;
  Beat: 0..BEATS - 1;

  Quad: record
    valid: boolean;
    tile: Tile;
    coverage: array [Pixel] of boolean;
    order: array [Pixel] of Version;   -- fragments accepted earlier for the pixel, modulo 2
  end;

  TagWord: record
    valid: boolean;
    dirty: boolean;
    tile: Tile;
  end;

  Lookup: record
    quad: Quad;
    read: boolean;                     -- its tag word has been read
    tag: TagWord;
  end;

  Fragment: record
    valid: boolean;
    line: Owner;
    bank: Bank;
    tile: Tile;
    order: Version;
  end;

  Word: record
    tile: Tile;
    version: Version;
  end;

  MissPhase: enum { MissIdle, MissEvict, MissWait };

  Miss: record
    phase: MissPhase;
    line: Line;
    tile: Tile;
    victim: Tile;
    beat: 0..BEATS;                    -- next evict beat to read
    half: 0..1;                        -- mask word of the mask beat
  end;

  Fill: record
    open: boolean;
    line: Line;
    tile: Tile;
    arrived: 0..BEATS;
    head: Beat;                        -- oldest beat in the fill buffer
    count: 0..BEATS;
    half: 0..1;
  end;

var
  q0: Quad;
  buffer: record count: 0..BUFFER; entry: array [0..BUFFER - 1] of Quad; end;
  q1: Lookup;
  q2: Lookup;
  p0: Quad;                            -- coverage holds the pixels not yet queued
  p0Line: Line;
  queue: record count: 0..QUEUE; entry: array [0..QUEUE - 1] of Fragment; end;
  p2: Fragment;
  p3: Fragment;
  p3Left: 1..HOLD;
  p4: Fragment;
  p5: Fragment;
  p6: Fragment;
  p7: Fragment;

  tag: array [Line] of TagWord;
  refs: array [Line] of 0..QUADS * PIXELS;
  filling: array [Line] of boolean;
  evicting: array [Line] of boolean;
  miss: Miss;
  fill: Fill;
  unacked: 0..EV_SLOTS;                -- evict beats without slot credit and ev_done
  credits: 0..CREDITS;
  quadsLeft: 0..QUADS;

  word: array [Line] of array [Pixel] of Word;
  accepted: array [Tile] of array [Pixel] of Version;
  memory: array [Tile] of array [Pixel] of Version;

-- HELPERS

function lineOf(tile: Tile): Line;
begin
  return tile % LINES;
end;

function covered(quad: Quad): 0..PIXELS;
var count: 0..PIXELS;
begin
  count := 0;
  for p: Pixel do
    if quad.coverage[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Beat b carries pixels 2b and 2b+1, so it uses the bank pair of y[0] = b[1].
function pairOf(beat: Beat): 0..1;
begin
  return (beat / 2) % 2;
end;

function inPair(bank: Bank; beat: Beat): boolean;
begin
  return bank / 2 = pairOf(beat);
end;

procedure clearFragment(var fragment: Fragment);
begin
  fragment.valid := false;
  undefine fragment.line;
  undefine fragment.bank;
  undefine fragment.tile;
  undefine fragment.order;
end;

procedure clearQuad(var quad: Quad);
begin
  quad.valid := false;
  undefine quad.tile;
  undefine quad.coverage;
  undefine quad.order;
end;

procedure clearLookup(var lookup: Lookup);
begin
  clearQuad(lookup.quad);
  undefine lookup.read;
  undefine lookup.tag;
end;

-- DECISIONS OF ONE CLOCK

function p7Writes(bank: Bank): boolean;
begin
  return p7.valid & p7.bank = bank;
end;

function p7WritesPair(beat: Beat): boolean;
begin
  return p7.valid & inPair(p7.bank, beat);
end;

-- P7 keeps every write port, so the fill buffer takes only what it leaves free.
function fillWrites(): boolean;
begin
  if fill.count = 0 then
    return false;
  elsif fill.head = MASK_BEAT then
    return !p7.valid;
  else
    return !p7WritesPair(fill.head);
  end;
end;

function evictReads(): boolean;
begin
  if miss.phase != MissEvict then
    return false;
  elsif miss.beat = MASK_BEAT then
    return miss.half = 1 | unacked < EV_SLOTS;
  else
    return unacked < EV_SLOTS &
           !p7WritesPair(miss.beat) &
           !(fillWrites() & fill.head != MASK_BEAT & pairOf(fill.head) = pairOf(miss.beat));
  end;
end;

function p3Leaves(): boolean;
begin
  return p3.valid & p3Left = 1;
end;

function p2Moves(): boolean;
begin
  return p2.valid & (!p3.valid | p3Leaves());
end;

function inFlight(line: Owner; bank: Bank): boolean;
begin
  return (p2.valid & p2.line = line & p2.bank = bank) |
         (p3.valid & p3.line = line & p3.bank = bank) |
         (p4.valid & p4.line = line & p4.bank = bank) |
         (p5.valid & p5.line = line & p5.bank = bank) |
         (p6.valid & p6.line = line & p6.bank = bank) |
         (p7.valid & p7.line = line & p7.bank = bank);
end;

-- Issue stalls outright while the fill buffer holds a beat, and gives evict reads their clock.
function issues(): boolean;
begin
  if queue.count = 0 then
    return false;
  end;
  alias head: queue.entry[0] do
    if head.line < LINES then
      if SCOREBOARD = 1 & inFlight(head.line, head.bank) then
        return false;
      end;
      if filling[head.line] | evicting[head.line] then
        return false;
      end;
    end;
    return (!p2.valid | p2Moves()) &
           fill.count = 0 &
           !evictReads() &
           !p7Writes(head.bank);
  end;
end;

function queueTakes(): boolean;
begin
  return queue.count < QUEUE | issues();
end;

function p0Pushes(): boolean;
begin
  return p0.valid & queueTakes();
end;

function p0Frees(): boolean;
begin
  return !p0.valid | (p0Pushes() & covered(p0) = 1);
end;

function sameTag(a: TagWord; b: TagWord): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.dirty = b.dirty & a.tile = b.tile));
end;

function hit(lookup: Lookup): boolean;
begin
  return lookup.tag.valid & lookup.tag.tile = lookup.quad.tile;
end;

function q2Goes(): boolean;
var line: Line;
begin
  if !q2.quad.valid then
    return false;
  end;
  line := lineOf(q2.quad.tile);
  if hit(q2) then
    return covered(q2.quad) = 0 | p0Frees();
  end;
  return refs[line] = 0 &
         (REPLACE_WAITS = 0 | (!filling[line] & !evicting[line])) &
         miss.phase = MissIdle &
         (covered(q2.quad) = 0 | p0Frees());
end;

function tagWrites(): boolean;
begin
  return q2Goes() & (!hit(q2) | (covered(q2.quad) > 0 & !q2.tag.dirty));
end;

function q1Moves(): boolean;
begin
  if !q1.quad.valid | (q2.quad.valid & !q2Goes()) then
    return false;
  end;
  if q1.read then
    return !(tagWrites() & TAG_REREAD = 1);
  end;
  return !tagWrites();
end;

function bufferMoves(): boolean;
begin
  return buffer.count > 0 & (!q1.quad.valid | q1Moves());
end;

function q0Moves(): boolean;
begin
  return q0.valid & (buffer.count < BUFFER | bufferMoves());
end;

function inputAllowed(input: 0..INPUTS): boolean;
var code: 0..COVERS - 1;
begin
  if input = 0 then
    return true;
  end;
  code := (input - 1) % COVERS;
  return quadsLeft > 0 & credits > 0 & BACKGROUND = 0 & (code != 0 | DROP_EMPTY = 0);
end;

function startAllowed(start: 0..STARTS): boolean;
var line: Line;
begin
  if start = 0 then
    return true;
  end;
  line := (start - 1) / 2;
  return miss.phase = MissIdle & !filling[line] & !evicting[line] & refs[line] = 0;
end;

function drained(): boolean;
begin
  return !q0.valid & buffer.count = 0 & !q1.quad.valid & !q2.quad.valid & !p0.valid &
         queue.count = 0 & !p2.valid & !p3.valid & !p4.valid & !p5.valid &
         !p6.valid & !p7.valid & miss.phase = MissIdle & !fill.open & unacked = 0;
end;

-- START

procedure clearSlice();
begin
  clearQuad(q0);
  buffer.count := 0;
  undefine buffer.entry;
  clearLookup(q1);
  clearLookup(q2);
  clearQuad(p0);
  undefine p0Line;
  queue.count := 0;
  undefine queue.entry;
  clearFragment(p2);
  clearFragment(p3);
  undefine p3Left;
  clearFragment(p4);
  clearFragment(p5);
  clearFragment(p6);
  clearFragment(p7);
  for l: Line do
    tag[l].valid := false;
    undefine tag[l].dirty;
    undefine tag[l].tile;
    refs[l] := 0;
    filling[l] := false;
    evicting[l] := false;
  end;
  miss.phase := MissIdle;
  undefine miss.line;
  undefine miss.tile;
  undefine miss.victim;
  undefine miss.beat;
  undefine miss.half;
  fill.open := false;
  undefine fill.line;
  undefine fill.tile;
  undefine fill.arrived;
  undefine fill.head;
  fill.count := 0;
  undefine fill.half;
  unacked := 0;
  credits := CREDITS;
  quadsLeft := QUADS;
  undefine word;
  for t: Tile do
    for p: Pixel do
      accepted[t][p] := 0;
      memory[t][p] := 0;
    end;
  end;
end;

startstate "after the tag clear"
begin
  clearSlice();
end;

-- A drained run starts over, so that only a real deadlock leaves a state with no way out.
rule "run ends"
  quadsLeft = 0 & BACKGROUND = 0 & drained()
==>
begin
  clearSlice();
end;

-- CLOCK

ruleset input: 0..INPUTS; beat: boolean; ack: boolean; hold: 1..HOLD;
        extra: 0..EXTRAS; start: 0..STARTS do
rule "clock"
  inputAllowed(input) &
  (!beat | (fill.open & fill.arrived < BEATS)) &
  (!ack | unacked > 0) &
  (hold = 1 | p2Moves()) &
  startAllowed(start)
==>
var
  writeP7: boolean;
  writeFill: boolean;
  readEvict: boolean;
  issue: boolean;
  pushP0: boolean;
  freeP0: boolean;
  pushExtra: boolean;
  goQ2: boolean;
  writeTag: boolean;
  moveQ1: boolean;
  readQ1: boolean;
  moveBuffer: boolean;
  moveQ0: boolean;
  leaveP3: boolean;
  moveP2: boolean;
  request: boolean;
  users: 0..4;
  head: Fragment;
  quad: Quad;
  pushed: Fragment;
  line: Line;
  newTag: TagWord;
begin
  -- decide everything on the registers as they stand
  writeP7 := p7.valid;
  writeFill := fillWrites();
  readEvict := evictReads();
  issue := issues();
  pushP0 := p0Pushes();
  freeP0 := p0Frees();
  pushExtra := extra > 0 & !pushP0 & queueTakes();
  goQ2 := q2Goes();
  writeTag := tagWrites();
  moveQ1 := q1Moves();
  readQ1 := q1.quad.valid & !q1.read & !writeTag;
  moveBuffer := bufferMoves();
  moveQ0 := q0Moves();
  leaveP3 := p3Leaves();
  moveP2 := p2Moves();
  request := miss.phase = MissWait & unacked = 0 & !fill.open;
  pushed.valid := false;
  if queue.count > 0 then
    head := queue.entry[0];
  end;

  -- PORTS
  for b: Bank do
    users := 0;
    if writeP7 & p7.bank = b then users := users + 1; end;
    if writeFill & fill.head != MASK_BEAT & inPair(b, fill.head) then users := users + 1; end;
    if readEvict & miss.beat != MASK_BEAT & inPair(b, miss.beat) then users := users + 1; end;
    if issue & head.bank = b then users := users + 1; end;
    assert users <= 1 "two users of one bank port in one clock";
  end;
  users := 0;
  if writeP7 then users := users + 1; end;
  if writeFill & fill.head = MASK_BEAT then users := users + 1; end;
  assert users <= 1 "two writers of the mask port in one clock";
  assert !(issue & readEvict) "issue and an evict read share the mask read port";

  -- P7 WRITE
  if writeP7 & p7.line < LINES then
    alias target: word[p7.line][p7.bank] do
      assert tag[p7.line].valid & tag[p7.line].tile = p7.tile "pixel blended onto another tile";
      assert !filling[p7.line] "pixel written into a line that is filling";
      target.tile := p7.tile;
      target.version := 1 - p7.order;
    end;
    refs[p7.line] := refs[p7.line] - 1;
  end;

  -- BLEND STAGES
  p7 := p6;
  p6 := p5;
  p5 := p4;
  if leaveP3 then
    p4 := p3;
  else
    clearFragment(p4);
  end;
  if moveP2 then
    p3 := p2;
    p3Left := hold;
  elsif leaveP3 then
    clearFragment(p3);
    undefine p3Left;
  elsif p3.valid then
    p3Left := p3Left - 1;
  end;

  -- ISSUE
  if issue then
    if head.line < LINES then
      assert tag[head.line].valid & tag[head.line].tile = head.tile "pixel issued onto a line holding another tile";
      assert !isundefined(word[head.line][head.bank].tile) "pixel read a word that was never filled";
      assert word[head.line][head.bank].tile = head.tile "pixel read another tile's data";
      assert word[head.line][head.bank].version = head.order "pixel read before an earlier write to it";
    end;
    p2 := head;
    for i: 0..QUEUE - 1 do
      if i + 1 < queue.count then
        queue.entry[i] := queue.entry[i + 1];
      end;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  elsif moveP2 then
    clearFragment(p2);
  end;

  -- P0 SPLIT
  if pushP0 then
    for p: Pixel do
      if !pushed.valid & p0.coverage[p] then
        pushed.valid := true;
        pushed.line := p0Line;
        pushed.bank := p;
        pushed.tile := p0.tile;
        pushed.order := p0.order[p];
        p0.coverage[p] := false;
        undefine p0.order[p];
      end;
    end;
  elsif pushExtra then
    pushed.valid := true;
    pushed.line := LINES;
    pushed.bank := (extra - 1) * 2;
  end;
  if pushP0 | pushExtra then
    queue.entry[queue.count] := pushed;
    queue.count := queue.count + 1;
  end;
  if pushP0 & covered(p0) = 0 then
    clearQuad(p0);
    undefine p0Line;
  end;

  -- Q2 LOOKUP
  if q2.quad.valid then
    line := lineOf(q2.quad.tile);
    assert sameTag(q2.tag, tag[line]) "Q2 compared a stale tag word";
  end;
  if goQ2 then
    if hit(q2) then
      newTag := q2.tag;
      newTag.dirty := q2.tag.dirty | covered(q2.quad) > 0;
    else
      newTag.valid := true;
      newTag.dirty := covered(q2.quad) > 0;
      newTag.tile := q2.quad.tile;
      filling[line] := true;
      miss.line := line;
      miss.tile := q2.quad.tile;
      if q2.tag.valid & q2.tag.dirty then
        evicting[line] := true;
        miss.phase := MissEvict;
        miss.victim := q2.tag.tile;
        miss.beat := 0;
        miss.half := 0;
      else
        miss.phase := MissWait;
      end;
    end;
    if writeTag then
      tag[line] := newTag;
    end;
    refs[line] := refs[line] + covered(q2.quad);
    if covered(q2.quad) > 0 then
      assert freeP0 "P0 overrun";
      p0 := q2.quad;
      p0Line := line;
    end;
    credits := credits + 1;
  end;

  -- Q1 TAG READ
  if q1.quad.valid & writeTag & TAG_REREAD = 1 then
    q1.read := false;
  end;
  if readQ1 then
    q1.read := true;
    q1.tag := tag[lineOf(q1.quad.tile)];
  end;
  if moveQ1 then
    q2 := q1;
    clearLookup(q1);
  elsif goQ2 then
    clearLookup(q2);
  end;

  -- QUAD BUFFER AND Q0
  if moveBuffer then
    q1.quad := buffer.entry[0];
    q1.read := false;
    for i: 0..BUFFER - 1 do
      if i + 1 < buffer.count then
        buffer.entry[i] := buffer.entry[i + 1];
      end;
    end;
    buffer.count := buffer.count - 1;
    undefine buffer.entry[buffer.count];
  end;
  if moveQ0 then
    buffer.entry[buffer.count] := q0;
    buffer.count := buffer.count + 1;
    clearQuad(q0);
  end;
  if input > 0 then
    assert !q0.valid "quad sent with Q0 full";
    quad.valid := true;
    quad.tile := (input - 1) / COVERS;
    for p: Pixel do
      quad.coverage[p] := ((((input - 1) % COVERS) >> p) & 1) = 1;
      if quad.coverage[p] then
        quad.order[p] := accepted[quad.tile][p];
        accepted[quad.tile][p] := 1 - accepted[quad.tile][p];
      end;
    end;
    q0 := quad;
    credits := credits - 1;
    quadsLeft := quadsLeft - 1;
  end;

  -- FILL BUFFER
  if writeFill then
    if fill.head = MASK_BEAT then
      if fill.half = 0 then
        fill.half := 1;
      else
        assert fill.arrived = BEATS "fill closed before its last beat";
        filling[fill.line] := false;
        fill.open := false;
        undefine fill.line;
        undefine fill.tile;
        undefine fill.arrived;
        undefine fill.head;
        undefine fill.half;
        fill.count := 0;
      end;
    else
      if fill.head = 0 & !isundefined(fill.tile) then
        for p: Pixel do
          word[fill.line][p].tile := fill.tile;
          word[fill.line][p].version := memory[fill.tile][p];
        end;
      end;
      fill.head := fill.head + 1;
      fill.count := fill.count - 1;
    end;
  end;
  if beat then
    fill.count := fill.count + 1;
    fill.arrived := fill.arrived + 1;
    assert fill.count <= FILL_BUFFER "fill buffer overrun";
  end;

  -- EVICT ENGINE
  if readEvict then
    if miss.beat = MASK_BEAT then
      if miss.half = 0 then
        unacked := unacked + 1;
        miss.half := 1;
      else
        evicting[miss.line] := false;
        miss.phase := MissWait;
        undefine miss.beat;
        undefine miss.half;
        undefine miss.victim;
      end;
    else
      if miss.beat = 0 & !isundefined(miss.victim) then
        for p: Pixel do
          assert word[miss.line][p].tile = miss.victim "evict read another tile's data";
          memory[miss.victim][p] := word[miss.line][p].version;
        end;
      end;
      unacked := unacked + 1;
      miss.beat := miss.beat + 1;
    end;
  elsif request then
    fill.open := true;
    fill.line := miss.line;
    if isundefined(miss.tile) then
      undefine fill.tile;
    else
      fill.tile := miss.tile;
    end;
    fill.arrived := 0;
    fill.head := 0;
    fill.half := 0;
    miss.phase := MissIdle;
    undefine miss.line;
    undefine miss.tile;
  end;
  if ack then
    unacked := unacked - 1;
  end;

  -- Background lines miss with a clean (even) or dirty (odd) victim.
  if start > 0 then
    line := (start - 1) / 2;
    filling[line] := true;
    miss.line := line;
    if (start - 1) % 2 = 1 then
      evicting[line] := true;
      miss.phase := MissEvict;
      miss.beat := 0;
      miss.half := 0;
    else
      miss.phase := MissWait;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "quad credits are conserved"
  credits + (q0.valid ? 1 : 0) + buffer.count + (q1.quad.valid ? 1 : 0) + (q2.quad.valid ? 1 : 0) = CREDITS;

invariant "fill buffer within its entries"
  fill.count <= FILL_BUFFER;
