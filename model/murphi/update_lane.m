-- CONSTANTS

-- One bank with the design's queue and aging limit, over two words of two
-- fields. Two words are the pair that one cell updates.
--
-- Lookups only take port cycles. Their data and the LFSR are left out, since
-- the order of a lookup against an update of its word is free. Cells may
-- arrive in any cycle, which covers the rate of one in 8. Deadlock is checked
-- through the aging bound and not through a liveness property, whose proof
-- runs far past five minutes at this size.
const
  QUEUE_SIZE:   8;
  PENDING_SIZE: 3;       -- a read starts only with no write pending, so 3 in flight
  AGE_LIMIT:    16;
  LOOKUP_DELAY: 2;       -- top station, then the partition input register
  WORD_COUNT:   2;
  FIELD_COUNT:  2;

-- TYPES

type
  Word:   0..WORD_COUNT-1;
  Field:  0..FIELD_COUNT-1;
  Bit:    0..1;
  Weight: 0..2*WORD_COUNT*FIELD_COUNT-1;
  Data:   array [Field] of Weight;
  Age:    0..AGE_LIMIT;

  QueueIndex:   0..QUEUE_SIZE-1;
  QueueCount:   0..QUEUE_SIZE;
  PendingIndex: 0..PENDING_SIZE-1;
  PendingCount: 0..PENDING_SIZE;

  -- A cell carries one bundle's weights for destinations 8g+b and 8g+b+4,
  -- which fall in two words of one bank. The weights are chosen when the cell
  -- leaves the skid buffer.
  Cell: record
    valid: boolean;
    field: Field;
  end;

  Entry: record
    valid:  boolean;
    word:   Word;
    field:  Field;
    weight: Weight;
    data:   Data;        -- read data, once read
  end;

  Write: record
    valid: boolean;
    word:  Word;
    data:  Data;
  end;

  PortUse: enum { PORT_IDLE, PORT_LOOKUP, PORT_WRITE, PORT_READ, PORT_REFILL };

-- STATE

var
  ram:              array [Word] of Data;

  skid:             array [0..1] of Cell;
  rx_ready:         boolean;

  queue:            array [QueueIndex] of Entry;
  queue_count:      QueueCount;
  read_slot:        Entry;                  -- read issued at the last edge
  read_register:    Entry;
  pending:          array [PendingIndex] of Write;
  pending_count:    PendingCount;
  last_write:       Write;                  -- update write done at the last edge
  age:              Age;

  lookup_ready:     boolean;
  lookup_pipe:      array [1..LOOKUP_DELAY] of boolean;

  refill_requested: boolean;
  refill_active:    boolean;
  refill_word:      Word;
  refill_value:     Bit;

  expected:         array [Word] of Data;   -- newest accepted values, checks only

-- HELPERS

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearCell(var cell: Cell);
begin
  undefine cell;
  cell.valid := false;
end;

procedure ClearWrite(var write: Write);
begin
  undefine write;
  write.valid := false;
end;

function LaneEmpty(): boolean;
begin
  return !skid[0].valid & queue_count = 0 & !read_slot.valid
         & !read_register.valid & pending_count = 0;
end;

function LookupsEmpty(): boolean;
begin
  return !lookup_ready & forall i: 1..LOOKUP_DELAY do !lookup_pipe[i] end;
end;

-- The lane never computes on weights, so their values can be chosen freely.
-- Every field has its own two values, so a weight that lands in another word
-- or field shows, and every update writes the one that the field does not
-- hold, so a lost or reordered update shows.
function Tag(word: Word; field: Field; value: Bit): Weight;
begin
  return 2 * (word * FIELD_COUNT + field) + value;
end;

procedure MakeEntry(var entry: Entry; cell: Cell; word: Word);
begin
  expected[word][cell.field] := Tag(word, cell.field, 1 - expected[word][cell.field] % 2);
  undefine entry;
  entry.valid  := true;
  entry.word   := word;
  entry.field  := cell.field;
  entry.weight := expected[word][cell.field];
end;

-- A field is known to hold its newest value in a merge unless a later update
-- of the same field is already accepted behind the entry being merged.
function LaterUpdate(word: Word; field: Field): boolean;
begin
  return (read_slot.valid & read_slot.word = word & read_slot.field = field)
         | exists i: QueueIndex do
             i < queue_count & queue[i].word = word & queue[i].field = field
           end;
end;

procedure Push(entry: Entry);
begin
  assert queue_count < QUEUE_SIZE "update queue overflows";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

procedure PopQueue(var entry: Entry);
begin
  entry := queue[0];
  for i := 0 to QUEUE_SIZE-2 do
    queue[i] := queue[i+1];
  endfor;
  ClearEntry(queue[QUEUE_SIZE-1]);
  queue_count := queue_count - 1;
end;

-- CLOCK EDGE

procedure Edge(rx_valid: boolean; cell: Cell; lookup_valid: boolean;
               refill_command: boolean; refill_weight: Bit);
var
  leave:        boolean;
  waiting:      boolean;
  port:         PortUse;
  merged:       Write;
  first_entry:  Entry;
  second_entry: Entry;
  read_entry:   Entry;
  next_age:     Age;
begin
  -- SKID BUFFER OUTPUT
  -- A cell leaves only when the queue has room for both of its entries.
  leave := skid[0].valid & queue_count + 2 <= QUEUE_SIZE;

  -- BANK PORT
  waiting := pending_count > 0 | queue_count > 0 | leave;
  if age = AGE_LIMIT then
    assert waiting "claim with no operation waiting";
  endif;

  if lookup_pipe[LOOKUP_DELAY] then
    assert age < AGE_LIMIT "lookup reaches a claimed port";
    port := PORT_LOOKUP;
  elsif refill_active then
    port := PORT_REFILL;
  elsif pending_count > 0 then
    port := PORT_WRITE;
  elsif waiting then
    port := PORT_READ;
  else
    port := PORT_IDLE;
  endif;

  -- MERGE WITH FORWARDING
  ClearWrite(merged);
  if read_register.valid then
    merged.valid := true;
    merged.word  := read_register.word;
    merged.data  := read_register.data;
    if last_write.valid & last_write.word = read_register.word then
      merged.data := last_write.data;
    endif;
    for i: PendingIndex do
      if i < pending_count & pending[i].word = read_register.word then
        merged.data := pending[i].data;
      endif;
    endfor;
    merged.data[read_register.field] := read_register.weight;
    for f: Field do
      if !LaterUpdate(merged.word, f) then
        assert merged.data[f] = expected[merged.word][f] "write does not hold the newest value of a field";
      endif;
    endfor;
  endif;

  -- RAM WRITE
  -- The read in the read register was taken one edge before the last write,
  -- so that write is still compared in the merge after it has left the list.
  ClearWrite(last_write);
  if port = PORT_WRITE then
    ram[pending[0].word] := pending[0].data;
    last_write := pending[0];
    for i := 0 to PENDING_SIZE-2 do
      pending[i] := pending[i+1];
    endfor;
    ClearWrite(pending[PENDING_SIZE-1]);
    pending_count := pending_count - 1;
  elsif port = PORT_REFILL then
    for f: Field do
      ram[refill_word][f] := Tag(refill_word, f, refill_value);
    endfor;
    if refill_word = WORD_COUNT-1 then
      refill_active    := false;
      refill_requested := false;
      undefine refill_word;
      undefine refill_value;
    else
      refill_word := refill_word + 1;
    endif;
  endif;

  if merged.valid then
    assert pending_count < PENDING_SIZE "pending writes overflow";
    pending[pending_count] := merged;
    pending_count := pending_count + 1;
  endif;

  -- READ PIPELINE
  read_register := read_slot;
  ClearEntry(read_slot);

  if leave then
    MakeEntry(first_entry, skid[0], 0);
    MakeEntry(second_entry, skid[0], 1);
  endif;

  -- An empty queue passes the first entry of a leaving cell straight to the
  -- port, as in the uncontended latency.
  if port = PORT_READ then
    if queue_count > 0 then
      PopQueue(read_entry);
      if leave then
        Push(first_entry);
        Push(second_entry);
      endif;
    else
      read_entry := first_entry;
      Push(second_entry);
    endif;
    read_slot := read_entry;
    read_slot.data := ram[read_entry.word];
  elsif leave then
    Push(first_entry);
    Push(second_entry);
  endif;

  -- AGING
  -- The age counts the cycles that the lane has waited for its port since it
  -- last had it.
  if !waiting | port = PORT_WRITE | port = PORT_READ then
    next_age := 0;
  else
    assert age < AGE_LIMIT "update lane waits past the aging limit";
    next_age := age + 1;
  endif;
  age := next_age;

  -- LOOKUPS
  for i := LOOKUP_DELAY to 2 by -1 do
    lookup_pipe[i] := lookup_pipe[i-1];
  endfor;
  lookup_pipe[1] := lookup_valid & lookup_ready;

  -- SKID BUFFER INPUT
  if leave then
    skid[0] := skid[1];
    ClearCell(skid[1]);
  endif;
  if rx_valid & rx_ready then
    if skid[0].valid then
      assert !skid[1].valid "skid buffer overflows";
      skid[1] := cell;
    else
      skid[0] := cell;
    endif;
  endif;

  -- REFILL
  -- The refill waits until accepted lookups and the whole lane have drained.
  if refill_command then
    refill_requested := true;
    refill_value     := refill_weight;
  endif;
  if refill_requested & !refill_active & LaneEmpty() & LookupsEmpty() then
    refill_active := true;
    refill_word   := 0;
    for w: Word do
      for f: Field do
        expected[w][f] := Tag(w, f, refill_value);
      endfor;
    endfor;
  endif;

  -- READIES
  -- A lookup accepted at the next edge reaches the port LOOKUP_DELAY edges after
  -- that, when a lane that is not served meanwhile has reached its limit.
  rx_ready     := !skid[1].valid & !refill_requested;
  lookup_ready := !refill_requested & age + LOOKUP_DELAY != AGE_LIMIT;
end;

ruleset rx_valid: boolean; field: Field; lookup_valid: boolean; command: 0..2 do
  rule "clock edge"
    (rx_valid | field = 0) & (command = 0 | !refill_requested)
  ==>
  var
    cell: Cell;
  begin
    ClearCell(cell);
    if rx_valid then
      cell.valid := true;
      cell.field := field;
    endif;
    if command = 0 then
      Edge(rx_valid, cell, lookup_valid, false, 0);
    else
      Edge(rx_valid, cell, lookup_valid, true, command - 1);
    endif;
  end;
endruleset;

-- START

-- Initialization has written every field with the level-0 weight.
startstate "initialized"
begin
  for w: Word do
    for f: Field do
      ram[w][f]      := Tag(w, f, 1);
      expected[w][f] := Tag(w, f, 1);
    endfor;
  endfor;

  for i: 0..1 do
    ClearCell(skid[i]);
  endfor;
  rx_ready := true;

  for i: QueueIndex do
    ClearEntry(queue[i]);
  endfor;
  queue_count := 0;
  ClearEntry(read_slot);
  ClearEntry(read_register);
  for i: PendingIndex do
    ClearWrite(pending[i]);
  endfor;
  pending_count := 0;
  ClearWrite(last_write);
  age := 0;

  lookup_ready := true;
  for i: 1..LOOKUP_DELAY do
    lookup_pipe[i] := false;
  endfor;

  refill_requested := false;
  refill_active    := false;
  undefine refill_word;
  undefine refill_value;
end;

-- PROPERTIES

invariant "drained lane holds the last update of every field"
  (LaneEmpty() & !refill_active) -> forall w: Word do ram[w] = expected[w] end;
