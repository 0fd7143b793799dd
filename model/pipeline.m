-- ============================================================================
-- pipeline.m
-- Slice pipeline, cycle by cycle, with its tables
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  LINE_COUNT    : 3;
  SET_COUNT     : 2;
  WAY_COUNT     : 2;
  ENTRY_COUNT   : 2;
  QUEUE_DEPTH   : 2;
  REQUEST_LIMIT : 3;

  -- Check that every state can drain to an idle slice
  CHECK_PROGRESS : true;

  -- A miss locks its set and invalidates a valid victim in a write slot
  RULE_VICTIM_INVALIDATE : true;

  -- The wait list is taken when the table write passes compare
  RULE_WAIT_AT_COMPARE   : true;

  -- A move reserves a second entry for a dirty victim before its read
  RULE_MOVE_RESERVE      : true;

  OLD_SET : 0;
  NEW_SET : 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  LineId  : scalarset(LINE_COUNT);
  SetId   : 0..SET_COUNT-1;
  WayId   : 0..WAY_COUNT-1;
  EntryId : 0..ENTRY_COUNT-1;
  Slot    : 0..QUEUE_DEPTH-1;
  Count   : 0..QUEUE_DEPTH;
  Ticket  : 0..QUEUE_DEPTH+ENTRY_COUNT;

  -- true while a copy holds the last answered update of its line
  Value   : boolean;

  Operation : enum { Lookup, Update };

  Request : record
    operation : Operation;
    line      : LineId;
    ticket    : Ticket;
  end;

  TagWay : record
    valid : boolean;
    dirty : boolean;
    line  : LineId;
  end;

  TagRow : array [WayId] of TagWay;

  EntryFlags : array [EntryId] of boolean;

  Stage  : enum { Issue, Remap, Compare, Data, Respond };
  OpKind : enum { Bubble, LookupOp, InstallOp, MoveOp, WriteOp, TableOp };
  Half   : enum { Single, NewHalf, OldHalf };

  PipeOp : record
    kind     : OpKind;
    request  : Request;
    half     : Half;
    set      : SetId;
    oldSet   : SetId;
    way      : WayId;
    entry    : EntryId;
    readData : boolean;
    answer   : boolean;
    failed   : boolean;
    data     : Value;
    release  : boolean;
  end;

  EntryKind  : enum { Free, Reserved, Fill, Flush, Move, Writeback };
  EntryPhase : enum { WaitWrite, WaitFill, Ready, Installing, Installed };

  BufferEntry : record
    kind          : EntryKind;
    phase         : EntryPhase;
    issued        : boolean;
    line          : LineId;
    set           : SetId;
    way           : WayId;
    data          : Value;
    dirty         : boolean;
    request       : Request;
    victimPending : boolean;
    victimLine    : LineId;
    spare         : EntryId;
  end;

  SetLock : record
    held     : boolean;
    ready    : boolean;
    issued   : boolean;
    row      : TagRow;
    way      : WayId;
    writeLine : boolean;
    data     : Value;
    owner    : EntryId;
    retire   : boolean;
  end;

  EngineState : enum { EngineIdle, EngineWait, EngineWalk, EngineDrain, EngineDone };
  TableState  : enum { TableNone, TableResize, TableRelease, TableClear };

-- ============================================================================
-- State
-- ============================================================================

var
  Tags       : array [SetId] of TagRow;
  Lines      : array [SetId] of array [WayId] of Value;
  Locks      : array [SetId] of SetLock;
  Dram       : array [LineId] of Value;

  Queue       : array [Slot] of Request;
  QueueCount  : Count;
  QueueIssued : Count;
  OldHalfNext : boolean;
  Requests    : 0..REQUEST_LIMIT;

  Pipe       : array [Stage] of PipeOp;
  Entries    : array [EntryId] of BufferEntry;

  -- memory write port, one transfer an entry
  WriteBusy  : array [EntryId] of boolean;
  WriteDone  : array [EntryId] of boolean;
  WriteLine  : array [EntryId] of LineId;
  WriteData  : array [EntryId] of Value;

  -- colour table of the function under test
  CurrentValid  : boolean;
  CurrentSet    : SetId;
  PreviousValid : boolean;
  PreviousSet   : SetId;
  Migrating     : boolean;

  TablePending  : TableState;
  TableIssued   : boolean;
  TableDone     : boolean;
  Releasing     : boolean;

  Engine        : EngineState;
  WaitList      : array [EntryId] of boolean;
  WalkWay       : WayId;
  MoveIssued    : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function EntryLive(e : EntryId) : boolean;
begin
  return Entries[e].kind != Free & Entries[e].kind != Reserved;
end;

function LineMatch(l : LineId) : boolean;
begin
  for e : EntryId do
    if EntryLive(e) & Entries[e].line = l then
      return true;
    end;
    if EntryLive(e) & Entries[e].victimPending & Entries[e].victimLine = l then
      return true;
    end;
  end;
  return false;
end;

function WayHeld(s : SetId; w : WayId) : boolean;
begin
  for e : EntryId do
    if (Entries[e].kind = Fill & Entries[e].phase != Installed
        | Entries[e].kind = Move & Entries[e].phase = Installing)
       & Entries[e].set = s & Entries[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function Pending(e : EntryId) : boolean;
begin
  return Entries[e].kind = Fill
         & (Entries[e].phase = WaitWrite | Entries[e].phase = WaitFill
            | Entries[e].phase = Ready);
end;

function FindWay(s : SetId; l : LineId) : 0..WAY_COUNT;
begin
  for w : WayId do
    if Tags[s][w].valid & Tags[s][w].line = l then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function FreeEntry() : 0..ENTRY_COUNT;
begin
  for e : EntryId do
    if Entries[e].kind = Free then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeCount() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryId do
    if Entries[e].kind = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

-- entries promised to operations that have not yet passed compare
function Promised() : 0..5;
var n : 0..5;
begin
  n := 0;
  for st : Stage do
    if st = Issue | st = Remap | st = Compare then
      if Pipe[st].kind = LookupOp & Pipe[st].half != OldHalf then
        n := n + 1;
      elsif Pipe[st].kind = LookupOp & st = Compare then
        n := n + 1;
      elsif Pipe[st].kind = LookupOp & st = Remap & Pipe[Compare].kind != LookupOp then
        n := n + 1;
      elsif Pipe[st].kind = MoveOp then
        if RULE_MOVE_RESERVE then
          n := n + 2;
        else
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function Outstanding(l : LineId) : Ticket;
var n : Ticket;
begin
  n := 0;
  for i : Slot do
    if i < QueueCount & Queue[i].line = l then
      n := n + 1;
    end;
  end;
  for e : EntryId do
    if Pending(e) & Entries[e].request.line = l then
      n := n + 1;
    end;
  end;
  for st : Stage do
    if (st = Data | st = Respond) & Pipe[st].answer & Pipe[st].request.line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearEntry(e : EntryId);
begin
  undefine Entries[e];
  Entries[e].kind := Free;
  Entries[e].issued := false;
  Entries[e].victimPending := false;
  WaitList[e] := false;
end;

procedure ClearOp(st : Stage);
begin
  undefine Pipe[st];
  Pipe[st].kind := Bubble;
  Pipe[st].readData := false;
  Pipe[st].answer := false;
  Pipe[st].failed := false;
end;

procedure ClearLock(s : SetId);
begin
  undefine Locks[s];
  Locks[s].held := false;
  Locks[s].ready := false;
  Locks[s].issued := false;
end;

procedure TakeLock(s : SetId; row : TagRow; w : WayId; line : boolean; v : Value;
                   owner : EntryId; retire : boolean);
begin
  assert !Locks[s].held "set lock taken twice";
  Locks[s].held := true;
  Locks[s].ready := true;
  Locks[s].issued := false;
  Locks[s].row := row;
  Locks[s].way := w;
  Locks[s].writeLine := line;
  if line then
    Locks[s].data := v;
  end;
  Locks[s].owner := owner;
  Locks[s].retire := retire;
end;

procedure PopQueue();
begin
  for i : Slot do
    if i + 1 < QueueCount then
      Queue[i] := Queue[i + 1];
    end;
  end;
  QueueCount := QueueCount - 1;
  QueueIssued := QueueIssued - 1;
  undefine Queue[QueueCount];
end;

procedure MakeStale(l : LineId);
begin
  Dram[l] := false;
  for s : SetId do
    for w : WayId do
      if Tags[s][w].valid & Tags[s][w].line = l then
        Lines[s][w] := false;
      end;
    end;
  end;
  for e : EntryId do
    if !isundefined(Entries[e].data) then
      if Entries[e].kind = Fill & Entries[e].phase = WaitWrite then
        if Entries[e].victimPending & Entries[e].victimLine = l then
          Entries[e].data := false;
        end;
      elsif Entries[e].line = l then
        Entries[e].data := false;
      end;
    end;
    if (WriteBusy[e] | WriteDone[e]) & WriteLine[e] = l then
      WriteData[e] := false;
    end;
  end;
end;

procedure Answer(r : Request; value : Value; failed : boolean);
begin
  assert r.ticket = 0 "same-line response out of port order";
  if !failed then
    assert value "response carries a stale entry";
    if r.operation = Update then
      MakeStale(r.line);
    end;
  end;
  for i : Slot do
    if i < QueueCount & Queue[i].line = r.line & Queue[i].ticket > 0 then
      Queue[i].ticket := Queue[i].ticket - 1;
    end;
  end;
  for e : EntryId do
    if Pending(e) & Entries[e].request.line = r.line & Entries[e].request.ticket > 0 then
      Entries[e].request.ticket := Entries[e].request.ticket - 1;
    end;
  end;
  for st : Stage do
    if Pipe[st].answer & Pipe[st].request.line = r.line & Pipe[st].request.ticket > 0 then
      Pipe[st].request.ticket := Pipe[st].request.ticket - 1;
    end;
  end;
end;

procedure SendWrite(e : EntryId; l : LineId; v : Value);
begin
  assert !WriteBusy[e] & !WriteDone[e] "second write on one ID";
  assert v "write-back without the last answered update";
  WriteBusy[e] := true;
  WriteLine[e] := l;
  WriteData[e] := v;
end;

-- Every younger operation returns to its source to be issued again.
procedure Squash();
begin
  for st : Stage do
    if st = Issue | st = Remap | st = Compare then
      switch Pipe[st].kind
      case InstallOp, MoveOp:
        if Pipe[st].kind = MoveOp then
          MoveIssued := false;
        else
          Entries[Pipe[st].entry].issued := false;
        end;
      case WriteOp:
        Locks[Pipe[st].set].issued := false;
      case TableOp:
        TableIssued := false;
      else
      end;
      ClearOp(st);
    end;
  end;
  QueueIssued := 0;
  OldHalfNext := false;
end;

-- ============================================================================
-- Compare stage
-- ============================================================================

-- Returns false when the operation is refused.
function CompareStage(pick : WayId; liveAtStart : EntryFlags) : boolean;
var op     : PipeOp;
    s      : SetId;
    w      : 0..WAY_COUNT;
    choice : 0..WAY_COUNT;
    e      : 0..ENTRY_COUNT;
    spare  : 0..ENTRY_COUNT;
    row    : TagRow;
    l      : LineId;
begin
  op := Pipe[Compare];
  switch op.kind

  case Bubble:

  case WriteOp:
    if Locks[op.set].retire then
      e := Locks[op.set].owner;
      if Entries[e].kind = Fill then
        if Entries[e].victimPending then
          Entries[e].phase := Installed;
          undefine Entries[e].request;
          undefine Entries[e].data;
        else
          ClearEntry(e);
        end;
      elsif Entries[e].kind = Move then
        if Entries[e].victimPending then
          Entries[e].phase := WaitWrite;
          undefine Entries[e].set;
          undefine Entries[e].way;
          undefine Entries[e].data;
          undefine Entries[e].dirty;
        else
          ClearEntry(e);
        end;
      end;
    end;
    Pipe[Compare].way := Locks[op.set].way;
    Pipe[Compare].release := Locks[op.set].writeLine;
    if Locks[op.set].writeLine then
      Pipe[Compare].data := Locks[op.set].data;
    end;
    ClearLock(op.set);

  case TableOp:
    if RULE_WAIT_AT_COMPARE then
      for i : EntryId do
        WaitList[i] := liveAtStart[i];
      end;
    end;
    TableIssued := false;
    TableDone := true;

  case InstallOp:
    e := op.entry;
    if Entries[e].kind = Fill then
      s := Entries[e].set;
      if Locks[s].held then
        return false;
      end;
      row := Tags[s];
      row[Entries[e].way].valid := true;
      row[Entries[e].way].line := Entries[e].line;
      row[Entries[e].way].dirty := Entries[e].request.operation = Update;
      TakeLock(s, row, Entries[e].way, true, true, e, true);
      Pipe[Compare].answer := true;
      Pipe[Compare].request := Entries[e].request;
      Pipe[Compare].data := Entries[e].data;
    else
      -- move install into the current set, evicting as a miss does
      s := CurrentSet;
      if Locks[s].held then
        return false;
      end;
      choice := WAY_COUNT;
      for i : WayId do
        if !Tags[s][i].valid & !WayHeld(s, i) & choice = WAY_COUNT then
          choice := i;
        end;
      end;
      if choice = WAY_COUNT & !WayHeld(s, pick) then
        choice := pick;
      end;
      if choice = WAY_COUNT then
        return false;
      end;
      row := Tags[s];
      if Tags[s][choice].valid & Tags[s][choice].dirty then
        Pipe[Compare].readData := true;
        Pipe[Compare].set := s;
        Pipe[Compare].way := choice;
        if RULE_MOVE_RESERVE then
          spare := Entries[e].spare;
          Entries[spare].kind := Writeback;
          Entries[spare].line := Tags[s][choice].line;
          Pipe[Compare].entry := spare;
          TakeLock(s, row, choice, true, Entries[e].data, e, true);
        else
          -- the victim goes out through the move's own line register
          Entries[e].victimPending := true;
          Entries[e].victimLine := Tags[s][choice].line;
          TakeLock(s, row, choice, true, false, e, true);
        end;
      else
        if RULE_MOVE_RESERVE then
          ClearEntry(Entries[e].spare);
        end;
        TakeLock(s, row, choice, true, Entries[e].data, e, true);
      end;
      undefine Entries[e].spare;
      Locks[s].row[choice].valid := true;
      Locks[s].row[choice].line := Entries[e].line;
      Locks[s].row[choice].dirty := Entries[e].dirty;
      Entries[e].set := s;
      Entries[e].way := choice;
    end;
    Entries[e].issued := false;
    Entries[e].phase := Installing;

  case MoveOp:
    s := PreviousSet;
    if Locks[s].held then
      return false;
    end;
    MoveIssued := false;
    if Tags[s][WalkWay].valid then
      l := Tags[s][WalkWay].line;
      if LineMatch(l) then
        return false;
      end;
      if Releasing then
        row := Tags[s];
        row[WalkWay].valid := false;
        undefine row[WalkWay].dirty;
        undefine row[WalkWay].line;
        TakeLock(s, row, WalkWay, false, false, 0, false);
        if Tags[s][WalkWay].dirty then
          e := FreeEntry();
          Entries[e].kind := Flush;
          Entries[e].line := l;
          Pipe[Compare].readData := true;
          Pipe[Compare].entry := e;
          Pipe[Compare].set := s;
          Pipe[Compare].way := WalkWay;
        end;
      else
        -- the old copy is invalidated in the move's own write slot
        row := Tags[s];
        row[WalkWay].valid := false;
        undefine row[WalkWay].dirty;
        undefine row[WalkWay].line;
        TakeLock(s, row, WalkWay, false, false, 0, false);
        e := FreeEntry();
        Entries[e].kind := Move;
        Entries[e].phase := Ready;
        Entries[e].line := l;
        Entries[e].set := s;
        Entries[e].way := WalkWay;
        Entries[e].dirty := Tags[s][WalkWay].dirty;
        if RULE_MOVE_RESERVE then
          spare := ENTRY_COUNT;
          for i : EntryId do
            if Entries[i].kind = Free & spare = ENTRY_COUNT then
              spare := i;
            end;
          end;
          Entries[spare].kind := Reserved;
          Entries[e].spare := spare;
        end;
        Pipe[Compare].readData := true;
        Pipe[Compare].entry := e;
        Pipe[Compare].set := s;
        Pipe[Compare].way := WalkWay;
      end;
    end;
    if WalkWay = WAY_COUNT - 1 then
      Engine := EngineDrain;
      undefine WalkWay;
    else
      WalkWay := WalkWay + 1;
    end;

  case LookupOp:
    assert QueueCount > 0 & Queue[0].line = op.request.line "lookup is not the queue head";
    op.request := Queue[0];
    Pipe[Compare].request := Queue[0];
    l := op.request.line;
    if LineMatch(l) then
      return false;
    end;

    -- new half: a hit is accepted here and drops the old half behind it
    if op.half = NewHalf | op.half = Single then
      if !CurrentValid & op.half = Single then
        Pipe[Compare].answer := true;
        Pipe[Compare].failed := true;
        PopQueue();
        return true;
      end;
      if CurrentValid then
        s := op.set;
        if Locks[s].held then
          return false;
        end;
        w := FindWay(s, l);
        if w != WAY_COUNT then
          PopQueue();
          Pipe[Compare].readData := true;
          Pipe[Compare].answer := true;
          Pipe[Compare].way := w;
          if op.request.operation = Update then
            row := Tags[s];
            row[w].dirty := true;
            TakeLock(s, row, w, true, true, 0, false);
          end;
          if op.half = NewHalf then
            ClearOp(Remap);
          end;
          return true;
        end;
      end;
      if op.half = NewHalf then
        ClearOp(Compare);
        return true;
      end;
    end;

    -- old half
    if op.half = OldHalf then
      s := op.oldSet;
      if Locks[s].held then
        return false;
      end;
      w := FindWay(s, l);
      if w != WAY_COUNT then
        PopQueue();
        Pipe[Compare].readData := true;
        Pipe[Compare].answer := true;
        Pipe[Compare].set := s;
        Pipe[Compare].way := w;
        if op.request.operation = Update then
          row := Tags[s];
          row[w].dirty := true;
          TakeLock(s, row, w, true, true, 0, false);
        end;
        return true;
      end;
      if !CurrentValid then
        Pipe[Compare].answer := true;
        Pipe[Compare].failed := true;
        PopQueue();
        return true;
      end;
      s := op.set;
      if Locks[s].held then
        return false;
      end;
    end;

    -- miss: an invalid way first, else the picked way, never a held way
    choice := WAY_COUNT;
    for i : WayId do
      if !Tags[s][i].valid & !WayHeld(s, i) & choice = WAY_COUNT then
        choice := i;
      end;
    end;
    if choice = WAY_COUNT & !WayHeld(s, pick) then
      choice := pick;
    end;
    if choice = WAY_COUNT then
      return false;
    end;
    e := FreeEntry();
    assert e != ENTRY_COUNT "miss found no reserved entry";

    PopQueue();
    Entries[e].kind := Fill;
    Entries[e].line := l;
    Entries[e].set := s;
    Entries[e].way := choice;
    Entries[e].request := op.request;
    if Tags[s][choice].valid & Tags[s][choice].dirty then
      Entries[e].victimPending := true;
      Entries[e].victimLine := Tags[s][choice].line;
      Entries[e].phase := WaitWrite;
      Pipe[Compare].readData := true;
      Pipe[Compare].entry := e;
      Pipe[Compare].set := s;
      Pipe[Compare].way := choice;
    else
      Entries[e].phase := WaitFill;
    end;
    if RULE_VICTIM_INVALIDATE & Tags[s][choice].valid then
      row := Tags[s];
      row[choice].valid := false;
      undefine row[choice].dirty;
      undefine row[choice].line;
      TakeLock(s, row, choice, false, false, 0, false);
    end;
  end;
  return true;
end;

-- ============================================================================
-- Data, remap and issue stages
-- ============================================================================

procedure DataStage();
var op : PipeOp;
    e  : EntryId;
begin
  op := Pipe[Data];
  switch op.kind
  case WriteOp:
    if op.release then
      Lines[op.set][op.way] := op.data;
    end;
  case LookupOp:
    if op.readData & op.answer then
      Pipe[Data].data := Lines[op.set][op.way];
    elsif op.readData then
      e := op.entry;
      Entries[e].data := Lines[op.set][op.way];
      SendWrite(e, Entries[e].victimLine, Entries[e].data);
    end;
  case MoveOp:
    if op.readData then
      e := op.entry;
      Entries[e].data := Lines[op.set][op.way];
      if Entries[e].kind = Flush then
        SendWrite(e, Entries[e].line, Entries[e].data);
      else
        Entries[e].data := Lines[op.set][op.way];
      end;
    end;
  case InstallOp:
    if op.readData then
      e := op.entry;
      if Entries[e].kind = Writeback then
        Entries[e].data := Lines[op.set][op.way];
        SendWrite(e, Entries[e].line, Entries[e].data);
      else
        Entries[e].data := Lines[op.set][op.way];
        SendWrite(e, Entries[e].victimLine, Entries[e].data);
      end;
    end;
  else
  end;
end;

procedure RemapStage(liveAtStart : EntryFlags);
var op : PipeOp;
begin
  op := Pipe[Remap];
  switch op.kind
  case LookupOp:
    if CurrentValid then
      Pipe[Remap].set := CurrentSet;
    end;
    if op.half = OldHalf then
      assert PreviousValid "old half without a previous range";
      Pipe[Remap].oldSet := PreviousSet;
    end;
  case WriteOp:
    Tags[op.set] := Locks[op.set].row;
  case TableOp:
    switch TablePending
    case TableResize, TableRelease:
      PreviousValid := CurrentValid;
      PreviousSet := CurrentSet;
      if TablePending = TableResize then
        CurrentSet := NEW_SET;
      else
        CurrentValid := false;
        undefine CurrentSet;
      end;
      if !RULE_WAIT_AT_COMPARE then
        for i : EntryId do
          WaitList[i] := liveAtStart[i];
        end;
      end;
    case TableClear:
      PreviousValid := false;
      undefine PreviousSet;
    else
    end;
  else
  end;
end;

-- Priority: row and line writes, installs, table writes, lookups, moves.
procedure IssueStage();
var issued : boolean;
    needed : 0..2;
begin
  issued := false;

  if OldHalfNext then
    Pipe[Issue].kind := LookupOp;
    Pipe[Issue].half := OldHalf;
    Pipe[Issue].request := Queue[QueueIssued - 1];
    Pipe[Issue].readData := false;
    Pipe[Issue].answer := false;
    OldHalfNext := false;
    issued := true;
  end;

  for s : SetId do
    if !issued & Locks[s].ready & !Locks[s].issued then
      Pipe[Issue].kind := WriteOp;
      Pipe[Issue].set := s;
      Pipe[Issue].readData := false;
      Pipe[Issue].answer := false;
      Locks[s].issued := true;
      issued := true;
    end;
  end;

  for e : EntryId do
    if !issued & !Entries[e].issued
       & (Entries[e].kind = Fill | Entries[e].kind = Move)
       & Entries[e].phase = Ready then
      Pipe[Issue].kind := InstallOp;
      Pipe[Issue].entry := e;
      Pipe[Issue].readData := false;
      Pipe[Issue].answer := false;
      Entries[e].issued := true;
      issued := true;
    end;
  end;

  if !issued & TablePending != TableNone & !TableIssued & !TableDone then
    Pipe[Issue].kind := TableOp;
    Pipe[Issue].readData := false;
    Pipe[Issue].answer := false;
    Migrating := TablePending != TableClear;
    TableIssued := true;
    issued := true;
  end;

  if !issued & QueueIssued < QueueCount & FreeCount() > Promised() then
    Pipe[Issue].kind := LookupOp;
    Pipe[Issue].request := Queue[QueueIssued];
    Pipe[Issue].readData := false;
    Pipe[Issue].answer := false;
    if Migrating then
      Pipe[Issue].half := NewHalf;
      OldHalfNext := true;
    else
      Pipe[Issue].half := Single;
    end;
    QueueIssued := QueueIssued + 1;
    issued := true;
  end;

  if RULE_MOVE_RESERVE & !Releasing then
    needed := 2;
  else
    needed := 1;
  end;
  if !issued & Engine = EngineWalk & !MoveIssued & FreeCount() >= Promised() + needed then
    Pipe[Issue].kind := MoveOp;
    Pipe[Issue].readData := false;
    Pipe[Issue].answer := false;
    MoveIssued := true;
    issued := true;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset pick : WayId do
  rule "clock"
    true
  ==>
  var liveAtStart : EntryFlags;
  begin
    for e : EntryId do
      liveAtStart[e] := EntryLive(e);
    end;

    if Pipe[Respond].answer then
      Answer(Pipe[Respond].request, Pipe[Respond].data, Pipe[Respond].failed);
    end;

    DataStage();

    if !CompareStage(pick, liveAtStart) then
      Squash();
    end;

    RemapStage(liveAtStart);

    Pipe[Respond] := Pipe[Data];
    Pipe[Data] := Pipe[Compare];
    Pipe[Compare] := Pipe[Remap];
    Pipe[Remap] := Pipe[Issue];
    ClearOp(Issue);

    IssueStage();
  end;
end;

-- ============================================================================
-- Request port
-- ============================================================================

ruleset l : LineId; o : Operation do
  rule "accept request"
    QueueCount < QUEUE_DEPTH & Requests < REQUEST_LIMIT
  ==>
  begin
    Queue[QueueCount].operation := o;
    Queue[QueueCount].line := l;
    Queue[QueueCount].ticket := Outstanding(l);
    QueueCount := QueueCount + 1;
    Requests := Requests + 1;
  end;
end;

-- ============================================================================
-- Memory
-- ============================================================================

ruleset e : EntryId do
  rule "memory takes a write-back"
    WriteBusy[e]
  ==>
  begin
    Dram[WriteLine[e]] := WriteData[e];
    WriteBusy[e] := false;
    WriteDone[e] := true;
  end;

  rule "write response"
    WriteDone[e]
  ==>
  begin
    WriteDone[e] := false;
    undefine WriteLine[e];
    undefine WriteData[e];
    switch Entries[e].kind
    case Fill:
      assert Entries[e].victimPending "write response without a write-back";
      Entries[e].victimPending := false;
      undefine Entries[e].victimLine;
      if Entries[e].phase = Installed then
        ClearEntry(e);
      end;
    case Flush, Writeback:
      ClearEntry(e);
    case Move:
      assert Entries[e].victimPending "write response without a write-back";
      Entries[e].victimPending := false;
      undefine Entries[e].victimLine;
      if Entries[e].phase = WaitWrite then
        ClearEntry(e);
      end;
    else
      error "write response for a free entry";
    end;
  end;

  rule "fill request after the write-back is taken"
    Entries[e].kind = Fill & Entries[e].phase = WaitWrite & !WriteBusy[e]
    & !isundefined(Entries[e].data)
  ==>
  begin
    Entries[e].phase := WaitFill;
    undefine Entries[e].data;
  end;

  rule "fill data"
    Entries[e].kind = Fill & Entries[e].phase = WaitFill
  ==>
  begin
    Entries[e].data := Dram[Entries[e].line];
    Entries[e].phase := Ready;
  end;
end;

-- ============================================================================
-- Sequencer and migration engine
-- ============================================================================

ruleset release : boolean do
  rule "sequencer writes the table"
    TablePending = TableNone & Engine = EngineIdle & !Migrating & !PreviousValid
    & CurrentValid & CurrentSet = OLD_SET
  ==>
  begin
    Releasing := release;
    if release then
      TablePending := TableRelease;
    else
      TablePending := TableResize;
    end;
  end;
end;

rule "sequencer starts the engines"
  TableDone & TablePending != TableClear & TablePending != TableNone
==>
begin
  TablePending := TableNone;
  TableDone := false;
  Engine := EngineWait;
end;

rule "engine wait list empties"
  Engine = EngineWait & forall e : EntryId do !WaitList[e] endforall
==>
begin
  Engine := EngineWalk;
  WalkWay := 0;
end;

rule "engine finishes"
  Engine = EngineDrain
  & forall e : EntryId do
      Entries[e].kind != Move & Entries[e].kind != Writeback
      & Entries[e].kind != Flush & Entries[e].kind != Reserved
    endforall
==>
begin
  Engine := EngineDone;
  TablePending := TableClear;
end;

rule "sequencer clears the previous range"
  TableDone & TablePending = TableClear
==>
begin
  TablePending := TableNone;
  TableDone := false;
  Engine := EngineIdle;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s : SetId do
    for w : WayId do
      undefine Tags[s][w];
      Tags[s][w].valid := false;
      undefine Lines[s][w];
    end;
    ClearLock(s);
  end;
  for l : LineId do
    Dram[l] := true;
  end;
  undefine Queue;
  QueueCount := 0;
  QueueIssued := 0;
  OldHalfNext := false;
  Requests := 0;
  for st : Stage do
    ClearOp(st);
  end;
  for e : EntryId do
    ClearEntry(e);
    WriteBusy[e] := false;
    WriteDone[e] := false;
    undefine WriteLine[e];
    undefine WriteData[e];
  end;
  CurrentValid := true;
  CurrentSet := OLD_SET;
  PreviousValid := false;
  undefine PreviousSet;
  Migrating := false;
  TablePending := TableNone;
  TableIssued := false;
  TableDone := false;
  Releasing := false;
  Engine := EngineIdle;
  undefine WalkWay;
  MoveIssued := false;
end;

-- ============================================================================
-- Ownership and data
-- ============================================================================

function LineWritePending(s : SetId; w : WayId) : boolean;
begin
  return Locks[s].held
         | Pipe[Data].kind = WriteOp & Pipe[Data].set = s & Pipe[Data].way = w;
end;

function InstallPending(l : LineId) : boolean;
begin
  for s : SetId do
    if Locks[s].held then
      for w : WayId do
        if Locks[s].row[w].valid & Locks[s].row[w].line = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "one place holds the current copy of a line"
  forall l : LineId do
    forall s1 : SetId do forall w1 : WayId do
    forall s2 : SetId do forall w2 : WayId do
      !(Tags[s1][w1].valid & Tags[s2][w2].valid & Tags[s1][w1].line = l
        & Tags[s2][w2].line = l & (s1 != s2 | w1 != w2))
    endforall endforall endforall endforall
  endforall;

invariant "every cached copy holds the last answered update"
  forall s : SetId do forall w : WayId do
    Tags[s][w].valid & !LineWritePending(s, w) -> Lines[s][w]
  endforall endforall;

invariant "a line that is not cached is current in memory or in flight"
  forall l : LineId do
    (forall s : SetId do forall w : WayId do
       !(Tags[s][w].valid & Tags[s][w].line = l)
     endforall endforall
     & !InstallPending(l))
    ->
    (Dram[l]
     | exists e : EntryId do
         WriteBusy[e] & WriteLine[e] = l & WriteData[e]
         | Entries[e].kind = Move & Entries[e].line = l
           & !isundefined(Entries[e].data) & Entries[e].data
       endexists)
  endforall;

invariant "lines of the function stay inside its ranges"
  forall s : SetId do forall w : WayId do
    Tags[s][w].valid
    -> (CurrentValid & CurrentSet = s | PreviousValid & PreviousSet = s)
  endforall endforall;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every request and migration can finish"
  !CHECK_PROGRESS
  | QueueCount = 0 & Engine = EngineIdle & TablePending = TableNone
  & forall e : EntryId do Entries[e].kind = Free endforall;
