-- ============================================================================
-- messages.m
-- Slice, buffer, memory and migration message protocol
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  LINE_COUNT  : 3;
  SET_COUNT   : 2;
  WAY_COUNT   : 2;
  ENTRY_COUNT : 2;
  QUEUE_DEPTH : 2;

  -- A miss invalidates a valid victim's tag when it takes the way
  RULE_VICTIM_INVALIDATE : true;

  -- A move reserves a second entry for a dirty victim before its read
  RULE_MOVE_RESERVE      : true;

  -- Fill data may come back with RRESP other than OKAY
  FILL_ERRORS            : false;

  -- Clean and invalidate requests at the port
  FLUSH_REQUESTS         : false;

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

  Operation : enum { Lookup, Update, Clean, Invalidate };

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

  EntryKind  : enum { Free, Reserved, Fill, Flush, Move, Writeback };
  EntryPhase : enum { WaitWrite, WaitFill, Ready, WaitResponse, Held, Installed };

  BufferEntry : record
    kind          : EntryKind;
    phase         : EntryPhase;
    line          : LineId;
    set           : SetId;
    way           : WayId;
    data          : Value;
    request       : Request;
    victimPending : boolean;
    victimLine    : LineId;
    dirty         : boolean;
    spare         : EntryId;
    release       : boolean;
  end;

  ReadChannel : record
    request  : boolean;
    response : boolean;
    line     : LineId;
    data     : Value;
    failed   : boolean;
  end;

  WriteChannel : record
    request  : boolean;
    response : boolean;
    line     : LineId;
    data     : Value;
  end;

  ConfigMessage   : enum { NoMessage, TableResize, TableRelease, TableClear, MigrationStart };
  SequencerState  : enum { SeqIdle, SeqTable, SeqStart, SeqRunning, SeqClear, SeqComplete };
  EngineState     : enum { EngineIdle, EngineWait, EngineWalk, EngineDrain, EngineDone };
  EngineMessage   : enum { NoMove, MoveRequest, MoveAck };

-- ============================================================================
-- State
-- ============================================================================

var
  Tags      : array [SetId] of array [WayId] of TagWay;
  Lines     : array [SetId] of array [WayId] of Value;
  Dram      : array [LineId] of Value;

  Queue      : array [Slot] of Request;
  QueueCount : Count;

  Entries    : array [EntryId] of BufferEntry;
  ReadPort   : array [EntryId] of ReadChannel;
  WritePort  : array [EntryId] of WriteChannel;

  -- colour table of the function under test
  CurrentValid  : boolean;
  CurrentSet    : SetId;
  PreviousValid : boolean;
  PreviousSet   : SetId;

  ToSlice      : ConfigMessage;
  DoneToConfig : boolean;
  Sequencer    : SequencerState;
  Releasing    : boolean;

  Engine       : EngineState;
  WaitList     : array [EntryId] of boolean;
  WalkWay      : WayId;
  EngineToPipe : EngineMessage;
  PipeToEngine : EngineMessage;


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
    if Entries[e].kind = Fill & Entries[e].phase != Installed
       & Entries[e].set = s & Entries[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function FreeEntries() : 0..ENTRY_COUNT;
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

-- entry still owes its request an answer
function Pending(e : EntryId) : boolean;
begin
  return Entries[e].kind = Fill & Entries[e].phase != Installed
         | Entries[e].kind = Flush & !Entries[e].release;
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
  return n;
end;

procedure ClearEntry(e : EntryId);
begin
  undefine Entries[e];
  Entries[e].kind := Free;
  Entries[e].victimPending := false;
  Entries[e].release := false;
  WaitList[e] := false;
end;

procedure PopQueue();
begin
  for i : Slot do
    if i + 1 < QueueCount then
      Queue[i] := Queue[i + 1];
    end;
  end;
  QueueCount := QueueCount - 1;
  undefine Queue[QueueCount];
end;

-- An update makes every other copy of its line stale.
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
    if (ReadPort[e].request | ReadPort[e].response) & ReadPort[e].line = l
       & !isundefined(ReadPort[e].data) then
      ReadPort[e].data := false;
    end;
    if (WritePort[e].request | WritePort[e].response) & WritePort[e].line = l then
      WritePort[e].data := false;
    end;
  end;
end;

-- Port-order check: the answered request must be the oldest of its line.
procedure Answer(r : Request; value : Value; failed : boolean);
begin
  assert r.ticket = 0 "same-line response out of port order";

  if !failed then
    switch r.operation
    case Lookup, Clean, Invalidate:
      assert value "lookup returned a stale entry";
    case Update:
      assert value "update returned a stale previous entry";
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
end;

procedure SendWrite(e : EntryId; l : LineId; v : Value);
begin
  assert !WritePort[e].request & !WritePort[e].response "second write on one ID";
  assert v "write-back without the last answered update";
  WritePort[e].request := true;
  WritePort[e].line := l;
  WritePort[e].data := v;
end;

procedure SendRead(e : EntryId; l : LineId);
begin
  assert !ReadPort[e].request & !ReadPort[e].response "second read on one ID";
  ReadPort[e].request := true;
  ReadPort[e].line := l;
end;

procedure DropWay(s : SetId; w : WayId);
begin
  undefine Tags[s][w];
  Tags[s][w].valid := false;
  undefine Lines[s][w];
end;

-- ============================================================================
-- Request port
-- ============================================================================

ruleset l : LineId; o : Operation do
  rule "accept request"
    QueueCount < QUEUE_DEPTH & (FLUSH_REQUESTS | o = Lookup | o = Update)
  ==>
  var r : Request;
  begin
    r.operation := o;
    r.line := l;
    r.ticket := Outstanding(l);
    Queue[QueueCount] := r;
    QueueCount := QueueCount + 1;
  end;
end;

-- ============================================================================
-- Slice pipeline, one queue head at a time
-- ============================================================================

-- The head is refused while its line matches a live entry and stays at the
-- head, so later requests wait behind it in port order.
ruleset victim : WayId do
  rule "issue head"
    QueueCount > 0 & !LineMatch(Queue[0].line)
  ==>
  var r       : Request;
      s       : SetId;
      w       : 0..WAY_COUNT;
      old     : 0..WAY_COUNT;
      hitSet  : SetId;
      e       : 0..ENTRY_COUNT;
      choice  : 0..WAY_COUNT;
      refused : boolean;
  begin
    r := Queue[0];
    refused := false;
    w := WAY_COUNT;
    old := WAY_COUNT;

    -- current range first, then the previous range
    hitSet := 0;
    if CurrentValid then
      w := FindWay(CurrentSet, r.line);
      hitSet := CurrentSet;
    end;
    if w = WAY_COUNT & PreviousValid then
      old := FindWay(PreviousSet, r.line);
      if old != WAY_COUNT then
        w := old;
        hitSet := PreviousSet;
      end;
    end;

    if !CurrentValid & !PreviousValid then
      -- function without a range
      Answer(r, false, true);
      PopQueue();

    elsif w != WAY_COUNT then
      switch r.operation
      case Lookup:
        Answer(r, Lines[hitSet][w], false);
        PopQueue();
      case Update:
        Answer(r, Lines[hitSet][w], false);
        Lines[hitSet][w] := true;
        Tags[hitSet][w].dirty := true;
        PopQueue();
      case Clean, Invalidate:
        if Tags[hitSet][w].dirty then
          e := ENTRY_COUNT;
          for i : EntryId do
            if Entries[i].kind = Free & e = ENTRY_COUNT then
              e := i;
            end;
          end;
          if e = ENTRY_COUNT then
            refused := true;
          else
            Entries[e].kind := Flush;
            Entries[e].phase := WaitResponse;
            Entries[e].line := r.line;
            Entries[e].data := Lines[hitSet][w];
            Entries[e].request := r;
            SendWrite(e, r.line, Lines[hitSet][w]);
            if r.operation = Clean then
              Tags[hitSet][w].dirty := false;
            else
              DropWay(hitSet, w);
            end;
            PopQueue();
          end;
        else
          Answer(r, Lines[hitSet][w], false);
          if r.operation = Invalidate then
            DropWay(hitSet, w);
          end;
          PopQueue();
        end;
      end;

    elsif r.operation = Clean | r.operation = Invalidate then
      Answer(r, Dram[r.line], false);
      PopQueue();

    elsif !CurrentValid then
      -- release in progress: a miss allocates nothing
      Answer(r, false, true);
      PopQueue();

    else
      s := CurrentSet;
      e := ENTRY_COUNT;
      for i : EntryId do
        if Entries[i].kind = Free & e = ENTRY_COUNT then
          e := i;
        end;
      end;

      -- victim: an invalid way first, else any way that no entry holds
      choice := WAY_COUNT;
      for i : WayId do
        if !Tags[s][i].valid & !WayHeld(s, i) & choice = WAY_COUNT then
          choice := i;
        end;
      end;
      if choice = WAY_COUNT & !WayHeld(s, victim) then
        choice := victim;
      end;

      if e = ENTRY_COUNT | choice = WAY_COUNT then
        refused := true;
      else
        Entries[e].kind := Fill;
        Entries[e].line := r.line;
        Entries[e].set := s;
        Entries[e].way := choice;
        Entries[e].request := r;
        if Tags[s][choice].valid & Tags[s][choice].dirty then
          Entries[e].victimPending := true;
          Entries[e].victimLine := Tags[s][choice].line;
          Entries[e].data := Lines[s][choice];
          Entries[e].phase := WaitWrite;
          SendWrite(e, Tags[s][choice].line, Lines[s][choice]);
          Tags[s][choice].dirty := false;
        else
          Entries[e].phase := WaitFill;
          SendRead(e, r.line);
        end;
        if RULE_VICTIM_INVALIDATE & Tags[s][choice].valid then
          DropWay(s, choice);
        end;
        PopQueue();
      end;
    end;
  end;
end;

-- ============================================================================
-- Memory
-- ============================================================================

ruleset e : EntryId; failed : boolean do
  rule "memory answers a read"
    ReadPort[e].request & (FILL_ERRORS | !failed)
  ==>
  begin
    ReadPort[e].request := false;
    ReadPort[e].response := true;
    ReadPort[e].failed := failed;
    if failed then
      undefine ReadPort[e].data;
    else
      ReadPort[e].data := Dram[ReadPort[e].line];
    end;
  end;
end;

ruleset e : EntryId do
  rule "memory takes a write"
    WritePort[e].request
  ==>
  begin
    Dram[WritePort[e].line] := WritePort[e].data;
    WritePort[e].request := false;
    WritePort[e].response := true;
  end;
end;

-- ============================================================================
-- Fill and flush buffer
-- ============================================================================

ruleset e : EntryId do
  rule "fill request after the write-back is taken"
    Entries[e].kind = Fill & Entries[e].phase = WaitWrite & !WritePort[e].request
  ==>
  begin
    Entries[e].phase := WaitFill;
    undefine Entries[e].data;
    SendRead(e, Entries[e].line);
  end;

  rule "fill data arrives"
    ReadPort[e].response
  ==>
  var r : Request;
  begin
    if !(Entries[e].kind = Fill & Entries[e].phase = WaitFill) then
      error "fill data for an entry that expects none";
    end;
    ReadPort[e].response := false;
    undefine ReadPort[e].line;
    if ReadPort[e].failed then
      ReadPort[e].failed := false;
      r := Entries[e].request;
      Answer(r, false, true);
      if Entries[e].victimPending then
        Entries[e].phase := Installed;
      else
        ClearEntry(e);
      end;
    else
      Entries[e].data := ReadPort[e].data;
      undefine ReadPort[e].data;
      Entries[e].phase := Ready;
    end;
  end;

  rule "fill installs"
    Entries[e].kind = Fill & Entries[e].phase = Ready
  ==>
  var r : Request;
      s : SetId;
      w : WayId;
  begin
    r := Entries[e].request;
    s := Entries[e].set;
    w := Entries[e].way;
    Answer(r, Entries[e].data, false);
    Tags[s][w].valid := true;
    Tags[s][w].line := Entries[e].line;
    if r.operation = Update then
      Tags[s][w].dirty := true;
      Lines[s][w] := true;
    else
      Tags[s][w].dirty := false;
      Lines[s][w] := Entries[e].data;
    end;
    if Entries[e].victimPending then
      Entries[e].phase := Installed;
      undefine Entries[e].data;
    else
      ClearEntry(e);
    end;
  end;

  rule "write response arrives"
    WritePort[e].response
  ==>
  var r : Request;
  begin
    WritePort[e].response := false;
    undefine WritePort[e].line;
    undefine WritePort[e].data;
    if Entries[e].kind = Fill & Entries[e].victimPending then
      Entries[e].victimPending := false;
      undefine Entries[e].victimLine;
      if Entries[e].phase = Installed then
        ClearEntry(e);
      end;
    elsif Entries[e].kind = Flush then
      if !Entries[e].release then
        r := Entries[e].request;
        Answer(r, Entries[e].data, false);
      end;
      ClearEntry(e);
    elsif Entries[e].kind = Writeback then
      ClearEntry(e);
    elsif Entries[e].kind = Move & Entries[e].victimPending then
      Entries[e].victimPending := false;
      undefine Entries[e].victimLine;
      if Entries[e].phase = Installed then
        ClearEntry(e);
      end;
    else
      error "write response for an entry that expects none";
    end;
  end;
end;

-- ============================================================================
-- Sequencer and colour table
-- ============================================================================

ruleset release : boolean do
  rule "sequencer starts a resize or release"
    Sequencer = SeqIdle & ToSlice = NoMessage
  ==>
  begin
    Releasing := release;
    if release then
      ToSlice := TableRelease;
    else
      ToSlice := TableResize;
    end;
    Sequencer := SeqTable;
  end;
end;

rule "sequencer starts the engine"
  Sequencer = SeqTable & ToSlice = NoMessage
==>
begin
  ToSlice := MigrationStart;
  Sequencer := SeqRunning;
end;

rule "sequencer sees done"
  DoneToConfig
==>
begin
  if Sequencer != SeqRunning then
    error "migration done while none runs";
  end;
  DoneToConfig := false;
  ToSlice := TableClear;
  Sequencer := SeqClear;
end;

rule "sequencer completes"
  Sequencer = SeqClear & ToSlice = NoMessage
==>
begin
  Sequencer := SeqComplete;
end;

rule "slice takes a configuration message"
  ToSlice != NoMessage
==>
begin
  switch ToSlice
  case TableResize, TableRelease:
    if PreviousValid | Engine != EngineIdle then
      error "table write while a migration runs";
    end;
    PreviousValid := CurrentValid;
    PreviousSet := CurrentSet;
    if ToSlice = TableResize then
      CurrentSet := NEW_SET;
    else
      CurrentValid := false;
      undefine CurrentSet;
    end;
    for e : EntryId do
      WaitList[e] := EntryLive(e);
    end;
  case MigrationStart:
    if Engine != EngineIdle | !PreviousValid then
      error "migration start that the engine does not expect";
    end;
    Engine := EngineWait;
  case TableClear:
    if Engine != EngineDone then
      error "previous range cleared before the walk finished";
    end;
    PreviousValid := false;
    undefine PreviousSet;
    Engine := EngineIdle;
  end;
  ToSlice := NoMessage;
end;

-- ============================================================================
-- Migration engine
-- ============================================================================

rule "engine wait list empties"
  Engine = EngineWait & forall e : EntryId do !WaitList[e] endforall
==>
begin
  Engine := EngineWalk;
  WalkWay := 0;
end;

rule "engine sends a move"
  Engine = EngineWalk & EngineToPipe = NoMove & PipeToEngine = NoMove
==>
begin
  EngineToPipe := MoveRequest;
end;

rule "engine takes a move acknowledge"
  PipeToEngine != NoMove
==>
begin
  if Engine != EngineWalk | PipeToEngine != MoveAck then
    error "move acknowledge that the engine does not expect";
  end;
  PipeToEngine := NoMove;
  if WalkWay = WAY_COUNT - 1 then
    Engine := EngineDrain;
    undefine WalkWay;
  else
    WalkWay := WalkWay + 1;
  end;
end;

rule "engine finishes"
  Engine = EngineDrain
  & forall e : EntryId do
      Entries[e].kind != Move & Entries[e].kind != Writeback
      & !(Entries[e].kind = Flush & Entries[e].release)
    endforall
==>
begin
  Engine := EngineDone;
  DoneToConfig := true;
end;

-- The pipeline serves a move read of one way of the previous set.
rule "pipeline reads a move"
  EngineToPipe = MoveRequest
==>
var s     : SetId;
    w     : WayId;
    e     : 0..ENTRY_COUNT;
    spare : 0..ENTRY_COUNT;
    needed : 0..2;
    refused : boolean;
begin
  if Engine != EngineWalk then
    error "move request outside a walk";
  end;
  s := PreviousSet;
  w := WalkWay;
  refused := false;

  if Tags[s][w].valid & LineMatch(Tags[s][w].line) then
    refused := true;
  elsif Tags[s][w].valid & Releasing then
    if Tags[s][w].dirty then
      e := ENTRY_COUNT;
      for i : EntryId do
        if Entries[i].kind = Free & e = ENTRY_COUNT then
          e := i;
        end;
      end;
      if e = ENTRY_COUNT then
        refused := true;
      else
        Entries[e].kind := Flush;
        Entries[e].release := true;
        Entries[e].phase := WaitResponse;
        Entries[e].line := Tags[s][w].line;
        Entries[e].data := Lines[s][w];
        SendWrite(e, Tags[s][w].line, Lines[s][w]);
        DropWay(s, w);
      end;
    else
      DropWay(s, w);
    end;
  elsif Tags[s][w].valid then
    if RULE_MOVE_RESERVE then
      needed := 2;
    else
      needed := 1;
    end;
    if FreeEntries() < needed then
      refused := true;
    else
      e := ENTRY_COUNT;
      spare := ENTRY_COUNT;
      for i : EntryId do
        if Entries[i].kind = Free then
          if e = ENTRY_COUNT then
            e := i;
          elsif spare = ENTRY_COUNT then
            spare := i;
          end;
        end;
      end;
      Entries[e].kind := Move;
      Entries[e].phase := Held;
      Entries[e].line := Tags[s][w].line;
      Entries[e].set := s;
      Entries[e].way := w;
      Entries[e].data := Lines[s][w];
      Entries[e].dirty := Tags[s][w].dirty;
      DropWay(s, w);
      if RULE_MOVE_RESERVE then
        Entries[spare].kind := Reserved;
        Entries[e].spare := spare;
      end;
    end;
  end;

  if !refused then
    EngineToPipe := NoMove;
    PipeToEngine := MoveAck;
  end;
end;

-- Move install: the release field carries the moved line's dirty bit.
ruleset e : EntryId; victim : WayId do
  rule "move installs"
    Entries[e].kind = Move & Entries[e].phase = Held
  ==>
  var s      : SetId;
      choice : 0..WAY_COUNT;
      spare  : EntryId;
  begin
    s := CurrentSet;
    choice := WAY_COUNT;
    for i : WayId do
      if !Tags[s][i].valid & !WayHeld(s, i) & choice = WAY_COUNT then
        choice := i;
      end;
    end;
    if choice = WAY_COUNT & !WayHeld(s, victim) then
      choice := victim;
    end;

    if choice != WAY_COUNT then
      if Tags[s][choice].valid & Tags[s][choice].dirty then
        if RULE_MOVE_RESERVE then
          spare := Entries[e].spare;
          Entries[spare].kind := Writeback;
          Entries[spare].phase := WaitResponse;
          Entries[spare].line := Tags[s][choice].line;
          Entries[spare].data := Lines[s][choice];
          SendWrite(spare, Tags[s][choice].line, Lines[s][choice]);
        else
          -- the victim goes out through the move's own line register
          Entries[e].data := Lines[s][choice];
          Entries[e].victimPending := true;
          Entries[e].victimLine := Tags[s][choice].line;
          SendWrite(e, Tags[s][choice].line, Lines[s][choice]);
        end;
      elsif RULE_MOVE_RESERVE then
        ClearEntry(Entries[e].spare);
      end;
      undefine Entries[e].spare;

      Tags[s][choice].valid := true;
      Tags[s][choice].line := Entries[e].line;
      Tags[s][choice].dirty := Entries[e].dirty;
      if Entries[e].victimPending then
        -- the register holds the victim's line, never the moved line's data
        Lines[s][choice] := false;
      else
        Lines[s][choice] := Entries[e].data;
      end;
      if Entries[e].victimPending then
        Entries[e].phase := Installed;
        undefine Entries[e].data;
        undefine Entries[e].dirty;
        undefine Entries[e].set;
        undefine Entries[e].way;
      else
        ClearEntry(e);
      end;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for s : SetId do
    for w : WayId do
      DropWay(s, w);
    end;
  end;
  for l : LineId do
    Dram[l] := true;
  end;
  undefine Queue;
  QueueCount := 0;
  for e : EntryId do
    ClearEntry(e);
    undefine ReadPort[e];
    ReadPort[e].request := false;
    ReadPort[e].response := false;
    ReadPort[e].failed := false;
    undefine WritePort[e];
    WritePort[e].request := false;
    WritePort[e].response := false;
  end;
  CurrentValid := true;
  CurrentSet := OLD_SET;
  PreviousValid := false;
  undefine PreviousSet;
  ToSlice := NoMessage;
  DoneToConfig := false;
  Sequencer := SeqIdle;
  Releasing := false;
  Engine := EngineIdle;
  undefine WalkWay;
  EngineToPipe := NoMove;
  PipeToEngine := NoMove;
end;

-- ============================================================================
-- Ownership and data
-- ============================================================================

invariant "one place holds the current copy of a line"
  forall l : LineId do
    forall s1 : SetId do forall w1 : WayId do
    forall s2 : SetId do forall w2 : WayId do
      !(Tags[s1][w1].valid & Tags[s2][w2].valid & Tags[s1][w1].line = l
        & Tags[s2][w2].line = l & (s1 != s2 | w1 != w2))
    endforall endforall endforall endforall
  endforall;

invariant "no fill of a cached line"
  forall e : EntryId do
    Entries[e].kind = Fill & Entries[e].phase != Installed
    ->
    forall s : SetId do forall w : WayId do
      !(Tags[s][w].valid & Tags[s][w].line = Entries[e].line)
    endforall endforall
  endforall;

invariant "every cached copy holds the last answered update"
  forall s : SetId do forall w : WayId do
    Tags[s][w].valid -> Lines[s][w]
  endforall endforall;

invariant "a line that is not cached is current in memory or in flight"
  forall l : LineId do
    (forall s : SetId do forall w : WayId do
       !(Tags[s][w].valid & Tags[s][w].line = l)
     endforall endforall)
    ->
    (Dram[l]
     | exists e : EntryId do
         WritePort[e].request & WritePort[e].line = l & WritePort[e].data
         | Entries[e].kind = Move & Entries[e].phase = Held
           & Entries[e].line = l & Entries[e].data
       endexists)
  endforall;

invariant "a clean cached line matches memory"
  forall s : SetId do forall w : WayId do
    (Tags[s][w].valid & !Tags[s][w].dirty)
    ->
    (Dram[Tags[s][w].line] = Lines[s][w]
     | exists e : EntryId do
         WritePort[e].request & WritePort[e].line = Tags[s][w].line
       endexists)
  endforall endforall;

invariant "lines of the function stay inside its ranges"
  forall s : SetId do forall w : WayId do
    Tags[s][w].valid
    -> (CurrentValid & CurrentSet = s | PreviousValid & PreviousSet = s)
  endforall endforall;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every request and migration can finish"
  QueueCount = 0
  & (Sequencer = SeqIdle | Sequencer = SeqComplete)
  & forall e : EntryId do Entries[e].kind = Free endforall;
