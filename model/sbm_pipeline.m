-- ============================================================================
-- sbm_pipeline.m  Cycle model of the write and read pipelines
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BANK_COUNT     : 2;
  SLOTS_PER_BANK : 2;
  CELL_COUNT     : 4;
  GROUP_COUNT    : 2;
  QUEUE_COUNT    : 1;
  WORDS_PER_CELL : 4;
  INDEX_COUNT    : 2;

  -- Cells each group may send in one run
  CELL_BUDGET    : 3;

  -- Claims are made two cycles ahead of the first pin cycle
  CLAIM_LEAD     : 2;
  BUSY_CLAIMED   : 5;

  -- Longest run of drain cycles without progress
  STALL_LIMIT    : 16;

  -- Seeded faults for the model-fault target: 0 none, 1 link forwarding
  -- removed, 2 held tail freed as soon as it has been read, 3 writer
  -- operations applied before the readers, 4 both writers use the link
  -- write port in every cycle, 5 reader takes the tail from its link entry
  FAULT : 0;

type
  Cell  : 0..CELL_COUNT-1;
  Bank  : 0..BANK_COUNT-1;
  Group : 0..GROUP_COUNT-1;
  Queue : 0..QUEUE_COUNT-1;
  Word  : 0..WORDS_PER_CELL-1;
  Index : 0..INDEX_COUNT-1;
  Count : 0..CELL_COUNT;
  Rank  : 0..CELL_COUNT-1;
  Busy  : 0..BUSY_CLAIMED;
  Work  : 0..63;

  -- Ingress input of one group in one cycle: none, a first cell for each
  -- queue, express flag and last flag, a later cell, a last cell, and an
  -- errored last cell
  Input : 0..4*QUEUE_COUNT+3;

  CellData : record
    group : Group;
    queue : Queue;
    rank  : Rank;
    index : Index;
  end;

  LinkEntry : record
    next    : Cell;
    last    : boolean;
    aborted : boolean;
  end;

  LinkWrite : record
    valid : boolean;
    cell  : Cell;
    entry : LinkEntry;
    owner : CellData;
  end;

  QueueState : enum { QUEUE_EMPTY, QUEUE_LINKED, QUEUE_HELD };

  QueueEntry : record
    state          : QueueState;
    head           : Cell;
    tail           : Cell;
    tail_last      : boolean;
    tail_aborted   : boolean;
    open           : boolean;
    owner          : Group;
    pending_head   : Cell;
    pending_tail   : Cell;
    pending_frames : Count;
    ready_frames   : Count;
  end;

  CellKind : enum { CELL_FIRST, CELL_NEXT, CELL_ERR };

  -- Cell header as it moves down the write pipeline
  Header : record
    valid   : boolean;
    kind    : CellKind;
    queue   : Queue;
    express : boolean;
    last    : boolean;
    rank    : Rank;
    index   : Index;
    cell    : Cell;
  end;

  OpKind : enum { OP_CELL, OP_COMMIT, OP_SPLICE };

  Operation : record
    valid  : boolean;
    kind   : OpKind;
    header : Header;
  end;

  RecordState : enum { RECORD_IDLE, RECORD_STORE, RECORD_CUT, RECORD_DISCARD };

  FrameRecord : record
    state : RecordState;
    queue : Queue;
    rank  : Rank;
    head  : Cell;
    tail  : Cell;
  end;

  Writer : record
    hash_stage    : Header;
    choice_stage  : Header;
    pin_stage     : Header;
    burst_cell    : Cell;
    burst_word    : Word;
    operation     : Operation;
    follow        : Operation;
    frame         : FrameRecord;
    ingress_open  : boolean;
    ingress_queue : Queue;
    ingress_index : Index;
  end;

  ReaderPhase : enum { READER_IDLE, READER_LOOKUP, READER_CLAIM, READER_READ, READER_WAIT };
  EventKind   : enum { EVENT_NONE, EVENT_NEXT, EVENT_ABORT };

  -- Reader r serves queue r. In READER_READ, delay counts the cycles to the
  -- first pin cycle and word is the word at the pins after that.
  Reader : record
    slot       : boolean;
    phase      : ReaderPhase;
    first      : boolean;
    group      : Group;
    index      : Index;
    cell       : Cell;
    next       : Cell;
    ends       : boolean;
    held       : boolean;
    delay      : 0..CLAIM_LEAD;
    word       : Word;
    event      : EventKind;
    event_next : Cell;
  end;

var
  even_cycle    : boolean;
  free          : array [Cell] of boolean;
  free_seen     : array [Cell] of boolean;
  words_written : array [Cell] of 0..WORDS_PER_CELL;
  cell_data     : array [Cell] of CellData;
  link          : array [Cell] of LinkEntry;
  link_pins     : LinkWrite;
  busy          : array [Bank] of Busy;
  queue_table   : array [Queue] of QueueEntry;
  writer        : array [Group] of Writer;
  reader        : array [Queue] of Reader;
  reclaim_busy  : boolean;
  reclaim_head  : Cell;
  reclaim_tail  : Cell;
  in_flight     : array [Group] of array [Queue] of Count;
  budget        : array [Group] of 0..CELL_BUDGET;
  ready_seen    : array [Queue] of boolean;
  update_busy   : array [Queue] of boolean;
  draining      : boolean;
  stall         : 0..STALL_LIMIT;

  -- Cycle scratch, cleared at the end of every cycle
  link_write_next : LinkWrite;
  link_read_used  : boolean;
  claimed         : array [Bank] of boolean;
  bank_pins       : array [Bank] of boolean;
  tail_taken      : array [Queue] of boolean;
  updated         : array [Queue] of boolean;

-- ----------------------------------------------------------------------------
-- Small helpers
-- ----------------------------------------------------------------------------

function BankOf(cell: Cell): Bank;
begin
  return cell / SLOTS_PER_BANK;
end;

procedure ClearHeader(var header: Header);
begin
  undefine header;
  header.valid := false;
end;

procedure ClearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure UsePins(bank: Bank);
begin
  if bank_pins[bank] then
    error "two accesses at one bank in one cycle";
  endif;
  bank_pins[bank] := true;
end;

-- ----------------------------------------------------------------------------
-- Free map
-- ----------------------------------------------------------------------------

procedure Release(cell: Cell);
begin
  if free[cell] then
    error "free of a cell that is already free";
  endif;
  free[cell] := true;
  undefine cell_data[cell];
  undefine link[cell];
  words_written[cell] := 0;
end;

-- ----------------------------------------------------------------------------
-- Link RAM
-- ----------------------------------------------------------------------------

-- Written at the RAM pins one cycle after the queue table changes
procedure IssueLinkWrite(cell: Cell; last: boolean; aborted: boolean);
begin
  if link_write_next.valid then
    error "two link writes in one cycle";
  endif;
  if free[cell] then
    error "link write issued for a free cell";
  endif;
  link_write_next.valid := true;
  link_write_next.cell := cell;
  undefine link_write_next.entry.next;
  link_write_next.entry.last := last;
  link_write_next.entry.aborted := aborted;
  link_write_next.owner := cell_data[cell];
  undefine link_write_next.owner.rank;
end;

procedure WriteLink(cell: Cell; next: Cell; last: boolean; aborted: boolean);
begin
  IssueLinkWrite(cell, last, aborted);
  link_write_next.entry.next := next;
end;

procedure WriteAbortEnd(cell: Cell);
begin
  IssueLinkWrite(cell, false, true);
end;

-- The RAM gives no data when a read meets a write of the same address, so
-- sbm_link_ctrl returns the write data instead
procedure ReadLink(cell: Cell; var entry: LinkEntry);
begin
  if link_read_used then
    error "two link reads in one cycle";
  endif;
  link_read_used := true;
  if link_pins.valid & link_pins.cell = cell then
    cover "link read meets the link write of its entry" true;
    if FAULT = 1 then
      undefine entry;
    else
      entry := link_pins.entry;
    endif;
  else
    entry := link[cell];
  endif;
  if isundefined(entry.last) then
    error "link read returned no entry";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reclaim chain
-- ----------------------------------------------------------------------------

procedure ReclaimTake(head: Cell; tail: Cell);
begin
  if reclaim_busy then
    WriteLink(reclaim_tail, head, false, false);
  else
    reclaim_busy := true;
    reclaim_head := head;
  endif;
  reclaim_tail := tail;
end;

-- ----------------------------------------------------------------------------
-- Queue table
-- ----------------------------------------------------------------------------

procedure SendEvent(q: Queue; kind: EventKind);
begin
  if reader[q].event != EVENT_NONE | !reader[q].held then
    error "writer event for a reader that does not hold the tail";
  endif;
  reader[q].event := kind;
end;

procedure ClearQueueCells(q: Queue);
begin
  queue_table[q].state := QUEUE_EMPTY;
  undefine queue_table[q].head;
  undefine queue_table[q].tail;
  undefine queue_table[q].tail_last;
  undefine queue_table[q].tail_aborted;
end;

procedure QueueSplice(q: Queue; head: Cell; tail: Cell; frames: Count);
begin
  switch queue_table[q].state
  case QUEUE_EMPTY:
    cover "splice onto a queue whose last cell is taken in the same cycle" tail_taken[q];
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

procedure QueueClose(q: Queue);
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

procedure QueueCommit(q: Queue; head: Cell; tail: Cell);
begin
  if queue_table[q].open then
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

procedure QueueEnqueue(q: Queue; cell: Cell; last: boolean);
begin
  switch queue_table[q].state
  case QUEUE_EMPTY:
    queue_table[q].state := QUEUE_LINKED;
    queue_table[q].head := cell;
  case QUEUE_LINKED:
    WriteLink(queue_table[q].tail, cell, queue_table[q].tail_last, queue_table[q].tail_aborted);
  case QUEUE_HELD:
    cover "successor linked in the cycle the reader takes the tail" tail_taken[q];
    cover "successor linked while the reader waits at the tail" reader[q].phase = READER_WAIT;
    WriteLink(queue_table[q].tail, cell, false, false);
    SendEvent(q, EVENT_NEXT);
    reader[q].event_next := cell;
    queue_table[q].state := QUEUE_LINKED;
    queue_table[q].head := cell;
  endswitch;
  queue_table[q].tail := cell;
  queue_table[q].tail_last := last;
  queue_table[q].tail_aborted := false;
end;

procedure QueueAbort(q: Queue);
begin
  switch queue_table[q].state
  case QUEUE_LINKED:
    queue_table[q].tail_aborted := true;
    if isundefined(queue_table[q].pending_head) then
      WriteAbortEnd(queue_table[q].tail);
    else
      -- Aborted end and pending splice in one write
      WriteLink(queue_table[q].tail, queue_table[q].pending_head, false, true);
      queue_table[q].tail := queue_table[q].pending_tail;
      queue_table[q].tail_last := true;
      queue_table[q].tail_aborted := false;
      queue_table[q].ready_frames := queue_table[q].ready_frames + queue_table[q].pending_frames;
      undefine queue_table[q].pending_head;
      undefine queue_table[q].pending_tail;
      queue_table[q].pending_frames := 0;
    endif;
  case QUEUE_HELD:
    cover "abort reaches a reader at the tail" true;
    SendEvent(q, EVENT_ABORT);
    ClearQueueCells(q);
  else
    error "abort of an open frame without a tail cell";
  endswitch;
  QueueClose(q);
end;

-- ----------------------------------------------------------------------------
-- Writer operations, one per writer link slot
-- ----------------------------------------------------------------------------

procedure DropStored(g: Group);
var q: Queue;
var cell: Cell;
begin
  q := writer[g].frame.queue;
  cell := writer[g].frame.head;
  while cell != writer[g].frame.tail do
    undefine cell_data[cell].rank;
    if link_write_next.valid & link_write_next.cell = cell then
      cell := link_write_next.entry.next;
    elsif link_pins.valid & link_pins.cell = cell then
      cell := link_pins.entry.next;
    else
      cell := link[cell].next;
    endif;
  endwhile;
  undefine cell_data[cell].rank;
  ReclaimTake(writer[g].frame.head, writer[g].frame.tail);
  in_flight[g][q] := in_flight[g][q] - 1;
end;

procedure FrameIdle(g: Group; last: boolean);
begin
  undefine writer[g].frame;
  if last then
    writer[g].frame.state := RECORD_IDLE;
  else
    writer[g].frame.state := RECORD_DISCARD;
  endif;
end;

procedure EndErrored(g: Group; last: boolean);
begin
  switch writer[g].frame.state
  case RECORD_STORE:
    DropStored(g);
  case RECORD_CUT:
    QueueAbort(writer[g].frame.queue);
  else
  endswitch;
  FrameIdle(g, last);
end;

procedure ExecuteCell(g: Group; header: Header);
var q: Queue;
var cut: boolean;
begin
  q := header.queue;

  -- First cell
  if header.kind = CELL_FIRST then
    if writer[g].frame.state != RECORD_IDLE then
      error "first cell for a busy frame record";
    endif;
    if isundefined(header.cell) then
      in_flight[g][q] := in_flight[g][q] - 1;
      FrameIdle(g, header.last);
      return;
    endif;
    cell_data[header.cell].rank := header.rank;
    writer[g].frame.queue := q;
    writer[g].frame.rank := header.rank;
    cut := header.express & !queue_table[q].open;
    if cut then
      queue_table[q].open := true;
      queue_table[q].owner := g;
      queue_table[q].ready_frames := queue_table[q].ready_frames + 1;
      QueueEnqueue(q, header.cell, header.last);
      if header.last then
        QueueClose(q);
        FrameIdle(g, true);
      else
        writer[g].frame.state := RECORD_CUT;
      endif;
    elsif header.last then
      QueueCommit(q, header.cell, header.cell);
      FrameIdle(g, true);
    else
      writer[g].frame.state := RECORD_STORE;
      writer[g].frame.head := header.cell;
      writer[g].frame.tail := header.cell;
    endif;
    return;
  endif;

  -- Later cell of a dropped frame
  if writer[g].frame.state = RECORD_DISCARD then
    if header.last then
      FrameIdle(g, true);
    endif;
    return;
  endif;

  -- Errored last cell or no free slot
  if header.kind = CELL_ERR | isundefined(header.cell) then
    EndErrored(g, header.last);
    return;
  endif;

  -- Later cell
  if writer[g].frame.state = RECORD_STORE then
    WriteLink(writer[g].frame.tail, header.cell, false, false);
    writer[g].frame.tail := header.cell;
    if header.last then
      writer[g].follow.valid := true;
      writer[g].follow.kind := OP_COMMIT;
    endif;
  elsif writer[g].frame.state = RECORD_CUT then
    if !queue_table[q].open | queue_table[q].owner != g then
      error "enqueue from a writer that does not own the open frame";
    endif;
    if queue_table[q].state = QUEUE_EMPTY then
      error "open frame lost its tail cell";
    endif;
    QueueEnqueue(q, header.cell, header.last);
    if header.last then
      if isundefined(queue_table[q].pending_head) then
        QueueClose(q);
        FrameIdle(g, true);
      else
        -- The queue stays open until the pending chain is spliced
        writer[g].follow.valid := true;
        writer[g].follow.kind := OP_SPLICE;
      endif;
    endif;
  else
    error "later cell for an idle frame record";
  endif;
end;

procedure ExecuteOperation(g: Group);
var q: Queue;
begin
  if writer[g].follow.valid then
    q := writer[g].frame.queue;
    if writer[g].follow.kind = OP_COMMIT then
      QueueCommit(q, writer[g].frame.head, writer[g].frame.tail);
    else
      QueueClose(q);
    endif;
    FrameIdle(g, true);
    ClearOperation(writer[g].follow);
  elsif writer[g].operation.valid then
    ExecuteCell(g, writer[g].operation.header);
    ClearOperation(writer[g].operation);
  endif;
end;

-- The queue table writes an entry one cycle after its decision, and an
-- operation on that queue waits in the meantime
procedure TryOperation(g: Group);
var q: Queue;
begin
  if writer[g].follow.valid then
    q := writer[g].frame.queue;
  elsif writer[g].operation.valid then
    q := writer[g].operation.header.queue;
  else
    return;
  endif;
  if update_busy[q] then
    cover "operation waits for the update of its queue" true;
    return;
  endif;
  ExecuteOperation(g);
  updated[q] := true;
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

procedure LowerRank(var header: Header; r: Queue);
begin
  if header.valid then
    if header.kind = CELL_FIRST & header.queue = r then
      header.rank := header.rank - 1;
    endif;
  endif;
end;

procedure FrameLeft(r: Queue);
var group: Group;
var slot: boolean;
begin
  group := reader[r].group;
  for cell: Cell do
    if !isundefined(cell_data[cell].rank) then
      if cell_data[cell].group = group & cell_data[cell].queue = r then
        if cell_data[cell].rank = 0 then
          error "cell of a finished frame still in the buffer";
        endif;
        cell_data[cell].rank := cell_data[cell].rank - 1;
      endif;
    endif;
  endfor;
  LowerRank(writer[group].hash_stage, r);
  LowerRank(writer[group].choice_stage, r);
  LowerRank(writer[group].pin_stage, r);
  if writer[group].operation.valid then
    LowerRank(writer[group].operation.header, r);
  endif;
  if writer[group].frame.state = RECORD_STORE | writer[group].frame.state = RECORD_CUT then
    if writer[group].frame.queue = r then
      writer[group].frame.rank := writer[group].frame.rank - 1;
    endif;
  endif;
  in_flight[group][r] := in_flight[group][r] - 1;
  slot := reader[r].slot;
  undefine reader[r];
  reader[r].slot := slot;
  reader[r].phase := READER_IDLE;
  reader[r].event := EVENT_NONE;
  reader[r].held := false;
end;

procedure CheckCell(r: Queue; cell: Cell);
begin
  if free[cell] | isundefined(cell_data[cell].rank) then
    error "reader holds a cell that holds no frame";
  endif;
  if cell_data[cell].group != reader[r].group
      | cell_data[cell].queue != r
      | cell_data[cell].rank != 0
      | cell_data[cell].index != reader[r].index then
    error "reader holds a cell of another frame";
  endif;
end;

procedure TakeCell(r: Queue; cell: Cell);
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
    reader[r].group := cell_data[cell].group;
    reader[r].index := 0;
    reader[r].first := false;
  endif;
  CheckCell(r, cell);
end;

procedure TryClaim(r: Queue);
var bank: Bank;
begin
  bank := BankOf(reader[r].cell);
  if busy[bank] <= CLAIM_LEAD & !claimed[bank] then
    claimed[bank] := true;
    reader[r].phase := READER_READ;
    reader[r].delay := CLAIM_LEAD - 1;
    reader[r].word := 0;
  else
    cover "reader waits for a bank" true;
    reader[r].phase := READER_CLAIM;
  endif;
end;

-- Look up the cell: tail state from the queue table, otherwise the link entry
procedure Lookup(r: Queue);
var cell: Cell;
var entry: LinkEntry;
begin
  if queue_table[r].state != QUEUE_LINKED then
    error "reader looks up a queue without cells";
  endif;
  cell := reader[r].cell;
  if queue_table[r].head != cell then
    error "reader is not at the queue head";
  endif;
  TakeCell(r, cell);

  if cell = queue_table[r].tail & FAULT != 5 then
    tail_taken[r] := true;
    if queue_table[r].tail_last | queue_table[r].tail_aborted then
      reader[r].ends := true;
      ClearQueueCells(r);
    else
      if !queue_table[r].open then
        error "tail of a closed queue without an end";
      endif;
      reader[r].ends := false;
      reader[r].held := true;
      queue_table[r].state := QUEUE_HELD;
      undefine queue_table[r].head;
    endif;
  else
    -- Reader 0 reads link entries in even cycles and reader 1 in odd cycles
    if (r % 2 = 0) != even_cycle then
      return;
    endif;
    ReadLink(cell, entry);
    if entry.last | entry.aborted then
      reader[r].ends := true;
    else
      reader[r].ends := false;
    endif;
    if isundefined(entry.next) then
      error "reader needs the next pointer of a cell that has none";
    endif;
    reader[r].next := entry.next;
    queue_table[r].head := entry.next;
  endif;
  TryClaim(r);
end;

-- End of the last word of a cell
procedure CellRead(r: Queue);
var cell: Cell;
begin
  cell := reader[r].cell;
  CheckCell(r, cell);
  reader[r].index := (reader[r].index + 1) % INDEX_COUNT;
  if reader[r].held then
    reader[r].phase := READER_WAIT;
    if FAULT = 2 then
      Release(cell);
    endif;
    return;
  endif;
  Release(cell);
  if reader[r].ends then
    FrameLeft(r);
  else
    reader[r].cell := reader[r].next;
    undefine reader[r].next;
    reader[r].phase := READER_LOOKUP;
  endif;
end;

procedure ReaderEvent(r: Queue);
begin
  if FAULT != 2 then
    Release(reader[r].cell);
  endif;
  if reader[r].event = EVENT_NEXT then
    reader[r].cell := reader[r].event_next;
    reader[r].held := false;
    reader[r].event := EVENT_NONE;
    undefine reader[r].event_next;
    reader[r].phase := READER_LOOKUP;
  else
    FrameLeft(r);
  endif;
end;

procedure ReaderCycle(r: Queue);
var bank: Bank;
begin
  switch reader[r].phase
  case READER_IDLE:
    if reader[r].slot then
      reader[r].slot := false;
      reader[r].first := true;
      reader[r].held := false;
      reader[r].event := EVENT_NONE;
      reader[r].cell := queue_table[r].head;
      reader[r].phase := READER_LOOKUP;
    endif;
  case READER_LOOKUP:
    Lookup(r);
  case READER_CLAIM:
    TryClaim(r);
  case READER_READ:
    if reader[r].delay > 0 then
      reader[r].delay := reader[r].delay - 1;
    else
      bank := BankOf(reader[r].cell);
      UsePins(bank);
      if words_written[reader[r].cell] <= reader[r].word then
        error "reader reads a word before it is written";
      endif;
      if reader[r].word = WORDS_PER_CELL - 1 then
        CellRead(r);
      else
        reader[r].word := reader[r].word + 1;
      endif;
    endif;
  case READER_WAIT:
    if reader[r].event != EVENT_NONE then
      ReaderEvent(r);
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Reclaim walker, in link read cycles that no reader uses
-- ----------------------------------------------------------------------------

procedure ReclaimCycle();
var cell: Cell;
var entry: LinkEntry;
begin
  if !reclaim_busy then
    return;
  endif;
  cell := reclaim_head;
  if cell = reclaim_tail then
    reclaim_busy := false;
    undefine reclaim_head;
    undefine reclaim_tail;
  else
    if link_read_used then
      return;
    endif;
    ReadLink(cell, entry);
    cover "reclaim reads a link entry" true;
    if isundefined(entry.next) then
      error "reclaim needs the next pointer of a cell that has none";
    endif;
    reclaim_head := entry.next;
  endif;
  Release(cell);
end;

-- ----------------------------------------------------------------------------
-- Write pipeline
-- ----------------------------------------------------------------------------

function HasFreeSlot(bank: Bank): boolean;
begin
  return exists cell: Cell do BankOf(cell) = bank & free_seen[cell] endexists;
end;

-- Registered first free slot of a bank
function FreeSlot(bank: Bank): Cell;
begin
  for cell: Cell do
    if BankOf(cell) = bank & free_seen[cell] then
      return cell;
    endif;
  endfor;
  error "no free slot in the chosen bank";
end;

function AnyFreeSlot(): boolean;
begin
  return exists cell: Cell do free_seen[cell] endexists;
end;

-- Bank choice in the hash stage. Returns false to hold the cell there.
function ChooseBank(g: Group; preferred: Bank; var bank: Bank): boolean;
begin
  for offset: 0..BANK_COUNT-1 do
    bank := (preferred + offset) % BANK_COUNT;
    if busy[bank] <= CLAIM_LEAD & !claimed[bank] & HasFreeSlot(bank) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure HashStage(g: Group);
var bank: Bank;
var cell: Cell;
var header: Header;
begin
  header := writer[g].hash_stage;
  if !header.valid then
    return;
  endif;

  undefine cell;
  if header.kind != CELL_ERR & (header.kind = CELL_FIRST | writer[g].frame.state != RECORD_DISCARD) then
    cover "cell dropped for lack of a free slot" !AnyFreeSlot();
    if AnyFreeSlot() then
      -- Hash of queue and cell sequence with seed 0
      if !ChooseBank(g, (header.queue + header.index + g) % BANK_COUNT, bank) then
        -- Free slots exist but every such bank is owned: retry next cycle
        cover "writer holds a cell for an owned bank" true;
        return;
      endif;
      cell := FreeSlot(bank);
      claimed[bank] := true;
      free[cell] := false;
      cell_data[cell].group := g;
      cell_data[cell].queue := header.queue;
      cell_data[cell].index := header.index;
      if header.kind != CELL_FIRST then
        cell_data[cell].rank := writer[g].frame.rank;
      endif;
      undefine link[cell];
      words_written[cell] := 0;
    endif;
  endif;

  if isundefined(cell) then
    undefine header.cell;
  else
    header.cell := cell;
  endif;
  writer[g].choice_stage := header;
  ClearHeader(writer[g].hash_stage);
end;

procedure WriterPins(g: Group);
begin
  if !isundefined(writer[g].burst_cell) then
    UsePins(BankOf(writer[g].burst_cell));
    words_written[writer[g].burst_cell] := writer[g].burst_word + 1;
    if writer[g].burst_word = WORDS_PER_CELL - 1 then
      undefine writer[g].burst_cell;
      undefine writer[g].burst_word;
    else
      writer[g].burst_word := writer[g].burst_word + 1;
    endif;
  endif;
  if writer[g].pin_stage.valid then
    if !isundefined(writer[g].pin_stage.cell) then
      if !isundefined(writer[g].burst_cell) then
        error "write burst overlaps the next cell";
      endif;
      UsePins(BankOf(writer[g].pin_stage.cell));
      words_written[writer[g].pin_stage.cell] := 1;
      writer[g].burst_cell := writer[g].pin_stage.cell;
      writer[g].burst_word := 1;
    endif;
  endif;
end;

function FirstInput(input: Input): boolean;
begin
  return input >= 1 & input <= 4 * QUEUE_COUNT;
end;

function LaterInput(input: Input): Input;
begin
  return input - 4 * QUEUE_COUNT;
end;

procedure WriterAdvance(g: Group; input: Input);
var code: 0..3;
begin
  -- Pin stage leaves, choice stage moves to the pins
  ClearHeader(writer[g].pin_stage);
  if writer[g].choice_stage.valid then
    writer[g].pin_stage := writer[g].choice_stage;
    ClearHeader(writer[g].choice_stage);
    if writer[g].operation.valid | writer[g].follow.valid then
      error "writer operation still waiting when the next cell reaches the pins";
    endif;
    writer[g].operation.valid := true;
    writer[g].operation.kind := OP_CELL;
    writer[g].operation.header := writer[g].pin_stage;
  endif;

  HashStage(g);

  -- Pop from the ingress FIFO
  if input = 0 then
    return;
  endif;
  budget[g] := budget[g] - 1;
  writer[g].hash_stage.valid := true;
  if FirstInput(input) then
    code := (input - 1) % 4;
    writer[g].hash_stage.kind := CELL_FIRST;
    writer[g].hash_stage.queue := (input - 1) / 4;
    writer[g].hash_stage.express := code >= 2;
    writer[g].hash_stage.last := code % 2 = 1;
    writer[g].hash_stage.rank := in_flight[g][writer[g].hash_stage.queue];
    writer[g].hash_stage.index := 0;
    in_flight[g][writer[g].hash_stage.queue] := in_flight[g][writer[g].hash_stage.queue] + 1;
    writer[g].ingress_queue := writer[g].hash_stage.queue;
    writer[g].ingress_index := 1 % INDEX_COUNT;
  else
    code := LaterInput(input);
    if code = 3 then
      writer[g].hash_stage.kind := CELL_ERR;
    else
      writer[g].hash_stage.kind := CELL_NEXT;
    endif;
    writer[g].hash_stage.queue := writer[g].ingress_queue;
    writer[g].hash_stage.last := code != 1;
    writer[g].hash_stage.index := writer[g].ingress_index;
    writer[g].ingress_index := (writer[g].ingress_index + 1) % INDEX_COUNT;
  endif;
  writer[g].ingress_open := !writer[g].hash_stage.last;
  if writer[g].hash_stage.last then
    undefine writer[g].ingress_queue;
    undefine writer[g].ingress_index;
  endif;
end;

-- One cell every four cycles at most. A group keeps the last cell of its
-- budget to close an open frame, and stops starting frames in a drain.
function InputAllowed(g: Group; input: Input): boolean;
begin
  if input = 0 then
    return true;
  endif;
  if writer[g].hash_stage.valid | writer[g].choice_stage.valid | writer[g].pin_stage.valid then
    return false;
  endif;
  if budget[g] = 0 then
    return false;
  endif;
  if FirstInput(input) then
    return !draining & !writer[g].ingress_open
           & (budget[g] > 1 | (input - 1) % 2 = 1)
           & in_flight[g][(input - 1) / 4] < CELL_COUNT;
  endif;
  return writer[g].ingress_open & (budget[g] > 1 & !draining | LaterInput(input) != 1);
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

procedure CountChain(head: Cell; tail: Cell; var owners: array [Cell] of 0..31);
var at: Cell;
begin
  at := head;
  for step: 0..CELL_COUNT-1 do
    owners[at] := owners[at] + 1;
    if at = tail then
      return;
    endif;
    if link_pins.valid & link_pins.cell = at then
      if isundefined(link_pins.entry.next) then
        owners[at] := owners[at] + 1;
        return;
      endif;
      at := link_pins.entry.next;
    elsif isundefined(link[at].next) then
      owners[at] := owners[at] + 1;
      return;
    else
      at := link[at].next;
    endif;
  endfor;
  owners[at] := owners[at] + 1;
end;

procedure CountHeader(header: Header; var owners: array [Cell] of 0..31);
begin
  if header.valid then
    if !isundefined(header.cell) then
      owners[header.cell] := owners[header.cell] + 1;
    endif;
  endif;
end;

function OwnedOnce(): boolean;
var owners: array [Cell] of 0..31;
begin
  for cell: Cell do
    if free[cell] then
      owners[cell] := 1;
    else
      owners[cell] := 0;
    endif;
  endfor;
  for g: Group do
    -- Cells between bank choice and their link operation belong to the writer
    CountHeader(writer[g].choice_stage, owners);
    if writer[g].operation.valid then
      CountHeader(writer[g].operation.header, owners);
    endif;
    if writer[g].frame.state = RECORD_STORE then
      CountChain(writer[g].frame.head, writer[g].frame.tail, owners);
    endif;
  endfor;
  for q: Queue do
    if queue_table[q].state = QUEUE_LINKED then
      CountChain(queue_table[q].head, queue_table[q].tail, owners);
    endif;
    if !isundefined(queue_table[q].pending_head) then
      CountChain(queue_table[q].pending_head, queue_table[q].pending_tail, owners);
    endif;
    -- A cell taken by the reader has left its queue
    switch reader[q].phase
    case READER_CLAIM, READER_READ, READER_WAIT:
      owners[reader[q].cell] := owners[reader[q].cell] + 1;
    case READER_LOOKUP:
      if queue_table[q].state != QUEUE_LINKED then
        owners[reader[q].cell] := owners[reader[q].cell] + 1;
      endif;
    else
    endswitch;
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
  even_cycle := true;
  for cell: Cell do
    free[cell] := true;
    free_seen[cell] := true;
    words_written[cell] := 0;
    undefine cell_data[cell];
    undefine link[cell];
  endfor;
  undefine link_pins;
  link_pins.valid := false;
  undefine link_write_next;
  link_write_next.valid := false;
  link_read_used := false;
  for bank: Bank do
    busy[bank] := 0;
    claimed[bank] := false;
    bank_pins[bank] := false;
  endfor;
  for q: Queue do
    undefine queue_table[q];
    queue_table[q].state := QUEUE_EMPTY;
    queue_table[q].open := false;
    queue_table[q].pending_frames := 0;
    queue_table[q].ready_frames := 0;
    ready_seen[q] := false;
    tail_taken[q] := false;
    update_busy[q] := false;
    updated[q] := false;

    undefine reader[q];
    reader[q].slot := false;
    reader[q].phase := READER_IDLE;
    reader[q].event := EVENT_NONE;
    reader[q].held := false;
  endfor;
  for g: Group do
    undefine writer[g];
    ClearHeader(writer[g].hash_stage);
    ClearHeader(writer[g].choice_stage);
    ClearHeader(writer[g].pin_stage);
    ClearOperation(writer[g].operation);
    ClearOperation(writer[g].follow);
    writer[g].frame.state := RECORD_IDLE;
    writer[g].ingress_open := false;
    budget[g] := CELL_BUDGET;
    for q: Queue do
      in_flight[g][q] := 0;
    endfor;
  endfor;
  reclaim_busy := false;
  undefine reclaim_head;
  undefine reclaim_tail;
  draining := false;
  undefine stall;
end;

-- ----------------------------------------------------------------------------
-- Progress measure
-- ----------------------------------------------------------------------------

function HeaderWork(header: Header): Work;
begin
  if header.valid then
    return 1;
  endif;
  return 0;
end;

function Remaining(): Work;
var sum: Work;
begin
  sum := 0;
  for cell: Cell do
    if !free[cell] then
      sum := sum + 1;
    endif;
  endfor;
  for q: Queue do
    sum := sum + queue_table[q].ready_frames + queue_table[q].pending_frames;
    if reader[q].slot then
      sum := sum + 1;
    endif;
    if reader[q].phase != READER_IDLE then
      sum := sum + 1;
    endif;
  endfor;
  for g: Group do
    sum := sum + HeaderWork(writer[g].hash_stage) + HeaderWork(writer[g].choice_stage);
    if writer[g].operation.valid | writer[g].follow.valid then
      sum := sum + 1;
    endif;
    if writer[g].frame.state != RECORD_IDLE | writer[g].ingress_open then
      sum := sum + 1;
    endif;
  endfor;
  if reclaim_busy then
    sum := sum + 1;
  endif;
  return sum;
end;

-- In a drain the packer closes its open frame as soon as it can
function DrainInput(g: Group; input: Input): boolean;
begin
  if !draining | input != 0 | !writer[g].ingress_open then
    return true;
  endif;
  return !InputAllowed(g, 4 * QUEUE_COUNT + 2);
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset input_a: Input; input_b: Input do
  rule "core cycle"
    InputAllowed(0, input_a) & InputAllowed(1, input_b)
    & DrainInput(0, input_a) & DrainInput(1, input_b)
  ==>
  var seen: array [Cell] of boolean;
  var before: Work;
  var dequeued: boolean;
  begin
    seen := free;
    before := Remaining();

    if FAULT = 3 then
      if even_cycle then
        ExecuteOperation(0);
      else
        ExecuteOperation(1);
      endif;
    endif;

    -- Reader bank claims go first. Reader 0 wins a tie in even cycles.
    if even_cycle then
      for r: Queue do
        ReaderCycle(r);
      endfor;
    else
      for step: Queue do
        ReaderCycle(QUEUE_COUNT - 1 - step);
      endfor;
    endif;
    ReclaimCycle();

    -- Writer pins and link slots, one operation a cycle, writer 0 first
    WriterPins(0);
    WriterPins(1);
    if FAULT = 4 then
      ExecuteOperation(0);
      ExecuteOperation(1);
    elsif FAULT != 3 then
      if writer[0].follow.valid | writer[0].operation.valid then
        TryOperation(0);
      else
        TryOperation(1);
      endif;
    endif;

    -- Writer stages, group A chooses its bank first
    WriterAdvance(0, input_a);
    WriterAdvance(1, input_b);

    -- The scheduler dequeues one ready frame a cycle, the lowest queue first.
    -- It sees the queue state of the cycle before.
    dequeued := false;
    for q: Queue do
      if !dequeued & ready_seen[q] & queue_table[q].ready_frames > 0 & !reader[q].slot then
        queue_table[q].ready_frames := queue_table[q].ready_frames - 1;
        reader[q].slot := true;
        dequeued := true;
      endif;
    endfor;

    -- A link write may meet the free of its cell in one cycle, but never
    -- land in a cell that was free or had a new owner when the cycle began
    if link_pins.valid then
      if seen[link_pins.cell] then
        error "link write reaches a free cell";
      endif;
      cover "link write meets the free of its cell" free[link_pins.cell];
      if !free[link_pins.cell] then
        if cell_data[link_pins.cell].group != link_pins.owner.group
            | cell_data[link_pins.cell].queue != link_pins.owner.queue
            | cell_data[link_pins.cell].index != link_pins.owner.index then
          error "link write reaches a cell of another frame";
        endif;
        link[link_pins.cell] := link_pins.entry;
      endif;
    endif;

    -- Clock edge
    link_pins := link_write_next;
    undefine link_write_next;
    link_write_next.valid := false;
    link_read_used := false;
    for bank: Bank do
      if claimed[bank] then
        busy[bank] := BUSY_CLAIMED;
      elsif busy[bank] > 0 then
        busy[bank] := busy[bank] - 1;
      endif;
      claimed[bank] := false;
      bank_pins[bank] := false;
    endfor;
    free_seen := seen;
    for q: Queue do
      ready_seen[q] := queue_table[q].ready_frames > 0;
      tail_taken[q] := false;
      update_busy[q] := updated[q];
      updated[q] := false;
    endfor;
    even_cycle := !even_cycle;

    if draining then
      if Remaining() < before | Remaining() = 0 then
        stall := 0;
      elsif stall = STALL_LIMIT then
        error "drain makes no progress";
      else
        stall := stall + 1;
      endif;
    endif;
  end;
end;

rule "inputs stop"
  !draining
==>
begin
  draining := true;
  stall := 0;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every cell has exactly one owner"
  OwnedOnce();

invariant "open frame and cut-through record agree"
  forall q: Queue do
    forall g: Group do
      (queue_table[q].open & queue_table[q].owner = g)
      = (writer[g].frame.state = RECORD_CUT & writer[g].frame.queue = q)
    endforall
  endforall;

invariant "pending chain only behind an open frame"
  forall q: Queue do
    !isundefined(queue_table[q].pending_head) -> queue_table[q].open
  endforall;

invariant "held tail belongs to its reader"
  forall q: Queue do
    queue_table[q].state = QUEUE_HELD
    -> (reader[q].held & reader[q].event = EVENT_NONE & reader[q].cell = queue_table[q].tail)
  endforall;
