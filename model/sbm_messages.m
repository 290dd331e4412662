-- ============================================================================
-- sbm_messages.m  Cell ownership and queue messages of the buffer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CELL_COUNT  : 4;
  SIDE_COUNT  : 2;
  SLOT_COUNT  : 2;
  INDEX_COUNT : 2;

  -- Seeded faults for the model-fault target: 0 none, 1 held tail freed as
  -- soon as it has been read, 2 stored frame spliced past the open frame
  FAULT : 0;

type
  Cell   : scalarset(CELL_COUNT);
  -- A side is one port group together with the queue that its reader serves
  Side   : scalarset(SIDE_COUNT);
  Slot   : scalarset(SLOT_COUNT);
  Index  : 0..INDEX_COUNT-1;
  Count  : 0..CELL_COUNT;
  Rank   : 0..CELL_COUNT-1;
  Work   : 0..1023;
  Owners : array [Cell] of 0..31;

  Context : record
    group : Side;
    slot  : Slot;
  end;

  -- Frame that wrote a cell, kept only for the checks
  CellData : record
    context : Context;
    queue   : Side;
    rank    : Rank;
    index   : Index;
  end;

  LinkEntry : record
    next    : Cell;
    last    : boolean;
    aborted : boolean;
  end;

  QueueState : enum { QUEUE_EMPTY, QUEUE_LINKED, QUEUE_HELD };

  QueueEntry : record
    state          : QueueState;
    head           : Cell;
    tail           : Cell;
    tail_last      : boolean;
    tail_aborted   : boolean;
    open           : boolean;
    owner          : Context;
    pending_head   : Cell;
    pending_tail   : Cell;
    pending_frames : Count;
    ready_frames   : Count;
  end;

  RecordState : enum { RECORD_IDLE, RECORD_STORE, RECORD_CUT };

  FrameRecord : record
    state : RecordState;
    queue : Side;
    rank  : Rank;
    index : Index;
    head  : Cell;
    tail  : Cell;
  end;

  ReaderState : enum { READER_IDLE, READER_ACTIVE, READER_WAIT };
  EventKind   : enum { EVENT_NONE, EVENT_NEXT, EVENT_ABORT };

  ReaderContext : record
    slot       : boolean;
    state      : ReaderState;
    first      : boolean;
    context    : Context;
    index      : Index;
    held       : Cell;
    event      : EventKind;
    event_next : Cell;
  end;

var
  free         : array [Cell] of boolean;
  cell_data    : array [Cell] of CellData;
  link         : array [Cell] of LinkEntry;
  queue_table  : array [Side] of QueueEntry;
  frame_record : array [Side] of array [Slot] of FrameRecord;
  reader       : array [Side] of ReaderContext;
  reclaim_busy : boolean;
  reclaim_head : Cell;
  reclaim_tail : Cell;
  in_flight    : array [Side] of array [Slot] of array [Side] of Count;
  draining     : boolean;

-- ----------------------------------------------------------------------------
-- Free map
-- ----------------------------------------------------------------------------

procedure Allocate(cell: Cell; g: Side; s: Slot);
begin
  if !free[cell] then
    error "allocation of a cell that is not free";
  endif;
  free[cell] := false;
  cell_data[cell].context.group := g;
  cell_data[cell].context.slot := s;
  cell_data[cell].queue := frame_record[g][s].queue;
  cell_data[cell].rank := frame_record[g][s].rank;
  cell_data[cell].index := frame_record[g][s].index;
  undefine link[cell];
  frame_record[g][s].index := (frame_record[g][s].index + 1) % INDEX_COUNT;
end;

procedure Release(cell: Cell);
begin
  if free[cell] then
    error "free message for a cell that is already free";
  endif;
  free[cell] := true;
  undefine cell_data[cell];
  undefine link[cell];
end;

procedure WriteLink(cell: Cell; next: Cell; last: boolean; aborted: boolean);
begin
  if free[cell] then
    error "link write to a free cell";
  endif;
  link[cell].next := next;
  link[cell].last := last;
  link[cell].aborted := aborted;
end;

-- ----------------------------------------------------------------------------
-- Reclaim chain
-- ----------------------------------------------------------------------------

procedure ReclaimTake(head: Cell; tail: Cell);
begin
  if reclaim_busy then
    cover "dropped chain joins the reclaim chain" true;
    WriteLink(reclaim_tail, head, false, false);
  else
    reclaim_busy := true;
    reclaim_head := head;
  endif;
  reclaim_tail := tail;
end;

-- ----------------------------------------------------------------------------
-- Reader events
-- ----------------------------------------------------------------------------

procedure SendEvent(q: Side; kind: EventKind; next: Cell);
begin
  if reader[q].state != READER_WAIT | reader[q].event != EVENT_NONE then
    error "writer event for a reader that is not waiting at the tail";
  endif;
  reader[q].event := kind;
  if kind = EVENT_NEXT then
    reader[q].event_next := next;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Queue table
-- ----------------------------------------------------------------------------

procedure ClearQueueCells(q: Side);
begin
  queue_table[q].state := QUEUE_EMPTY;
  undefine queue_table[q].head;
  undefine queue_table[q].tail;
  undefine queue_table[q].tail_last;
  undefine queue_table[q].tail_aborted;
end;

-- Chain of complete frames behind the tail
procedure QueueSplice(q: Side; head: Cell; tail: Cell; frames: Count);
begin
  switch queue_table[q].state
  case QUEUE_EMPTY:
    queue_table[q].state := QUEUE_LINKED;
    queue_table[q].head := head;
  case QUEUE_LINKED:
    WriteLink(queue_table[q].tail, head, queue_table[q].tail_last, queue_table[q].tail_aborted);
  else
    error "splice onto a queue whose tail is held by its reader";
  endswitch;
  queue_table[q].tail := tail;
  queue_table[q].tail_last := true;
  queue_table[q].tail_aborted := false;
  queue_table[q].ready_frames := queue_table[q].ready_frames + frames;
end;

procedure QueueClose(q: Side);
begin
  queue_table[q].open := false;
  undefine queue_table[q].owner;
  if !isundefined(queue_table[q].pending_head) then
    cover "pending chain spliced behind the open frame" true;
    QueueSplice(q, queue_table[q].pending_head, queue_table[q].pending_tail, queue_table[q].pending_frames);
    undefine queue_table[q].pending_head;
    undefine queue_table[q].pending_tail;
    queue_table[q].pending_frames := 0;
  endif;
end;

-- Stored frame complete
procedure QueueCommit(q: Side; head: Cell; tail: Cell);
begin
  if queue_table[q].open & FAULT != 2 then
    if isundefined(queue_table[q].pending_head) then
      queue_table[q].pending_head := head;
    else
      WriteLink(queue_table[q].pending_tail, head, true, false);
    endif;
    queue_table[q].pending_tail := tail;
    queue_table[q].pending_frames := queue_table[q].pending_frames + 1;
  else
    QueueSplice(q, head, tail, 1);
  endif;
end;

procedure QueueEnqueue(q: Side; g: Side; s: Slot; cell: Cell; first: boolean; last: boolean);
begin
  if first then
    if queue_table[q].open then
      error "second open frame in one queue";
    endif;
    queue_table[q].open := true;
    queue_table[q].owner.group := g;
    queue_table[q].owner.slot := s;
    queue_table[q].ready_frames := queue_table[q].ready_frames + 1;
  elsif !queue_table[q].open then
    error "enqueue onto a queue without an open frame";
  elsif queue_table[q].owner.group != g | queue_table[q].owner.slot != s then
    error "enqueue from a context that does not own the open frame";
  endif;

  switch queue_table[q].state
  case QUEUE_EMPTY:
    if !first then
      error "open frame lost its tail cell";
    endif;
    queue_table[q].state := QUEUE_LINKED;
    queue_table[q].head := cell;
  case QUEUE_LINKED:
    WriteLink(queue_table[q].tail, cell, queue_table[q].tail_last, queue_table[q].tail_aborted);
  case QUEUE_HELD:
    -- The reader holds the tail and takes the successor from the event
    cover "successor linked while the reader waits at the tail" true;
    WriteLink(queue_table[q].tail, cell, false, false);
    SendEvent(q, EVENT_NEXT, cell);
    queue_table[q].state := QUEUE_LINKED;
    queue_table[q].head := cell;
  endswitch;
  queue_table[q].tail := cell;
  queue_table[q].tail_last := last;
  queue_table[q].tail_aborted := false;

  if last then
    QueueClose(q);
  endif;
end;

procedure QueueAbort(q: Side; g: Side; s: Slot);
var tail: Cell;
begin
  if !queue_table[q].open then
    error "abort of a queue without an open frame";
  elsif queue_table[q].owner.group != g | queue_table[q].owner.slot != s then
    error "abort from a context that does not own the open frame";
  endif;

  switch queue_table[q].state
  case QUEUE_LINKED:
    tail := queue_table[q].tail;
    queue_table[q].tail_aborted := true;
    undefine link[tail];
    link[tail].last := false;
    link[tail].aborted := true;
  case QUEUE_HELD:
    -- The held tail passes to the reader, so no link entry is written
    cover "abort reaches a reader at the tail" true;
    SendEvent(q, EVENT_ABORT, queue_table[q].tail);
    ClearQueueCells(q);
  else
    error "abort of an open frame without a tail cell";
  endswitch;

  QueueClose(q);
end;

-- ----------------------------------------------------------------------------
-- Frame records
-- ----------------------------------------------------------------------------

procedure RecordIdle(g: Side; s: Slot);
begin
  undefine frame_record[g][s];
  frame_record[g][s].state := RECORD_IDLE;
end;

-- A dropped stored frame is the newest of its context, so no rank moves.
-- Its cell data is cleared because no reader may see it again.
procedure DropStored(g: Side; s: Slot);
var q: Side;
var cell: Cell;
begin
  q := frame_record[g][s].queue;
  cell := frame_record[g][s].head;
  while cell != frame_record[g][s].tail do
    undefine cell_data[cell];
    cell := link[cell].next;
  endwhile;
  undefine cell_data[cell];
  ReclaimTake(frame_record[g][s].head, frame_record[g][s].tail);
  in_flight[g][s][q] := in_flight[g][s][q] - 1;
end;

-- End the frame in progress as errored
procedure EndErrored(g: Side; s: Slot);
begin
  switch frame_record[g][s].state
  case RECORD_STORE:
    DropStored(g, s);
  case RECORD_CUT:
    QueueAbort(frame_record[g][s].queue, g, s);
  else
  endswitch;
end;

procedure StartFrame(g: Side; s: Slot; q: Side);
begin
  undefine frame_record[g][s];
  frame_record[g][s].queue := q;
  frame_record[g][s].rank := in_flight[g][s][q];
  frame_record[g][s].index := 0;
  in_flight[g][s][q] := in_flight[g][s][q] + 1;
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

procedure FrameLeft(r: Side);
var context: Context;
var slot: boolean;
begin
  context := reader[r].context;
  for cell: Cell do
    if !isundefined(cell_data[cell].rank) then
      if cell_data[cell].context = context & cell_data[cell].queue = r then
        if cell_data[cell].rank = 0 then
          error "cell of a finished frame still in the buffer";
        endif;
        cell_data[cell].rank := cell_data[cell].rank - 1;
      endif;
    endif;
  endfor;
  switch frame_record[context.group][context.slot].state
  case RECORD_STORE, RECORD_CUT:
    if frame_record[context.group][context.slot].queue = r then
      frame_record[context.group][context.slot].rank := frame_record[context.group][context.slot].rank - 1;
    endif;
  else
  endswitch;
  in_flight[context.group][context.slot][r] := in_flight[context.group][context.slot][r] - 1;
  slot := reader[r].slot;
  undefine reader[r];
  reader[r].slot := false;
  reader[r].event := EVENT_NONE;
  if slot then
    reader[r].state := READER_ACTIVE;
    reader[r].first := true;
  else
    reader[r].state := READER_IDLE;
  endif;
end;

procedure CheckData(r: Side; cell: Cell);
begin
  if free[cell] | isundefined(cell_data[cell].rank) then
    error "reader took a cell that holds no frame";
  endif;
  if reader[r].first then
    if cell_data[cell].queue != r | cell_data[cell].index != 0 then
      error "frame does not start with its first cell";
    endif;
    if cell_data[cell].rank != 0 then
      error "frame leaves ahead of an older frame of its context and queue";
    endif;
    reader[r].context := cell_data[cell].context;
    reader[r].index := 0;
    reader[r].first := false;
  elsif cell_data[cell].context != reader[r].context
      | cell_data[cell].queue != r
      | cell_data[cell].rank != 0
      | cell_data[cell].index != reader[r].index then
    error "reader took a cell of another frame";
  endif;
  reader[r].index := (reader[r].index + 1) % INDEX_COUNT;
end;

-- ----------------------------------------------------------------------------
-- Progress measure
-- ----------------------------------------------------------------------------

-- Weights are chosen so that every step of a drain lowers the sum
function Remaining(): Work;
var sum: Work;
begin
  sum := 0;
  for cell: Cell do
    if !free[cell] then
      sum := sum + 3;
    endif;
  endfor;
  for q: Side do
    sum := sum + 16 * queue_table[q].ready_frames + 16 * queue_table[q].pending_frames;
    if reader[q].slot then
      sum := sum + 8;
    endif;
    if reader[q].state = READER_ACTIVE then
      sum := sum + 4;
    elsif reader[q].state = READER_WAIT then
      sum := sum + 2;
    endif;
    for s: Slot do
      if frame_record[q][s].state != RECORD_IDLE then
        sum := sum + 32;
      endif;
    endfor;
  endfor;
  return sum;
end;

procedure CheckProgress(before: Work);
begin
  if draining & Remaining() >= before then
    error "drain step without progress";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- Walk one chain, counting its cells. A broken chain counts a cell twice.
procedure CountChain(head: Cell; tail: Cell; var owners: Owners);
var at: Cell;
begin
  at := head;
  for step: 0..CELL_COUNT-1 do
    owners[at] := owners[at] + 1;
    if at = tail then
      return;
    endif;
    if free[at] | isundefined(link[at].next) then
      owners[at] := owners[at] + 1;
      return;
    endif;
    at := link[at].next;
  endfor;
  owners[at] := owners[at] + 1;
end;

function OwnedOnce(): boolean;
var owners: Owners;
begin
  for cell: Cell do
    if free[cell] then
      owners[cell] := 1;
    else
      owners[cell] := 0;
    endif;
  endfor;
  for g: Side do
    for s: Slot do
      if frame_record[g][s].state = RECORD_STORE then
        CountChain(frame_record[g][s].head, frame_record[g][s].tail, owners);
      endif;
    endfor;
  endfor;
  for q: Side do
    if queue_table[q].state = QUEUE_LINKED then
      CountChain(queue_table[q].head, queue_table[q].tail, owners);
    endif;
    if !isundefined(queue_table[q].pending_head) then
      CountChain(queue_table[q].pending_head, queue_table[q].pending_tail, owners);
    endif;
    if reader[q].state = READER_WAIT then
      owners[reader[q].held] := owners[reader[q].held] + 1;
    endif;
  endfor;
  if reclaim_busy then
    CountChain(reclaim_head, reclaim_tail, owners);
  endif;
  return forall cell: Cell do owners[cell] = 1 endforall;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for cell: Cell do
    free[cell] := true;
    undefine cell_data[cell];
    undefine link[cell];
  endfor;
  for q: Side do
    undefine queue_table[q];
    queue_table[q].state := QUEUE_EMPTY;
    queue_table[q].open := false;
    queue_table[q].pending_frames := 0;
    queue_table[q].ready_frames := 0;
    undefine reader[q];
    reader[q].slot := false;
    reader[q].state := READER_IDLE;
    reader[q].event := EVENT_NONE;
    for s: Slot do
      RecordIdle(q, s);
      for d: Side do
        in_flight[q][s][d] := 0;
      endfor;
    endfor;
  endfor;
  reclaim_busy := false;
  undefine reclaim_head;
  undefine reclaim_tail;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Writer
-- ----------------------------------------------------------------------------

ruleset g: Side; s: Slot; q: Side; express: boolean; last: boolean; cell: Cell do
  rule "first cell"
    !draining & free[cell]
  ==>
  begin
    EndErrored(g, s);
    StartFrame(g, s, q);
    Allocate(cell, g, s);
    if express & !queue_table[q].open then
      frame_record[g][s].state := RECORD_CUT;
      QueueEnqueue(q, g, s, cell, true, last);
    elsif last then
      QueueCommit(q, cell, cell);
    else
      frame_record[g][s].state := RECORD_STORE;
      frame_record[g][s].head := cell;
      frame_record[g][s].tail := cell;
    endif;
    if last then
      RecordIdle(g, s);
    endif;
  end;
end;

ruleset g: Side; s: Slot; last: boolean; cell: Cell do
  rule "later cell"
    (!draining | last) & free[cell]
    & (frame_record[g][s].state = RECORD_STORE | frame_record[g][s].state = RECORD_CUT)
  ==>
  var q: Side;
  var before: Work;
  begin
    before := Remaining();
    q := frame_record[g][s].queue;
    Allocate(cell, g, s);
    if frame_record[g][s].state = RECORD_STORE then
      WriteLink(frame_record[g][s].tail, cell, false, false);
      frame_record[g][s].tail := cell;
      if last then
        QueueCommit(q, frame_record[g][s].head, cell);
      endif;
    else
      QueueEnqueue(q, g, s, cell, false, last);
    endif;
    if last then
      RecordIdle(g, s);
    endif;
    CheckProgress(before);
  end;
end;

-- An errored cell, a cell over the port limit or a cell without a free slot.
-- The rest of a dropped frame is discarded at the packer side, which leaves
-- the record idle exactly as if it had ended.
ruleset g: Side; s: Slot do
  rule "cell dropped"
    frame_record[g][s].state != RECORD_IDLE
  ==>
  var before: Work;
  begin
    before := Remaining();
    EndErrored(g, s);
    RecordIdle(g, s);
    CheckProgress(before);
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler and reader
-- ----------------------------------------------------------------------------

ruleset r: Side do
  rule "dequeue"
    !reader[r].slot & queue_table[r].ready_frames > 0
  ==>
  var before: Work;
  begin
    before := Remaining();
    queue_table[r].ready_frames := queue_table[r].ready_frames - 1;
    if reader[r].state = READER_IDLE then
      reader[r].state := READER_ACTIVE;
      reader[r].first := true;
    else
      reader[r].slot := true;
    endif;
    CheckProgress(before);
  end;

  rule "reader takes cell"
    reader[r].state = READER_ACTIVE
  ==>
  var cell: Cell;
  var last: boolean;
  var aborted: boolean;
  var before: Work;
  begin
    before := Remaining();
    if queue_table[r].state != QUEUE_LINKED then
      error "reader active on a queue without cells";
    endif;
    cell := queue_table[r].head;
    CheckData(r, cell);

    if cell != queue_table[r].tail then
      if isundefined(link[cell].next) then
        error "reader read a link entry that was never written";
      endif;
      last := link[cell].last;
      aborted := link[cell].aborted;
      queue_table[r].head := link[cell].next;
      Release(cell);
      if last | aborted then
        FrameLeft(r);
      endif;

    elsif queue_table[r].tail_last | queue_table[r].tail_aborted then
      cover "reader takes an aborted end at the tail" queue_table[r].tail_aborted;
      ClearQueueCells(r);
      Release(cell);
      FrameLeft(r);

    else
      if !queue_table[r].open then
        error "tail of a closed queue without an end";
      endif;
      queue_table[r].state := QUEUE_HELD;
      undefine queue_table[r].head;
      reader[r].state := READER_WAIT;
      reader[r].held := cell;
      if FAULT = 1 then
        Release(cell);
      endif;
    endif;
    CheckProgress(before);
  end;

  rule "reader takes writer event"
    reader[r].state = READER_WAIT & reader[r].event != EVENT_NONE
  ==>
  var before: Work;
  begin
    before := Remaining();
    if FAULT != 1 then
      Release(reader[r].held);
    endif;
    if reader[r].event = EVENT_NEXT then
      if queue_table[r].state != QUEUE_LINKED | queue_table[r].head != reader[r].event_next then
        error "event names a cell that is not the queue head";
      endif;
      reader[r].state := READER_ACTIVE;
      reader[r].event := EVENT_NONE;
      undefine reader[r].held;
      undefine reader[r].event_next;
    else
      FrameLeft(r);
    endif;
    CheckProgress(before);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reclaim
-- ----------------------------------------------------------------------------

rule "reclaim frees cell"
  reclaim_busy
==>
var cell: Cell;
var before: Work;
begin
  before := Remaining();
  cell := reclaim_head;
  if cell = reclaim_tail then
    reclaim_busy := false;
    undefine reclaim_head;
    undefine reclaim_tail;
  else
    if isundefined(link[cell].next) then
      error "reclaim read a link entry that was never written";
    endif;
    reclaim_head := link[cell].next;
  endif;
  Release(cell);
  CheckProgress(before);
end;

-- ----------------------------------------------------------------------------
-- Group reset
-- ----------------------------------------------------------------------------

-- Reset is one step because the group sends nothing while it is held
ruleset g: Side do
  rule "group reset"
    !draining
  ==>
  begin
    cover "group reset aborts a cut-through frame and drops a stored frame"
      exists s: Slot do frame_record[g][s].state = RECORD_CUT endexists
      & exists s: Slot do frame_record[g][s].state = RECORD_STORE endexists;
    for s: Slot do
      EndErrored(g, s);
      RecordIdle(g, s);
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

-- From here on no frame starts and every step must lower Remaining()
rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & Remaining() = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every cell has exactly one owner and every chain reaches its tail"
  OwnedOnce();

invariant "open frame and cut-through record agree"
  forall q: Side do
    forall g: Side do
      forall s: Slot do
        (queue_table[q].open & queue_table[q].owner.group = g & queue_table[q].owner.slot = s)
        = (frame_record[g][s].state = RECORD_CUT & frame_record[g][s].queue = q)
      endforall
    endforall
  endforall;

invariant "pending chain only behind an open frame"
  forall q: Side do
    !isundefined(queue_table[q].pending_head) -> queue_table[q].open
  endforall;

invariant "held tail belongs to a waiting reader"
  forall q: Side do
    queue_table[q].state = QUEUE_HELD
    -> (reader[q].state = READER_WAIT & reader[q].event = EVENT_NONE
        & reader[q].held = queue_table[q].tail)
  endforall;
