const
  SLICES: 2;
  LINES: 1;              -- lines of a slice
  TILES: 2;              -- tiles of a slice, tile t maps to line t % LINES
  BEATS: 2;              -- beats of a tile, the last one stands for the mask beat
  OPEN_FILLS: 1;         -- fills open at once in one slice
  REQUEST_DEPTH: 1;      -- fill requests the top holds for one slice
  REQ_CREDITS: 1;        -- fill request credits after reset
  EV_CREDITS: 2;         -- evict beat credits after reset
  EV_SLOTS: 1;           -- evict slot credits of one slice after reset
  RESETS: 1;             -- core resets in one run
  COMMANDS: 1;           -- flush and invalidate may run
  WIRE: 0;               -- messages in flight each way between the block and the L2, 0 delivers at once
  LINK_DRAIN: 1;         -- the link rises only after both directions of the wire are empty
  SEND_WHILE_DOWN: 0;    -- the top sends requests and evict beats while its link is low
  WAIT_EVICTS: 1;        -- a fill request waits until every evict beat of its slice has ev_done
  OUTSTANDING: LINES * BEATS;  -- evict beats of one slice without ev_done

type
  Slice: scalarset(SLICES);
  Line: 0..LINES - 1;
  Tile: 0..TILES - 1;
  Beat: 0..BEATS - 1;
  Version: 0..1;

  Phase: enum { Invalid, Valid, Evicting, Flushing, WaitDone, Filling };

  LineRecord: record
    phase: Phase;
    tile: Tile;                        -- resident tile, the victim while evicting, the new tile while filling
    dirty: boolean;
    data: array [Beat] of Version;
    want: Tile;                        -- tile asked for by a miss that has not sent its request
    beat: Beat;                        -- next evict beat to send or fill beat to land
  end;

  Command: enum { NoCommand, FlushCommand };

  SliceRecord: record
    line: array [Line] of LineRecord;
    command: Command;
    slots: 0..EV_SLOTS;
    outstanding: 0..OUTSTANDING;
  end;

  RequestEntry: record
    line: Line;
    tile: Tile;
  end;

  RequestQueue: record
    count: 0..REQUEST_DEPTH;
    entry: array [0..REQUEST_DEPTH - 1] of RequestEntry;
  end;

  SlotEntry: record
    tile: Tile;
    beat: Beat;
    data: Version;
  end;

  SlotQueue: record
    count: 0..EV_SLOTS;
    entry: array [0..EV_SLOTS - 1] of SlotEntry;
  end;

  SenderQueue: record
    count: 0..EV_CREDITS;
    entry: array [0..EV_CREDITS - 1] of Slice;
  end;

  TopRecord: record
    request: array [Slice] of RequestQueue;
    requestCredits: 0..REQ_CREDITS;
    slot: array [Slice] of SlotQueue;
    evictCredits: 0..EV_CREDITS;
    order: SenderQueue;                -- slice of every evict beat awaiting its L2 credit
    slotReturn: array [Slice] of 0..EV_SLOTS;
    doneReturn: array [Slice] of 0..OUTSTANDING;
    linkUp: boolean;
  end;

  Kind: enum { Request, EvictBeat, FillBeat, RequestCredit, EvictCredit };

  Message: record
    kind: Kind;
    slice: Slice;
    line: Line;
    tile: Tile;
    beat: Beat;
    data: Version;
  end;

  Wire: record
    count: 0..WIRE;
    entry: array [0..WIRE] of Message; -- the last entry stays unused
  end;

  Response: record
    valid: boolean;
    tile: Tile;
    beat: Beat;
  end;

  Memory: array [Slice] of array [Tile] of array [Beat] of Version;

  L2Record: record
    inReset: boolean;                  -- has seen the link low and waits for it to rise
    pending: array [Slice] of array [Line] of Response;
    requestsOwed: 0..REQ_CREDITS;
    evictsOwed: SenderQueue;           -- sender of every written evict beat whose credit is owed
    memory: Memory;
  end;

var
  slice: array [Slice] of SliceRecord;
  top: TopRecord;
  l2: L2Record;
  toL2: Wire;
  fromL2: Wire;
  golden: Memory;                      -- last value the block wrote to each beat
  resetsLeft: 0..RESETS;

-- HELPERS

function lineOf(tile: Tile): Line;
begin
  return tile % LINES;
end;

function openFills(s: Slice): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: Line do
    if slice[s].line[l].phase = Filling then
      count := count + 1;
    end;
  end;
  return count;
end;

function evictBusy(s: Slice): boolean;
begin
  return exists l: Line do
    slice[s].line[l].phase = Evicting | slice[s].line[l].phase = Flushing
  end;
end;

function sliceIdle(s: Slice): boolean;
begin
  return slice[s].outstanding = 0 &
         top.request[s].count = 0 &
         forall l: Line do
           slice[s].line[l].phase = Invalid | slice[s].line[l].phase = Valid
         end;
end;

function onWire(wire: Wire; kind: Kind): 0..WIRE;
var count: 0..WIRE;
begin
  count := 0;
  for i: 0..WIRE do
    if i < wire.count then
      if wire.entry[i].kind = kind then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function room(wire: Wire): boolean;
begin
  return wire.count < WIRE | WIRE = 0;
end;

procedure clearLine(var line: LineRecord);
begin
  line.phase := Invalid;
  undefine line.tile;
  undefine line.dirty;
  undefine line.data;
  undefine line.want;
  undefine line.beat;
end;

procedure popSender(var queue: SenderQueue);
begin
  for i: 0..EV_CREDITS - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure clearBlock();
begin
  for s: Slice do
    for l: Line do
      clearLine(slice[s].line[l]);
    end;
    slice[s].command := NoCommand;
    slice[s].slots := EV_SLOTS;
    slice[s].outstanding := 0;
    top.request[s].count := 0;
    undefine top.request[s].entry;
    top.slot[s].count := 0;
    undefine top.slot[s].entry;
    top.slotReturn[s] := 0;
    top.doneReturn[s] := 0;
  end;
  top.requestCredits := REQ_CREDITS;
  top.evictCredits := EV_CREDITS;
  top.order.count := 0;
  undefine top.order.entry;
end;

procedure clearL2State();
begin
  for s: Slice do
    for l: Line do
      l2.pending[s][l].valid := false;
      undefine l2.pending[s][l].tile;
      undefine l2.pending[s][l].beat;
    end;
  end;
  l2.requestsOwed := 0;
  l2.evictsOwed.count := 0;
  undefine l2.evictsOwed.entry;
end;

procedure push(var wire: Wire; message: Message);
begin
  assert wire.count < WIRE "wire overrun";
  wire.entry[wire.count] := message;
  wire.count := wire.count + 1;
end;

procedure pop(var wire: Wire);
begin
  for i: 0..WIRE do
    if i + 1 < wire.count then
      wire.entry[i] := wire.entry[i + 1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.entry[wire.count];
end;

-- RECEIVERS

procedure l2Receive(message: Message);
begin
  if !l2.inReset then
    switch message.kind
    case Request:
      if l2.requestsOwed = REQ_CREDITS then
        error "fill request beyond the L2's request credits";
      end;
      if l2.pending[message.slice][message.line].valid then
        error "second fill request under an id that is still open";
      end;
      l2.requestsOwed := l2.requestsOwed + 1;
      l2.pending[message.slice][message.line].valid := true;
      l2.pending[message.slice][message.line].tile := message.tile;
      l2.pending[message.slice][message.line].beat := 0;

    -- The beat is written where later requests see it before its credit is owed.
    case EvictBeat:
      if l2.evictsOwed.count = EV_CREDITS then
        error "evict beat beyond the L2's evict credits";
      end;
      l2.memory[message.slice][message.tile][message.beat] := message.data;
      l2.evictsOwed.entry[l2.evictsOwed.count] := message.slice;
      l2.evictsOwed.count := l2.evictsOwed.count + 1;

    else
      error "unexpected message at the L2";
    end;
  end;
end;

procedure topReceive(message: Message);
begin
  -- A low link ignores everything that still arrives.
  if top.linkUp then
    switch message.kind
    case RequestCredit:
      if top.requestCredits = REQ_CREDITS then
        error "request credit beyond the reset count";
      end;
      top.requestCredits := top.requestCredits + 1;

    case EvictCredit:
      if top.order.count = 0 then
        error "evict credit with no evict beat outstanding";
      end;
      assert top.order.entry[0] = message.slice "ev_done routed to a slice that did not send the beat";
      popSender(top.order);
      if top.evictCredits = EV_CREDITS then
        error "evict credit beyond the reset count";
      end;
      top.evictCredits := top.evictCredits + 1;
      top.doneReturn[message.slice] := top.doneReturn[message.slice] + 1;

    case FillBeat:
      alias line: slice[message.slice].line[message.line] do
        if line.phase != Filling then
          error "fill beat for a line with no open fill";
        end;
        if line.beat != message.beat then
          error "fill beat out of order";
        end;
        assert line.tile = message.tile "fill data landed in a line that asked for another tile";
        assert golden[message.slice][message.tile][message.beat] = message.data "fill returned stale data";
        line.data[message.beat] := message.data;
        if message.beat = BEATS - 1 then
          line.phase := Valid;
          line.dirty := false;
          undefine line.beat;
        else
          line.beat := line.beat + 1;
        end;
      end;

    else
      error "unexpected message at the top";
    end;
  end;
end;

procedure sendToL2(message: Message);
begin
  if WIRE = 0 then
    l2Receive(message);
  else
    push(toL2, message);
  end;
end;

procedure sendToTop(message: Message);
begin
  if WIRE = 0 then
    topReceive(message);
  else
    push(fromL2, message);
  end;
end;

-- START

startstate "reset"
begin
  clearBlock();
  top.linkUp := true;
  clearL2State();
  l2.inReset := false;
  for s: Slice do
    for t: Tile do
      for b: Beat do
        l2.memory[s][t][b] := 0;
        golden[s][t][b] := 0;
      end;
    end;
  end;
  toL2.count := 0;
  undefine toL2.entry;
  fromL2.count := 0;
  undefine fromL2.entry;
  resetsLeft := RESETS;
end;

-- SLICE

ruleset s: Slice; t: Tile do

  rule "hit writes the tile"
    slice[s].command = NoCommand &
    slice[s].line[lineOf(t)].phase = Valid &
    slice[s].line[lineOf(t)].tile = t
  ==>
  begin
    alias line: slice[s].line[lineOf(t)] do
      for b: Beat do
        line.data[b] := 1 - line.data[b];
        golden[s][t][b] := line.data[b];
      end;
      line.dirty := true;
    end;
  end;

  -- Only one line of a slice evicts at a time.
  rule "miss takes the line"
    slice[s].command = NoCommand &
    (slice[s].line[lineOf(t)].phase = Invalid |
     (slice[s].line[lineOf(t)].phase = Valid & slice[s].line[lineOf(t)].tile != t)) &
    !evictBusy(s)
  ==>
  begin
    alias line: slice[s].line[lineOf(t)] do
      if line.phase = Valid & line.dirty then
        line.phase := Evicting;
        line.beat := 0;
      else
        line.phase := WaitDone;
        undefine line.tile;
        undefine line.data;
      end;
      undefine line.dirty;
      line.want := t;
    end;
  end;

end;

ruleset s: Slice; l: Line do

  rule "evict beat to the top"
    (slice[s].line[l].phase = Evicting | slice[s].line[l].phase = Flushing) &
    slice[s].slots > 0
  ==>
  begin
    alias line: slice[s].line[l]; queue: top.slot[s] do
      if queue.count = EV_SLOTS then
        error "evict beat with no free slot at the top";
      end;
      queue.entry[queue.count].tile := line.tile;
      queue.entry[queue.count].beat := line.beat;
      queue.entry[queue.count].data := line.data[line.beat];
      queue.count := queue.count + 1;
      slice[s].slots := slice[s].slots - 1;
      slice[s].outstanding := slice[s].outstanding + 1;
      if line.beat < BEATS - 1 then
        line.beat := line.beat + 1;
      elsif line.phase = Flushing then
        line.phase := Valid;
        line.dirty := false;
        undefine line.beat;
      else
        line.phase := WaitDone;
        undefine line.tile;
        undefine line.data;
        undefine line.beat;
      end;
    end;
  end;

  -- The request waits for every evict beat of the slice, not only this line's.
  rule "fill request to the top"
    slice[s].line[l].phase = WaitDone &
    (slice[s].outstanding = 0 | WAIT_EVICTS = 0) &
    openFills(s) < OPEN_FILLS
  ==>
  begin
    alias line: slice[s].line[l]; queue: top.request[s] do
      if queue.count = REQUEST_DEPTH then
        error "fill request with the top's request register full";
      end;
      queue.entry[queue.count].line := l;
      queue.entry[queue.count].tile := line.want;
      queue.count := queue.count + 1;
      line.phase := Filling;
      line.tile := line.want;
      undefine line.want;
      line.beat := 0;
    end;
  end;

end;

ruleset s: Slice do

  rule "flush starts"
    COMMANDS = 1 & slice[s].command = NoCommand & sliceIdle(s) &
    exists l: Line do slice[s].line[l].phase = Valid & slice[s].line[l].dirty end
  ==>
  begin
    slice[s].command := FlushCommand;
  end;

  rule "flush takes the next dirty line"
    slice[s].command = FlushCommand & !evictBusy(s)
  ==>
  var found: boolean;
  begin
    found := false;
    for l: Line do
      alias line: slice[s].line[l] do
        if !found & line.phase = Valid then
          if line.dirty then
            line.phase := Flushing;
            line.beat := 0;
            found := true;
          end;
        end;
      end;
    end;
    if !found & slice[s].outstanding = 0 then
      slice[s].command := NoCommand;
    end;
  end;

  -- Dirty data is dropped, so the reference falls back to what the L2 holds.
  rule "invalidate"
    COMMANDS = 1 & slice[s].command = NoCommand & sliceIdle(s) &
    exists l: Line do slice[s].line[l].phase = Valid end
  ==>
  begin
    for l: Line do
      alias line: slice[s].line[l] do
        if line.phase = Valid then
          for b: Beat do
            if line.dirty then
              golden[s][line.tile][b] := l2.memory[s][line.tile][b];
            else
              assert l2.memory[s][line.tile][b] = line.data[b] "clean line differs from the L2";
            end;
          end;
        end;
        clearLine(line);
      end;
    end;
  end;

  rule "slot credit to the slice"
    top.slotReturn[s] > 0
  ==>
  begin
    top.slotReturn[s] := top.slotReturn[s] - 1;
    if slice[s].slots = EV_SLOTS then
      error "slot credit beyond the reset count";
    end;
    slice[s].slots := slice[s].slots + 1;
  end;

  rule "ev_done to the slice"
    top.doneReturn[s] > 0
  ==>
  begin
    top.doneReturn[s] := top.doneReturn[s] - 1;
    if slice[s].outstanding = 0 then
      error "ev_done with no evict beat outstanding";
    end;
    slice[s].outstanding := slice[s].outstanding - 1;
  end;

-- TOP

  rule "top sends a fill request"
    top.request[s].count > 0 & top.requestCredits > 0 &
    (top.linkUp | SEND_WHILE_DOWN = 1) & room(toL2)
  ==>
  var message: Message;
  begin
    alias queue: top.request[s] do
      message.kind := Request;
      message.slice := s;
      message.line := queue.entry[0].line;
      message.tile := queue.entry[0].tile;
      for i: 0..REQUEST_DEPTH - 1 do
        if i + 1 < queue.count then
          queue.entry[i] := queue.entry[i + 1];
        end;
      end;
      queue.count := queue.count - 1;
      undefine queue.entry[queue.count];
    end;
    top.requestCredits := top.requestCredits - 1;
    sendToL2(message);
  end;

  rule "top sends an evict beat"
    top.slot[s].count > 0 & top.evictCredits > 0 &
    (top.linkUp | SEND_WHILE_DOWN = 1) & room(toL2)
  ==>
  var message: Message;
  begin
    alias queue: top.slot[s] do
      message.kind := EvictBeat;
      message.slice := s;
      message.tile := queue.entry[0].tile;
      message.beat := queue.entry[0].beat;
      message.data := queue.entry[0].data;
      for i: 0..EV_SLOTS - 1 do
        if i + 1 < queue.count then
          queue.entry[i] := queue.entry[i + 1];
        end;
      end;
      queue.count := queue.count - 1;
      undefine queue.entry[queue.count];
    end;
    top.evictCredits := top.evictCredits - 1;
    top.order.entry[top.order.count] := s;
    top.order.count := top.order.count + 1;
    top.slotReturn[s] := top.slotReturn[s] + 1;
    sendToL2(message);
  end;

end;

-- L2

rule "L2 takes a message off the wire"
  toL2.count > 0
==>
var message: Message;
begin
  message := toL2.entry[0];
  pop(toL2);
  l2Receive(message);
end;

rule "top takes a message off the wire"
  fromL2.count > 0
==>
var message: Message;
begin
  message := fromL2.entry[0];
  pop(fromL2);
  topReceive(message);
end;

rule "L2 returns an evict credit"
  !l2.inReset & l2.evictsOwed.count > 0 & room(fromL2)
==>
var message: Message;
begin
  message.kind := EvictCredit;
  message.slice := l2.evictsOwed.entry[0];
  popSender(l2.evictsOwed);
  sendToTop(message);
end;

rule "L2 returns a request credit"
  !l2.inReset & l2.requestsOwed > 0 & room(fromL2)
==>
var message: Message;
begin
  message.kind := RequestCredit;
  l2.requestsOwed := l2.requestsOwed - 1;
  sendToTop(message);
end;

-- Any open response may go next, so answers reorder and their beats interleave.
ruleset s: Slice; l: Line do
  rule "L2 sends a fill beat"
    !l2.inReset & l2.pending[s][l].valid & room(fromL2)
  ==>
  var message: Message;
  begin
    alias response: l2.pending[s][l] do
      message.kind := FillBeat;
      message.slice := s;
      message.line := l;
      message.tile := response.tile;
      message.beat := response.beat;
      message.data := l2.memory[s][response.tile][response.beat];
      if response.beat = BEATS - 1 then
        response.valid := false;
        undefine response.tile;
        undefine response.beat;
      else
        response.beat := response.beat + 1;
      end;
    end;
    sendToTop(message);
  end;
end;

-- LINK

rule "core reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  clearBlock();
  top.linkUp := false;
end;

-- Evict beats that reached the L2 stay written, but their credits are dropped.
rule "L2 sees the link low"
  !top.linkUp & !l2.inReset
==>
begin
  clearL2State();
  l2.inReset := true;
  golden := l2.memory;
end;

rule "link rises"
  !top.linkUp & l2.inReset &
  (LINK_DRAIN = 0 | (toL2.count = 0 & fromL2.count = 0))
==>
begin
  top.linkUp := true;
  l2.inReset := false;
end;

-- PROPERTIES

invariant "request credits are conserved"
  top.linkUp & !l2.inReset ->
    top.requestCredits + l2.requestsOwed + onWire(toL2, Request) + onWire(fromL2, RequestCredit)
    = REQ_CREDITS;

invariant "evict credits are conserved"
  top.linkUp & !l2.inReset ->
    top.evictCredits + l2.evictsOwed.count + onWire(toL2, EvictBeat) + onWire(fromL2, EvictCredit)
    = EV_CREDITS;

invariant "at most the allowed fills open in a slice"
  forall s: Slice do openFills(s) <= OPEN_FILLS end;

-- Resets are counted, so every state after the last one must drain by itself.
liveness "every miss and command completes"
  top.linkUp &
  forall s: Slice do
    slice[s].command = NoCommand &
    forall l: Line do
      slice[s].line[l].phase = Invalid | slice[s].line[l].phase = Valid
    end
  end;
