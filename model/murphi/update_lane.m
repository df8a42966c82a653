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
  SLOT_COUNT:   2;       -- write slots, so up to 3 reads in flight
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
  SlotIndex:    0..SLOT_COUNT-1;
  SlotCount:    0..SLOT_COUNT;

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

  -- A slot's word and data are compared only while it is pending or was
  -- written at the last edge.
  Slot: record
    pending: boolean;
    recent:  boolean;
    word:    Word;
    data:    Data;
  end;

  PortUse: enum { PORT_IDLE, PORT_LOOKUP, PORT_WRITE, PORT_DIRECT, PORT_READ, PORT_REFILL };

-- STATE

var
  ram:              array [Word] of Data;

  skid:             array [0..1] of Cell;
  rx_ready:         boolean;

  queue:            array [QueueIndex] of Entry;
  queue_count:      QueueCount;
  read_slot:        Entry;                  -- read issued at the last edge
  read_register:    Entry;                  -- merge in this cycle
  merge_held:       boolean;                -- the merge held at the last edge
  slot:             array [SlotIndex] of Slot;
  newest:           SlotIndex;              -- slot loaded by the last merge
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

procedure ClearSlot(var held: Slot);
begin
  undefine held;
  held.pending := false;
  held.recent  := false;
end;

function PendingCount(): SlotCount;
var
  count: SlotCount;
begin
  count := 0;
  for s: SlotIndex do
    if slot[s].pending then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function SlotMatch(s: SlotIndex; word: Word): boolean;
begin
  if slot[s].pending | slot[s].recent then
    return slot[s].word = word;
  endif;
  return false;
end;

function LaneEmpty(): boolean;
begin
  return !skid[0].valid & queue_count = 0 & !read_slot.valid
         & !read_register.valid & PendingCount() = 0;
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
  candidate:    boolean;
  busy:         boolean;
  pending:      SlotCount;
  in_flight:    0..SLOT_COUNT+2;
  hold:         boolean;
  port:         PortUse;
  match:        array [SlotIndex] of boolean;
  merged:       Data;
  load_slot:    SlotIndex;
  write_slot:   SlotIndex;
  written:      array [SlotIndex] of boolean;
  first_entry:  Entry;
  second_entry: Entry;
  read_entry:   Entry;
begin
  -- SKID BUFFER OUTPUT
  -- A cell leaves only when the queue has room for both of its entries.
  leave     := skid[0].valid & queue_count + 2 <= QUEUE_SIZE;
  candidate := queue_count > 0 | leave;
  pending   := PendingCount();
  busy      := pending > 0 | read_register.valid | candidate;

  in_flight := pending;
  if read_slot.valid then
    in_flight := in_flight + 1;
  endif;
  if read_register.valid then
    in_flight := in_flight + 1;
  endif;
  cover "three reads in flight" in_flight = 3;

  -- BANK PORT
  -- A read waits for pending slot writes but not for a merge in progress,
  -- which then goes to a slot instead of the port. The merge's own direct
  -- write comes last.
  if age = AGE_LIMIT then
    assert busy "claim with no operation waiting";
  endif;

  if lookup_pipe[LOOKUP_DELAY] then
    assert age < AGE_LIMIT "lookup reaches a claimed port";
    port := PORT_LOOKUP;
  elsif refill_active then
    port := PORT_REFILL;
  elsif pending > 0 then
    port := PORT_WRITE;
  elsif candidate then
    port := PORT_READ;
  elsif read_register.valid then
    port := PORT_DIRECT;
  else
    port := PORT_IDLE;
  endif;

  -- MERGE WITH FORWARDING
  -- With both slots pending the merge loads the oldest one, so it completes
  -- only when the port writes that slot. Under a lookup it holds its read
  -- register and compares again. The read stage is empty then.
  hold      := read_register.valid & pending = SLOT_COUNT & port = PORT_LOOKUP;
  load_slot := 1 - newest;
  if slot[load_slot].pending then
    write_slot := load_slot;
  else
    write_slot := newest;
  endif;

  if read_register.valid then
    for s: SlotIndex do
      match[s] := SlotMatch(s, read_register.word);
    endfor;
    assert !(match[0] & match[1]) "both write slots match the merged word";

    merged := read_register.data;
    if match[0] then
      merged := slot[0].data;
    elsif match[1] then
      merged := slot[1].data;
    endif;
    merged[read_register.field] := read_register.weight;

    if hold then
      assert !read_slot.valid "read data lost behind a held merge";
      cover "merge held" true;
    else
      assert !slot[load_slot].pending | (port = PORT_WRITE & write_slot = load_slot)
        "merge loads a pending slot that is not written at its edge";
      for s: SlotIndex do
        assert !(match[s] & slot[s].pending) | (port = PORT_WRITE & write_slot = s)
          "merge forwards from a pending slot that is not written at its edge";
      endfor;
      cover "slot 0 forwards" match[0];
      cover "slot 1 forwards" match[1];
      cover "pending slot forwards at its write" exists s: SlotIndex do match[s] & slot[s].pending end;
      cover "slot written at the last edge forwards" exists s: SlotIndex do match[s] & slot[s].recent end;
      cover "held merge released" merge_held;
      for f: Field do
        if !LaterUpdate(read_register.word, f) then
          assert merged[f] = expected[read_register.word][f] "write does not hold the newest value of a field";
        endif;
      endfor;
    endif;
  endif;

  -- RAM WRITE
  for s: SlotIndex do
    written[s] := false;
  endfor;

  if port = PORT_WRITE then
    ram[slot[write_slot].word] := slot[write_slot].data;
    slot[write_slot].pending := false;
    written[write_slot] := true;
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

  -- SLOT LOAD
  -- Every merge that completes loads the slot that is not the newest, also
  -- when it writes straight to the port. Only a slot write marks a slot as
  -- written at the last edge, because a direct write of entry k-2 never
  -- falls on the edge that opens the merge of entry k.
  if read_register.valid & !hold then
    slot[load_slot].word := read_register.word;
    slot[load_slot].data := merged;
    if port = PORT_DIRECT then
      ram[read_register.word] := merged;
    else
      slot[load_slot].pending := true;
    endif;
    newest := load_slot;
  endif;

  for s: SlotIndex do
    slot[s].recent := written[s];
    if !slot[s].pending & !slot[s].recent then
      ClearSlot(slot[s]);
    endif;
  endfor;

  -- READ PIPELINE
  merge_held := hold;
  if !hold then
    read_register := read_slot;
  endif;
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
  -- The age counts the edges in a row that a busy lane has lost to lookups.
  assert !(busy & port = PORT_IDLE) "busy lane leaves its port idle";
  if busy & port = PORT_LOOKUP then
    assert age < AGE_LIMIT "update lane waits past the aging limit";
    age := age + 1;
  else
    age := 0;
  endif;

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
  merge_held := false;
  for s: SlotIndex do
    ClearSlot(slot[s]);
  endfor;
  newest := 0;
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
