Clock power
===========

We split the clock power of every level of release 1.1 by part, to find
what the clock network spends its power on before changing it, tried the
largest part's cause in a scratch run (exp_1), and then built release 1.2
with that change and with u_link_select's clock pin moved. The release 1.1
figures come from run clean_8 (commit cbb641d). The first release 1.2
candidate, run clean_9, missed one partition budget in flat timing, and run
clean_10 repeated it with the station placement fixed (runs/release.rst).
All power figures are at TT on the sign-off workload and rest on the
typical-only SRAM views, so they are estimates.

Method
------

tests/power/breakdown.py reads a level's sign-off folder: the final
database, the extracted TT parasitics, the per-instance power of the
sign-off power check (``power/instances.tsv``) and the workload's pin
activity (``activity/activity.tcl``). It follows the clock network from the
``clk`` and ``ring_clk`` ports through buffers, inverters, the clock mux
and the clock gates' clock pins, and charges each clock cell's internal and
leakage power to its kind. Each cell's switching power is split over the
capacitance of its output net, by the share of the wire and of each load
pin. ``make clock-power`` runs it for every level after ``make signoff``
and writes ``build/power/LEVEL.rst``; it was run on clean_8's build. At every level the traced
cells add up to sign-off's ``clock_power_mw`` to the last digit printed
(2.186, 1.444 and 1.289 mW), so the script traces the same cells that
sign-off counts as clock.

Breakdown
---------

Clock power in mW by part. The hierarchy column is four tiles, the link
select and the top's own network.

=============================================== ======== =============== ======= =========== ======
Part                                            fcu_tile fcu_link_select fcu_top Hierarchy   Share
=============================================== ======== =============== ======= =========== ======
Clock gate clock pins (switching of the tree)   0.930    0.546           0.214   4.480       39.0%
Tree buffers and delay cells (internal, leak)   0.561    0.375           0.725   3.344       29.1%
Clock gate cells (internal, leakage)            0.284    0.218           0.059   1.413       12.3%
Clock wire capacitance                          0.227    0.107           0.152   1.167       10.2%
Buffer inputs                                   0.079    0.061           0.089   0.466       4.1%
Register clock pins                             0.055    0.088           0.017   0.325       2.8%
Macro clock pins (SRAMs, partitions)            0.049    0.049           0.032   0.277       2.4%
Total, equal to sign-off's clock_power_mw       2.186    1.444           1.289   11.477      100%
=============================================== ======== =============== ======= =========== ======

Clock cells and gates:

=============== ======================================== ================================= ========================
Level           Tree cells                               Clock gates                       Registers behind a gate
=============== ======================================== ================================= ========================
fcu_tile        80 BUFx8, 50 BUFx12 and 17 inverters     311 ICGx8DC in 103 groups         3,641 of 3,804
fcu_link_select 48 BUFx8, 37 BUFx12 and 18 other cells   184 ICGx8DC in 62 groups          2,122 of 2,335
fcu_top         115 BUFx4, 109 BUFx12 and 29 other cells 74 ICGx8DC in 22 groups           934 of 1,036
=============== ======================================== ================================= ========================

Each gate copy clocks 11.5 to 12.6 registers on average. The enables are
seldom open on the workload. The largest duty of any group is 9.5% in the
tile (the ring node's output gate, while the lanes' gates are at 4.6%), 32%
in the link select (the weight pick's gates) and 28% at the top (the
request gate), and 69 of 103, 36 of 62 and 13 of 22 groups are open in
fewer than 1% of cycles. The gated clocks therefore switch little, and the power sits
upstream of the gates, in the tree that clocks their clock pins every
cycle.

The kit's Liberty gives the reason. The clock pin of ICGx8DC has 6.17 fF,
against 2.27 fF for ICGx1 to ICGx5 and 0.49 fF for a scan flop (SDFHx1), all
LVT at TT. One ICGx8DC copy therefore loads the tree like 13 register clock
pins, more than the 12 registers that it clocks, and the 309 LVT copies of
a tile present 1.91 pF to the tree, against 1.87 pF for the clock pins of
all 3,804 of its registers.
Every copy is ICGx8DC because the flow sizes and splits every gate to that
one cell (``CLOCK_GATE_CELL``) before the tree is built, and splits a
group by fanout and span only.

At the top, the tree cells take 56% of its clock power. The final netlist
holds 110 delay stages from the top's balance (65 on ``clk``, 45 on
``ring_clk``, make branches in clean_8), most of them BUFx4, which hold the
top's own registers and the shallow branches back to the partitions'
arrival target.

Largest parts
-------------

- The clock pins of the clock gates, 4.48 mW of 11.48 mW over the hierarchy.
  A gate cell with the smaller clock pin, and fewer copies where the load and
  span allow, act on this part directly and on the buffers that drive it.
- The tree buffers and delay cells, 3.34 mW, of which the top's delay
  stages are a large part.
- The clock gate cells themselves, 1.41 mW, which scales with the number
  and size of copies.

First candidate: a gate cell with the smaller clock pin
-------------------------------------------------------

exp_1 took clean_8's placed databases of both partitions into a scratch
clone of commit efb0430 with one uncommitted change,
``CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L`` in flow/layout.mk, and ran ``make
layout`` of each partition (six threads each) from the clock tree on, and
then a whole ``signoff run`` of each. The groups were split exactly as in
clean_8 (103 gates and 208 copies in the tile, 62 and 122 in the link
select), since the split depends on fanout and span only.

=============================== ========== ========== =============== ===============
Figure                          fcu_tile   fcu_tile   fcu_link_select fcu_link_select
                                clean_8    exp_1      clean_8         exp_1
=============================== ========== ========== =============== ===============
clock_power_mw                  2.186      1.506      1.444           0.996
power_mw                        20.386     19.704     29.827          29.376
Clock gate clock pins, mW       0.930      0.342      0.546           0.201
Clock gate cells, mW            0.284      0.147      0.218           0.110
Tree cells, mW                  0.561      0.593      0.375           0.377
Setup slack, ps                 +14.7      +15.3      +94.0           +96.4
Hold slack, ps                  +9.1       +10.0      +4.1            +4.2
Clock latency, ps               223.4      241.1      168.4           167.4
Clock skew, ps                  46.9       50.5       14.2            20.1
Cell area, um2                  3,886.2    3,753.4    1,819.6         1,737.0
=============================== ========== ========== =============== ===============

The clock power of each partition fell by 31%. Every check of both levels
passed except the record, which fails on the changed cell area (and the
tile's power), as a new layout must:

.. code-block:: text

   SIGNOFF FAIL fcu_tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fcu_link_select (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the scratch clone stands apart from
the locked limits. The tile's insertion rose by 18 ps, which the top's
branches must absorb.

The top was then built on exp_1's partition views in the same clone, with
its own 22 gates sized to ICGx5 (52 copies), and run through a whole
``signoff run``. The balance set its branches at SS between 495.1 and
523.3 ps against a target of 503.3 ps (clean_8: 487.7 to 521.0 against
500.2), left no global route cell over capacity after its reroute, and the
route took 9 extra rounds (10 in clean_8). After the tree the top's own
registers spread by 53.3 ps at SS, against 29.4 ps in clean_8.

================================ ========== ==========
Figure                           fcu_top    fcu_top
                                 clean_8    exp_1
================================ ========== ==========
clock_power_mw                   1.289      1.104
power_mw                         112.849    109.490
Clock gate clock pins, mW        0.214      0.079
Tree cells, mW                   0.725      0.699
Setup slack, ps                  +43.5      +53.9
Hold slack, ps                   +15.0      +14.6
Cell area, um2                   904.3      886.1
================================ ========== ==========

.. code-block:: text

   SIGNOFF FAIL fcu_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

levels fails because the partitions' own runs fail their record, and
record fails on the top's changed cell area, power and wire length (133,370
against 125,720 um). Every other check passed. Over the hierarchy the three
runs give 4 x 1.506 + 0.996 + 1.104 = 8.124 mW of clock power, 29.2% below
release 1.1's 11.477 mW and under the 9.75 mW that a 15% cut needs.

The tree above the gates was not made smaller for its lighter load. The
tile's has 162 cells against 147 in clean_8, and they take 0.593 mW against
0.561 mW. That is the next part to read.

What exp_1 left out
-------------------

exp_1 is not a clean run: its partitions reuse clean_8's placements,
``lock`` was not judged, and the scan flush and reset check were not run on
it. The flat timing script finished on exp_1's sign-off folders after the
first version of this record was written, with FLAT PASS: insertion 490.5
ps and skew 72.9 ps at SS, setup +24.2 ps at SS and hold +4.0 ps at FF in
func, shift and capture. The targets script, with the clock power sum that
it has since gained, passed on exp_1 at 8.124 mW.

The split of switching power by capacitance assumes that every load on a
net toggles with it, which holds on clock nets. The registers' own
clock-pin internal power is counted
by sign-off as sequential power, not clock power, and is not in the table.

Release 1.2 candidate: clean_9
------------------------------

Commit 55dd71d puts exp_1's change into the flow (``CLOCK_GATE_CELL =
ICGx5_ASAP7_75t_L``) and moves u_link_select's clock pin (next section).
Run clean_9 built every level of that commit with ``make -j2 layout
NUM_CORES=6`` in a fresh clone with an empty ``build/``, from 23:05 to
01:23 UTC. ``signoff run --record`` on each level then renewed
runs/signoff.csv (commit 369c287, which changes no build input), and ``make
-j2 signoff NUM_CORES=6`` of 369c287 in the same clone found every layout
current and ran sign-off and the project's checks, from 01:53 to 03:03.
Every level said SIGNOFF PASS (29, 29 and 30 checks, record included), and
the targets script, scan flush and reset check passed. Flat timing failed
on one partition budget, so clean_9 is not signed off (see below).

The tile is exactly exp_1's tile, figure for figure. The link select
differs from exp_1 by its clock pin only.

=============================== ========== ========== ========== ==========
Figure                          clean_8    clean_9    Change     Level
=============================== ========== ========== ========== ==========
clock_power_mw                  2.186      1.506      -31.1%     fcu_tile
clock_power_mw                  1.444      0.996      -31.1%     fcu_link_select
clock_power_mw                  1.289      1.161      -9.9%      fcu_top
Hierarchy clock power, mW       11.477     8.181      -28.7%     all
power_mw                        20.386     19.704     -3.3%      fcu_tile
power_mw                        29.827     29.377     -1.5%      fcu_link_select
power_mw                        112.849    109.549    -2.9%      fcu_top
Clock latency, ps               223.4      241.1      +17.7      fcu_tile
Clock latency, ps               168.4      157.4      -11.0      fcu_link_select
Clock latency, ps               433.7      478.4      +44.7      fcu_top
Clock skew, ps                  46.9       50.5       +3.6       fcu_tile
Clock skew, ps                  14.2       16.3       +2.1       fcu_link_select
Clock skew, ps                  74.0       67.9       -6.1       fcu_top
Hold slack, ps                  +9.1       +10.0      +0.9       fcu_tile
Hold slack, ps                  +4.1       +4.4       +0.3       fcu_link_select
Hold slack, ps                  +15.0      +9.3       -5.7       fcu_top
Setup slack, ps                 +14.7      +15.3      +0.6       fcu_tile
Setup slack, ps                 +94.0      +110.2     +16.2      fcu_link_select
Setup slack, ps                 +43.5      +32.5      -11.0      fcu_top
Flat insertion SS/TT/FF, ps     484.2/     529.9/     +45.7 at   flat
                                364.6/     402.0/     SS
                                298.0      329.0
Flat skew SS/TT/FF, ps          85.7/      94.3/      +8.6 at SS flat
                                72.1/65.3  75.3/65.3
Flat hold at FF, ps             +3.8       +5.0       +1.2       flat
Flat setup at SS, ps            +19.7      +24.1      +4.4       flat
Budgets broken in context       0          1          +1         flat
=============================== ========== ========== ========== ==========

Slacks and hold are the worst of every mode, at SS for setup and FF for
hold. Latency and skew of a level are sign-off's figures for its own
registers; the flat figures cover all 17,984 clock pins.

Over the hierarchy the three sign-off runs give 4 x 1.506 + 0.996 + 1.161 =
8.181 mW, 28.7% below release 1.1 and under the 9.75 mW bound, which
tests/targets now checks:

.. code-block:: text

   PASS clock power: 8.181 mW = 4 x fcu_tile 1.506 + 1 x fcu_link_select 0.996 + 1 x fcu_top 1.161 mW at TT on the sign-off workload, limit 9.75 mW (estimate)

By part (``make clock-power`` on clean_9), in mW over the hierarchy:

=============================================== =========== ===========
Part                                            clean_8     clean_9
=============================================== =========== ===========
Clock gate clock pins (switching of the tree)   4.480       1.648
Tree buffers and delay cells (internal, leak)   3.344       3.508
Clock gate cells (internal, leakage)            1.413       0.730
Clock wire capacitance                          1.167       1.216
Buffer inputs                                   0.466       0.478
Register clock pins                             0.325       0.325
Macro clock pins (SRAMs, partitions)            0.277       0.275
Total                                           11.477      8.181
=============================================== =========== ===========

The gate pins and gate cells account for the whole saving. The tree cells
grew, mostly at the top: its clock network holds 149 delay stages (95 on
``clk``, 54 on ``ring_clk``, ``make branches``) against 110 in clean_8, and
its tree cells take 0.762 mW against 0.725 mW. The tile's insertion rose by
17.7 ps with the lighter but slower ICGx5 copies, and u_tile0's branch,
which bends round the keep-out and takes no delay stage, reached the tile
later than in clean_8. The balance's target at global route therefore rose
from 500.2 to 537.1 ps, and every other branch and the top's own registers
were delayed to meet it:

.. code-block:: text

   Clock target 537.1 ps
   branch_groups u_tile0_clk_branch_net                                535.3 ps,  0 stages, +0
   Clock balance: 0 global route cells over capacity after its last reroute
   Branch arrivals at SS on global routes: 524.2 to 557.1 ps, target 537.1 ps

The hierarchy's insertion rose with it, to 529.9 ps at SS against the 595
ps limit, and the skew to 94.3 ps against 100 ps. Both still pass, but the
skew margin is now 5.7 ps. A tree above the gates sized for their smaller
load, and a lower target, are the parts to work on next.

u_link_select's clock branch
----------------------------

Closure round 6 took the link select's branch net off the clock rule,
because its clock pin stood among the scan pins at x 118 um of the top,
where the partition's south edge leaves the strip below no horizontal
capacity (runs/closure_round6.rst). flow/floorplan.py now places the
partition's ``clk`` with ``place_pin`` in the middle of the span between the
M5 strap pairs nearest the middle of the south edge (x 48.636 um in the
partition, 146.70 um in the top, under the top's ``clk`` port), and the
pin placer keeps every other pin 2 um away from it. The scan pins stay
where the chains end, so ``scan_in[0]``, ``scan_en`` and ``scan_out[0]``
still meet at x 118 um. flow/fcu_top/fastroute.tcl no longer takes the
branch net off its rule.

``make pin-gcells`` (tests/flat/pin_gcells.tcl) reads the global route's
usage per layer from the gcell grid in the top's global route database,
summed over the seven cells round each pin in the pin's row and the two
rows below, as used over capacity. The pin's own row lies almost wholly
inside the partition's obstruction, which the router counts as used. In
the edge row below it the vertical layers M3, M5 and M7 are full at every
pin in both runs; the horizontal layers and the row below are what the
nets have.

.. code-block:: text

   clean_8, clk among the scan pins
   clk at (118.14, 10.84) um, cells x 116.28 to 120.27 um
     y 10.26 to 10.83: M2 42/105 M3 111/111 (7 full) M4 74/84 M5 83/83 (7 full) M6 49/56 M7 62/62 (7 full)
     y 9.69 to 10.26: M2 70/98 M3 28/111 M4 25/84 M5 17/83 M6 16/63 M7 7/62

   clean_9, the same cells, now without the clock net
   scan_en at (118.14, 10.84) um, cells x 116.28 to 120.27 um
     y 10.26 to 10.83: M2 42/105 M3 111/111 (7 full) M4 70/84 M5 83/83 (7 full) M6 49/56 M7 62/62 (7 full)
     y 9.69 to 10.26: M2 77/98 M3 28/111 M4 18/84 M5 17/83 M6 14/63 M7 7/62

   clean_9, at the moved clock pin
   clk at (146.70, 10.84) um, cells x 144.78 to 148.77 um
     y 10.26 to 10.83: M2 42/105 M3 111/111 (7 full) M4 70/84 M5 84/84 (7 full) M6 49/56 M7 63/63 (7 full)
     y 9.69 to 10.26: M2 87/98 M3 29/111 M4 15/84 M5 15/84 M6 7/63 M7 26/63

In clean_8 the clock net ran 25 um along the strip on M4 at y 9.69 to 10.26
um (its route guide) into those cells, on the default rule. In clean_9 no
horizontal layer is full in any of the windows, and the branch net keeps
its rule through global and detailed routing:

.. code-block:: text

   Clock nets on the default rule: 18
   [INFO GRT-0102] Start extra iteration 10/30
   Clock balance: 0 global route cells over capacity after its last reroute

   u_link_select_clk_branch_net       CTS_NDR_11
   [INFO GRT-0240] Net u_link_select_clk_branch_net detailed route wire length: 5.81um

The router dropped no rule (no GRT-0273) and needed 10 extra rounds, as in
clean_8. The balance put three delay stages on the link select's branch,
beside the pin, so the net into the pin is now a 1.2 um stub from the last
stage on the default rule, like those of the tiles, and the branch net
itself, on the clock rule, runs 5.8 um (30.7 um on the default rule in
clean_8).

The flat budget miss
--------------------

The flat timing script of clean_9 fails one partition budget, in func and
in shift at SS:

.. code-block:: text

   FAIL   budget: u_tile1/level_ready func SS: input 303.0..426.3 ps outside [-60, 420]
   FAIL   budget: u_tile1/level_ready shift SS: input 303.0..426.3 ps outside [-60, 420]
   FLAT FAIL

The worst path into that pin, read in a session of the flat script's SS
setup in func, starts at ``u_level_station1.in_ready`` and passes two
repeaters, an inverter and a BUFx2 before the pin:

.. code-block:: text

   520.7 ^ u_level_station1.in_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
   647.9 ^ u_level_station1.in_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
   691.7 ^ wire1807/Y (BUFx6f_ASAP7_75t_L)
   735.2 ^ wire1806/Y (BUFx6f_ASAP7_75t_L)
   776.6 v _3209_/Y (INVx1_ASAP7_75t_R)
   838.5 v place1393/Y (BUFx2_ASAP7_75t_L)
   877.2 v u_tile1/hold3516/A (HB4xp67_ASAP7_75t_R)

The register stands under u_tile1 at x 121.9 um, and the tile's pin at x
133.7 um. The inverter, which also feeds the packer, is a top-level cell
outside the station, so flow/fcu_top/stations.tcl does not move it with the
station, and it stayed where the timing-driven placer put it, at x 236.7
um beside the packer. The repair then buffered the net out and back: the
repeaters stand at x 146.0 and 195.0 um and the BUFx2 at 232.6 um. In
clean_8 the same inverter stood at x 155.8 um and the margin to 420 ps was
113 ps. Setup of the whole path passes in the flat timing, since it ends
at a clock gate enable inside the tile with 88.0 ps of slack, and the top's
sign-off times it through the tile's view. Only the budget in context
fails.

The cause is the placement of the cells between a station's registers and
its tile's pins, not the clock change. flow/fcu_top/stations.tcl now walks
back from each input pin of a tile through single-input cells, and where
the walk ends at a register of that tile's station it moves those cells
beside the pin, in the station's row. Cells on nets from the depth ports or
from other partitions are left alone.

exp_2 ran the top's placement again with that change, in a scratch clone of
369c287 on clean_9's partitions, six threads. Every station had its cells
moved (1, 2, 1 and 1), and the inverters after the ``in_ready`` registers
stand beside their tile pins. Timed at SS on the placed database with
placement parasitics and ideal clocks, the latest arrival at each tile's
``level_ready`` pin was:

=============== ============== ==============
Pin             clean_9 placed exp_2 placed
=============== ============== ==============
u_tile0         204.2 ps       193.7 ps
u_tile1         297.3 ps       188.9 ps
u_tile2         224.9 ps       150.4 ps
u_tile3         175.3 ps       212.0 ps
=============== ============== ==============

u_tile3's arrival rose because its station's ``in_ready`` register stands
40 um west of the pin, so the inverter's input wire now covers that span.
The inverter's other load, the enable of u_level_station1's head gate,
lost 6 ps of its 510 ps of slack. exp_2's top was then taken through the
clock tree and global route, which needed 10 extra rounds and left no cell
over capacity after the balance (target 536.6 ps, branches at 524.3 to
556.6 ps), and was stopped during detailed routing. The change is
committed after clean_9's record, as f3a5494.

The station fix in a full run
-----------------------------

Run clean_10 built commit 735ef06, which holds the station change, with
``make -j2 layout NUM_CORES=6`` in a fresh clone with an empty ``build/``,
from 04:05 to 06:29 UTC on 2026-12-28. The tile and the link select came
out exactly as in clean_9 (the same layout pictures byte for byte and the
same record figures), since nothing of theirs changed. The top's placement
moved the same cells as exp_2:

.. code-block:: text

   u_level_station0: 1 cells between it and u_tile0 moved beside the pins
   u_level_station1: 2 cells between it and u_tile1 moved beside the pins
   u_level_station2: 1 cells between it and u_tile2 moved beside the pins
   u_level_station3: 1 cells between it and u_tile3 moved beside the pins
   Clock target 536.6 ps
   Branch arrivals at SS on global routes: 524.3 to 556.6 ps, target 536.6 ps

The flat timing script then passed every partition budget in every placed
context. The worst margin of ``level_ready`` to its 420 ps maximum, over
the four tiles, SS and FF, is now 167 ps (clean_9: 6.3 ps over, clean_8:
113 ps), and u_tile1's latest arrival there is about 253 ps at SS. The
clock power is unchanged by the fix (1.160 against 1.161 mW at the top).

Before and after, release 1.1 (clean_8) against the first candidate
(clean_9) and release 1.2 (clean_10):

=============================== ========== ========== ========== ==========
Figure                          clean_8    clean_9    clean_10   Level
=============================== ========== ========== ========== ==========
clock_power_mw                  2.186      1.506      1.506      fcu_tile
clock_power_mw                  1.444      0.996      0.996      fcu_link_select
clock_power_mw                  1.289      1.161      1.160      fcu_top
Hierarchy clock power, mW       11.477     8.181      8.180      all
power_mw                        20.386     19.704     19.704     fcu_tile
power_mw                        29.827     29.377     29.377     fcu_link_select
power_mw                        112.849    109.549    109.549    fcu_top
Clock latency, ps               223.4      241.1      241.1      fcu_tile
Clock latency, ps               168.4      157.4      157.4      fcu_link_select
Clock latency, ps               433.7      478.4      478.2      fcu_top
Clock skew, ps                  46.9       50.5       50.5       fcu_tile
Clock skew, ps                  14.2       16.3       16.3       fcu_link_select
Clock skew, ps                  74.0       67.9       82.1       fcu_top
Hold slack, ps                  +9.1       +10.0      +10.0      fcu_tile
Hold slack, ps                  +4.1       +4.4       +4.4       fcu_link_select
Hold slack, ps                  +15.0      +9.3       +12.7      fcu_top
Setup slack, ps                 +14.7      +15.3      +15.3      fcu_tile
Setup slack, ps                 +94.0      +110.2     +110.2     fcu_link_select
Setup slack, ps                 +43.5      +32.5      +41.4      fcu_top
Flat insertion at SS, ps        484.2      529.9      527.1      flat
Flat insertion at TT, ps        364.6      402.0      399.1      flat
Flat insertion at FF, ps        298.0      329.0      326.2      flat
Flat skew at SS, ps             85.7       94.3       90.6       flat
Flat skew at TT, ps             72.1       75.3       71.7       flat
Flat skew at FF, ps             65.3       65.3       64.7       flat
Flat hold at FF, ps             +3.8       +5.0       +5.0       flat
Flat setup at SS, ps            +19.7      +24.1      +24.2      flat
Budgets broken in context       0          1          0          flat
=============================== ========== ========== ========== ==========

The level figures are those of each level's sign-off run. The top's own
skew rose by 14.2 ps, and we have not traced which registers moved it. The
hierarchy's skew, which the limit applies to, fell to 90.6 ps at SS, 9.4 ps
under the limit.

Not run
-------

The tree above the gates was not resized for their smaller load, and the
balance target was not lowered. Both would take back part of the top's
delay stages, which grew from 110 in clean_8 to 148 in clean_10 (95 on
``clk`` and 53 on ``ring_clk``, ``make branches``).
