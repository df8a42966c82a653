Cryolite-FCU interface
======================

This is what a user of fcu_top, and of each hardened partition, sees at the
ports and in the configuration registers. Every handshake is valid/ready: a
transfer happens at a rising edge of its clock where both valid and ready are
high. A valid, once raised, is held with its data until the transfer. Readies
may rise and fall at any time. Cycle numbers count rising edges of ``clk``.

Clocks and resets
-----------------

================ ===== ==========================================================
Port             Dir   Description
================ ===== ==========================================================
``clk``          in    Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``        in    Core reset, active low, asynchronous at the port
``ring_clk``     in    Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``   in    Ring reset, active low, asynchronous at the port
``test_mode``    in    1 in every test mode, 0 in functional operation
``scan_en``      in    Scan shift enable
================ ===== ==========================================================

Every instance passes each reset through a two-flop synchronizer in its own
domain. The synchronized reset falls at the second rising edge of its clock
after the port falls, and the flops it resets are cleared at the third edge.
It rises again at the second edge after the port rises. All other flops reset
synchronously.

After power-up the state of each domain is undefined until its first reset
has acted, at the third rising edge of its clock with the port reset low.
Readies and valids may be high before that edge, so every valid must be held
low and every output ignored until then. The simulation checks in the RTL
count only from a cycle in which their synchronized reset was low.

Minimum reset lengths, with the other clock running:

- ``rst_n`` low for at least 32 ``clk`` cycles.
- ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles.

The derivation is in the specification, section Resets.

Core reset alone (``rst_n`` low, ring running):

- Every core pipeline, station, queue, counter and configuration register
  returns to its reset value. Levels and weights in transit are lost, and a
  lookup accepted in the last cycles before the synchronized reset gets no
  result.
- Every ready of the core domain is low from the synchronized reset until the
  instance has initialized its memories (64 cycles in a tile, 256 in the
  link-selection partition, plus a few cycles of pipeline).
- Tile state words are written as *unreported* (see Congestion tile). The
  first sample of every queue after the reset therefore reports its level.
- The ring keeps running. A packet for an instance whose core is in reset or
  initializing returns with status *error* and no register access. An access
  in progress when the core reset arrives completes on the ring with status
  *error*, or with status *ok* and its data when the acknowledge reached
  the node before the reset.

Ring reset alone (``ring_rst_n`` low, core running):

- Every ring node and ring station is cleared, and a packet in flight is lost.
- ``ring_in_ready`` is low from the synchronized ring reset until the 11th
  ``ring_clk`` edge after ``ring_rst_n`` rises.
- The core keeps its configuration and its traffic. A core access already
  started completes in the core, and its acknowledge is discarded.

A port accepts no transfer while the logic behind it is in reset or
initializing. Every input interface therefore has a ready.

Top ports (fcu_top)
-------------------

===================== ===== ====== ==========================================
Port                  Dir   Width  Description
===================== ===== ====== ==========================================
``depth_valid``       in    4      Depth beat valid, bit t for tile t
``depth_data``        in    384    Depth beat of tile t at bits 96t+95:96t
``depth_ready``       out   4      Tile t accepts a beat
``rx_valid``          in    1      Received flow-control cell valid
``rx_cell``           in    40     Received flow-control cell
``rx_ready``          out   1      Received cell accepted
``lookup_valid``      in    1      Lookup request valid
``lookup_dest``       in    10     Destination of the lookup
``lookup_ready``      out   1      Lookup accepted
``result_valid``      out   1      Lookup result, 8 cycles after acceptance
``result_bundle``     out   4      Selected link bundle
``bcast_valid``       out   1      Broadcast control cell valid
``bcast_cell``        out   128    Broadcast control cell
``bcast_ready``       in    1      Transmit MACs accept the cell
``ring_in_valid``     in    1      Ring flit from the master
``ring_in_first``     in    1      Flit is a packet header
``ring_in_data``      in    16     Flit
``ring_in_ready``     out   1      The master may send
``ring_out_valid``    out   1      Ring flit back to the master
``ring_out_first``    out   1      Flit is a packet header
``ring_out_data``     out   16     Flit
``scan_in``           in    88     Scan chain inputs
``scan_out``          out   88     Scan chain outputs
===================== ===== ====== ==========================================

The master must take every flit on ``ring_out_*`` as it comes; the ring has
no back-pressure on its return.

Scan chain bits: tile t uses ``scan_in[16t+15:16t]``, u_link_select uses
``scan_in[79:64]`` and the top's own logic ``scan_in[87:80]``. In each
instance the highest chain bit is its ring-domain chain and the others hold
core-domain flops. ``scan_out`` follows the same order.

Partition ports
---------------

fcu_tile:

===================== ===== ====== ==========================================
Port                  Dir   Width  Description
===================== ===== ====== ==========================================
``clk``, ``rst_n``    in    1      Core clock and raw core reset
``ring_clk``          in    1      Ring clock (the test clock in ``shift``)
``ring_rst_n``        in    1      Raw ring reset
``test_mode``         in    1      Test mode
``scan_en``           in    1      Scan shift enable
``depth_valid``       in    1      Depth beat valid
``depth_data``        in    96     Four samples
``depth_ready``       out   1      Registered ready
``level_valid``       out   1      Level beat valid
``level_data``        out   64     Four level slots
``level_ready``       in    1      Top station accepts the beat
``ring_in_valid``     in    1      Ring flit in
``ring_in_first``     in    1
``ring_in_data``      in    16
``ring_out_valid``    out   1      Ring flit out, registered
``ring_out_first``    out   1
``ring_out_data``     out   16
``scan_in``           in    16     Chains 0 to 14 core, 15 ring
``scan_out``          out   16
``node_id``           in    3      Ring node id, tied to 1 + t for u_tile<t>
===================== ===== ====== ==========================================

One tile layout serves all four instances, so the ring node id comes from a
strap at ``node_id`` and not from a parameter.

fcu_link_select has the same clock, reset, test, ring and scan ports, and:

===================== ===== ====== ==========================================
Port                  Dir   Width  Description
===================== ===== ====== ==========================================
``rx_valid``          in    1      Received cell valid
``rx_cell``           in    40     Received cell
``rx_ready``          out   1      Registered ready
``lookup_valid``      in    1      Lookup request, already accepted at the top
``lookup_dest``       in    10     Destination
``lookup_ready``      out   1      Registered; passed to the top port
``result_valid``      out   1      Result, 6 cycles after ``lookup_valid``
``result_bundle``     out   4      Registered at the pin
===================== ===== ====== ==========================================

Every partition input and output is registered at its pin inside the
partition, or for a handshake signal is one gate from a register, except
``clk``, ``ring_clk``, the resets, ``test_mode``, ``scan_en`` and
``node_id``. The tile's ``level_ready`` drives its output buffer's pop
directly, and u_link_select's ``rx_ready`` is the AND of two registers.

Depth reports
-------------

A beat carries four samples. Sample i is ``depth_data[24i+23:24i]``, laid out
as {queue[7:0], depth[15:0]}. Queue bits [7:6] give the bank, [5:0] the word
in the bank, and [2:0] the priority.

- Slot i must carry a queue of bank i (queue[7:6] = i). A sample in the wrong
  slot is dropped and counted in ``DROP_COUNT``; the other samples of the beat
  are processed.
- ``depth_ready`` is high at most every other cycle. A tile accepts at most one
  beat every two cycles, into a two-entry skid buffer at its pin, so an
  accepted beat is never lost.
- Samples of one queue are processed in arrival order. Two samples of one
  queue in consecutive beats give the same result as if they had been
  processed one at a time.

Averaging and levels
--------------------

The state word of a queue is {parity[3:0], flag, level[2:0], average[19:0]}.
The average is unsigned with 4 fraction bits. For a sample of depth d and
priority p, with k = ``K[p]``:

.. code-block:: text

   diff    = (d << 4) - average          (21-bit signed)
   average = average + (diff >>> k)      (arithmetic shift, floor)

The result always lies between the old average and d << 4. A rising average
stops short of a steady depth by less than 2^(k-4) depth units, since the
step becomes zero; thresholds must be set with that bound in mind.

The raw level is the number of thresholds ``THRESHOLD[p][0..6]`` that are at
or below the new average. With the stored level L and hysteresis width
h = ``HYST[p]``, the low level is the number of thresholds t with
t <= average + h (21-bit sum, no wrap). The new level is:

- the raw level, if it is above L (a rise, flag set to 1);
- the low level, if that is below L (a fall, flag set to 0);
- L otherwise (flag unchanged).

Thresholds need not be sorted; the counts are the definition.

Parity: parity[j] is the even parity of bits [6j+5:6j] of the 24 data bits
{flag, level, average}, so that the XOR of the group and its parity bit is 0.
A word read with the parity of every group wrong is *unreported*. It is
written so at initialization, and is not an error. A word with one to three
groups wrong has a parity error.

A sample of an unreported word starts from average 0, level 0 and flag 0, and
its new level is always reported. A sample of a word with a parity error is
reseeded: the average becomes d << 4, the level the raw level of that average,
the flag 0, ``PARITY_COUNT`` counts one, and the level is always reported.
Otherwise the level is reported when it differs from the stored level.

Level beats
-----------

A tile sends ``level_data[63:0]`` as four 16-bit slots. Slot i is
``level_data[16i+15:16i]`` = {changed, queue[7:0], level[2:0], 4'b0000} for
the sample of slot i of the depth beat. A depth beat gives one level beat if
any of its slots is marked changed, and none otherwise. A slot that is not
changed is all zero. Level beats leave in the order of their depth beats.
While ``level_ready`` is low the tile stops and ``depth_ready`` falls.

With LANES = 2 the same holds. Each lane serves two banks, so the tile
sustains one beat every four cycles, although its skid buffer can still take
two beats two cycles apart.

In a tile with ``level_ready`` high and no earlier beat in progress, a
depth beat taken at edge n raises ``level_valid`` at edge n + 10 at
LANES = 4 and at edge n + 12 at LANES = 2. A beat taken in the other phase of the lanes' two-cycle slot,
which can happen once ``depth_ready`` has been held low, raises it one edge
earlier.

Broadcast cells
---------------

A broadcast cell holds eight 16-bit slots. Slot j is
``bcast_cell[16j+15:16j]`` = {valid, tile[1:0], queue[7:0], level[2:0],
2'b00}. The top takes up to two level beats a cycle, choosing tiles
round-robin. The first beat fills slots 0 to 3 and the second slots 4 to 7.
Slot i of a beat maps to slot i (or 4+i) with valid = changed. A slot with
valid = 0 is all zero, tile bits included, and a cell is only sent with at
least one valid slot. The first beat is taken from the first waiting tile at
or after the round-robin pointer, the second from the next waiting tile after
that, never the first tile again. As each cell is packed, the pointer moves
to the tile after the last one served. Packed cells wait in a two-entry
station and leave in packing order. A core reset sets the pointer to tile 0.

With ``bcast_ready`` high and no other tile waiting, a depth beat taken at
the top port at edge n raises ``bcast_valid`` with its cell at edge n + 12
at LANES = 4, one edge after the top takes the level beat (n + 11 in the
other slot phase under Level beats).

The levels of one queue of one tile leave in the order in which that tile
reported them. Between tiles, the order depends on when each tile's beats
reach the top and then follows the round-robin rule above. No level beat is
lost or duplicated, whatever ``bcast_ready`` does.

Received cells and weights
--------------------------

``rx_cell`` = {reserved[4:0], bundle[3:0], group[6:0], level7[2:0] ..
level0[2:0]}, so level i is ``rx_cell[3i+2:3i]`` and applies to destination
8 x group + i, bundle ``bundle``. Reserved bits are ignored. Cells may arrive
at most one every 8 cycles, and faster senders are held off by ``rx_ready``.

After a core reset the top's ``rx_ready`` stays low until u_link_select has
raised its own ``rx_ready`` once. From then on it follows the top's two-entry
receive station alone, so during a REFILL the top still takes up to two cells
and applies them after the refill.

Each level is mapped through ``LEVEL_MAP`` to a 4-bit weight, and that weight
replaces the field of its bundle in the destination's word. After a core
reset or a REFILL every field holds the level-0 weight until a cell for it
arrives, so the senders must send their current levels again. Weights sit in
four banks of 256 words: bank dest[1:0], word dest[9:2], bundle b in bits
[4b+3:4b].

- Two updates of one field are applied in acceptance order, and the later
  one wins. Updates of other fields of the same word never undo each other.
- The level map is applied when the cell leaves the input skid buffer. A cell
  already past that point keeps the weights of the map it was mapped with.
- Latency: the requirement is that every level of a cell accepted at the top
  port at edge n is written by edge n + 10 when uncontended. Here level i is
  written at edge n + 4 for i = 0 to 3 (word 2g) and n + 5 for i = 4 to 7
  (word 2g+1) when no lookup for its bank is accepted at edges n to n + 3, no
  later cell is accepted at edges n + 1 to n + 3, and every update of earlier
  cells was written by edge n + 1. A later cell's reads go ahead of these
  writes, so two cells accepted back to back write the first cell's words at
  n + 5 and n + 6. No level is ever written earlier than n + 4 and n + 5.
- Under contention a lane with work uses every edge that carries no lookup
  for its bank and loses at most 16 edges in a row (aging rule below), so it
  does each operation it owes within 17 edges. The write of a field update
  follows at most these operations of its lane: a read and a write for each
  entry ahead of it in the top station, the skid buffer and the lane queue,
  a write for each entry ahead that is already read, the read and write of
  the first entry of its cell when it is the second, its own read, and the
  reads of up to two later entries, which can go ahead of its write. With the
  station, the skid buffer and the queue full that is at most 37 operations,
  so every level is written by edge n + 629 while its lane has work until the
  write. A lane can also wait without work while another lane's full queue
  holds the next cell in the skid buffer. No bound is derived for that case.

Lookups
-------

A lookup accepted at the top port at edge n gives ``result_valid`` high with
``result_bundle`` in the cycle after edge n + 8, exactly. Once accepted at the
top, a lookup is always served. The top registers ``lookup_valid &&
lookup_ready``, and the partition serves every valid at its pin, whatever its
own ready shows at that moment. ``result_bundle`` is meaningful only while
``result_valid`` is high.

- A lookup accepted at the top port at edge m reads word dest[9:2] of bank
  dest[1:0] at edge m + 2. It sees every field update written at edge m + 1
  or earlier and none written later, since pending updates are not forwarded
  to lookups. The writes of one word are made in acceptance order, each
  carrying every earlier update of that word, so a lookup always sees a
  prefix, in acceptance order, of the updates of its word.
- Field by field, for level i of a cell accepted at the top port at edge n
  (see Latency under Received cells and weights):

  ============ ============== ========================== ===================================
  Level i      Never seen     Always seen, uncontended   Always seen, while the lane has work
  ============ ============== ========================== ===================================
  0 to 3       n >= m - 2     n <= m - 3                 n <= m - 628
  4 to 7       n >= m - 3     n <= m - 4                 n <= m - 628
  ============ ============== ========================== ===================================

  Uncontended has the meaning of the Latency rule, and there the outcome is
  fixed for every field. Between the two columns that apply, the lookup may
  see the old or the new weight, and the order of the lookup and the update
  is free within the prefix rule.
- With weights w0 .. w15 of that word, P_b = w0 + .. + wb and T = P_15. If
  T = 0 the result is dest[3:0]. Otherwise r is the low byte of the LFSR,
  threshold = (r x T) >> 8, and the result is the smallest b with
  P_b > threshold.
- The LFSR is 16 bits, reset to 16'hACE1, and steps once per lookup served,
  after its value is used: s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}.
- ``lookup_ready`` is low during reset, initialization and refill, and in a
  cycle whose lookup would meet a bank port claimed by the aging rule.

Bank port arbitration
---------------------

Each bank port does one read or write a cycle. In every cycle the port serves,
in order of priority:

1. a lookup read,
2. the bank's oldest pending update write,
3. the bank's next update read,
4. the direct write of the update merged in that cycle.

An update read does not wait for a merge in progress, so the merged word of
one entry can be written after the read of the next one or two entries.

A lane that has lost 16 edges in a row to lookups while it has work claims
its port. The partition then holds ``lookup_ready`` low for the cycle whose
accepted lookup would reach that port, so the claimed cycle carries no
lookup. The claim can find the lane already drained, and that lookup slot is
then unused. Lookups are served one per cycle and field updates sustained at
one per cycle when no bank gets more than 4 of any 8 consecutive lookups.
With more than 4 in 8 on one bank on average both rates cannot be sustained,
and a run of 13 or more lookups on one bank while its lane has work lowers
``lookup_ready`` for a cycle. A lookup stream held on one bank leaves that
bank's lane one cycle in 17. ``lookup_ready`` then falls in 1 cycle of 17,
and received cells are taken at one per 68 cycles (four port operations of
17 cycles) until the stream moves, because a cell leaves the skid buffer
only when every lane has room.

Received cells enter a two-entry skid buffer at the partition pin. A cell
leaves it only when every bank's update queue (8 entries) has room for its
two entries, so ``rx_ready`` is registered and no accepted cell is dropped.

Configuration ring
------------------

The ring passes, in this order, the top node (node 0), u_tile0 to u_tile3
(nodes 1 to 4) and u_link_select (node 5), then returns through a register in
the top to ``ring_out_*``. Each hop carries ``valid``, ``first`` and 16 data
bits, registered at every node.

A packet is three flits. The header, marked by ``first``, is:

========= ======= ===========================================================
Bits      Field   Values
========= ======= ===========================================================
[15:14]   op      0 read, 1 write, 2 command, 3 reserved
[13:11]   node    0 top, 1 to 4 tiles 0 to 3, 5 link select, 6 and 7 none
[10:9]    status  0 sent by the master, 1 ok, 2 error, 3 no node
[8:0]     address register address within the node
========= ======= ===========================================================

The two data flits that follow carry data[15:0], then data[31:16]. A
successful read returns its data in them. Errors and other operations return
them unchanged.

- Only one packet may be outstanding. The master sends a packet only while
  ``ring_in_ready`` is high, and the next one only after the last flit of the
  previous one has returned. Flits of one packet may have gaps.
- The master may cut a packet short with a new header, which discards the
  incomplete packet (it never returns). Data flits sent outside a packet
  are dropped.
- The top's entry register takes every flit offered outside its own reset.
  The master therefore withdraws ``ring_in_valid`` when it asserts
  ``ring_rst_n``, offers no flit while ``ring_in_ready`` is low, and ignores
  ``ring_out_*`` until ``ring_in_ready`` rises.
- A node drops flits until it sees a header. A header in the middle of a
  packet discards the incomplete packet and starts a new one. Data flits
  outside a packet, and flits that arrive while a node holds a complete
  packet, are dropped.
- A node whose id matches holds the packet, does the access in its core
  domain, writes the status (and read data), then forwards the three flits on
  consecutive ring cycles. Other nodes forward every flit unchanged, and
  each partition adds two ring cycles (its pin register and its node's
  output register).
- Status 2 (error) is returned for an unmapped address, a write to a read-only
  register, op 3, a command the node does not have, and an access to a node
  whose core is in reset or initializing.
- The top's return register writes status 3 into any header that comes back
  with status 0.

The core access is a four-phase request and acknowledge handshake between the
ring node and its core domain. Request, address, operation and write data are
held stable while the request is high, and read data and error are held while
the acknowledge is high. The core acts on a request only once its synchronized
request rises while the core is ready.

The ring side sees, through a synchronizer, a flag that is high while the
core is ready or an access is in progress there. A command that makes the
core busy (REFILL) therefore completes normally, and only a core reset fails
an access in progress. After a ring reset that cut a long access, a new
request can rise while the core is still busy. The core finishes the old
access without acknowledging it and then serves the new one, so the first
access after a ring reset may wait for an access that started before it.

Register map, top (node 0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

========= ============== ==== ================================================
Address   Name           Type Description
========= ============== ==== ================================================
0x000     STATUS         RO   [8] the top's core ready, [7:0] 8'hF0
0x001     BCAST_COUNT    RW   Broadcast cells sent, 32 bits, wrapping, reset
                              0. A write clears it and wins over a count in
                              the same cycle.
0x002     SCRATCH        RW   32 bits, reset 0
========= ============== ==== ================================================

Register map, tile (nodes 1 to 4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================== ============== ==== ========================================
Address             Name           Type Description
=================== ============== ==== ========================================
0x000               STATUS         RO   [8] core ready, [2:0] LANES
0x001               DROP_COUNT     RW   Samples dropped for a wrong bank,
                                        [15:0], saturating, reset 0
0x002               PARITY_COUNT   RW   Parity errors, [15:0], saturating,
                                        reset 0
0x100 + 8p + i      THRESHOLD      RW   Priority p, threshold i (0 to 6),
                                        [19:0], reset 20'hFFFFF
0x100 + 8p + 7      PRIO_CONFIG    RW   Priority p. [26:24] k and [19:0]
                                        hysteresis width, both reset 0
=================== ============== ==== ========================================

A write of any value clears DROP_COUNT or PARITY_COUNT, and an event in the
same cycle counts after the clear. Bits that no register defines read 0 and
ignore writes in every node.

Thresholds reset to all ones, so every queue reports level 0 until the ring
configures its tile. A configuration write takes effect for samples that enter
the averaging stage after its acknowledge. For samples already past that point
the order is free.

Register map, link-selection partition (node 5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

========= ============== ==== ================================================
Address   Name           Type Description
========= ============== ==== ================================================
0x000     STATUS         RO   [8] core ready
0x001     LEVEL_MAP      RW   Weight of level L at [4L+3:4L],
                              reset 32'h0246_9BDF
0x002     LFSR           RO   [15:0] LFSR state
========= ============== ==== ================================================

Command 0x001 is REFILL. The partition lowers ``rx_ready`` and
``lookup_ready``, waits until accepted lookups, its skid buffer, update
queues, read registers and pending writes are empty, then writes every word
of every bank with the current level-0 weight in all 16 fields. The
acknowledge, and so the packet's return, follows the last write, no earlier
than about 260 ``clk`` cycles after the request. Cells held in the top's
receive station are applied after the refill.

Initialization writes every word with the level-0 weight of the reset map
(15 in every field) before ``rx_ready`` and ``lookup_ready`` rise.

Requests that meet on one resource
----------------------------------

================================== ============================================
Case                               Outcome
================================== ============================================
Two samples of one queue           Processed in arrival order, as if alone
Two updates of one weight field    Applied in acceptance order
Updates of two fields of one word  Both kept
Lookup and update of one word      Either weight, within the update latency
Lookup and update on one bank port Lookup first, and an update waiting 16
                                   cycles claims the port
Ring write and traffic using it    New value for samples or cells entering
                                   the consuming stage after the acknowledge
Ring access and core reset         Status error, or status ok with the data
                                   of an access that completed before the
                                   reset
REFILL and pending updates         Updates drain first, then the refill, and
                                   cells still in the top station follow it
Two level beats in one cycle       Both packed into one cell, tiles
                                   round-robin
================================== ============================================
