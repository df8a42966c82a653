Closure round 5: the top's channel, the ECO's hold bound, scan outputs, hold buffer surplus
==========================================================================================

The causes below were found on the layouts of clean_4 taken on (commit
dccfab3) and the tile runs tile_r11 and tile_r12 (runs/closure_round4.rst),
fixed in the flow, tried on copies of those databases, and the whole design
was then built once from a clean clone (clean_5). The SRAM Liberty is
typical only, so every timing figure here is an estimate.

Top global route: the clock balance's incremental route
--------------------------------------------------------

The top's first global route of clean_4 taken on ended with no overflow,
but only after 30 extra rounds, a relaxed clock rule and 11 more rounds:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_top_u_broadcast_station_3_clk_branch_net_regs
   [INFO GRT-0102] Start extra iteration 11/30
   ...
   Clock target 544.8 ps
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing cells of the intermediate reports lie in the channel under
the tiles (y 101 to 108 um), one track over a capacity of 23 to 26, among
the level stations' buses, the scan wiring and the station clock subtrees.
The router drops the double spacing of a clock net only inside a full
route. The clock balance (flow/fcu_top/grt_post.tcl) then shortens every
branch by one or two delay stages inside an incremental route, which
reroutes the touched nets with their rules, and the channel overflowed by
one track again.

Two runs from clean_4's top database after the tree (4_cts.odb), global
route only, four threads:

- top_g1 (commit 14b1e1b with this change, which was not kept): the
  balance's incremental routes allowed to overflow, then the whole top
  routed again with the first route's settings. The second route
  also needed the relaxed rule (GRT-0273 on the same net) and ended with no
  overflow, but the router took a net of the level station bus round the
  channel: ``place1324`` (BUFx2) drove 79.9 fF at 485 ps of slew, and the
  path from ``u_level_station0.out_data[40]`` to
  ``u_broadcast_station.out_data[102]`` read -265.9 ps. No repair runs after
  the balance, so this was rejected.
- top_g2: the station clock subtrees (the 18 nets ``*_branch_net_regs``)
  take the default rule ahead of the first route, and the balance's
  incremental routes may overflow and report it. The first route ended
  after 6.5 minutes with no relaxed rule, the balance left no cell over
  capacity, and setup read +22.9 ps in func on the global routes
  (flow's SDC, test_mode 0).

.. code-block:: text

   Station clock nets on the default rule: 18
   Clock balance: 0 global route cells over capacity after its last reroute
   Branch arrivals at SS on global routes: 537.9 to 583.7 ps, target 560.0 ps

The root, trunk and branch nets keep double spacing. The branch arrivals
came out later than in clean_4 taken on (target 544.8 ps there, held at
the 560 ps limit here), since u_tile3's pin hangs on its branch buffer
without a delay chain and its branch read 583.7 ps. That is within the
595 ps insertion limit at global route, but it leaves less of the skew
limit to the partitions.

The ECO's hold bound
--------------------

The ECO's hold buffer step passed its margin to ``find_timing_paths
-slack_max`` in seconds, while that command takes the SDC's unit, ps. The
bound was therefore 0 ps, and every ECO up to tile_r12 gave buffers only to
endpoints below zero, whatever ECO_HOLD_MARGIN said. The threshold voltage
swaps before it took the margin in ps and were not affected. On clean_4's
routed tile:

.. code-block:: text

   bound 20e-12 (as before):  ECO: 22 endpoints short of hold after the swaps, 22 in all
   bound 10 ps (fixed):       ECO: 126 endpoints short of hold after the swaps, 126 in all

This explains the earlier rounds' readings that were put down to routing
drift (an ECO aimed at 5, 10 or 20 ps, and sign-off within a few ps of
zero). The tile's aim is now 10 ps: sign-off has read the tile's hold
within 3 ps of the ECO's view either side (scan_out[7] at -2.8 ps in
tile_r12, where the ECO saw the path above zero), and flat timing reads
hold inside a partition 4 to 6 ps worse than alone.

Scan outputs of the tile
------------------------

The tile's chain tails missed output hold by up to 2.8 ps at FF in tile_r12
(6 of 84 output endpoints, at -50 ps). A port has no cell to swap, and a
hold buffer there does not fit: in func the tails drive ``scan_out`` under
a 770 ps maximum, and the ECO read 18 to 43 ps of setup on them. The pins
drive the top's ``scan_out`` ports through the top's own buffers, and flat
timing of the release run clean_2 had found 116 ps of hold over the -50 ps
minimum in func and 119 ps in shift, in every tile. The minimum is
re-derived as 0 ps, which keeps 66 ps of that context (specification,
section Partition port budgets).

A first attempt took -100 ps, which asks more of the tile, not less: the
ECO then read scan_out[6] at -59.7 ps. The clean run started on that commit
was stopped after four minutes, in synthesis. At 0 ps the ECO reads
+40.3 ps there on clean_4's tile.

The ECO also gives a hold buffer to an output port short of its aim where
the port's setup allows, which the tile no longer needs.

Tile depth_valid setup
----------------------

tile_r12 missed setup by 1.3 ps at ``depth_valid`` into the depth buffer's
head clock gate, a clock gating check whose clock arrives 72 ps before the
budget's reference register. The ECO had read the path at +3.8 ps with its
5 ps aim, so the tile's setup aim is now 15 ps.

Hold buffer surplus in the link select
--------------------------------------

The link select's hold buffers stood at 8.54% of its cell area in clean_4
taken on (1,556 HB4xp67, 158.8 of 1,859.2 um2), against the 8% target.
Hold through each of them on the routed layout, with the flow's SDC and
clean_4's extracted wires, at FF:

.. code-block:: text

   hold through HB at FF 5..10 ps: 62
   hold through HB at FF 10..15 ps: 97
   hold through HB at FF 15..20 ps: 108
   hold through HB at FF 40..45 ps: 105
   hold through HB at FF 45..50 ps: 290
   hold through HB at FF 50..55 ps: 144
   hold through HB at FF 55..60 ps: 116
   hold through HB at FF 60..65 ps: 116
   (no hold path in this mode: 96)

At SS every one had 75 ps or more. The flow repairs hold on estimated
wires, and the routed wires added the rest. The ECO now steps every hold
buffer down to the next smaller one (HB4xp67 to HB1xp67, one site and
0.0146 um2 a step) while every path through it keeps
ECO_HOLD_SURPLUS_PS of hold and its output slew stays under 310 ps: 15 ps in
the link select, 10 ps over its aim, and 25 ps at the top, whose hold
buffers stood at 7.91% in clean_2. Buffers on no hold path of the flow's
mode, such as capture buffers, are left alone. On clean_4's link select
(ls_r5) the ECO took 2,948 steps.

Trials on clean_4's partitions
------------------------------

Each trial copied the routed database of clean_4 before its ECO, ran the
ECO, its retries, the finish and the views from a clone of the commit
named, and then ``signoff run`` in that clone.

tile_r13 (commit 364b61c, six threads): the swaps and 128 hold buffers at the
10 ps aim, no output port short. The ECO's route stopped once on a pin
without access, and the retry in a session of its own routed clean
(486, 75, 65, 11, 9, 9, 0 violations). The ECO's view at the end read
setup +15.32 ps and hold +9.93 ps, and sign-off agreed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 528 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=3887.6 ... setup_slack_ns=0.01531 hold_slack_ns=0.009897
   SIGNOFF PASS fcu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its hold buffers take 3.02% of its cell area (1,208 cells, 117.3 um2).

ls_r5 (the files of commit faf7a23, four threads): 2,948 steps down, 18
hold buffers at the 5 ps aim, and a clean route (50, 3, 0 violations).
Sign-off passed every check but the record, whose figures moved with the
change (cell area 1,859.7 to 1,817.3 um2, setup +29.0 to +94.2 ps at SS);
hold read +4.1 ps. Its hold buffers take 6.43% of its cell area (1,574
cells, 116.9 um2: 831 HB1xp67, 216 HB2xp67, 77 HB3xp67 and 450 HB4xp67),
against 8.54% before.

Clean run clean_5
-----------------

One ``make -j2 signoff NUM_CORES=6`` from a clean clone with an empty
``build/``. A first start on commit faf7a23 was stopped after four minutes,
in synthesis, once the tile's scan_out budget of -100 ps was seen to have
the wrong sign. The run on commit 364b61c started at 21:38:36 UTC and ended
at 01:09 UTC with make's exit status 2, from the own-checks target.

The partitions:

.. code-block:: text

   fcu_tile         SIGNOFF PASS fcu_tile: 28 passed
                    setup_slack_ns=0.014742 hold_slack_ns=0.009133 cell_area_um2=3886.2
   fcu_link_select  SIGNOFF FAIL: 27 passed; failed: record
                    fail cell_area_um2: 1817.3, recorded as 1859.7 (within 37.2)
                    fail setup_slack_ns: 0.094177, recorded as 0.029002 (within 0.02)

Both routed clean in their first route and in their ECOs. The tile's ECO
took 293 swaps and 106 hold buffers (105 at the 10 ps aim, one capture
endpoint), and no output port was short. The link select's ECO took the
same 2,948 steps down as ls_r5, with the same figures.

The top's global route relaxed the double spacing of one branch net in its
first route and finished; the balance then left no cell over capacity:

.. code-block:: text

   Station clock nets on the default rule: 18
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_link_select_clk_branch_net
   Clock balance: 0 global route cells over capacity after its last reroute
   Branch arrivals at SS on global routes: 468.5 to 504.4 ps, target 481.3 ps

Its detailed route ended with no violation, and its ECO took 1,355 steps
down at the 25 ps surplus, 73 swaps and 75 hold buffers (67 at capture
endpoints), and routed clean. Sign-off:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
           fail fcu_link_select: build/signoff/fcu_link_select/report.json says FAIL
   FAIL  record       17 of 19 items passed
           fail cell_area_um2: 874.04, recorded as 961.08 (within 19.2)
           fail wire_length_um: 1.2483e+05, recorded as 1.5321e+05 (within 3.06e+03)
   SIGNOFF FAIL fcu_top (not signed off): 27 passed; failed: levels, record

The top's worst slack was +36.9 ps for setup at SS and +14.8 ps for hold at
FF in func, and +544.1 ps and +14.8 ps in shift.

The records were then renewed by ``signoff run --record`` on clean_5's
layouts in a clone of commit 364b61c, each level in turn, and committed
(6e75aa2, c74dd33):

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 27 passed; not applicable: ..., record
   SIGNOFF PASS fcu_tile: 27 passed; not applicable: ..., record
   SIGNOFF PASS fcu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks:

.. code-block:: text

   PASS hold buffers fcu_link_select: 1574 cells, 116.9 of 1817.3 um2 (6.43%, limit under 8%)
   PASS hold buffers fcu_top: 794 cells, 58.1 of 874.0 um2 (6.65%, limit under 8%)
   PASS static drop VSS: worst 19.13 mV (2.733%) over u_link_select, limit 3% of 0.7 V (estimate)
   targets: pass
   PASS fcu_top: 88 chains of 100 to 247 flops (18587 in all) return a 510-bit pattern after exactly their length (171 s)
   xcheck: 3 passed, 0 failed
   PASS clock func SS: insertion 470.9 ps, skew 92.0 ps over 17984 pins
   PASS hold func FF: worst 3.9 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold capture FF: worst 1.4 ps, TNS 0.0 ps, 0 violating endpoints
   FAIL setup func SS: worst -2.6 ps, TNS -2.6 ps, 1 violating endpoints
   FAIL hold fcu_link_select capture FF: worst -37.2 ps, TNS -329.4 ps, 37 violating endpoints
   project checks failed: flat

Every partition budget held in every placed context in func and shift at
SS and FF (986 and 996 pin contexts).

The setup miss runs from ``scan_in[26]`` into u_tile1's chain head:

.. code-block:: text

    300.00  764.04 v input external delay
     40.69  808.30 v input517/Y (BUFx2_ASAP7_75t_L)
    409.43 1217.73 v u_tile1/hold3457/Y (HB4xp67_ASAP7_75t_R)
     32.87 1250.59 v u_tile1/input156/Y (BUFx2_ASAP7_75t_L)
    104.08 1354.67 v u_tile1/hold3458/Y (HB4xp67_ASAP7_75t_R)
             -2.65   slack (VIOLATED)

The tile alone times its pins from a BUFx4 driver, and the top feeds this
pin from a BUFx2 through a long wire, so the hold buffer at the pin takes
409.4 ps. The budget check passes, because the pin's arrival lies within
its window; the path inside the tile is longer in context than alone. The
top's port buffer, or the tile's driver model at its scan pins, is the
next fix.

The capture miss in the link select alone sits at the reset synchronizers'
first stages (-37.2 ps from ``rst_n``, -31.3 ps from ``ring_rst_n``) and on
the ring node's responses from the core into the ring domain (-11.1 ps and
less). Its two hold buffers on ``rst_n`` (hold2550 and hold1312) were
HB4xp67 before the ECO and are HB1xp67 after its surplus step.
The step judged hold in the flow's own mode, which has no hold check from a
port reset into a first stage and none between the two clocks, so it saw
those buffers as surplus. The step must also keep what the capture session
needs, which is the next fix.

Before and after, at SS unless named:

============================== ===================== =====================
Figure                         clean_4 taken on      clean_5
============================== ===================== =====================
fcu_tile setup / hold FF       -0.5 / -0.3 ps        +14.7 / +9.1 ps
fcu_link_select setup / hold   +34.8 / +5.0 ps       +94.2 / +4.1 ps
fcu_top global route           GRT-0116              0 overflow
fcu_top setup / hold FF        not reached           +36.9 / +14.8 ps
Hold buffers, link select      8.54%                 6.43%
Hold buffers, top              7.91% (clean_2)       6.65%
Flat insertion / skew          517.5 / 96.6 ps       470.9 / 92.0 ps
                               (clean_3 taken on)
============================== ===================== =====================

Not run: the hand-off views (``make handoff``) were not rebuilt from
clean_5, and the latency and budget tables of the integration notes still
describe clean_2.
