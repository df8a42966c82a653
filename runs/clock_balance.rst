Clock balance of release 1.2: causes
====================================

Release 1.2 meets the specification's skew and insertion limits, but its
hierarchy clock is balanced by delaying every branch to the latest one. This
record takes run clean_10 (commit 050deb6, the release 1.2 build) apart to
find what sets the latest and the earliest arrivals, and gives eight trials
of a changed tree at global route. Every figure rests on the typical-only
SRAM views and is an estimate.

Method
------

- Branch paths: the flat timing session of clean_10 at SS in func (the
  session file that tests/flat/run.py wrote, with its libraries, netlists
  and SPEF) was loaded in ``sta`` with 4 threads, and ``report_checks
  -format full_clock_expanded`` was run to one register of each partition.
  The tables give the capture clock path, which takes the early arrivals.
- Tile clock pins by kind: tests/flat/tile_sinks.tcl walks every clock pin
  of the tile's final database back to its port and counts the clock gates
  on the way. tests/flat/tile_sinks.py joins that with the sink arrivals of
  the flat session (midway between early and late) and subtracts the
  arrival at the tile's root buffer, which gives each pin's own insertion
  inside the tile.
- Placement of the branch buffers: their locations in the top's
  4_1_cts.odb and the instances round them in 3_place.odb.

The top's own skew figure rising from 67.9 ps (clean_9) to 82.1 ps
(clean_10) was read from the sink arrivals that sign-off's top timing
session lists at SS in func (timing/func/SS/sta.tsv of each run). The top's
913 clk registers spread over 42.3 ps in clean_9 and 46.4 ps in clean_10,
and its 123 ring_clk registers over 50.0 and 52.3 ps. Each register group
moved by less than 5 ps (u_level_station3 came 4.3 ps earlier, the link
select's facing registers 3.3 ps later). So the rise of 14.2 ps does not lie
in the top's registers. It lies in the part of the figure that the
partitions' clock pins and models bring in, which was not traced further.

Arrivals in the flat timing
---------------------------

Sink arrivals at SS in func over all 17,984 clock pins (midway values, ps):

============= ====== ====== ====== ======
Instance      Pins   Min    Mean   Max
============= ====== ====== ====== ======
top           913    448.2  475.8  494.6
u_link_select 2,239  454.4  461.8  477.7
u_tile0       3,708  436.5  460.4  486.9
u_tile1       3,708  445.0  469.0  495.5
u_tile2       3,708  462.8  486.8  513.2
u_tile3       3,708  476.7  500.6  527.1
============= ====== ====== ====== ======

The hierarchy skew of 90.6 ps runs from u_tile0's earliest register to
u_tile3's latest. Each tile spreads by about 50 ps, and the four tiles are
offset from each other by 40 ps.

The tile branches
-----------------

Every branch shares the port buffers and the first two levels that the tree
builder made (arrival 145 ps at the outputs of ``clkbuf_1_0_0_clk``, west,
and ``clkbuf_1_1_0_clk``, east). Below them (early arrivals at SS, ps):

========= ==================================================== ========= ====== =========
Instance  Cells between the second level and the branch buffer Branch in Stages Tile root
========= ==================================================== ========= ====== =========
u_tile0   max_length1819 (BUFx12f SLVT), max_length1816        186.9     0      234.6
          (BUFx4f SLVT)
u_tile1   none                                                 145.8     2      245.2
u_tile2   max_length1821 (BUFx6f LVT, 17.5 fF, 43.8 ps slew)   176.3     1      262.0
u_tile3   max_length1821, wire1820 (BUFx6f SLVT, 12.0 ps of    214.3     0      268.3
          wire into it, 57.2 ps slew)
========= ==================================================== ========= ====== =========

"Stages" counts the balance's delay stages below the branch buffer.

- The tree builder balanced the root net to the inputs of the branch
  buffers. The repeaters ``max_length*`` (repair_clock_nets at 60 um) and
  ``wire*`` (wire repair) were added after it and are not balanced. The
  east half has one long run from ``clkbuf_1_1_0_clk`` to both east tiles,
  so u_tile3 passes two repeaters with slow input slews, and is the latest
  at the branch buffer's input by 27.4 ps over u_tile0.
- u_tile0 is the earliest because its two repeaters are SLVT. u_tile1's
  branch hangs directly on the second level, 41 ps ahead of u_tile0's, and
  the balance gave it two delay stages.
- Each tile branch buffer stands 24.5 um east of its tile's clock pin (at
  x 41.9, 114.5, 188.8 and 259.0 um for pins at 17.4, 89.6, 162.2 and
  234.3 um). cts_pre.tcl places it under the pin, and the legalizer moved
  it at the clock tree stage, because the rows under the pin hold the level
  station (57 of u_level_station0's cells lie in x 5 to 45 um, y 100 to
  110 um). The branch net then runs 34 to 52 um to the pin and to the
  station's registers, and the tile's root buffer sees 62 to 83 ps of slew
  and 12.7 to 23.9 ps of wire delay (u_tile3 the most).
- At the global route balance the target is the latest branch less
  ``CLOCK_BALANCE_TOLERANCE_PS`` (20 ps), and u_tile3's pin has no chain to
  take out, so the 35.8 ps spread of the tile branches stays.

The link select branch passes two wire repeaters and three delay stages,
arriving 300.6 ps at its root buffer, since its own tree is 70 ps shorter
than the tile's.

Inside the tile
---------------

Own insertion of u_tile0's clock pins by kind (tests/flat/tile_sinks.py,
SS, ps from the tile's root buffer input). The other tiles differ by less
than 5 ps per kind.

======================== ===== ======= ======== ======= ==============================================
Kind                     Pins  Min     Mean     Max     Latest
======================== ===== ======= ======== ======= ==============================================
Registers behind a gate  3,481 186.2   210.8    236.6   gen_lane[2].u_lane.read_older_difference[14]
Port registers           97    193.0   207.2    212.8   u_depth_buffer.spare_data[0]
Ungated registers        126   188.8   193.2    208.8   gen_lane[3].u_lane.entry_match[1]
SRAM clock pins          4     201.0   201.5    202.2   u_bank3.u_ram
======================== ===== ======= ======== ======= ==============================================

Every tile clock pin is behind at most one gate level. The gated registers
set both ends of the tile's 50.5 ps: the earliest is a lane 3 register
(``compare_level[2]``, 186.2 ps) and the latest are lane 2's read stage
registers (236.6 ps). The ungated registers, the port registers and the
RAMs sit inside that range, so the tile's spread lies between its gate
groups, and not between kinds. Which gate groups differ, and why, was not
traced further.

What follows from it
--------------------

- A tile branch tree built by script from the channel's centre, with equal
  segments under 60 um so that no repair adds a repeater to one side only,
  would give the four tiles one arrival. The branch buffers need free rows
  under the pins, so the level stations must leave them.
- The balance would then hold no tolerance under the latest branch, and
  the top's own register groups and u_link_select would be delayed to the
  tiles' matched arrival, not to u_tile3's.
- With the tiles at u_tile0's present arrival, the hierarchy would span
  436.5 to about 495 ps at SS, inside the goals of 70 ps of skew and 500 ps
  of insertion. The top's delay stages would still be needed for its own
  registers, which lie about 170 ps ahead of the target before any chain.

Trial tile_trunk_1: a script-built tile trunk
---------------------------------------------

tile_trunk_1 took clean_10's placed top (3_place.odb, partition views of
clean_10) into a scratch clone of commit e595927 with two changes that no
commit holds. cts_pre.tcl built a trunk of three BUFx12 buffers in the
channel 4 um under the tiles: one midway between u_tile1's and u_tile2's
clock pins, fed from the clk root, and one midway between each pair of pins,
which drove the tile branch buffers. ``CLOCK_BALANCE_TOLERANCE_PS`` was 0.
The clock tree stage and global route were run with 8 threads, and the run
stopped there.

Arrivals at the tile pins at SS in the tree's first balance round, with the
partition's own mean insertion added (ps):

============ ======== ======== ======== ======== ======
Run          u_tile0  u_tile1  u_tile2  u_tile3  Spread
============ ======== ======== ======== ======== ======
clean_10     535.7    478.1    507.9    538.2    60.1
tile_trunk_1 594.8    625.3    567.4    595.7    57.9
============ ======== ======== ======== ======== ======

The branches were not matched and came out 57 to 147 ps later. At global
route the groups spread from 548.0 to 643.4 ps against the 560 ps target
limit (clean_10: 524.3 to 556.6 against 536.6), with 146 delay stages,
no global route cell over capacity, and a worst setup slack of -41.4 ps in
the flow's own view after the balance.
Read from its global route database:

- The legalizer again moved every tile branch buffer 24.5 um east of its
  pin, so each pair buffer stood 11.6 um from one branch buffer and 61 um
  from the other. Wire repair then put a repeater (``wire1819``,
  ``wire1820``) on the long side only, u_tile1's and u_tile3's.
- The root tree was still built to the trunk's input, which got a wire
  repeater of its own (``wire1824``), so the trunk's three levels came on
  top of the root's instead of in place of them.

So the trunk must be drawn on the branch buffers where they can stand, with
room kept under the tile pins, and fed from the port's run without the
root tree's levels.

Trial tile_trunk_2: trunk fed from the port, buffers held in place
------------------------------------------------------------------

tile_trunk_2 repeated tile_trunk_1 in the same clone with two more changes
that no commit holds. The trunk and the tile branch buffers were snapped to
the nearest row and site and set FIRM, so that the legalizer moved the
station cells round them. The trunk's input was taken off the root net
while the tree was built and joined to the clk port's net afterwards, as
the clock mux's test side is.

- The branch buffers stayed under the pins (x 17.4, 89.6, 162.2 and 234.3
  um). Wire repair put one repeater on the trunk's input and one on each
  side's segment, symmetrically.
- At the tree the tile pins arrived at 496.7, 496.4, 469.6 and 468.5 ps:
  within 0.3 ps and 1.1 ps inside each pair, 28 ps between the west and
  east pairs, and 41.5 ps earlier than clean_10's latest tile.
- In the first round on global routes the tile pins read 519.0 and 518.1
  ps (no stage) and 534.7 and 527.8 ps (one stage each).
- The later balance rounds failed: one of u_tile2's register groups read
  853.1 ps, the groups spread from 378.5 to 614.4 ps against the 560 ps
  limit, and the worst setup slack in the flow's view was -147.5 ps. The
  run was stopped at global route and this was not traced.

The pairs are matched by the drawn trunk, the 28 ps between the halves is
not explained yet, and the global route balance must be read round by
round before a full run.

West and east in tile_trunk_2
-----------------------------

The 28 ps between the halves in tile_trunk_2 came from repair. Read from
its tree database at SS, the west side passed ``max_length1821`` (BUFx4f
SLVT, placed beside the trunk buffer by repair_clock_nets) and
``wire1819``, and the east side passed ``wire1820`` alone, one stage of
22.8 ps fewer. The trunk's input also took a BUFx3 repeater
(``wire1814``) that spent 86.3 ps on the run over u_link_select.

Trials tile_trunk_3 to tile_trunk_8
------------------------------------

Each trial took clean_10's placed top into the scratch clone and ran the
clock tree stage and global route with 8 threads. Arrivals are the flow's
own at SS, a partition pin with its partition's mean insertion added.

- tile_trunk_3 drew the whole clk trunk: a BUFx16f port buffer, a centre
  buffer in the channel, a repeater and a pair buffer on each side, and
  two taps at the centre for the top's register groups and u_link_select.
  Chains became HB4 stages (60 ps) with one BUFx4 trim. At the tree the
  four tile pins read 532.2 to 533.9 ps. On global routes repair's
  repeaters on the trunk (BUFx3 and BUFx4f SLVT) and the clock rule on
  the trunk's nets left u_tile2 35 ps late: the east pair's net took
  215.5 um for 72 um of span. Worst setup -25.6 ps, 80 stages.
- tile_trunk_4 took repair's repeaters off the trunk again after the tree,
  dropped the side repeaters, made the centre and pair buffers BUFx16f and
  kept the trunk on the default rule. The tile pins read 429.7 to 431.3 ps
  at the tree, 100 ps earlier. On global routes the target was 518.0 ps
  (clean_10: 536.6), the groups spread 500.5 to 537.1 ps, worst setup
  +21.4 ps, 79 stages. The east pair's net still took 216.0 um: it
  climbs to M7 and crosses over u_tile2 and u_tile3 on M6 at y 120 to
  130 um, because the channel's horizontal layers are full from x 180 to
  220 um (M4 12 of 12 tracks, M6 8 of 9). The tile pins ended at 305.0,
  303.0, 283.5 and 293.3 ps before their own insertion, 21.5 ps apart.
  This state is commit b6e8cdc and run cand_1.
- tile_trunk_5 let every chain end on the nearest of BUFx2, BUFx4, HB2 and
  HB3. The balance rounds on global routes swung groups by 50 ps and more,
  the groups spread 483.7 to 571.3 ps, worst setup -4.6 ps, 85 stages.
  Not taken.
- tile_trunk_6 kept BUFx4 and HB3 trims for register groups and gave
  partition pins up to two of BUFx2 and BUFx4. 55 stages and a 500.6 ps
  target, but the tile pins ended 54 ps apart: a BUFx4 that drives a tile
  pin takes 47 ps, not 26, so the rounds overshot and took trims out again.
- tile_trunk_7 trims a partition pin ahead of its branch buffer, where a
  trim drives one buffer input and keeps its nominal delay. 70 stages, a
  520.8 ps target, worst setup -24.5 ps, and the tile pins ended at 291.3,
  311.9, 303.3 and 301.5 ps, 20.6 ps apart.
- tile_trunk_8 measured and trimmed the branches once more after the
  leaves. 69 stages, a 520.8 ps target and worst setup -24.5 ps. The last
  measured round had every group but one within 508.4 to 541.4 ps, and
  the tile pins ended at 291.3, 289.2, 303.3 and 301.5 ps, 14.1 ps apart.
  This state is commit effc77a and run cand_2.

tile_trunk_3, tile_trunk_5, tile_trunk_6 and tile_trunk_7 ran on changes
that no commit holds as such. Every reroute on global routes moves other
groups by 10 to 50 ps, so these figures are single samples, and the trials
were judged by their structure as much as by their spread.

Candidate cand_1: the drawn trunk through sign-off
--------------------------------------------------

cand_1 built commit d7f83b8 in a clean clone with the locked limits beside
it, with `make -j2 signoff NUM_CORES=4`. fcu_link_select was built from
synthesis, because its floorplan script changed (the first scan pins). The
tile's layout was copied from clean_10, since none of the tile's inputs
changed, and its stamps were renewed by hand for the new floorplan script,
so cand_1 is not one clean run. Sign-off gave SIGNOFF PASS at fcu_tile and
fcu_link_select and SIGNOFF FAIL at fcu_top, and three of the project's
checks failed.

.. image:: ../doc/images/fcu_top_cand_1_final.png
   :width: 480
   :alt: fcu_top of cand_1 after routing, written by flow/layout_picture.py

Before and after, at SS in func unless stated (flat timing, sign-off and
tests/targets/goals.py of each run):

=================================== ============ ============ ============
Figure                              clean_10     cand_1       Goal
=================================== ============ ============ ============
Hierarchy skew, SS                  90.6 ps      112.6 ps     70 ps
Hierarchy insertion, SS             527.1 ps     520.2 ps     500 ps
Tile branch arrivals                247.7-283.5  241.7-249.7  10 ps apart
Hierarchy skew, TT                  71.7 ps      78.0 ps      71.7 ps
Hierarchy insertion, TT             399.1 ps     379.5 ps     399.1 ps
Hierarchy skew, FF                  64.7 ps      67.2 ps      64.7 ps
Hierarchy insertion, FF             326.2 ps     307.9 ps     326.2 ps
Delay stages at the top             148          51           74
Clock power, hierarchy              8.180 mW     8.057 mW     8.180 mW
Top's own registers, SS             448-495 ps   408-520 ps
Top setup / hold (sign-off)         +41.4/+12.7  +20.6/-4.3
Top hold buffers (of cell area)     6.48%        8.49%        under 8%
Top cell area                       910.1 um2    858.5 um2
=================================== ============ ============ ============

- The drawn trunk did what it was for. The four tile branches arrive
  within 8.0 ps of each other (u_tile1 241.7 ps to u_tile2 249.7 ps), the
  tiles' registers span 428 to 487 ps, and u_tile3's own insertion is
  now the same as the other tiles' (187 to 237 ps). The top holds 51 delay
  stages, 20 of them HB4, and its clock power fell from 1.160 to 1.031 mW.
- The top's own register groups missed their target by up to 55 ps, and
  they set both ends of the hierarchy skew: a leaf of u_broadcast_station
  at 407.6 ps (spare_valid, also sign-off's one port skew miss at 55.2 ps
  against 50 ps) and u_registers at 503.4 to 520.2 ps. Global route had
  left the groups from 413.9 to 531.6 ps against a 503.1 ps target. With
  the top's registers inside the tiles' span, skew would be about 59 ps and
  insertion 487 ps.
- The spread at the top brought more hold repair. The top's HB4 hold
  buffers rose from 166 to 301, and the top's hold buffer share from 6.48%
  to 8.49% of its cell area. The 20 HB4 delay stages count there too
  (about 2.0 um2 of the 72.9 um2).
- Sign-off's fcu_top misses are hold at FF of -2.6 ps (func) and -4.3 ps
  (shift), both from scan_in[86] to u_level_station3.out_data[5], the port
  skew above, and its record of clean_10's figures. The flat timing misses
  are the skew limit (112.6 ps against 100 ps) and capture hold at the top
  at FF (-5.4 ps, one endpoint).

u_link_select's first scan pins now stand in spans of their own (make
pin-gcells on cand_1, global route of the top):

============ ================ ================ ==========================
Pin          clean_10 x (um)  cand_1 x (um)    Cells of its window
============ ================ ================ ==========================
scan_in[0]   118.04           114.30           112.29 to 116.28
scan_en      118.14           119.72           117.99 to 121.98
scan_out[0]  119.39           125.10           123.12 to 127.11
============ ================ ================ ==========================

In clean_10 the three pins shared one window of seven cells (116.28 to
121.41 um). The row inside the partition's edge is still full on every
layer at each pin, and the row below it on M3, M5 and M7, as at the clock
pin, so each net still reaches its pin from the second row down.

Candidate cand_2
----------------

cand_2 built commit effc77a (pin trims ahead of the branch buffers, HB3
trims and one more round) on cand_1's partitions and the same placement.
Global route left the groups from 449.7 to 590.3 ps against a 522.8 ps
target, with 67 stages and worst setup -44.6 ps in the flow's view. The
run stopped in the routed ECO (flow/eco.tcl): after the first slew buffer
went in at input518/A, at the die's south edge, the next net lookup found
no net on its load pin (TypeError in sta_to_db_net). This is a fault of the
ECO script that clean_10 did not meet, and it was not fixed. Commit 8900048
takes effc77a's flow change out again, so main builds cand_1's clock.

The routed ECO moved the clock
------------------------------

The top's register groups were measured on cand_1's routed database before
and after the ECO (flow/eco.tcl), each on its own extraction, as the mean
arrival of each leaf net's registers at SS in func. A scratch script read
the arrivals from the timer and walked each leaf back to the trunk.

================================================ ========== ========== =======
Leaf net (registers)                             5_3 (ps)   final (ps) Moved
================================================ ========== ========== =======
u_broadcast_station valid registers (3)          377.5      436.9      +59.4
u_broadcast_station leaf 3 (56)                  434.8      511.9      +77.1
u_registers (96)                                 510.4      555.6      +45.2
u_packer (4)                                     484.9      516.5      +31.6
u_level_station0, on u_tile0's branch (96)       490.9      457.2      -33.7
u_tile1 to u_tile3 and u_link_select branches    478 to 513 476 to 510 -1 to -3
================================================ ========== ========== =======

These are late arrivals with the 5% derate, about 5% above the flat
figures. The partitions' pins moved by 2 ps, and the clock wires' extracted
capacitance by a few percent, so the wires were not the cause. The masters
were: along the top tap, wire1613 went from BUFx6f SLVT to RVT and every
BUFx12 from LVT to RVT, and the delay stage u_tile0_clk_delay4 went from
HB4xp67 to HB2xp67. The ECO takes every cell of a path for its threshold
voltage swaps and hold buffer steps, and a path's pins run back through the
clock tree to the port, so hold repair slowed launch clocks and the hold
buffer surplus step shrank the clock's own HB4 delay stages. The same ECO
swapped 9 clock cells of clean_10's tile, its root buffer ``clkbuf_0_clk``
(LVT to RVT) and three clock gates among them, and none of the link
select's 266.

Commit dc6ac99 leaves every cell whose output drives a CLOCK net out of
these steps. In the new tile build of cand_3 its sinks arrive 15 ps
earlier (202.1 to 252.6 ps at SS in its own report, against 217.2 to 267.6
ps), with the same 50.4 ps spread, so the tile's own spread has its cause
in the tile's tree and not in the ECO.

Clock ECO on the routed top
---------------------------

Even without the ECO's swaps, global route left cand_1's top groups from
354.9 to 480.4 ps at SS (the middle of early and late, on the extracted
layout before the ECO), while the partitions' registers spanned 429.1 to
487.6 ps. flow/fcu_top/clock_eco.tcl (kept on main as runs/clock_eco.tcl)
measures every register group below the branch buffers on the routed layout
and moves it towards the middle of that window (458.3 ps) where it lies more
than CLOCK_ECO_TOLERANCE_PS (12 ps) off. A group that is early takes a chain
beside the driver of its net, the whole net where every group below it is
early, else its own loads. A partition pin holds its net. Each partition's
window counts from its pin: its report counts through the driving cell of
its constraints, which flow/clock_report.tcl now gives as the ``clock port``
row (28.1 ps in the tile, 13.1 ps in the link select), and this row is taken
off. So counted, the window equals flat timing's tile and link select spans
(428 to 487 ps) within 1 ps.

Trials on cand_1's routed top (scratch clones, 8 and 6 threads).
clock_eco_t1 and clock_eco_t2 ran on files that no commit holds as such:
commit dc6ac99 has them with the locking and route arguments moved into
flow/eco_route.tcl.

- clock_eco_t1 ran on 5_3_fillcell with its fillers removed and also took out the
  last stages of late groups' own chains. It added 9 stages and took out
  3, and detailed route ended with 0 violations after 7 minutes 55
  seconds. Measured again on a new extraction, the groups spread from
  447.8 to 477.7 ps (29.9 ps), each within 5 ps of its planned arrival.
  Filler placement in the same session had not ended after 20 minutes,
  and the database that it wrote broke the ECO that followed: detailed route
  stopped with ``[ERROR DRT-0297] inst PHY_EDGE_ROW_234_2_Right_132 not
  found in db``, and the database written before that route could not be
  read through (signal 11 on its instance table). A second round also
  swung one ring port leaf between 477.7 and 443.2 ps.
- clock_eco_t2 repeated clock_eco_t1's edits without routing, and filler placement again had
  not ended after 15 minutes. In a fresh session on cand_1's database,
  with fillers removed and one stage destroyed, it took under a second.
- clock_eco_t3 ran on 5_2_route, before ORFS places the fillers, with the removals
  still in (3). ORFS's filler placement in the next session stopped on
  signal 11 in OpenDB's instance table.
- clock_eco_t3b, commit d3435d9, differs from clock_eco_t3 only in destroying no cell. It
  added 9 stages with 0 route violations, then filler placement (87,729
  cells) and an ECO insert_buffer ran clean. A late group now stays late.
  In cand_1 that leaves u_registers at 476.7 ps and the ring node's ring
  registers at 479 ps, inside the window. The fault therefore follows the
  removals of cells on the routed database; it was not traced further into
  OpenDB.

Two rounds run in the flow (``make layout``), each an extraction and a
balance, the second for what the first missed.

What follows
------------

- The top's register groups need their last balance on the routed
  database, where the arrivals no longer move. On global routes every
  reroute moved other groups by 10 to 50 ps.
- The tiles' own 50.4 ps is now most of the skew that remains, and lies
  between the tile's gate groups.
- The clock work stops at commit d3435d9, before any full run of the
  routed clock ECO. The commit after it returns every flow file and the
  Makefile to release 1.2's (commit 050deb6), so main builds clean_10's
  clock tree again. The drawn trunk, the HB4 delay chains, the clock ECO
  and the spread scan pins of u_link_select are kept at d3435d9. The
  clock goals stay as ``make goals``, outside the project checks.
