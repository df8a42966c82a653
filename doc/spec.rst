Cryolite-FCU specification
==========================

Cryolite-FCU is the flow-control and congestion broadcast unit of a 128-link
fabric element. Four congestion tiles average the queue depths of 32 output
links at 8 priorities each, turn the averages into 3-bit congestion levels and
report the levels that change. The top packs those reports into 128-bit
broadcast control cells for the transmit MACs. The link-selection partition
keeps a 4-bit weight for each of 1,024 destinations and 16 link bundles,
rewrites the weights from received flow-control cells, and answers one
weighted lookup per cycle. A configuration ring on its own clock passes
through all six instances.

The design is built in ASAP7 with OpenROAD-flow-scripts and runs at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and in the
registers is given in the interface document. This document gives the
structure, the timing plan and the reasons for the main numbers.

Levels
------

=============== ================= =========================== ========= =========== ============
Level           Instances         Macros                      Routing   Utilization Planned size
=============== ================= =========================== ========= =========== ============
fcu_tile        u_tile0..u_tile3  4 x fakeram7_64x28 (64x28)  M1 to M5  54%         21,000 cells
fcu_link_select u_link_select     4 x fakeram_256x64 (256x64) M1 to M6  52%         19,000 cells
fcu_top         top               none of its own             M1 to M7  n/a         10,000 cells
=============== ================= =========================== ========= =========== ============

The planned sizes are first estimates. The first synthesis gave 25,980 cells
for the tile, 10,191 for the link-selection partition and 3,683 for the top's
own logic (runs/first_synthesis.rst).

M8 and M9 carry power only. The tiles are one hardened layout used four
times, so everything that differs between them (the ring node id) comes in
on a pin.

The tile has one size parameter, ``LANES``, the number of averaging lanes.
It accepts 2 and 4, with a default of 4, and the top uses the default. At
``LANES`` = 3 one lane would own two banks and the refresh period would be
256 cycles, not 171, so 3 is rejected at elaboration.

Clocks and modes
----------------

============ ========= ============ ==========================================
Clock        Port      Period       Use
============ ========= ============ ==========================================
``clk``      clk       1.0 ns       Core logic and SRAMs (func)
``clk``      clk       10 ns        Scan shift (shift), every flop
``ring_clk`` ring_clk  5.0 ns       Configuration ring (func), asynchronous
============ ========= ============ ==========================================

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) the top's clock mux
fcu_clock_mux drives the ring clock net from ``clk``, so every flop shifts
from the ``clk`` port. Each partition's ``ring_clk`` pin then carries the
test clock and is timed as ``ring_clk`` at 10 ns. Uncertainty is 30 ps for
setup and 10 ps for hold in every mode. Timing uses 5% OCV on cells and nets,
and 10% on the SRAMs, whose Liberty is typical only. Every figure that rests
on the SRAM views is therefore an estimate.

The only paths between ``clk`` and ``ring_clk`` are the ring nodes'
request and acknowledge synchronizers, the synchronized core-ready flag, and
the held address, data and status registers that the handshake qualifies.
They are bounded by a maximum delay of 1 ns without clock latency, and have no
hold check.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the ports and pass through a two-flop synchronizer in every
instance. All other flops reset synchronously, because the ASAP7 scan flops
have no asynchronous reset. In test mode the synchronizer is bypassed so that
scan capture controls the reset directly.

A core reset alone clears every core pipeline, station, queue and
configuration register and restarts the SRAM initialization. The ring keeps
running. A ring node answers a packet for its own instance with status error
until the core is ready again, and a core reset during a handshake clears the
acknowledge side, so the ring side completes the packet with an error once it
sees the synchronized core-ready flag low.

A ring reset alone clears the ring pipeline and every node. A packet in
flight is lost and the master must send it again. The core keeps its
configuration, and a core access in progress completes with its acknowledge
discarded. ``ring_in_ready`` rises at the 11th ``ring_clk`` edge after
``ring_rst_n`` rises, so no node is still in reset when the first header
arrives.

Release bounds. In func each reset is bounded from its top pin to every
first synchronizer stage, without clock latency, to one core period
(1,000 ps), the longest bound that the limits allow. Every instance then
sees a release in the same core cycle and leaves reset at most one cycle of
its clock after the others, which is the synchronizer's own uncertainty. Any
order within that spread is safe: a tile sends nothing for the 64 cycles of
its RAM initialization after its core release, the top's readies include
the partitions', and the top node holds ``ring_in_ready`` low until the
11th ring edge after the port rises, which covers every node's release.

In shift the resets reach the first stages as data that the scan flops do
not sample, so their hold check there is left out. The hold buffers that the
shift budget needs then go on the bypass to the rest of each domain, and none
lies on the functional path into a first stage. At a budget of -200 ps on
``ring_rst_n`` they had sat on that path in every tile and broken the bound
by 295 ps in the flat timing of run 7.

Minimum lengths, with the other clock running:

- ``rst_n``, 32 ``clk`` cycles. The core synchronizer needs two edges to
  assert and one more for the synchronous clear to act. Before the core can
  take a new request, the ring side must see core-ready fall (up to three
  ring cycles through its synchronizer, 15 ns), drop a request it had raised
  (one ring edge, 5 ns), and the core must see that request fall through its
  own synchronizer (three core cycles). The sum is about 23 ns. The top node
  is the tightest case, because it has no memory to initialize after the
  reset. The 32-cycle minimum covers this with margin.
- ``ring_rst_n``, 8 ``ring_clk`` cycles. Two edges assert the synchronizer
  and one clears the ring flops. The core side must see a request that the
  reset dropped fall through its own two-flop synchronizer (under one ring
  cycle), and every node must be in reset at the same time although the six
  synchronizers can release one cycle apart. Eight cycles covers these with
  margin.

Congestion tile
---------------

The tile receives depth beats of four samples, one per SRAM bank, at most one
beat every two cycles, and keeps a 28-bit state word per queue in four
fakeram7_64x28 (bank = queue[7:6], word = queue[5:0]). Each lane owns one bank
and performs a read-modify-write every two cycles on its single-port RAM,
reading on even cycles and writing on odd ones.

Throughput. A tile serves 256 queues. Each beat carries four samples, so 64
beats refresh every queue. With four lanes a beat is taken every two cycles,
so the refresh period is 128 cycles. With two lanes each lane serves two
banks and needs four cycles a beat, which gives 256 cycles, or 512 / LANES.

Lane pipeline. A lane reads the word, computes the new average, computes the
level with hysteresis and the parity, and writes the word back. A sample
whose word is still in the lane takes the newest value by bypass, so the
result always equals processing the samples one at a time in arrival order.
Both feedback loops (the average and the stored level and flag) close within
the two-cycle cadence.

Averaging. The average is a 20-bit unsigned value with 4 fraction bits, and
follows avg += ((depth << 4) - avg) >>> k exactly. At large k a rising
average stops short of a steady depth, because the step truncates to zero
once the difference is below 2^k. The shortfall is below 2^(k-4) depth units
(8 units at k = 7), so k is limited to 0 to 7 and thresholds must be set at
least that far below the depths they are meant to catch. This is a property
of the required formula and is listed as a known weakness.

Initialization. After a core reset each lane writes all 64 words of its bank
as *unreported*, with average 0, level 0 and every parity bit inverted,
before ``depth_ready`` rises. The first sample of every queue then reports
its level, so receivers never keep a level from before the reset. Thresholds
reset to all ones, so every queue reports level 0 until the ring configures
the tile.

Link-selection partition
------------------------

Weights sit in four fakeram_256x64, bank dest[1:0] and word dest[9:2], bundle
b in bits [4b+3:4b]. A received cell carries the levels of one bundle for 8
destinations 8g to 8g+7, so each bank receives two field updates per cell,
at words 2g and 2g+1.

Each bank has its own update lane with an 8-entry queue, a read stage, a
64-bit read register, a merge that inserts the 4-bit weight into the word
read, and two write slots. The SRAM has no write mask, so every field update
is a read and a write. Every cell gives each lane one entry for word 2g and
then one for word 2g+1, so the entries of a lane alternate between even and
odd words.

Bank port schedule. In every cycle the bank port serves, in order of
priority:

1. a lookup read,
2. the write of the lane's oldest pending slot,
3. the lane's next read, which needs no slot pending,
4. the direct write of the word just merged.

A read does not wait for a merge in progress. Up to three reads are
therefore in flight, in the read stage, the merge and one slot, or in the
merge and both slots.

Write slots. Every merge that completes loads the slot that is not the
newest, and that slot becomes the newest. The word goes straight to the RAM
when the port has nothing of higher priority and no slot is pending (direct
write). Otherwise the slot stays pending until the port writes it. Slots are
written oldest first and a direct write needs no slot pending, so the words
of a lane reach the RAM in entry order. Because the merges load the slots
alternately, at the merge of entry k the slots hold entries k-1 and k-2.

Merge hold. With both slots pending, the slot to load is the oldest one. The
merge then completes only at an edge where the port writes that slot, and it
reloads the slot at that edge. When a lookup takes the port instead, the
merge keeps its read register and is evaluated again in the next cycle. The
read stage is always empty during a hold, because a read needs no slot
pending and one edge loads at most one slot.

Forwarding. The word read can lack the write of entry k-2 only, which has the
same word parity as entry k. The merge compares the word address with every
slot that is pending or was written by a slot write at the edge that opened
the merge cycle, and a matching slot's data replaces the read data. A pending
slot matches only in a cycle that ends with the port writing it. Entries k-1
and k-2 have words of opposite parity, so at most one slot matches and the
select is an OR of the masked slot words. A direct write is never compared,
since the direct write of entry k-2 cannot fall on the edge that opens the
merge of entry k. Compare, select and field insert run in one cycle from the
read register to the RAM write data. The RTL asserts in simulation that the
two slots never match together, that a pending slot matches and is reloaded
only at the edge that writes it, and that no read waits in the read stage
during a hold.

Both compares are reached. Two cells of group g for two bundles, accepted at
the top port at edges n and n + 1, give the entries e1 and e3 for word 2g and
e2 and e4 for word 2g+1. With no lookup on the bank, e3 is read at n + 4,
before e1 is written at n + 5, and its merge takes e1 from slot 1 as written
at the last edge. With lookups on the bank at n + 5 and n + 6 the merge of e3
holds, then completes from slot 1 while the port writes it:

====== ==================== ================================ ============ ============
Edge   Bank port            Merge                            Slot 0       Slot 1
====== ==================== ================================ ============ ============
n + 2  read e1
n + 3  read e2
n + 4  read e3              e1 from RAM data, to slot 1                   e1 pending
n + 5  lookup               e2 from RAM data, to slot 0      e2 pending   e1 pending
n + 6  lookup               e3 held                          e2 pending   e1 pending
n + 7  write e1, slot 1     e3 from pending slot 1, reloads  e2 pending   e3 pending
n + 8  write e2, slot 0                                      e2 written   e3 pending
n + 9  write e3, slot 1                                                   e3 written
n + 10 read e4
n + 12 write e4, direct     e4 from RAM data
====== ==================== ================================ ============ ============

Port aging. Each lane counts the consecutive edges it has lost to lookups
while it has work. A lookup accepted at the top after ``lookup_ready`` was
registered at edge e reads at e + 3, so a lane that has lost 13 edges in a
row lowers ``lookup_ready`` at the next edge and gets the port by its 17th
edge, 16 edges of waiting. The bank of the next lookup is not known when
``lookup_ready`` is registered, so a claim blocks one lookup slot on every
bank. A lane with work always has an operation for a free edge, but a claim
can find the lane already drained, when the lookups accepted before it went
to other banks. That lookup slot is then lost, at most one per claim.

Rates. A cell costs every bank four port operations, a read and a write for
each of its two entries. One lookup plus one field update per cycle, which is
one cell every 8 cycles, is sustained when no bank receives more than 4 of
any 8 consecutive lookups. Above 4 in 8 on average it is impossible, since a
single-port bank that serves a lookup in every cycle has no port cycle left.
A run of 13 or more lookups on one bank while its lane has work still makes a
claim and lowers ``lookup_ready`` for a cycle. Under a lookup stream held on
one bank the lane loses 16 edges and gets the 17th, so a cell takes 4 x 17 =
68 cycles on that bank, and ``lookup_ready`` is low in 1 cycle of 17. A cell
leaves the skid buffer only when every lane has room, so the whole partition
then takes one cell per 68 cycles.

Level write latency, uncontended. A cell accepted at the top port at edge n
is written by edge n + 5:

====== ========================================================
Edge   Event
====== ========================================================
n      cell accepted at the top port into the receive station
n + 1  link-select input skid register
n + 2  first read of each bank (levels mapped to weights before)
n + 3  second read of each bank, first read data registered
n + 4  first write of each bank (merge in the cycle before)
n + 5  second write of each bank, all 8 levels written
====== ========================================================

The requirement is 10 cycles, so five cycles remain for a second top station
if the layout needs one. The bench measures the figure through lookups.

Lookups. A lookup accepted at the top port at edge n is registered by the
top's request station, reaches the partition's pin register at n + 1, reads
its bank at n + 2 and leaves the partition's result register at n + 7, and
the top's result station at n + 8. The read goes through a four-bank select
into one register, then 16 prefix sums give a total, and the threshold
(r x total) >> 8 picks the first bundle whose prefix sum exceeds it. Because
the top has already accepted the lookup, the partition serves every valid at
its pin, whatever its own ``lookup_ready`` shows, and counts reserved port
slots from acceptance at the top port.

Refill. The REFILL command lowers both readies, waits until accepted
lookups, the skid buffer, the update queues, the read registers and the
pending writes are empty, then writes every word with the current level-0
weight. Without the drain a lane's pending merged word would overwrite the
refilled word with old weights.

Top
---

The top holds a two-entry station at each tile's level output, at the receive
input and at the broadcast output, and plain registers for the lookup
request and result, since lookups have a fixed latency. Every top ready
includes the registered state of the partition behind it, so the top never
accepts a transfer that a partition in reset or initialization could not
take. The top's ``lookup_ready`` is u_link_select's registered ready. The
receive station opens once u_link_select has shown ``rx_ready`` after a core
reset, and its spare entry then absorbs the partition's own stalls. Cells it
holds during a refill are applied after the refill.

The packer takes up to two tile beats a cycle, round-robin over the tiles,
and builds one 128-bit cell with the first beat in slots 0 to 3 and the
second in slots 4 to 7. Four tiles at one beat every two cycles give at most
two beats a cycle, so one cell a cycle keeps up with the tiles at full rate.

Configuration ring
------------------

The ring runs through the top node, u_tile0 to u_tile3 and u_link_select,
and back through a register in the top. Every hop is registered. One packet
is outstanding at a time, so the ring needs no flow control beyond
``ring_in_ready``. The addressed node holds the packet while a four-phase
handshake carries the access to its core domain, then forwards it with status
and read data. A Murphi model checks the protocol (section Verification).

Floorplan
---------

The outlines are sized from the synthesized netlist. The core area is the
cell area plus the scan swap, grown by what routing added to a layout of the
level (8.3% in the tile's first layout, 3,543 to 3,839 um2, and 10% in the
link select), plus the RAMs, over the planned utilization. Among the widths
within four grid steps of the planned aspect, or of the least height that the
RAM column needs, the one with the smallest die is kept. The die area goals
of the limits (8,170 um2 for the tile, 9,380 um2 for the link select) hold
each outline from above. The project's utilization check accepts a routed
utilization up to 1.5 points over the plan: a point is about 2% of the cell
and macro area, and the routed cell area of one tile netlist moved by 2.3%
between two layouts (route trial and layout_1).

- fcu_tile is 64.368 x 126.9 um, 8,168.3 um2 (core 62.208 x 124.74 um).
  Depth pins are on the north edge, and the level, ring, clock, reset, scan
  and node id pins on the south edge. The four RAMs stand in a column along
  the east edge at mid height, unflipped, so that their pins on the left edge
  face west into the lanes.
- fcu_link_select is 100.656 x 90.72 um, 9,131.5 um2 (core 98.496 x 88.56 um,
  just above two stacked RAMs and their halos). The RAMs stand two high along
  the west edge, mirrored so their pins face east, and two high along the
  east edge, unflipped. Each bank's lane sits beside its RAM's pins, and the
  lookup select and weighted pick run up the centre. All signal pins are on
  the south edge.
- fcu_top is 301.104 x 241.38 um. The tiles stand in a row along the north
  edge, u_tile0 at the west, with channels of 7.776, 8.208 and 7.776 um. u_link_select stands at south
  centre, 8.1 um below the tiles. No channel between partitions is wider
  than 10 um.
- Each tile's level station is placed in the channel under its tile after
  global placement, in its cells' order along x. Left to the timing-driven
  placer, all four went east toward the packer.
- The process monitor keep-out is 38 x 38 um (30 um plus a 4 um halo) at
  x 15 to 53 and y 25 to 63. It has a placement blockage, routing blockages
  on M1 to M6 and no rows, so only M7 and above cross it.

Clock plan
----------

Each partition builds its own tree with the SRAM clock pins on the register
tree, aiming at about 150 ps of insertion at SS and 30 ps of skew. Tile clock
nets use M4 and M5, link-select clock nets M5 and M6, and the top's M6 and
M7. The top tree starts at the ``clk`` pin at south centre, and each branch
is built to the arrival target minus its partition's insertion. The target
arrival is about 450 ps at SS against the limit of 595 ps: about 150 ps inside
a partition and 300 ps of top branch, which must cross the 241 um die and
bend around the keep-out for u_tile0. The 145 ps left under the limit covers
the 100 ps skew budget, so that the latest pin stays below 595 ps when the
mean sits at 450 ps.

The 100 ps skew budget across the hierarchy is split as 30 ps within the
partitions, 30 ps between branches and 40 ps between corners. Port
registers and SRAM clock pins count. Each station that faces a partition hangs
on that partition's top branch, so the shared path cancels in hold at the
boundary.

The partition trees are built as follows:

- Every clock gate drives its registers directly, so that a gated register
  sits as many stages from the root as a free one. A gate with more than 24
  registers (16 in u_link_select) or a group wider than 40 um of half
  perimeter is copied, and every gate is sized to the strongest LVT gate.
  At 16 registers a gate the tile's skew rose to 95 ps, and at 24 in
  u_link_select its gated registers spread over 85 ps. At 60 um one copy
  drove two clusters of registers 40 um apart at 102 ps of slew at TT.
- A copy with few registers drives little wire and arrives early (five
  registers came 37 ps ahead of the rest at SS). After the tree is built,
  every gate whose registers arrive at least one buffer stage ahead of the
  mean of their clock gets that many LVT buffers ahead of its clock pin.
  Built on the tile's first placement, this gave 23.7 ps of spread at SS
  against 24.5 ps before, with two buffers. A leaf buffer under each copy
  instead, for every copy whose registers lay in more than one cluster,
  added 151 buffers and raised the spread to 65.5 ps.
- The SRAM clock pins are taken off the net while the tree is built, since
  the tree builder would put them on a macro tree of their own, and each is
  then driven by a copy of the nearest leaf buffer placed beside the pin.
- The tree is built on the root nets alone from LVT buffers, with double
  spacing above the leaves, and the clock wires are estimated on their own
  layers, which have about 40% of the platform's default resistance. Global
  route keeps the trunks to those layers. The leaf nets reach their
  registers from below and take no layer range.
- In scan capture both domains run on the test clock, and the partition's
  capture constraints allow 80 ps of hold uncertainty between its two
  trees. Each level is therefore read after the tree in capture, one corner
  a session, and its hold repaired there. In func these buffers lie on the
  crossings, inside their 1 ns bound.

The top tree is built in three steps:

- A branch buffer is placed 2 um below each partition's ``clk`` and
  ``ring_clk`` pins. The four tiles' ring branch buffers hang on one trunk
  buffer in the channel above the link select, at the mean x of their pins,
  since the ring clock's root lies west of the link select and the tree
  builder otherwise fed u_tile2 and u_tile3 from a buffer south of it, over
  the link select. The top's other registers of each clock are grouped by
  module and by 75 um columns, and each group gets a branch buffer at its
  middle. With one branch for all of them, the top's registers spread over
  118 ps at SS. The stations that face a partition (the level station under
  each tile, the receive station and the lookup registers) move onto that
  partition's ``clk`` branch.
- The root nets are built to the branch buffers, and each branch to its own
  registers, with the partition pins off the nets. Every clock net longer
  than 60 um then gets repeaters.
- The partition pins are joined to their branches again, and every branch
  is delayed to the latest one by a chain of LVT buffers, counting each
  partition's own mean insertion from its report on the final layout. The
  target is fixed at the first measurement, and each further round measures
  the delay of a chain stage on its own chain.
- Both clocks share one target, measured as test mode clocks the ring
  domain: from ``clk`` through u_clock_mux. Its test side is fed from the
  ``clk`` pin's own net, ahead of the core tree's root, so that the ring
  tree fits under the core target. The ring tree below the mux is common to
  both modes, so its branches stay balanced to each other in func. Before
  this, shift clocked the ring flops about 90 ps after the core's mean
  arrival, and hold failed at the top's ring reset synchronizer.
- Inside a branch the tree builder can leave a small leaf early: the
  register of ``u_broadcast_station.in_ready`` sat alone on a leaf 55 ps
  ahead of the mean at SS, over the 50 ps port skew limit. Every leaf net of
  a register branch is then measured against the same target and delayed by
  whole stages where it is early.
- After global route every branch is measured again on the global routes,
  since the router detours clock nets around the full channel under the
  tiles (one trunk took 244 um for 99 um of half perimeter, and put the
  east half of the top 90 ps late). Late branches lose chain stages and
  early ones gain them, against the latest arrival that the chains allow
  less 20 ps, so that the insertion does not grow with the detour. That
  target is held to 560 ps, which leaves 35 ps of the insertion limit for
  routing and the partitions' own late sinks. The top's branches may then
  spread over about 35 ps.

Partition port budgets
----------------------

Every partition port is registered at its pin, so a partition input sees the
clock-to-output and route of a register outside, offset by the arrival
difference between the two branches. Budgets count from the mean clock
arrival at the partition's own registers. The clock plan gives these terms:

- S, 70 ps of branch and corner spread (30 ps between branches, 40 ps
  between corners). The ring tree is balanced to an arrival target like the
  core tree, and in test mode to the core target itself, so S also covers
  the ring pins. It replaces the 150 ps of ring spread that an untargeted
  ring tree needed.
- 5% OCV on the uncommon parts of two branches of about 450 ps, about 25 ps.
- For a pin fed straight from a top port, the top's port budget, the top's
  path to the pin, and the branch term of S between the partition's mean and
  the top's reference (the mean over every register of the design).

The numbers were measured in the placed contexts of the second routed top
(Clock tree, routing and sign-off of the top, run 7), with the flat timing of
run flat_7: all four tile instances and u_link_select, SS and FF, func and
shift. For every pin we took the arrival at the first cell behind an input,
or the external requirement at the driver of an output, against the
partition's mean, and split it into the facing register's clock offset and
the data part. The mean arrival of each branch's registers, less the
design-wide mean in ps, was (ring branches in func against the ring mean):

=============================== =========== =========== =========== ===========
Branch                          func SS     func FF     shift SS    shift FF
=============================== =========== =========== =========== ===========
tiles, ``clk``                  -7 to +4    -2 to +8    -11 to +1   -3 to +7
u_link_select, ``clk``          +4          -15         0           -16
top level stations              +21         +5          +17         +3
top stations of u_link_select   0           -18         -3          -19
tiles, ``ring_clk``             -26 to +90  -25 to +85  +72 to +189 +15 to +124
u_link_select, ``ring_clk``     -29         -28         +69         +12
=============================== =========== =========== =========== ===========

The core branches stayed within the plan, and the facing registers of every
core pin sat within 58 ps of the partition's mean. The ring branches did
not: in func u_tile3's ring registers arrived 90 ps after the ring mean, and
in shift the ring trees trailed the core tree by up to 189 ps. The budgets
are derived from these measurements as follows:

- Pins that face a register take -(S + OCV), about -95 ps, so -100 ps, and
  each partition closes hold on its own pins. This now includes the ring
  pins, which had -200 ps.
- The tile's level pins face the level station, which hangs on the tile's
  own clock branch. Only the 40 ps corner term and the OCV of the two trees
  below the branch (about 15 ps) separate the station's registers from the
  tile's, so these pins take -60 ps. With -100 ps the first tile built to
  this set could not fit the hold buffers for FF on ``level_valid`` under its
  690 ps maximum at SS and stopped 42 ps short at global route.
- The maximum of a core pin is its worst context plus at least 20 ps. For
  the ring pins the measured ring offset is replaced by S + OCV before the
  20 ps are added.
- Pins straight from a top port (``depth_*``, ``lookup_ready``, the scan
  pins, and both resets in shift) take their measured data part, which
  holds the top's budget, path and the reference's own OCV, plus or minus
  the 30 ps branch term. With the ring tree on the core target in test mode,
  ``ring_rst_n`` joins this class in shift. At -200 ps its hold buffers sat
  on the wire into the ring reset synchronizer's first stage and broke the
  functional 1,000 ps reset bound by 295 ps in the flat timing.
- The ring chain's scan input keeps room for a trailing ring tree (-170 ps
  in shift), since its hold buffers cost nothing in the 10 ns cycle.
- The top's register of ``u_broadcast_station.in_ready`` moves to a branch
  balanced to the mean. It is one of 913 top registers and 17,984 in the
  design, so it moves the references by under 0.1 ps, and no partition pin
  faces it.

A budget window must leave the partition room to meet setup at SS with the
hold buffers that its minimum needs at FF. The first routed tile showed the
risk: with -100 and 570 ps on the depth inputs, the hold buffers that FF
needed (about 110 ps there, and 2.5 times as long at SS) no longer fitted
into the setup window, and the depth inputs missed setup by 17 ps and hold
by 79 ps. Each new window was therefore timed on the partition's final
layout. Where a wider maximum leaves negative setup slack on the present
buffers, the hold surplus that the window leaves at FF is traded at 2.4 ps
of SS delay for each ps, an estimate. This is why the depth inputs take
-40 ps rather than -50 ps: at -40 ps the tile keeps 7 ps of hold and an
estimated 33 ps of setup, and at -50 ps it keeps -3 ps of hold and 9 ps of
setup. The tile's core scan inputs in func are the tightest window, with an
estimated 2 ps of setup once re-padded.

Budgets of fcu_tile, with the worst slack of run 7's contexts (over every
instance, bit, corner and the modes named) against the old and the new
budget, and the margin once the ring offsets follow the new clock plan:

===================================== ========== ============ ============ ======== ======== ======
Pins                                  Clock      Old min/max  New min/max  Run 7,   Run 7,   Margin
                                                 ps           ps           old ps   new ps   ps
===================================== ========== ============ ============ ======== ======== ======
``depth_valid``                       clk        -50/520      -40/540      1.0      21.0     21.0
``depth_data``                        clk        -50/520      -40/590      -41.3    25.7     25.7
``depth_ready``                       clk        -50/520      -50/520      45.9     45.9     45.9
``level_ready``                       clk        -100/300     -60/420      -90.9    29.1     29.1
``level_data``                        clk        -100/300     -60/640      -312.7   27.3     27.3
``level_valid``                       clk        -100/300     -60/690      -367.5   22.5     22.5
``ring_in_*``, ``node_id``            ring_clk   -200/500     -100/1200    -484.3   134.8    69.6
``ring_out_*``                        ring_clk   -200/500     -100/1200    -590.0   110.0    100.3
``scan_in`` (core chains), func       clk        -50/550      -30/650      -55.0    45.0     25.0
``scan_out`` (core chains), func      clk        -50/550      0/770        -173.0   -3.0     -3.0
``scan_in[15]``, func                 ring_clk   -200/1800    -100/1850    25.1     29.8     23.7
``scan_out[15]``, func                ring_clk   -200/1800    -60/1850     35.5     85.5     31.2
``scan_in`` (core chains), shift      test clk   -50/3300     -30/3400     -8.6     60.3     40.3
``scan_out`` (core chains), shift     test clk   -50/3300     0/3500       -119.3   30.7     30.7
``scan_in[15]``, shift                test clk   -200/3300    -170/3400    50.5     20.5     66.0
``scan_out[15]``, shift               test clk   -200/3300    -60/3400     -55.9    44.1     88.0
``rst_n``, shift                      test clk   -50/3300     -50/3550     -0.5     249.5    249.5
``ring_rst_n``, shift                 test clk   -200/3300    -50/3550     93.3     112.8    26.0
===================================== ========== ============ ============ ======== ======== ======

The tile's ``ring_rst_n`` in shift is re-derived from the placed top of
clean_3 taken on. The top's 3,000 ps port budget and its buffered wire to
the four tiles gave input windows ending at 3,410.5 to 3,473.0 ps at SS,
against the ring branches' mean arrival in each tile, over the 3,400 ps of
run 7's set. It takes 3,550 ps, 77 ps over the latest, and the tile keeps
over 6 ns of its 10 ns test cycle on the pin. ``rst_n`` kept 3,400 ps,
33 ps over its latest window in that run, until the clean run clean_6: its
top's repair after global routing puts two repeaters on the rst_n wire for
the partition pins' slew (98 ps at SS), and ``u_tile0`` then saw a window
ending at 3,402.6 ps at SS against the core branches' mean. ``rst_n`` takes
3,550 ps like ``ring_rst_n``, 147 ps over that window, and the tile keeps
over 6 ns of its test cycle on the pin.

The tile's core ``scan_out`` pins are re-derived from the placed top of the
release run clean_2. They drive the top's ``scan_out`` ports through the
top's own buffers, and flat timing there found 116 ps of hold over the
-50 ps minimum in func and 119 ps in shift, in every tile. At -50 ps the chain
tails missed hold by up to 2.8 ps at FF (tile_r12), and a hold buffer there
does not fit, since the 770 ps func maximum leaves the tails 18 to 43 ps of
setup. They take 0 ps, which keeps 66 ps of that context. Run 7's older
contexts would have left -3.0 ps in func, so the flat timing script checks
the new minimum in every placed context of each run.

Budgets of fcu_link_select, in the same form:

===================================== ========== ============ ============ ======== ======== ======
Pins                                  Clock      Old min/max  New min/max  Run 7,   Run 7,   Margin
                                                 ps           ps           old ps   new ps   ps
===================================== ========== ============ ============ ======== ======== ======
``rx_*``, ``lookup_valid``,           clk        -100/300     -100/300     121.4    121.4    121.4
``lookup_dest`` (inputs)
``result_*``, ``rx_ready``            clk        -100/300     -100/300     78.4     78.4     78.4
``lookup_ready``                      clk        -50/520      -50/520      74.0     74.0     74.0
``ring_in_*``                         ring_clk   -200/500     -100/1200    -526.3   173.7    300.1
``ring_out_*``                        ring_clk   -200/500     -100/1200    200.5    100.5    28.2
``scan_in`` (core chains), func       clk        -50/550      -50/550      41.7     41.7     41.7
``scan_out`` (core chains), func      clk        -50/550      -50/550      76.4     76.4     76.4
``scan_in[15]``, func                 ring_clk   -200/1800    -100/1850    217.4    118.5    61.0
``scan_out[15]``, func                ring_clk   -200/1800    -60/1850     222.8    82.8     80.3
``scan_in`` (core chains), shift      test clk   -50/3300     -50/3300     44.9     44.9     44.9
``scan_out`` (core chains), shift     test clk   -50/3300     -50/3300     75.2     75.2     75.2
``scan_in[15]``, shift                test clk   -200/3300    -170/3400    129.0    99.0     136.4
``scan_out[15]``, shift               test clk   -200/3300    -60/3400     199.1    117.2    74.9
``rst_n``, shift                      test clk   -50/3300     -50/3400     116.5    116.5    116.5
``ring_rst_n``, shift                 test clk   -200/3300    -50/3400     208.1    58.1     64.7
===================================== ========== ============ ============ ======== ======== ======

A pin without a mode takes the same budget in func and shift. In capture
(``test_mode`` = 1, ``scan_en`` = 0) the pins take their shift budgets,
since the same 10 ns test clock drives both trees. The level outputs get
most of the cycle because the level station's input logic and the route
through the channel take 550 to 650 ps in the top, which leaves the tile
about 300 ps. The tile's ring outputs carry the ring's hold buffers and a
route across the die to u_link_select, hence 1,200 ps of the ring's 5 ns.
Under the old budgets 285 of 1,271 pin contexts broke at func SS in run 7.
Under the new ones every pin group holds there, and the margin column shows
what is left once the ring branches are balanced. The flat timing script
checks each partition's budgets against every placed context, and passes
over inputs that a partition never reads only where its sign-off
configuration allows them as unread.

The flow times a partition in a third mode of its own. It leaves
``test_mode`` and ``scan_en`` free and gives the resets and test controls
the shift budgets, with setup into the core domain on the 10 ns test clock,
so that the reset bypass of shift and the scan enable get hold repair
beside the functional paths. Sign-off never reads that mode.

Power plan
----------

Partitions use M1 and M2 rails with straps up to their top layer, and their
supply pins are on that layer: vertical M5 for fcu_tile, horizontal M6 for
fcu_link_select. Straps cross every RAM to reach its M4 supply pins. The
tile's M5 straps stand 2.7 um apart, since at 5.4 um each RAM's current
passed through the single V4 cut of one strap on each of its M4 rails and
the RAMs dropped 0.58% against the tile's 0.5% share. The straps reach the
die edge through the pin rows, so the tile's pins are kept out of the slots
over them. The top
has an M8 and M9 mesh over the die and vertical M7 straps. M7 crosses
u_link_select's M6 pins directly, and over each tile a grid of horizontal M6
straps crosses the tile's M5 pins and joins M7.

The static drop limit of 3% is shared as 2.5% for the top and 0.5% for each
partition, because the drops of the two levels add. The top is fed at the
chip's bumps, a 50 um array for each rail on M9, each bump modelled as its
16 um pad footprint on the straps. A 50 um bump array fed at one point a bump
drops about 2.7% at 1.6 W/mm2 (a figure from the sign-off command's notes
on ASAP7, not measured here), and u_link_select's four RAMs alone come to 16 mW over
its 9,255 um2, about 1.7 W/mm2, so a 2.0% share for the top would be used up
before any logic. Both figures are estimates.
Each 64x28 RAM is taken at 1.5 mW and each 256x64 RAM at 4 mW, so every drop
figure is an estimate.

Scan
----

Every flop is a scan flop, in chains of at most 300 flops, each within one
instance and one clock domain. No chain ends on a synchronizer's first stage.
Each instance brings its chains to its own ``scan_in`` and ``scan_out``
bits, the highest bit being its ring-domain chain, and the top wires every
chain to a top port bit. Clock gates are ICGs behind the fcu_clock_gate
wrapper, with the test enable on ``scan_en``.

In scan capture (``test_mode`` = 1, ``scan_en`` = 0) one ``clk`` pulse
clocks both the core and the ring flops, so the handshake paths between them
become paths of one clock. They need a hold check in that state and an
arrival target for the ring tree in test mode. Both are built. In test mode
the ring tree is balanced to the core tree's target (section Clock plan),
each level repairs its capture hold after its tree, and the flat timing
script times capture at SS and FF across the levels. A capture hold miss
fails that script and stands in the pending list.

Verification
------------

- A Python reference model (model/fcu_model.py) implements the tiles, the
  link-selection partition, the packer and the ring registers. The benches
  check against it.
- Two Murphi models check the ring packets across core and ring resets, and
  one bank's update lane cycle by cycle with its queue, lookup priority,
  aging claim and forwarding.
- The top testbench is self-checking against the model and written from this
  specification. Its workload run drives every tile at full rate, one
  received cell every 8 cycles and one lookup every cycle, with
  ``bcast_ready`` toggling, and prints the refresh period and the lookup and
  update intervals. An uncontended run prints the level write latency.
- A second bench of the top (tests/order) fills the tiles behind a held
  ``bcast_ready`` and checks which tiles share each broadcast cell, from
  every pointer value, with two or three waiting tiles and after a core
  reset.
- fcu_tile and fcu_link_select each have a bench of their own for coverage
  and mutants.
- The project's own scripts are the scan flush through every chain, the
  four-state reset check in Icarus, the refresh period at both values of
  LANES, the floorplan and scan check (utilization, keep-out, pin sides,
  macro orientation, chains and routing layers), flat timing across the
  levels in func, shift and capture with insertion, skew and the budgets in
  every placed context (tests/flat), and the physical targets on the final
  layouts: hold-buffer area, SLVT share, utilization, keep-out, channel
  widths, pin sides, clock slew, the summed clock power and the summed drop
  (tests/targets).

RTL freeze
----------

The RTL was frozen at commit 175d8e2. Each later change came from a failing
test or a report and is recorded in the run records. The last is commit
5d8323f, where the ring core access no longer gives a completion to a
request that rises in the finishing cycle (runs/ring_refill_cut.rst).
Coverage meets the 90% bar for lines and branches at every level without an
exclusion (fcu_tile 98.5% and 97.6%, fcu_link_select 98.4% and 97.4%,
fcu_top 99.2% and 97.3%, from the benches on the RTL of 5d8323f). A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded with it in the run records.

Targets
-------

========================================= ============================ =============================
Target                                    Limit                        Measured by
========================================= ============================ =============================
Setup and hold, every mode, SS and FF     no violation                 signoff, flat timing script
Insertion delay, ``clk`` to any clock pin 595 ps                       own script
Skew across the hierarchy                 100 ps                       own script
Hold buffers                              under 8% of cell area        own script
SLVT cells                                at most 25% of cells         own script
Static drop per rail                      3% (top 2.5, partitions 0.5) signoff ir, own sum
Level write latency, uncontended          10 cycles                    bench, level_write_cycles
Refresh period at LANES = 4               128 cycles                   bench, refresh_cycles
Lookups and field updates                 one each per cycle           bench, lookup and update intervals
Merge with forwarding                     one cycle                    RTL structure, timing
========================================= ============================ =============================
