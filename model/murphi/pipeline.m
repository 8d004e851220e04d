const
  WAYS: 2;
  LINES: 3;
  RECV_LINES: 1;
  SPILL_LINES: 1;
  EVENT_DEPTH: 2;
  CORE_REQUESTS: 1;
  PROBES: 1;
  INSTALLS: 1;

  -- The set interlock: L0 issues no op while L2 or L3 holds one (one set).
  SET_INTERLOCK: true;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  RecvIdx: 0..RECV_LINES-1;
  SpillIdx: 0..SPILL_LINES-1;
  Mesi: enum {I, S, E, M};
  Op: enum {LOAD, STORE};
  Priority: 0..3;

  TagEntry: record
    mesi: Mesi;
    line: Line;
    spilledIn: boolean;
    priority: Priority;
  end;
  TagWord: array[Way] of TagEntry;
  DataWord: array[Way] of boolean;     -- the way holds the latest data

  EventKind: enum {EV_PROBE, EV_NOTICE, EV_INSTALL, EV_SPILL_GO};
  Event: record
    kind: EventKind;
    line: Line;
    unique: boolean;
    drop: boolean;                     -- SPILL_GO destination 15
    entry: SpillIdx;
  end;

  Input: enum {IN_NONE, IN_PROBE, IN_PROBE_UNIQUE, IN_INSTALL, IN_NOTICE, IN_SPILL_GO, IN_SPILL_DROP};

  OpKind: enum {OP_CORE, OP_PROBE, OP_NOTICE, OP_INSTALL};
  Stage2: record
    valid: boolean;
    kind: OpKind;
    line: Line;
    unique: boolean;
    entry: RecvIdx;
    tags: TagWord;                     -- macro read data, valid in L2 only
    fresh: DataWord;
  end;

  Outcome: enum {
    CORE_WAIT, CORE_LOAD_HIT, CORE_STORE_HIT, CORE_UPGRADE, CORE_MISS,
    PROBE_MISS, PROBE_ARRAYS, PROBE_RECV, PROBE_SPILL,
    NOTICE_SETTLED, NOTICE_MOVED, NOTICE_WAIT,
    INSTALL_LINE};
  Stage3: record
    valid: boolean;
    outcome: Outcome;
    line: Line;
    unique: boolean;
    way: Way;
    entry: RecvIdx;
    spillEntry: SpillIdx;
    writeTags: boolean;
    tags: TagWord;
    writeData: boolean;
    dataFresh: boolean;
    baseFresh: boolean;                -- the line read for a store merge
    victim: TagEntry;
    victimFresh: boolean;
    victimSpill: boolean;
  end;

  RecvState: enum {RB_FREE, RB_OWN, RB_INSTALL, RB_FULL};
  RecvEntry: record
    state: RecvState;
    own: boolean;
    line: Line;
    mesi: Mesi;
    fresh: boolean;
  end;

  SpillState: enum {SQ_FREE, SQ_HELD, SQ_ASKED};
  SpillEntry: record
    state: SpillState;
    line: Line;
    mesi: Mesi;
    fresh: boolean;
    ordered: boolean;
  end;

  MissState: enum {MISS_IDLE, MISS_SENT, MISS_WAIT};
  EnvTxn: enum {ET_NONE, ET_PROBE, ET_INSTALL, ET_NOTICE};

var
  -- SLICE
  tags: TagWord;
  data: DataWord;
  l1: array[Line] of boolean;
  coreValid: boolean;
  coreInFlight: boolean;
  coreOp: Op;
  coreLine: Line;
  missState: MissState;
  missLine: Line;
  missUnique: boolean;
  recv: array[RecvIdx] of RecvEntry;
  spill: array[SpillIdx] of SpillEntry;
  events: array[0..EVENT_DEPTH-1] of Event;
  eventCount: 0..EVENT_DEPTH;
  stage2: Stage2;
  stage3: Stage3;
  outValid: boolean;                   -- outbound line buffer
  outLine: Line;
  outFresh: boolean;
  outMesi: Mesi;

  -- REST OF THE CLUSTER
  envHas: array[Line] of boolean;
  envFresh: array[Line] of boolean;
  envMesi: array[Line] of Mesi;
  envTxn: array[Line] of EnvTxn;
  envAnswered: array[Line] of boolean;
  credits: 0..RECV_LINES;
  probeAsked: boolean;
  spillAsked: boolean;
  spillAskedEntry: SpillIdx;
  coreLeft: 0..CORE_REQUESTS;
  probesLeft: 0..PROBES;
  installsLeft: 0..INSTALLS;

-- HELPERS

procedure ClearTag(var t: TagEntry);
begin
  undefine t;
  t.mesi := I;
end;

procedure ClearRecv(e: RecvIdx);
begin
  undefine recv[e];
  recv[e].state := RB_FREE;
end;

procedure ClearSpill(e: SpillIdx);
begin
  undefine spill[e];
  spill[e].state := SQ_FREE;
end;

function HitWay(word: TagWord; l: Line; var way: Way): boolean;
var hit: boolean;
begin
  hit := false;
  for w: Way do
    if !hit & word[w].mesi != I & word[w].line = l then
      hit := true;
      way := w;
    endif;
  endfor;
  return hit;
end;

function RecvMatch(l: Line): boolean;
begin
  return exists e: RecvIdx do recv[e].state != RB_FREE & recv[e].line = l endexists;
end;

function SpillMatch(l: Line): boolean;
begin
  return exists e: SpillIdx do spill[e].state != SQ_FREE & spill[e].line = l endexists;
end;

function SpillFree(): boolean;
begin
  return exists e: SpillIdx do spill[e].state = SQ_FREE endexists;
end;

procedure MakeStale(l: Line);
begin
  for w: Way do
    if tags[w].mesi != I & tags[w].line = l then data[w] := false; endif;
  endfor;
  for e: RecvIdx do
    if recv[e].state = RB_FULL & recv[e].line = l then recv[e].fresh := false; endif;
  endfor;
  for e: SpillIdx do
    if spill[e].state != SQ_FREE & spill[e].line = l then spill[e].fresh := false; endif;
  endfor;
  if outValid & outLine = l then outFresh := false; endif;
  if envHas[l] then envFresh[l] := false; endif;
end;

procedure PushEvent(ev: Event);
begin
  assert eventCount < EVENT_DEPTH "event without an event credit";
  events[eventCount] := ev;
  eventCount := eventCount + 1;
end;

procedure PopEvent();
begin
  for i := 0 to EVENT_DEPTH - 2 do
    events[i] := events[i + 1];
  endfor;
  undefine events[EVENT_DEPTH - 1];
  eventCount := eventCount - 1;
end;

procedure SendLine(l: Line; mesi: Mesi; fresh: boolean);
begin
  assert !outValid "outbound line buffer overrun";
  outValid := true;
  outLine := l;
  outMesi := mesi;
  outFresh := fresh;
end;

procedure ReturnCredit();
begin
  assert credits < RECV_LINES "fill credit doubled";
  credits := credits + 1;
end;

procedure AssignRecv(state: RecvState; own: boolean; l: Line);
var done: boolean;
begin
  done := false;
  for e: RecvIdx do
    if !done & recv[e].state = RB_FREE then
      done := true;
      recv[e].state := state;
      recv[e].own := own;
      recv[e].line := l;
    endif;
  endfor;
  assert done "receive buffer overrun";
end;

-- Victim choice: an invalid way first, else the lowest way of the highest
-- priority, and the other ways age by the difference to 3.
procedure ChooseVictim(word: TagWord; var way: Way);
var found: boolean; top: Priority;
begin
  found := false;
  for w: Way do
    if !found & word[w].mesi = I then found := true; way := w; endif;
  endfor;
  if !found then
    top := 0;
    for w: Way do
      if word[w].priority > top then top := word[w].priority; endif;
    endfor;
    for w: Way do
      if !found & word[w].priority = top then found := true; way := w; endif;
    endfor;
  endif;
end;

-- L2: TAG COMPARE AND DECISION

procedure DecideL2(spillMode: boolean; var next: Stage3);
var way: Way; hit: boolean; word: TagWord; victimWay: Way; age: Priority; e: RecvIdx;
begin
  undefine next;
  next.valid := true;
  next.line := stage2.line;
  next.unique := stage2.unique;
  next.writeTags := false;
  next.writeData := false;
  word := stage2.tags;
  hit := HitWay(word, stage2.line, way);

  switch stage2.kind
  case OP_CORE:
    if SpillMatch(stage2.line) | RecvMatch(stage2.line) | missState != MISS_IDLE then
      next.outcome := CORE_WAIT;
    elsif hit & coreOp = LOAD then
      next.outcome := CORE_LOAD_HIT;
      next.way := way;
      next.dataFresh := stage2.fresh[way];
      if word[way].priority != 0 | word[way].spilledIn then
        word[way].priority := 0;
        word[way].spilledIn := false;
        next.writeTags := true;
      endif;
    elsif hit & (word[way].mesi = E | word[way].mesi = M) then
      next.outcome := CORE_STORE_HIT;
      next.way := way;
      next.baseFresh := stage2.fresh[way];
      word[way].mesi := M;
      word[way].priority := 0;
      word[way].spilledIn := false;
      next.writeTags := true;
      next.writeData := true;
    elsif hit then
      next.outcome := CORE_UPGRADE;
      next.way := way;
      ClearTag(word[way]);
      next.writeTags := true;
    else
      next.outcome := CORE_MISS;
    endif;

  case OP_PROBE:
    if hit then
      next.outcome := PROBE_ARRAYS;
      next.way := way;
      next.victim := word[way];
      next.victimFresh := stage2.fresh[way];
      ClearTag(word[way]);
      next.writeTags := true;
    elsif exists r: RecvIdx do recv[r].state = RB_FULL & recv[r].line = stage2.line endexists then
      next.outcome := PROBE_RECV;
      for r: RecvIdx do
        if recv[r].state = RB_FULL & recv[r].line = stage2.line then next.entry := r; endif;
      endfor;
    elsif SpillMatch(stage2.line) then
      next.outcome := PROBE_SPILL;
      for q: SpillIdx do
        if spill[q].state != SQ_FREE & spill[q].line = stage2.line then next.spillEntry := q; endif;
      endfor;
    else
      next.outcome := PROBE_MISS;
    endif;

  case OP_NOTICE:
    if hit | exists r: RecvIdx do recv[r].state = RB_FULL & recv[r].line = stage2.line & !recv[r].own endexists then
      next.outcome := NOTICE_SETTLED;
    elsif SpillMatch(stage2.line) then
      next.outcome := NOTICE_MOVED;
      for q: SpillIdx do
        if spill[q].state != SQ_FREE & spill[q].line = stage2.line then next.spillEntry := q; endif;
      endfor;
    else
      next.outcome := NOTICE_WAIT;
    endif;

  case OP_INSTALL:
    e := stage2.entry;
    assert recv[e].state = RB_FULL & recv[e].line = stage2.line "install of a changed entry";
    assert !hit "install over a valid copy";
    next.outcome := INSTALL_LINE;
    next.entry := e;
    ChooseVictim(word, victimWay);
    next.way := victimWay;
    if word[victimWay].mesi != I then
      next.victim := word[victimWay];
      next.victimFresh := stage2.fresh[victimWay];
      next.victimSpill := spillMode & !word[victimWay].spilledIn;
      age := 3 - word[victimWay].priority;
      for w: Way do
        if w != victimWay & word[w].mesi != I then
          word[w].priority := word[w].priority + age;
        endif;
      endfor;
    else
      next.victim := word[victimWay];
    endif;
    word[victimWay].mesi := recv[e].mesi;
    word[victimWay].line := recv[e].line;
    word[victimWay].spilledIn := !recv[e].own;
    word[victimWay].priority := recv[e].own ? 2 : 3;
    next.writeTags := true;
    next.writeData := true;
    next.dataFresh := recv[e].fresh;
    next.baseFresh := recv[e].fresh;
  endswitch;
  next.tags := word;
end;

-- L3: WRITES, ANSWERS AND TABLES

procedure AnswerProbe(l: Line; hit: boolean; mesi: Mesi; fresh: boolean; unique: boolean);
begin
  assert envTxn[l] = ET_PROBE "probe answer without a probe";
  if hit & !(unique & mesi = S) then
    SendLine(l, mesi, fresh);
    envAnswered[l] := true;
  else
    -- every slice missed, so the mesh supplies its own copy
    if !envHas[l] then
      envHas[l] := true;
      envFresh[l] := false;
      envMesi[l] := E;
    endif;
    envTxn[l] := ET_NONE;
    undefine envAnswered[l];
  endif;
end;

procedure DoL3();
var l: Line; e: RecvIdx; q: SpillIdx; done: boolean;
begin
  l := stage3.line;
  if stage3.writeTags then
    tags := stage3.tags;
  endif;

  switch stage3.outcome
  case CORE_WAIT:
    coreInFlight := false;
  case CORE_LOAD_HIT:
    assert stage3.dataFresh "load returned stale data";
    l1[l] := true;
    coreValid := false;
    coreInFlight := false;
    undefine coreOp;
    undefine coreLine;
  case CORE_STORE_HIT:
    assert stage3.baseFresh "store merged into stale data";
    MakeStale(l);
    data[stage3.way] := true;
    coreValid := false;
    coreInFlight := false;
    undefine coreOp;
    undefine coreLine;
  case CORE_UPGRADE, CORE_MISS:
    if stage3.outcome = CORE_UPGRADE then
      undefine data[stage3.way];
      l1[l] := false;
      -- the shared copy goes back to the rest of the cluster as a mesh copy
      envHas[l] := true;
      envFresh[l] := true;
      envMesi[l] := S;
    endif;
    assert !probeAsked "second unordered probe";
    missState := MISS_SENT;
    missLine := l;
    missUnique := coreOp = STORE;
    probeAsked := true;

  case PROBE_ARRAYS:
    undefine data[stage3.way];
    l1[l] := false;
    AnswerProbe(l, true, stage3.victim.mesi, stage3.victimFresh, stage3.unique);
    if stage3.unique & stage3.victim.mesi = S then
      envMesi[l] := E;
    endif;
  case PROBE_RECV:
    e := stage3.entry;
    assert recv[e].state = RB_FULL & recv[e].line = l "probe lost its entry";
    if recv[e].own then
      -- the miss loses its line and is sent again
      missState := MISS_IDLE;
      undefine missLine;
      undefine missUnique;
      coreInFlight := false;
    endif;
    AnswerProbe(l, true, recv[e].mesi, recv[e].fresh, stage3.unique);
    ClearRecv(e);
    ReturnCredit();
  case PROBE_SPILL:
    q := stage3.spillEntry;
    assert spill[q].state != SQ_FREE & spill[q].line = l "probe lost its spill entry";
    assert !spill[q].ordered "probe answered from an ordered spill";
    if spillAsked & spillAskedEntry = q then
      spillAsked := false;
      undefine spillAskedEntry;
    endif;
    AnswerProbe(l, true, spill[q].mesi, spill[q].fresh, stage3.unique);
    ClearSpill(q);
  case PROBE_MISS:
    AnswerProbe(l, false, I, false, stage3.unique);

  case NOTICE_SETTLED:
    assert envTxn[l] = ET_NOTICE "NOTICE answer without a NOTICE";
    for r: RecvIdx do
      if recv[r].state = RB_OWN & recv[r].line = l then ClearRecv(r); endif;
    endfor;
    missState := MISS_IDLE;
    undefine missLine;
    undefine missUnique;
    coreInFlight := false;
    envTxn[l] := ET_NONE;
    ReturnCredit();
  case NOTICE_MOVED:
    q := stage3.spillEntry;
    assert spill[q].state != SQ_FREE & spill[q].line = l "NOTICE lost its spill entry";
    assert !spill[q].ordered "NOTICE answered from an ordered spill";
    if spillAsked & spillAskedEntry = q then
      spillAsked := false;
      undefine spillAskedEntry;
    endif;
    done := false;
    for r: RecvIdx do
      if !done & recv[r].state = RB_OWN & recv[r].line = l then
        done := true;
        recv[r].state := RB_FULL;
        recv[r].mesi := spill[q].mesi;
        recv[r].fresh := spill[q].fresh;
      endif;
    endfor;
    assert done "NOTICE without its entry";
    ClearSpill(q);
    missState := MISS_WAIT;
    envTxn[l] := ET_NONE;
  case NOTICE_WAIT:
    assert envTxn[l] = ET_NOTICE "NOTICE answer without a NOTICE";
    missState := MISS_WAIT;
    envAnswered[l] := true;

  case INSTALL_LINE:
    e := stage3.entry;
    data[stage3.way] := stage3.dataFresh;
    if stage3.victim.mesi != I then
      l1[stage3.victim.line] := false;
      if stage3.victimSpill | stage3.victim.mesi = M then
        done := false;
        for s: SpillIdx do
          if !done & spill[s].state = SQ_FREE then
            done := true;
            spill[s].state := SQ_HELD;
            spill[s].line := stage3.victim.line;
            spill[s].mesi := stage3.victim.mesi;
            spill[s].fresh := stage3.victimFresh;
            spill[s].ordered := false;
          endif;
        endfor;
        assert done "spill queue overrun";
      else
        -- a clean victim is dropped and the mesh copy stands
        envHas[stage3.victim.line] := true;
        envFresh[stage3.victim.line] := stage3.victimFresh;
        envMesi[stage3.victim.line] := stage3.victim.mesi;
      endif;
    endif;
    if recv[e].own then
      assert missState = MISS_WAIT & missLine = l "own line without a miss";
      if coreOp = LOAD then
        assert stage3.dataFresh "load returned stale data";
        l1[l] := true;
      else
        assert stage3.tags[stage3.way].mesi = E | stage3.tags[stage3.way].mesi = M "store served from a shared line";
        assert stage3.baseFresh "store merged into stale data";
        MakeStale(l);
        data[stage3.way] := true;
        tags[stage3.way].mesi := M;
      endif;
      missState := MISS_IDLE;
      undefine missLine;
      undefine missUnique;
      coreValid := false;
      coreInFlight := false;
      undefine coreOp;
      undefine coreLine;
    endif;
    ClearRecv(e);
    ReturnCredit();
  endswitch;
end;

-- L0: CANDIDATES

function L0Open(): boolean;
begin
  return !(SET_INTERLOCK & (stage2.valid | stage3.valid)) & !(stage3.valid & stage3.writeTags) & !outValid;
end;

function EventReady(): boolean;
begin
  return eventCount > 0 & (events[0].kind = EV_PROBE | events[0].kind = EV_NOTICE);
end;

function InstallReady(e: RecvIdx): boolean;
begin
  return recv[e].state = RB_FULL & SpillFree() & !(recv[e].own & missState != MISS_WAIT);
end;

function OtherReady(): boolean;
begin
  return (exists e: RecvIdx do InstallReady(e) endexists) | (coreValid & !coreInFlight);
end;

-- ONE CLOCK CYCLE

ruleset input: Input; inputLine: Line; deliver: boolean; coreIn: boolean; coreInOp: Op; coreInLine: Line; spillMode: boolean; eventFirst: boolean do
  rule "clock"
    -- inputs that the rest of the cluster may send in this cycle
    (input = IN_NONE -> inputLine = 0) &
    (input = IN_PROBE | input = IN_PROBE_UNIQUE ->
       probesLeft > 0 & envTxn[inputLine] = ET_NONE & eventCount < EVENT_DEPTH) &
    (input = IN_INSTALL ->
       installsLeft > 0 & envTxn[inputLine] = ET_NONE & envHas[inputLine] & credits > 0 &
       eventCount < EVENT_DEPTH) &
    (input = IN_NOTICE ->
       probeAsked & inputLine = missLine & envTxn[inputLine] = ET_NONE & credits > 0 &
       eventCount < EVENT_DEPTH) &
    (input = IN_SPILL_GO | input = IN_SPILL_DROP ->
       spillAsked & inputLine = spill[spillAskedEntry].line & envTxn[inputLine] = ET_NONE &
       eventCount < EVENT_DEPTH) &
    (input = IN_SPILL_DROP -> spillAsked & spill[spillAskedEntry].mesi != M) &
    (!coreIn -> coreInOp = LOAD & coreInLine = 0) &
    (coreIn -> !coreValid & coreLeft > 0) &
    (!(stage2.valid & stage2.kind = OP_INSTALL) -> !spillMode) &
    (!eventFirst -> L0Open() & EventReady() & OtherReady())
  ==>
  var next2: Stage2; next3: Stage3; ev: Event; issued: boolean; l: Line; done: boolean;
  begin
    -- L2 decision from this cycle's macro data and tables
    undefine next3;
    next3.valid := false;
    if stage2.valid then
      DecideL2(spillMode, next3);
    endif;

    -- L0 arbitration: events, installs, core
    -- The event yield lets an install or the core op start ahead of a ready
    -- event. Its three-cycle bound is left out, so either may go first in
    -- any cycle in which both could start.
    undefine next2;
    next2.valid := false;
    issued := false;
    if L0Open() then
      if eventFirst & EventReady() then
        issued := true;
        next2.valid := true;
        next2.line := events[0].line;
        next2.unique := events[0].unique;
        if events[0].kind = EV_PROBE then next2.kind := OP_PROBE; else next2.kind := OP_NOTICE; endif;
        PopEvent();
      endif;
      for e: RecvIdx do
        if !issued & InstallReady(e) then
          issued := true;
          next2.valid := true;
          next2.kind := OP_INSTALL;
          next2.line := recv[e].line;
          next2.entry := e;
        endif;
      endfor;
      if !issued & coreValid & !coreInFlight then
        issued := true;
        coreInFlight := true;
        next2.valid := true;
        next2.kind := OP_CORE;
        next2.line := coreLine;
      endif;
      if issued then
        if next2.kind != OP_PROBE & next2.kind != OP_NOTICE then next2.unique := false; endif;
        next2.tags := tags;
        next2.fresh := data;
      endif;
    endif;

    -- L3 writes and table updates
    if stage3.valid then
      DoL3();
    endif;

    -- the outbound line leaves for the requester
    if outValid then
      assert !envHas[outLine] "two copies of a line";
      envHas[outLine] := true;
      envFresh[outLine] := outFresh;
      envMesi[outLine] := outMesi;
      if envTxn[outLine] = ET_PROBE then
        envTxn[outLine] := ET_NONE;
        undefine envAnswered[outLine];
      endif;
      outValid := false;
      undefine outLine;
      undefine outFresh;
      undefine outMesi;
    endif;

    -- INSTALL and SPILL_GO are taken at the head of the event queue
    if eventCount > 0 & events[0].kind = EV_INSTALL then
      PopEvent();
    elsif eventCount > 0 & events[0].kind = EV_SPILL_GO then
      -- The spill queue sends its line on its own path to the data arbiter,
      -- so it never waits on the line register's outbound buffer.
      ev := events[0];
      PopEvent();
      l := spill[ev.entry].line;
      assert spill[ev.entry].state = SQ_ASKED & spill[ev.entry].ordered "SPILL_GO without a request";
      assert !envHas[l] "two copies of a line";
      envHas[l] := true;
      envFresh[l] := spill[ev.entry].fresh;
      envMesi[l] := spill[ev.entry].mesi;
      if !ev.drop then
        assert envTxn[l] = ET_INSTALL "spill data without a spill";
        envTxn[l] := ET_NONE;
      endif;
      ClearSpill(ev.entry);
    endif;

    -- the spill queue asks for one spill at a time
    if !spillAsked then
      done := false;
      for q: SpillIdx do
        if !done & spill[q].state = SQ_HELD then
          done := true;
          spill[q].state := SQ_ASKED;
          spillAsked := true;
          spillAskedEntry := q;
        endif;
      endfor;
    endif;

    -- data beats for a waiting entry
    if deliver then
      done := false;
      for e: RecvIdx do
        if !done & recv[e].state = RB_INSTALL then
          done := true;
          recv[e].state := RB_FULL;
          envTxn[recv[e].line] := ET_NONE;
        elsif !done & recv[e].state = RB_OWN & envTxn[recv[e].line] = ET_NOTICE & envAnswered[recv[e].line] then
          done := true;
          l := recv[e].line;
          assert envHas[l] "line missing everywhere";
          recv[e].state := RB_FULL;
          recv[e].mesi := missUnique ? E : envMesi[l];
          recv[e].fresh := envFresh[l];
          envHas[l] := false;
          undefine envFresh[l];
          undefine envMesi[l];
          envTxn[l] := ET_NONE;
          undefine envAnswered[l];
        endif;
      endfor;
    endif;

    -- events from the ordering point, captured this cycle
    undefine ev;
    ev.line := inputLine;
    switch input
    case IN_PROBE, IN_PROBE_UNIQUE:
      ev.kind := EV_PROBE;
      ev.unique := input = IN_PROBE_UNIQUE;
      PushEvent(ev);
      envTxn[inputLine] := ET_PROBE;
      envAnswered[inputLine] := false;
      probesLeft := probesLeft - 1;
    case IN_INSTALL:
      ev.kind := EV_INSTALL;
      PushEvent(ev);
      AssignRecv(RB_INSTALL, false, inputLine);
      for e: RecvIdx do
        if recv[e].state = RB_INSTALL & recv[e].line = inputLine then
          recv[e].mesi := envMesi[inputLine];
          recv[e].fresh := envFresh[inputLine];
        endif;
      endfor;
      envHas[inputLine] := false;
      undefine envFresh[inputLine];
      undefine envMesi[inputLine];
      envTxn[inputLine] := ET_INSTALL;
      credits := credits - 1;
      installsLeft := installsLeft - 1;
    case IN_NOTICE:
      ev.kind := EV_NOTICE;
      ev.unique := missUnique;
      PushEvent(ev);
      AssignRecv(RB_OWN, true, inputLine);
      envTxn[inputLine] := ET_NOTICE;
      envAnswered[inputLine] := false;
      probeAsked := false;
      credits := credits - 1;
    case IN_SPILL_GO, IN_SPILL_DROP:
      ev.kind := EV_SPILL_GO;
      ev.drop := input = IN_SPILL_DROP;
      ev.entry := spillAskedEntry;
      PushEvent(ev);
      spill[spillAskedEntry].ordered := true;
      if !ev.drop then envTxn[inputLine] := ET_INSTALL; endif;
      spillAsked := false;
      undefine spillAskedEntry;
    endswitch;

    -- core request queue
    if coreIn then
      coreValid := true;
      coreInFlight := false;
      coreOp := coreInOp;
      coreLine := coreInLine;
      coreLeft := coreLeft - 1;
    endif;

    stage2 := next2;
    stage3 := next3;
  end;
end;

-- START: line 0 exclusive in way 0, line 1 modified in way 1, line 2 elsewhere

startstate
begin
  for w: Way do ClearTag(tags[w]); endfor;
  undefine data;
  tags[0].mesi := E;
  tags[0].line := 0;
  tags[0].spilledIn := false;
  tags[0].priority := 2;
  data[0] := true;
  tags[1].mesi := M;
  tags[1].line := 1;
  tags[1].spilledIn := false;
  tags[1].priority := 2;
  data[1] := true;
  for l: Line do l1[l] := false; endfor;
  coreValid := false;
  coreInFlight := false;
  undefine coreOp;
  undefine coreLine;
  missState := MISS_IDLE;
  undefine missLine;
  undefine missUnique;
  for e: RecvIdx do ClearRecv(e); endfor;
  for q: SpillIdx do ClearSpill(q); endfor;
  undefine events;
  eventCount := 0;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  outValid := false;
  undefine outLine;
  undefine outFresh;
  undefine outMesi;
  for l: Line do
    envHas[l] := l = 2;
    envTxn[l] := ET_NONE;
    undefine envAnswered[l];
    if l = 2 then
      envFresh[l] := true;
      envMesi[l] := E;
    else
      undefine envFresh[l];
      undefine envMesi[l];
    endif;
  endfor;
  credits := RECV_LINES;
  probeAsked := false;
  spillAsked := false;
  undefine spillAskedEntry;
  coreLeft := CORE_REQUESTS;
  probesLeft := PROBES;
  installsLeft := INSTALLS;
end;

-- PROPERTIES

function Copies(l: Line): 0..10;
var n: 0..10;
begin
  n := 0;
  for w: Way do
    if tags[w].mesi != I & tags[w].line = l then n := n + 1; endif;
  endfor;
  for e: RecvIdx do
    if (recv[e].state = RB_FULL | recv[e].state = RB_INSTALL) & recv[e].line = l then n := n + 1; endif;
  endfor;
  for q: SpillIdx do
    if spill[q].state != SQ_FREE & spill[q].line = l then n := n + 1; endif;
  endfor;
  if outValid & outLine = l then n := n + 1; endif;
  if envHas[l] then n := n + 1; endif;
  return n;
end;

invariant "one copy of every line"
  forall l: Line do Copies(l) <= 1 endforall;

invariant "the L1 is inclusive"
  forall l: Line do
    l1[l] -> exists w: Way do tags[w].mesi != I & tags[w].line = l endexists
  endforall;

invariant "the L1 holds the latest data"
  forall w: Way do
    (tags[w].mesi != I & l1[tags[w].line]) -> data[w]
  endforall;

function RecvHeld(): 0..RECV_LINES;
var n: 0..RECV_LINES;
begin
  n := 0;
  for e: RecvIdx do
    if recv[e].state != RB_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "fill credits are conserved"
  credits + RecvHeld() = RECV_LINES;

liveness "every request completes and every credit returns"
  !coreValid & coreLeft = 0 & missState = MISS_IDLE & eventCount = 0 &
  !stage2.valid & !stage3.valid & !outValid & credits = RECV_LINES &
  (forall q: SpillIdx do spill[q].state = SQ_FREE endforall) &
  (forall l: Line do envTxn[l] = ET_NONE endforall);
