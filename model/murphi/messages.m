const
  SLICES: 3;
  LINES: 1;
  RECV_LINES: 2;
  SPILL_LINES: 1;
  TRANSACTIONS: 2;
  EVENT_DEPTH: 2;
  MESH_DEPTH: 2;

  -- The receive-buffer entry of a NOTICE or INSTALL is assigned when the
  -- event is captured, because its data can overtake the event while it
  -- waits in the event queue.
  ASSIGN_AT_CAPTURE: true;

  -- A returned line is installed only after its NOTICE has been answered.
  -- Otherwise the NOTICE finds the line in the arrays and answers hit.
  INSTALL_AFTER_NOTICE: true;

  -- A miss whose returned line is taken from its receive-buffer entry before
  -- the install is sent again. Without it the miss waits for ever.
  RESEND_LOST_MISS: true;

type
  SliceId: scalarset(SLICES);
  Txn: scalarset(TRANSACTIONS);
  Line: scalarset(LINES);
  RecvIdx: scalarset(RECV_LINES);
  SpillIdx: scalarset(SPILL_LINES);
  Mesi: enum {I, S, E, M};
  Op: enum {LOAD, STORE};
  Target: enum {TO_SLICE, TO_MESH, TO_DROP};
  Place: enum {IN_ARRAYS, IN_RECV, IN_SPILL};

  -- EVENT CHANNEL
  EventKind: enum {EV_PROBE, EV_NOTICE, EV_SNOOP_INV, EV_SNOOP_SHARE, EV_INSTALL, EV_SPILL_GO};
  Event: record
    kind: EventKind;
    txn: Txn;
    line: Line;
    requester: SliceId;
    unique: boolean;
    mesi: Mesi;
    target: Target;
    dest: SliceId;
    entry: SpillIdx;
  end;

  -- SLICE
  ArrayLine: record
    mesi: Mesi;
    fresh: boolean;
    spilledIn: boolean;
  end;

  CoreRequest: record
    busy: boolean;
    op: Op;
    line: Line;
  end;

  MissState: enum {MISS_IDLE, MISS_SENT, MISS_WAIT};
  MissEntry: record
    state: MissState;
    line: Line;
    txn: Txn;
  end;

  SpillState: enum {SQ_FREE, SQ_HELD, SQ_ASKED};
  SpillEntry: record
    state: SpillState;
    line: Line;
    mesi: Mesi;
    fresh: boolean;
    writebackOnly: boolean;
    ordered: boolean;          -- set by the ordering point, checked only
  end;

  RecvState: enum {RB_FREE, RB_OWN, RB_INSTALL, RB_FULL};
  RecvEntry: record
    state: RecvState;
    own: boolean;
    txn: Txn;
    line: Line;
    mesi: Mesi;
    fresh: boolean;
  end;

  DataLine: record
    valid: boolean;
    target: Target;
    dest: SliceId;
    txn: Txn;
    line: Line;
    mesi: Mesi;
    fresh: boolean;
  end;

  SliceState: record
    lines: array[Line] of ArrayLine;
    l1: array[Line] of boolean;
    core: CoreRequest;
    miss: MissEntry;
    spill: array[SpillIdx] of SpillEntry;
    recv: array[RecvIdx] of RecvEntry;
    events: array[0..EVENT_DEPTH-1] of Event;
    eventCount: 0..EVENT_DEPTH;
    dout: DataLine;
  end;

  -- TOP
  ProbeSlot: record
    valid: boolean;
    line: Line;
    unique: boolean;
    upgrade: boolean;
  end;

  SpillSlot: record
    valid: boolean;
    line: Line;
    entry: SpillIdx;
    mesi: Mesi;
    writebackOnly: boolean;
  end;

  TxnKind: enum {T_FREE, T_PROBE, T_SPILL, T_WRITEBACK, T_SNOOP};
  Phase: enum {PH_ANSWERS, PH_MESH, PH_DATA};
  TxnEntry: record
    kind: TxnKind;
    line: Line;
    owner: SliceId;
    pending: array[SliceId] of boolean;
    phase: Phase;
    unique: boolean;
    upgrade: boolean;
    hit: boolean;
    settled: boolean;
    returnCredit: boolean;
    dataDone: boolean;
    snoopShare: boolean;
    snoopDataDue: boolean;
    snoopData: boolean;
    fillValid: boolean;
    fillMesi: Mesi;
    fresh: boolean;
  end;

  -- MESH
  MeshOutKind: enum {MO_READ_SHARED, MO_READ_UNIQUE, MO_UPGRADE, MO_WRITEBACK, MO_SNOOP_ANSWER};
  MeshOut: record
    kind: MeshOutKind;
    line: Line;
    txn: Txn;
    held: boolean;
    hasData: boolean;
    fresh: boolean;
  end;

  MeshInKind: enum {MI_FILL, MI_SNOOP_INV, MI_SNOOP_SHARE};
  MeshIn: record
    kind: MeshInKind;
    line: Line;
    txn: Txn;
    mesi: Mesi;
    fresh: boolean;
  end;

  HomeCluster: enum {HC_I, HC_S, HC_E};
  HomeLine: record
    memFresh: boolean;
    cluster: HomeCluster;
    remote: Mesi;              -- I, S or E (E may be written)
    remoteFresh: boolean;
    snooping: boolean;
    snoopUnique: boolean;
    readValid: boolean;
    readKind: MeshOutKind;
    readTxn: Txn;
  end;

var
  slices: array[SliceId] of SliceState;
  probeSlot: array[SliceId] of ProbeSlot;
  spillSlot: array[SliceId] of SpillSlot;
  credits: array[SliceId] of 0..RECV_LINES;
  txns: array[Txn] of TxnEntry;
  meshOut: array[0..MESH_DEPTH-1] of MeshOut;
  meshOutCount: 0..MESH_DEPTH;
  meshIn: array[0..MESH_DEPTH-1] of MeshIn;
  meshInCount: 0..MESH_DEPTH;
  snoops: array[0..LINES-1] of MeshIn;   -- the mesh has one snoop a line open at most
  snoopCount: 0..LINES;
  home: array[Line] of HomeLine;

-- HELPERS

procedure ClearArrayLine(var a: ArrayLine);
begin
  a.mesi := I;
  undefine a.fresh;
  undefine a.spilledIn;
end;

procedure ClearRecv(var r: RecvEntry);
begin
  undefine r;
  r.state := RB_FREE;
end;

procedure ClearSpill(var q: SpillEntry);
begin
  undefine q;
  q.state := SQ_FREE;
end;

procedure ClearTxn(t: Txn);
begin
  undefine txns[t];
  txns[t].kind := T_FREE;
end;

procedure ClearMiss(s: SliceId);
begin
  undefine slices[s].miss;
  slices[s].miss.state := MISS_IDLE;
end;

procedure FinishCore(s: SliceId);
begin
  undefine slices[s].core;
  slices[s].core.busy := false;
end;

function HasTxnFree(): boolean;
begin
  return exists t: Txn do txns[t].kind = T_FREE endexists;
end;

-- A probe leaves one entry free for a snoop.
function HasTwoTxnFree(): boolean;
begin
  return exists t: Txn do exists u: Txn do
    t != u & txns[t].kind = T_FREE & txns[u].kind = T_FREE
  endexists endexists;
end;

-- A snoop passes a probe that waits for its mesh fill.
function LineOpen(l: Line; forSnoop: boolean): boolean;
begin
  return exists t: Txn do
    txns[t].kind != T_FREE & txns[t].line = l &
    !(forSnoop & txns[t].kind = T_PROBE & txns[t].phase = PH_MESH)
  endexists;
end;

function EventRoomAll(): boolean;
begin
  return forall s: SliceId do slices[s].eventCount < EVENT_DEPTH endforall;
end;

function RecvFreeCount(s: SliceId): 0..RECV_LINES;
var n: 0..RECV_LINES;
begin
  n := 0;
  for e: RecvIdx do
    if slices[s].recv[e].state = RB_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure PushEvent(s: SliceId; ev: Event);
begin
  assert slices[s].eventCount < EVENT_DEPTH "event without an event credit";
  slices[s].events[slices[s].eventCount] := ev;
  slices[s].eventCount := slices[s].eventCount + 1;
end;

procedure PopEvent(s: SliceId);
begin
  for i := 0 to EVENT_DEPTH - 2 do
    slices[s].events[i] := slices[s].events[i + 1];
  endfor;
  undefine slices[s].events[EVENT_DEPTH - 1];
  slices[s].eventCount := slices[s].eventCount - 1;
end;

procedure PushMeshOut(m: MeshOut);
begin
  assert meshOutCount < MESH_DEPTH "mesh header without a credit";
  meshOut[meshOutCount] := m;
  meshOutCount := meshOutCount + 1;
end;

procedure PopMeshOut();
begin
  for i := 0 to MESH_DEPTH - 2 do
    meshOut[i] := meshOut[i + 1];
  endfor;
  undefine meshOut[MESH_DEPTH - 1];
  meshOutCount := meshOutCount - 1;
end;

procedure PushMeshIn(m: MeshIn);
begin
  assert meshInCount < MESH_DEPTH "mesh sent without a credit";
  meshIn[meshInCount] := m;
  meshInCount := meshInCount + 1;
end;

procedure PopMeshIn();
begin
  for i := 0 to MESH_DEPTH - 2 do
    meshIn[i] := meshIn[i + 1];
  endfor;
  undefine meshIn[MESH_DEPTH - 1];
  meshInCount := meshInCount - 1;
end;

-- Every copy of the line but the writer's becomes stale.
procedure MakeStale(l: Line);
begin
  for s: SliceId do
    if slices[s].lines[l].mesi != I then slices[s].lines[l].fresh := false; endif;
    for e: RecvIdx do
      if slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l then
        slices[s].recv[e].fresh := false;
      endif;
    endfor;
    for e: SpillIdx do
      if slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l then
        slices[s].spill[e].fresh := false;
      endif;
    endfor;
    if slices[s].dout.valid & slices[s].dout.line = l then slices[s].dout.fresh := false; endif;
  endfor;
  for t: Txn do
    if txns[t].kind != T_FREE & txns[t].line = l & !isundefined(txns[t].fresh) then
      txns[t].fresh := false;
    endif;
  endfor;
  for i := 0 to MESH_DEPTH - 1 do
    if i < meshOutCount & meshOut[i].line = l & !isundefined(meshOut[i].fresh) then
      meshOut[i].fresh := false;
    endif;
    if i < meshInCount & meshIn[i].kind = MI_FILL & meshIn[i].line = l then
      meshIn[i].fresh := false;
    endif;
  endfor;
  home[l].memFresh := false;
  if home[l].remote != I then home[l].remoteFresh := false; endif;
end;

-- ORDERING POINT BOOKKEEPING

procedure CloseTxn(t: Txn);
begin
  if txns[t].returnCredit then
    assert credits[txns[t].owner] < RECV_LINES "fill credit doubled";
    credits[txns[t].owner] := credits[txns[t].owner] + 1;
  endif;
  ClearTxn(t);
end;

function NoAnswersPending(t: Txn): boolean;
begin
  return forall s: SliceId do !txns[t].pending[s] endforall;
end;

procedure CheckProgress(t: Txn);
begin
  if txns[t].kind = T_PROBE & NoAnswersPending(t) then
    if txns[t].settled then
      CloseTxn(t);
    elsif txns[t].dataDone then
      CloseTxn(t);
    endif;
  elsif txns[t].kind = T_SPILL & txns[t].dataDone then
    CloseTxn(t);
  endif;
end;

procedure WithdrawSpill(s: SliceId; e: SpillIdx);
begin
  if spillSlot[s].valid & spillSlot[s].entry = e then
    undefine spillSlot[s];
    spillSlot[s].valid := false;
  endif;
end;

procedure TakeAnswer(s: SliceId; t: Txn; hit: boolean; withData: boolean; dropped: boolean);
begin
  assert txns[t].kind != T_FREE "answer to a closed transaction";
  assert txns[t].pending[s] "second answer from one slice";
  txns[t].pending[s] := false;
  if hit then
    assert !txns[t].hit "two slices hold the line";
    txns[t].hit := true;
  endif;
  if dropped then txns[t].upgrade := true; endif;
  if txns[t].kind = T_SNOOP & withData then txns[t].snoopDataDue := true; endif;
  CheckProgress(t);
end;

-- SLICE HELPERS

procedure SendData(s: SliceId; target: Target; dest: SliceId; t: Txn; l: Line; mesi: Mesi; fresh: boolean);
begin
  assert !slices[s].dout.valid "data without a data credit";
  slices[s].dout.valid := true;
  slices[s].dout.target := target;
  if target = TO_SLICE then slices[s].dout.dest := dest; endif;
  slices[s].dout.txn := t;
  slices[s].dout.line := l;
  slices[s].dout.mesi := mesi;
  slices[s].dout.fresh := fresh;
end;

procedure ReturnFillCredit(s: SliceId);
begin
  assert credits[s] < RECV_LINES "fill credit doubled";
  credits[s] := credits[s] + 1;
end;

-- The miss loses the line that was returned for it.
procedure LoseMiss(s: SliceId);
begin
  if RESEND_LOST_MISS then
    ClearMiss(s);
  endif;
end;

procedure AllocRecv(s: SliceId; state: RecvState; own: boolean; t: Txn; l: Line);
var done: boolean;
begin
  done := false;
  for e: RecvIdx do
    if !done & slices[s].recv[e].state = RB_FREE then
      slices[s].recv[e].state := state;
      slices[s].recv[e].own := own;
      slices[s].recv[e].txn := t;
      slices[s].recv[e].line := l;
      done := true;
    endif;
  endfor;
  assert done "receive buffer overrun";
end;

function FullRecvWith(s: SliceId; l: Line): boolean;
begin
  return exists e: RecvIdx do
    slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l
  endexists;
end;

function SpillWith(s: SliceId; l: Line): boolean;
begin
  return exists e: SpillIdx do
    slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l
  endexists;
end;

-- Whether an event makes the slice send a line.
function EventSendsData(s: SliceId; ev: Event): boolean;
var sends: boolean;
begin
  sends := false;
  switch ev.kind
  case EV_PROBE:
    if slices[s].lines[ev.line].mesi != I then
      sends := !(ev.unique & slices[s].lines[ev.line].mesi = S);
    endif;
    for e: RecvIdx do
      if slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = ev.line then
        sends := !(ev.unique & slices[s].recv[e].mesi = S);
      endif;
    endfor;
    for e: SpillIdx do
      if slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = ev.line then
        sends := !(ev.unique & slices[s].spill[e].mesi = S);
      endif;
    endfor;
  case EV_SNOOP_INV, EV_SNOOP_SHARE:
    sends := slices[s].lines[ev.line].mesi = M;
    for e: RecvIdx do
      if slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = ev.line & slices[s].recv[e].mesi = M then
        sends := true;
      endif;
    endfor;
    for e: SpillIdx do
      if slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = ev.line & slices[s].spill[e].mesi = M then
        sends := true;
      endif;
    endfor;
  case EV_SPILL_GO:
    sends := ev.target != TO_DROP;
  else
    sends := false;
  endswitch;
  return sends;
end;

-- EVENT HANDLERS

procedure HandleProbe(s: SliceId; ev: Event);
var l: Line; found: boolean;
begin
  l := ev.line;
  found := false;
  for e: RecvIdx do
    assert !(slices[s].recv[e].state = RB_INSTALL & slices[s].recv[e].line = l) "probe passed an install";
  endfor;

  if slices[s].lines[l].mesi != I then
    found := true;
    if ev.unique & slices[s].lines[l].mesi = S then
      TakeAnswer(s, ev.txn, false, false, true);
    else
      SendData(s, TO_SLICE, ev.requester, ev.txn, l, slices[s].lines[l].mesi, slices[s].lines[l].fresh);
      TakeAnswer(s, ev.txn, true, true, false);
    endif;
    ClearArrayLine(slices[s].lines[l]);
    slices[s].l1[l] := false;
  endif;

  for e: RecvIdx do
    if !found & slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l then
      found := true;
      if slices[s].recv[e].own then LoseMiss(s); endif;
      if ev.unique & slices[s].recv[e].mesi = S then
        TakeAnswer(s, ev.txn, false, false, true);
      else
        SendData(s, TO_SLICE, ev.requester, ev.txn, l, slices[s].recv[e].mesi, slices[s].recv[e].fresh);
        TakeAnswer(s, ev.txn, true, true, false);
      endif;
      ClearRecv(slices[s].recv[e]);
      ReturnFillCredit(s);
    endif;
  endfor;

  for e: SpillIdx do
    if !found & slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l then
      found := true;
      assert !slices[s].spill[e].ordered "probe answered from an ordered spill";
      WithdrawSpill(s, e);
      if ev.unique & slices[s].spill[e].mesi = S then
        TakeAnswer(s, ev.txn, false, false, true);
      else
        SendData(s, TO_SLICE, ev.requester, ev.txn, l, slices[s].spill[e].mesi, slices[s].spill[e].fresh);
        TakeAnswer(s, ev.txn, true, true, false);
      endif;
      ClearSpill(slices[s].spill[e]);
    endif;
  endfor;

  if !found then
    TakeAnswer(s, ev.txn, false, false, false);
  endif;
end;

-- Own entry of a transaction, assigned at capture or here.
procedure OwnEntry(s: SliceId; t: Txn; l: Line; var found: boolean; var entry: RecvIdx);
begin
  found := false;
  for e: RecvIdx do
    if !found & slices[s].recv[e].state != RB_FREE & slices[s].recv[e].own & slices[s].recv[e].txn = t then
      found := true;
      entry := e;
    endif;
  endfor;
  if !found & !ASSIGN_AT_CAPTURE then
    AllocRecv(s, RB_OWN, true, t, l);
    OwnEntry(s, t, l, found, entry);
  endif;
  assert found "NOTICE without a reserved entry";
end;

function OtherFullRecvWith(s: SliceId; l: Line; t: Txn): boolean;
begin
  return exists e: RecvIdx do
    slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l &
    !(slices[s].recv[e].own & slices[s].recv[e].txn = t)
  endexists;
end;

procedure HandleNotice(s: SliceId; ev: Event);
var l: Line; found: boolean; own: RecvIdx;
begin
  l := ev.line;
  assert slices[s].miss.state = MISS_SENT & slices[s].miss.line = l "NOTICE without a sent probe";
  for e: RecvIdx do
    assert !(slices[s].recv[e].state = RB_INSTALL & slices[s].recv[e].line = l) "NOTICE passed an install";
  endfor;
  OwnEntry(s, ev.txn, l, found, own);

  if slices[s].lines[l].mesi != I | OtherFullRecvWith(s, l, ev.txn) then
    -- settled in the slice; the top returns the reserved credit
    assert slices[s].recv[own].state = RB_OWN "NOTICE settled with data on its way";
    ClearRecv(slices[s].recv[own]);
    txns[ev.txn].settled := true;
    txns[ev.txn].returnCredit := true;
    ClearMiss(s);
    TakeAnswer(s, ev.txn, true, false, false);
  elsif SpillWith(s, l) then
    found := false;
    for e: SpillIdx do
      if !found & slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l then
        found := true;
        assert !slices[s].spill[e].ordered "NOTICE answered from an ordered spill";
        WithdrawSpill(s, e);
        slices[s].miss.state := MISS_WAIT;
        slices[s].miss.txn := ev.txn;
        -- A spilled-in line is never spilled again and waits on the miss,
        -- so the spill queue cannot hold a shared line for a unique miss.
        assert !(ev.unique & slices[s].spill[e].mesi = S) "store miss found a shared line in its own spill queue";
        slices[s].recv[own].state := RB_FULL;
        slices[s].recv[own].mesi := slices[s].spill[e].mesi;
        slices[s].recv[own].fresh := slices[s].spill[e].fresh;
        txns[ev.txn].settled := true;
        TakeAnswer(s, ev.txn, true, false, false);
        ClearSpill(slices[s].spill[e]);
      endif;
    endfor;
  else
    slices[s].miss.state := MISS_WAIT;
    slices[s].miss.txn := ev.txn;
    TakeAnswer(s, ev.txn, false, false, false);
  endif;
end;

procedure HandleSnoop(s: SliceId; ev: Event);
var l: Line; found: boolean;
begin
  l := ev.line;
  found := false;

  if slices[s].lines[l].mesi != I then
    found := true;
    if slices[s].lines[l].mesi = M then
      SendData(s, TO_MESH, s, ev.txn, l, M, slices[s].lines[l].fresh);
    endif;
    TakeAnswer(s, ev.txn, true, slices[s].lines[l].mesi = M, false);
    if ev.kind = EV_SNOOP_INV then
      ClearArrayLine(slices[s].lines[l]);
      slices[s].l1[l] := false;
    else
      slices[s].lines[l].mesi := S;
    endif;
  endif;

  for e: RecvIdx do
    if !found & slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l then
      found := true;
      if slices[s].recv[e].own then LoseMiss(s); endif;
      if slices[s].recv[e].mesi = M then
        SendData(s, TO_MESH, s, ev.txn, l, M, slices[s].recv[e].fresh);
      endif;
      TakeAnswer(s, ev.txn, true, slices[s].recv[e].mesi = M, false);
      ClearRecv(slices[s].recv[e]);
      ReturnFillCredit(s);
    endif;
  endfor;

  for e: SpillIdx do
    if !found & slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l then
      found := true;
      assert !slices[s].spill[e].ordered "snoop answered from an ordered spill";
      WithdrawSpill(s, e);
      if slices[s].spill[e].mesi = M then
        SendData(s, TO_MESH, s, ev.txn, l, M, slices[s].spill[e].fresh);
      endif;
      TakeAnswer(s, ev.txn, true, slices[s].spill[e].mesi = M, false);
      ClearSpill(slices[s].spill[e]);
    endif;
  endfor;

  if !found then
    TakeAnswer(s, ev.txn, false, false, false);
  endif;
end;

procedure HandleSpillGo(s: SliceId; ev: Event);
var e: SpillIdx;
begin
  e := ev.entry;
  assert slices[s].spill[e].state = SQ_ASKED "SPILL_GO without a spill request";
  assert slices[s].spill[e].ordered "SPILL_GO for an unordered spill";
  if ev.target = TO_SLICE then
    SendData(s, TO_SLICE, ev.dest, ev.txn, slices[s].spill[e].line,
             slices[s].spill[e].mesi, slices[s].spill[e].fresh);
  elsif ev.target = TO_MESH then
    SendData(s, TO_MESH, s, ev.txn, slices[s].spill[e].line,
             slices[s].spill[e].mesi, slices[s].spill[e].fresh);
  endif;
  ClearSpill(slices[s].spill[e]);
end;

-- CORE

ruleset s: SliceId; l: Line; op: Op do
  rule "core sends a request"
    !slices[s].core.busy
  ==>
    slices[s].core.busy := true;
    slices[s].core.op := op;
    slices[s].core.line := l;
  end;
end;

-- SLICE

ruleset s: SliceId do
  rule "slice looks up a core request"
    slices[s].core.busy & slices[s].miss.state = MISS_IDLE & !SpillWith(s, slices[s].core.line) &
    !(exists e: RecvIdx do slices[s].recv[e].state != RB_FREE & slices[s].recv[e].line = slices[s].core.line endexists)
  ==>
  var l: Line; unique: boolean; upgrade: boolean;
  begin
    l := slices[s].core.line;
    unique := slices[s].core.op = STORE;
    upgrade := false;

    if slices[s].lines[l].mesi != I & slices[s].core.op = LOAD then
      assert slices[s].lines[l].fresh "load returned stale data";
      slices[s].l1[l] := true;
      slices[s].lines[l].spilledIn := false;
      FinishCore(s);
    elsif slices[s].lines[l].mesi = E | slices[s].lines[l].mesi = M then
      MakeStale(l);
      slices[s].lines[l].mesi := M;
      slices[s].lines[l].fresh := true;
      slices[s].lines[l].spilledIn := false;
      FinishCore(s);
    else
      if slices[s].lines[l].mesi = S then
        ClearArrayLine(slices[s].lines[l]);
        slices[s].l1[l] := false;
        upgrade := true;
      endif;
      assert !probeSlot[s].valid "second unordered probe";
      slices[s].miss.state := MISS_SENT;
      slices[s].miss.line := l;
      probeSlot[s].valid := true;
      probeSlot[s].line := l;
      probeSlot[s].unique := unique;
      probeSlot[s].upgrade := upgrade;
    endif;
  end;
end;

ruleset s: SliceId; e: RecvIdx do
  rule "slice installs a full receive-buffer entry"
    slices[s].recv[e].state = RB_FULL &
    !(INSTALL_AFTER_NOTICE & slices[s].recv[e].own & slices[s].miss.state != MISS_WAIT)
  ==>
  var l: Line;
  begin
    l := slices[s].recv[e].line;
    assert slices[s].lines[l].mesi = I "install over a valid copy";
    slices[s].lines[l].mesi := slices[s].recv[e].mesi;
    slices[s].lines[l].fresh := slices[s].recv[e].fresh;
    slices[s].lines[l].spilledIn := !slices[s].recv[e].own;

    if slices[s].recv[e].own then
      assert slices[s].miss.state != MISS_IDLE & slices[s].miss.line = l "own line without a miss";
      assert slices[s].core.busy & slices[s].core.line = l "own line without a core request";
      if slices[s].core.op = LOAD then
        assert slices[s].lines[l].fresh "load returned stale data";
        slices[s].l1[l] := true;
      else
        assert slices[s].lines[l].mesi = E | slices[s].lines[l].mesi = M "store served from a shared line";
        MakeStale(l);
        slices[s].lines[l].mesi := M;
        slices[s].lines[l].fresh := true;
      endif;
      ClearMiss(s);
      FinishCore(s);
    endif;

    ClearRecv(slices[s].recv[e]);
    ReturnFillCredit(s);
  end;
end;

ruleset s: SliceId; l: Line; spillMode: boolean do
  rule "slice evicts a line"
    slices[s].lines[l].mesi != I &
    (exists e: SpillIdx do slices[s].spill[e].state = SQ_FREE endexists |
     (slices[s].lines[l].mesi != M & !(spillMode & !slices[s].lines[l].spilledIn)))
  ==>
  var done: boolean;
  begin
    slices[s].l1[l] := false;
    if (spillMode & !slices[s].lines[l].spilledIn) | slices[s].lines[l].mesi = M then
      done := false;
      for e: SpillIdx do
        if !done & slices[s].spill[e].state = SQ_FREE then
          done := true;
          slices[s].spill[e].state := SQ_HELD;
          slices[s].spill[e].line := l;
          slices[s].spill[e].mesi := slices[s].lines[l].mesi;
          slices[s].spill[e].fresh := slices[s].lines[l].fresh;
          slices[s].spill[e].writebackOnly := !(spillMode & !slices[s].lines[l].spilledIn);
          slices[s].spill[e].ordered := false;
        endif;
      endfor;
    endif;
    ClearArrayLine(slices[s].lines[l]);
  end;
end;

ruleset s: SliceId; e: SpillIdx do
  rule "slice sends a spill request"
    slices[s].spill[e].state = SQ_HELD & !spillSlot[s].valid &
    !(exists q: SpillIdx do slices[s].spill[q].state = SQ_ASKED endexists)
  ==>
    slices[s].spill[e].state := SQ_ASKED;
    spillSlot[s].valid := true;
    spillSlot[s].line := slices[s].spill[e].line;
    spillSlot[s].entry := e;
    spillSlot[s].mesi := slices[s].spill[e].mesi;
    spillSlot[s].writebackOnly := slices[s].spill[e].writebackOnly;
  end;
end;

ruleset s: SliceId do
  rule "slice takes an event"
    slices[s].eventCount > 0 &
    (!slices[s].dout.valid | !EventSendsData(s, slices[s].events[0]))
  ==>
  var ev: Event;
  begin
    ev := slices[s].events[0];
    PopEvent(s);
    switch ev.kind
    case EV_PROBE:
      HandleProbe(s, ev);
    case EV_NOTICE:
      HandleNotice(s, ev);
    case EV_SNOOP_INV, EV_SNOOP_SHARE:
      HandleSnoop(s, ev);
    case EV_INSTALL:
      if !ASSIGN_AT_CAPTURE then
        AllocRecv(s, RB_INSTALL, false, ev.txn, ev.line);
      endif;
    case EV_SPILL_GO:
      HandleSpillGo(s, ev);
    endswitch;
  end;
end;

-- ORDERING POINT

ruleset s: SliceId do
  rule "top orders a probe"
    probeSlot[s].valid & HasTwoTxnFree() & !LineOpen(probeSlot[s].line, false) &
    credits[s] > 0 & EventRoomAll()
  ==>
  var ev: Event; done: boolean;
  begin
    done := false;
    for t: Txn do
      if !done & txns[t].kind = T_FREE then
        done := true;
        txns[t].kind := T_PROBE;
        txns[t].line := probeSlot[s].line;
        txns[t].owner := s;
        for r: SliceId do txns[t].pending[r] := true; endfor;
        txns[t].phase := PH_ANSWERS;
        txns[t].unique := probeSlot[s].unique;
        txns[t].upgrade := probeSlot[s].upgrade;
        txns[t].hit := false;
        txns[t].settled := false;
        txns[t].returnCredit := false;
        txns[t].dataDone := false;
        txns[t].fillValid := false;
        credits[s] := credits[s] - 1;

        if ASSIGN_AT_CAPTURE then
          AllocRecv(s, RB_OWN, true, t, probeSlot[s].line);
        endif;

        undefine ev;
        ev.txn := t;
        ev.line := probeSlot[s].line;
        ev.unique := probeSlot[s].unique;
        for r: SliceId do
          if r = s then
            ev.kind := EV_NOTICE;
            undefine ev.requester;
          else
            ev.kind := EV_PROBE;
            ev.requester := s;
          endif;
          PushEvent(r, ev);
        endfor;
      endif;
    endfor;
    undefine probeSlot[s];
    probeSlot[s].valid := false;
  end;
end;

ruleset s: SliceId; r: SliceId; target: Target do
  rule "top orders a spill"
    spillSlot[s].valid & !LineOpen(spillSlot[s].line, false) &
    slices[s].eventCount < EVENT_DEPTH &
    (target = TO_SLICE ->
       (r != s & !spillSlot[s].writebackOnly & credits[r] > 0 &
        slices[r].eventCount < EVENT_DEPTH & HasTxnFree())) &
    (target = TO_MESH -> (r = s & spillSlot[s].mesi = M & HasTxnFree())) &
    (target = TO_DROP -> (r = s & spillSlot[s].mesi != M))
  ==>
  var ev: Event; done: boolean; chosen: Txn;
  begin
    undefine chosen;
    if target != TO_DROP then
      done := false;
      for t: Txn do
        if !done & txns[t].kind = T_FREE then
          done := true;
          chosen := t;
        endif;
      endfor;
      txns[chosen].line := spillSlot[s].line;
      txns[chosen].owner := s;
      for q: SliceId do txns[chosen].pending[q] := false; endfor;
      txns[chosen].phase := PH_DATA;
      txns[chosen].dataDone := false;
      txns[chosen].returnCredit := false;
      if target = TO_SLICE then
        txns[chosen].kind := T_SPILL;
        credits[r] := credits[r] - 1;
        if ASSIGN_AT_CAPTURE then
          AllocRecv(r, RB_INSTALL, false, chosen, spillSlot[s].line);
        endif;
        undefine ev;
        ev.kind := EV_INSTALL;
        ev.txn := chosen;
        ev.line := spillSlot[s].line;
        ev.mesi := spillSlot[s].mesi;
        PushEvent(r, ev);
      else
        txns[chosen].kind := T_WRITEBACK;
      endif;
    endif;

    undefine ev;
    ev.kind := EV_SPILL_GO;
    if target != TO_DROP then ev.txn := chosen; endif;
    ev.target := target;
    if target = TO_SLICE then ev.dest := r; endif;
    ev.entry := spillSlot[s].entry;
    PushEvent(s, ev);
    slices[s].spill[spillSlot[s].entry].ordered := true;
    undefine spillSlot[s];
    spillSlot[s].valid := false;
  end;
end;

-- A snoop leaves the inbound queue, and returns its header credit, at once.
rule "top queues a mesh snoop"
  meshInCount > 0 & meshIn[0].kind != MI_FILL
==>
begin
  assert snoopCount < LINES "more snoops than the mesh may have open";
  snoops[snoopCount] := meshIn[0];
  snoopCount := snoopCount + 1;
  PopMeshIn();
end;

rule "top orders a mesh snoop"
  snoopCount > 0 & HasTxnFree() & !LineOpen(snoops[0].line, true) & EventRoomAll()
==>
var ev: Event; done: boolean;
begin
  done := false;
  for t: Txn do
    if !done & txns[t].kind = T_FREE then
      done := true;
      txns[t].kind := T_SNOOP;
      txns[t].line := snoops[0].line;
      for r: SliceId do txns[t].pending[r] := true; endfor;
      txns[t].phase := PH_ANSWERS;
      txns[t].hit := false;
      txns[t].snoopShare := snoops[0].kind = MI_SNOOP_SHARE;
      txns[t].snoopDataDue := false;
      txns[t].snoopData := false;
      undefine ev;
      ev.txn := t;
      ev.line := snoops[0].line;
      if snoops[0].kind = MI_SNOOP_SHARE then ev.kind := EV_SNOOP_SHARE; else ev.kind := EV_SNOOP_INV; endif;
      for r: SliceId do PushEvent(r, ev); endfor;
    endif;
  endfor;
  for i := 0 to LINES - 1 do
    if i + 1 < LINES then snoops[i] := snoops[i + 1]; endif;
  endfor;
  undefine snoops[LINES - 1];
  snoopCount := snoopCount - 1;
end;

rule "top takes a mesh fill"
  meshInCount > 0 & meshIn[0].kind = MI_FILL
==>
var t: Txn;
begin
  t := meshIn[0].txn;
  assert txns[t].kind = T_PROBE & txns[t].phase = PH_MESH "FILL without a mesh read";
  assert txns[t].line = meshIn[0].line "FILL for another line";
  txns[t].phase := PH_DATA;
  txns[t].fillValid := true;
  txns[t].fillMesi := meshIn[0].mesi;
  txns[t].fresh := meshIn[0].fresh;
  PopMeshIn();
end;

ruleset t: Txn do
  rule "top reads the line from the mesh"
    txns[t].kind = T_PROBE & txns[t].phase = PH_ANSWERS & NoAnswersPending(t) &
    !txns[t].hit & !txns[t].settled & meshOutCount < MESH_DEPTH
  ==>
  var m: MeshOut;
  begin
    undefine m;
    if !txns[t].unique then
      m.kind := MO_READ_SHARED;
    elsif txns[t].upgrade then
      m.kind := MO_UPGRADE;
    else
      m.kind := MO_READ_UNIQUE;
    endif;
    m.line := txns[t].line;
    m.txn := t;
    PushMeshOut(m);
    txns[t].phase := PH_MESH;
  end;

  rule "top returns a fill to the requester"
    txns[t].kind = T_PROBE & txns[t].phase = PH_DATA & txns[t].fillValid
  ==>
  var done: boolean; r: SliceId;
  begin
    r := txns[t].owner;
    done := false;
    for e: RecvIdx do
      if !done & slices[r].recv[e].state = RB_OWN & slices[r].recv[e].txn = t then
        done := true;
        slices[r].recv[e].state := RB_FULL;
        slices[r].recv[e].mesi := txns[t].fillMesi;
        slices[r].recv[e].fresh := txns[t].fresh;
      endif;
    endfor;
    assert done "fill without a reserved entry";
    txns[t].fillValid := false;
    undefine txns[t].fillMesi;
    undefine txns[t].fresh;
    txns[t].dataDone := true;
    CheckProgress(t);
  end;

  rule "top answers a mesh snoop"
    txns[t].kind = T_SNOOP & NoAnswersPending(t) &
    (!txns[t].snoopDataDue | txns[t].snoopData) & meshOutCount < MESH_DEPTH
  ==>
  var m: MeshOut;
  begin
    undefine m;
    m.kind := MO_SNOOP_ANSWER;
    m.line := txns[t].line;
    m.held := txns[t].hit;
    m.hasData := txns[t].snoopData;
    if txns[t].snoopData then m.fresh := txns[t].fresh; endif;
    PushMeshOut(m);
    ClearTxn(t);
  end;
end;

-- CROSSBAR DATA

ruleset s: SliceId do
  rule "output arbiter passes a line"
    slices[s].dout.valid &
    !(slices[s].dout.target = TO_MESH & txns[slices[s].dout.txn].kind = T_WRITEBACK &
      meshOutCount >= MESH_DEPTH)
  ==>
  var t: Txn; r: SliceId; done: boolean; m: MeshOut;
  begin
    t := slices[s].dout.txn;
    assert txns[t].kind != T_FREE "data for a closed transaction";
    if slices[s].dout.target = TO_SLICE then
      r := slices[s].dout.dest;
      done := false;
      for e: RecvIdx do
        if !done & (slices[r].recv[e].state = RB_OWN | slices[r].recv[e].state = RB_INSTALL) &
           slices[r].recv[e].txn = t then
          done := true;
          slices[r].recv[e].state := RB_FULL;
          slices[r].recv[e].mesi := slices[s].dout.mesi;
          slices[r].recv[e].fresh := slices[s].dout.fresh;
        endif;
      endfor;
      assert done "line without a reserved entry";
      txns[t].dataDone := true;
      undefine slices[s].dout;
      slices[s].dout.valid := false;
      CheckProgress(t);
    elsif txns[t].kind = T_WRITEBACK then
      undefine m;
      m.kind := MO_WRITEBACK;
      m.line := slices[s].dout.line;
      m.txn := t;
      m.hasData := true;
      m.fresh := slices[s].dout.fresh;
      PushMeshOut(m);
      ClearTxn(t);
      undefine slices[s].dout;
      slices[s].dout.valid := false;
    else
      assert txns[t].kind = T_SNOOP "mesh data outside a write-back or snoop";
      txns[t].snoopData := true;
      txns[t].fresh := slices[s].dout.fresh;
      undefine slices[s].dout;
      slices[s].dout.valid := false;
    endif;
  end;
end;

-- MESH AND REMOTE AGENT

rule "mesh takes a cluster message"
  meshOutCount > 0
==>
var m: MeshOut; l: Line;
begin
  m := meshOut[0];
  l := m.line;
  PopMeshOut();
  switch m.kind
  case MO_READ_SHARED, MO_READ_UNIQUE, MO_UPGRADE:
    assert !home[l].readValid "second cluster read of one line";
    home[l].readValid := true;
    home[l].readKind := m.kind;
    home[l].readTxn := m.txn;
  case MO_WRITEBACK:
    assert m.fresh "mesh got older data after newer";
    assert home[l].cluster = HC_E "write-back from a cluster that did not own the line";
    home[l].memFresh := true;
    home[l].cluster := HC_I;
  case MO_SNOOP_ANSWER:
    assert home[l].snooping "snoop answer without a snoop";
    if m.hasData then
      assert m.fresh "mesh got older data after newer";
      home[l].memFresh := true;
    endif;
    assert home[l].memFresh "mesh grants stale data";
    if home[l].snoopUnique then
      home[l].cluster := HC_I;
      home[l].remote := E;
    else
      if m.held then home[l].cluster := HC_S; else home[l].cluster := HC_I; endif;
      home[l].remote := S;
    endif;
    home[l].remoteFresh := true;
    home[l].snooping := false;
    undefine home[l].snoopUnique;
  endswitch;
end;

ruleset l: Line do
  rule "mesh serves a cluster read"
    home[l].readValid & !home[l].snooping & meshInCount < MESH_DEPTH
  ==>
  var m: MeshIn; unique: boolean;
  begin
    unique := home[l].readKind != MO_READ_SHARED;
    if home[l].remote = E then
      home[l].memFresh := home[l].remoteFresh;
    endif;
    if unique then
      home[l].remote := I;
      undefine home[l].remoteFresh;
    elsif home[l].remote = E then
      home[l].remote := S;
    endif;
    assert home[l].memFresh "mesh serves stale data";
    undefine m;
    m.kind := MI_FILL;
    m.line := l;
    m.txn := home[l].readTxn;
    if unique | home[l].remote = I then m.mesi := E; else m.mesi := S; endif;
    m.fresh := home[l].memFresh;
    if m.mesi = S then home[l].cluster := HC_S; else home[l].cluster := HC_E; endif;
    PushMeshIn(m);
    home[l].readValid := false;
    undefine home[l].readKind;
    undefine home[l].readTxn;
  end;

  rule "remote agent reads shared"
    home[l].remote = I & !home[l].snooping & meshInCount < MESH_DEPTH
  ==>
  var m: MeshIn;
  begin
    if home[l].cluster = HC_E then
      undefine m;
      m.kind := MI_SNOOP_SHARE;
      m.line := l;
      PushMeshIn(m);
      home[l].snooping := true;
      home[l].snoopUnique := false;
    else
      assert home[l].memFresh "mesh grants stale data";
      home[l].remote := S;
      home[l].remoteFresh := true;
    endif;
  end;

  rule "remote agent reads unique"
    home[l].remote != E & !home[l].snooping & meshInCount < MESH_DEPTH
  ==>
  var m: MeshIn;
  begin
    if home[l].cluster != HC_I then
      undefine m;
      m.kind := MI_SNOOP_INV;
      m.line := l;
      PushMeshIn(m);
      home[l].snooping := true;
      home[l].snoopUnique := true;
    else
      assert home[l].memFresh "mesh grants stale data";
      home[l].remote := E;
      home[l].remoteFresh := true;
    endif;
  end;

  rule "remote agent writes"
    home[l].remote = E
  ==>
    MakeStale(l);
    home[l].remoteFresh := true;
  end;

  rule "remote agent evicts"
    home[l].remote != I
  ==>
    if home[l].remote = E then
      home[l].memFresh := home[l].remoteFresh;
    endif;
    home[l].remote := I;
    undefine home[l].remoteFresh;
  end;
end;

-- START

startstate
begin
  for s: SliceId do
    for l: Line do
      ClearArrayLine(slices[s].lines[l]);
      slices[s].l1[l] := false;
    endfor;
    FinishCore(s);
    ClearMiss(s);
    for e: SpillIdx do ClearSpill(slices[s].spill[e]); endfor;
    for e: RecvIdx do ClearRecv(slices[s].recv[e]); endfor;
    undefine slices[s].events;
    slices[s].eventCount := 0;
    undefine slices[s].dout;
    slices[s].dout.valid := false;
    undefine probeSlot[s];
    probeSlot[s].valid := false;
    undefine spillSlot[s];
    spillSlot[s].valid := false;
    credits[s] := RECV_LINES;
  endfor;
  for t: Txn do ClearTxn(t); endfor;
  undefine meshOut;
  meshOutCount := 0;
  undefine meshIn;
  meshInCount := 0;
  undefine snoops;
  snoopCount := 0;
  for l: Line do
    undefine home[l];
    home[l].memFresh := true;
    home[l].cluster := HC_I;
    home[l].remote := I;
    home[l].snooping := false;
    home[l].readValid := false;
  endfor;
end;

-- PROPERTIES

function CopyCount(l: Line): 0..20;
var n: 0..20;
begin
  n := 0;
  for s: SliceId do
    if slices[s].lines[l].mesi != I then n := n + 1; endif;
    for e: RecvIdx do
      if slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l then n := n + 1; endif;
    endfor;
    for e: SpillIdx do
      if slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l then n := n + 1; endif;
    endfor;
    if slices[s].dout.valid & slices[s].dout.target = TO_SLICE & slices[s].dout.line = l then n := n + 1; endif;
  endfor;
  for t: Txn do
    if txns[t].kind = T_PROBE & txns[t].line = l & txns[t].fillValid then n := n + 1; endif;
  endfor;
  return n;
end;

function ClusterHolds(l: Line; mesi: Mesi): boolean;
begin
  return exists s: SliceId do
    slices[s].lines[l].mesi = mesi |
    (exists e: RecvIdx do slices[s].recv[e].state = RB_FULL & slices[s].recv[e].line = l & slices[s].recv[e].mesi = mesi endexists) |
    (exists e: SpillIdx do slices[s].spill[e].state != SQ_FREE & slices[s].spill[e].line = l & slices[s].spill[e].mesi = mesi endexists) |
    (slices[s].dout.valid & slices[s].dout.target = TO_SLICE & slices[s].dout.line = l & slices[s].dout.mesi = mesi)
  endexists;
end;

function CreditsHeld(s: SliceId): 0..20;
var n: 0..20;
begin
  n := credits[s];
  for e: RecvIdx do
    if slices[s].recv[e].state != RB_FREE then n := n + 1; endif;
  endfor;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < slices[s].eventCount then
      if !ASSIGN_AT_CAPTURE & (slices[s].events[i].kind = EV_NOTICE | slices[s].events[i].kind = EV_INSTALL) then
        n := n + 1;
      endif;
    endif;
  endfor;
  for t: Txn do
    if txns[t].kind = T_PROBE & txns[t].owner = s & txns[t].returnCredit then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "one copy in the cluster"
  forall l: Line do CopyCount(l) <= 1 endforall;

invariant "an owned copy is owned toward the mesh"
  forall l: Line do
    (ClusterHolds(l, E) | ClusterHolds(l, M)) -> (home[l].cluster = HC_E & home[l].remote = I)
  endforall;

invariant "a shared copy is known to the mesh"
  forall l: Line do
    ClusterHolds(l, S) -> (home[l].cluster != HC_I & home[l].remote != E)
  endforall;

invariant "the L1 is inclusive"
  forall s: SliceId do forall l: Line do
    slices[s].l1[l] -> slices[s].lines[l].mesi != I
  endforall endforall;

invariant "the L1 holds the latest data"
  forall s: SliceId do forall l: Line do
    slices[s].l1[l] -> slices[s].lines[l].fresh
  endforall endforall;

invariant "fill credits are conserved"
  forall s: SliceId do CreditsHeld(s) = RECV_LINES endforall;

liveness "everything completes and every credit returns"
  (forall s: SliceId do
     !slices[s].core.busy & slices[s].miss.state = MISS_IDLE & slices[s].eventCount = 0 &
     !slices[s].dout.valid & !probeSlot[s].valid & !spillSlot[s].valid &
     credits[s] = RECV_LINES &
     (forall e: SpillIdx do slices[s].spill[e].state = SQ_FREE endforall)
   endforall) &
  (forall t: Txn do txns[t].kind = T_FREE endforall) &
  meshOutCount = 0 & meshInCount = 0 & snoopCount = 0 &
  (forall l: Line do !home[l].snooping & !home[l].readValid endforall);
