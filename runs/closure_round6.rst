Closure round 6: capture hold through the ECO, slew at the partition pins, the link select's clock pin
=======================================================================================================

Flat timing of clean_5 (commit 364b61c, runs/closure_round5.rst) missed
twice. Both causes were found on clean_5's layouts, fixed in the flow
(commit 0e8dfd6), tried on copies of clean_5's databases, and the whole
design was then built from a clean clone (clean_6). That run stopped in the
top's first global route, which was fixed in commit 2bf72fc, and the same
clone was brought to that commit and built again. The SRAM Liberty is
typical only, so every timing figure here is an estimate.

Capture hold of the link select
-------------------------------

fcu_link_select alone missed capture hold by 37.2 ps at FF in clean_5, at
its reset synchronizers' first stages and on the ring node's responses.
The ECO's hold buffer surplus step had taken the two hold buffers on
``rst_n`` from HB4xp67 to HB1xp67. It judged the hold through each buffer in
the flow's own mode, where a port reset into a first stage and a path
between the two clocks have no hold check, so it counted hold that capture
needs as surplus.

The capture session of the ECO (flow/eco_capture.tcl) now also lists the
worst capture hold through every hold buffer, at each corner, on the routed
database. The ECO reads the flow's own hold through each buffer at each
corner before it steps any buffer down. A step takes the same cell delay
off every path through the buffer, so the loss that the flow's mode reads
is taken off the capture figure too, and a step that leaves either short of
its aim is undone. The shrink step on setup misses follows the same rule.

ls_r6 ran the ECO of commit 0e8dfd6 on a copy of clean_5's routed link
select before its ECO, with the finish, `signoff run` and the capture
sessions of tests/flat after it, four threads:

.. code-block:: text

   ECO: 1517 hold buffers on capture paths
   ECO: 2786 hold buffer steps down for surplus hold
   ECO: 17 hold buffers
   SIGNOFF PASS fcu_link_select: 28 passed
   PASS hold fcu_link_select capture FF: worst 4.1 ps, TNS 0.0 ps, 0 violating endpoints

The surplus step took 162 fewer steps than in clean_5 (2,948).

Flat setup at a tile chain head
-------------------------------

Flat setup missed by 2.6 ps at SS in func from ``scan_in[26]`` into u_tile1's
chain head. With the slew column:

.. code-block:: text

   Fanout  Cap   Slew   Delay    Time  Description
        1 39.65 194.95  40.69  808.30 v input517/Y (BUFx2_ASAP7_75t_L)
                481.21 157.58  965.88 v u_tile1/hold3457/A (HB4xp67_ASAP7_75t_R)
        1  0.64  50.53 251.85 1217.73 v u_tile1/hold3457/Y (HB4xp67_ASAP7_75t_R)
                                -2.65   slack (VIOLATED)

The net runs from the south test pins round u_link_select to u_tile1 on
101 um of M2 and 106 um of M3, and reaches the tile pin at 481 ps. The
partitions' timing views give their pins no slew limit, so the repair after
global routing never saw this net. The ECO's slew step sets its own 310 ps
bar on the whole design and listed seven of u_tile1's ``scan_in`` pins and
one of u_tile2's (515 ps at ``u_tile1/scan_in[10]`` on the top's wires),
but inserted no buffer: it looked the pins up with escaped brackets, which
find a cell's pin but no bus pin of a partition instance.

Two changes: the top's global route hook (flow/fcu_top/fastroute.tcl) sets
the ECO's 310 ps bar on the design, so that the repair after global routing
buffers the nets into partition pins as it does the others, and the ECO
looks a pin up by its plain name where the escaped one finds nothing.

top_g3 ran the top's global route of commit 0e8dfd6 from clean_5's top after
the tree (4_cts.odb), four threads. The repair found 161 slew violations
where clean_5's found 121, and put a repeater on each of the long scan input
nets, for example ``wire2623`` (BUFx6f) at x 190.5, y 109.4 um on the net to
``u_tile1/scan_in[10]``. The clock balance left no cell over capacity.
Timing on these global routes was not read, since the guides that the run
leaves give no parasitics, so the verdict is clean_6's.

The top's first global route in clean_6
---------------------------------------

clean_6 built both partitions and signed them off (fcu_tile and
fcu_link_select SIGNOFF PASS, 28 checks each). Their ECO logs matched
clean_5's tile and ls_r6 line for line. The link select's timing view had
changed with its ECO, and the top's timing-driven placement with it
(detailed placement HPWL 112,008.9 um in clean_5, 112,655.8 um in clean_6).
The top's first global route then ran all 30 extra rounds and stopped:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_link_select_clk_branch_net
   [INFO GRT-0102] Start extra iteration 6/30
   [ERROR GRT-0183] Net net1323: heap underflow during 3D maze routing.

Every overflowing cell of the intermediate reports lay at x 115 to 121 um
and y 10.3 to 13.1 um, on u_link_select's south edge, where its clock and
scan pins are. The partition blocks every horizontal layer there, so the
cells have no horizontal capacity, and four nets met in them: the
partition's clock branch net with its double spacing, and the nets to its
``scan_in[0]``, ``scan_en`` and ``scan_out[0]`` pins. The router had dropped
the rule of the same clock net in clean_5 too, there inside the clock
balance's incremental route.

That net now takes the default rule ahead of the first route, as the
station clock subtrees already do (flow/fcu_top/fastroute.tcl). It runs
about 25 um along the strip south of the partition from its branch buffer.
top_g4 ran the top's global route of commit 2bf72fc from clean_6's top after
the tree, six threads:

.. code-block:: text

   Clock nets on the default rule: 19
   [INFO GRT-0102] Start extra iteration 10/30
   [INFO RSZ-0034] Found 160 slew violations.
   Clock balance: 0 global route cells over capacity after its last reroute
   Branch arrivals at SS on global routes: 487.7 to 521.0 ps, target 500.2 ps
   worst slack max 1.18

No rule was dropped. The same clone of clean_6 was then brought to commit
2bf72fc, and ``make -j2 signoff NUM_CORES=6`` ran again. The partitions'
stamps hash the content of their inputs, which the commit did not touch, so
their layouts stood and only their sign-off ran again. The top was built
again from synthesis, since its stamps include its flow scripts.

Results of clean_6
------------------

The continued run ended at 06:03 UTC. Sign-off, each level on its own
layout:

.. code-block:: text

   SIGNOFF PASS fcu_tile: 28 passed
   SIGNOFF PASS fcu_link_select: 28 passed
   FAIL  record       18 of 19 items passed
   SIGNOFF FAIL fcu_top (not signed off): 28 passed; failed: record
   cell_area_um2: 904.3, recorded as 874.04 (within 17.5)

The top's cell area grew from 874.0 to 904.3 um2 on the new placement,
which carries the repeaters of the repair after global routing, so the
record kept from clean_5 no longer held. ``signoff run --record`` on
clean_6's top layout, in a clone of commit 2bf72fc, renewed the top's
figures in runs/signoff.csv and said ``SIGNOFF PASS fcu_top: 28 passed``
(record not applicable). The partitions' records held, and were left.

The project's own checks: targets, scan flush of every chain and the
four-state reset check passed. Flat timing passed setup and hold in func,
shift and capture at both corners, and capture at every level alone
(fcu_link_select +4.1 ps at FF):

.. code-block:: text

   PASS setup func SS: worst 19.7 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold func FF: worst 3.8 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold capture FF: worst 3.8 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold fcu_link_select capture FF: worst 4.1 ps, TNS 0.0 ps, 0 violating endpoints
   FAIL budgets shift SS: 1 of 997 break
   FAIL   budget: u_tile0/rst_n shift SS: input 267.4..3402.6 ps outside [-50, 3400]

The one miss is the tiles' ``rst_n`` budget in shift at SS, 2.6 ps over at
u_tile0. Its margin over the four tiles was +30 ps in clean_5 and -3 ps in
clean_6. On clean_6's top the net passes two repeaters that the repair
after global routing put in for the partition pins' slew:

.. code-block:: text

   3630.6 v input456/Y (BUFx3_ASAP7_75t_L)
   3713.8 v place1540/Y (BUFx3_ASAP7_75t_L)
   3749.1 v wire2642/Y (BUFx16f_ASAP7_75t_R)
   3811.6 v load_slew2641/Y (BUFx16f_ASAP7_75t_R)
   3930.9 v u_tile0/hold4258/Y (HB4xp67_ASAP7_75t_R)

The tile times ``rst_n`` in shift against the 10 ns test cycle,
so the budget can be re-derived from the placed top, as the ring reset's
was (3550 ps). That changes the tile's constraints and needs a tile
rebuild, which this round did not run, so the item is listed in
signoff/pending as ``flat_budgets``.

Before and after, at SS unless named:

================================ ===================== =====================
Figure                           clean_5               clean_6
================================ ===================== =====================
fcu_tile setup / hold FF         +14.7 / +9.1 ps       +14.7 / +9.1 ps
fcu_link_select setup / hold FF  +94.2 / +4.1 ps       +94.0 / +4.1 ps
fcu_top setup / hold FF          +36.9 / +14.8 ps      +43.5 / +15.0 ps
fcu_link_select capture hold FF  -37.2 ps              +4.1 ps
Flat setup, func                 -2.6 ps               +19.7 ps
Flat hold FF, func / capture     +3.9 / +1.4 ps        +3.8 / +3.8 ps
Flat insertion / skew            470.9 / 92.0 ps       484.2 / 85.7 ps
Budgets broken in context        0                     1 (shift SS)
Hold buffers, link select / top  6.43 / 6.65%          6.55 / 6.66%
Cell area, top                   874.0 um2             904.3 um2
Summed drop, VSS                 2.733%                2.735%
================================ ===================== =====================

``make handoff NUM_CORES=4`` then ran in the same clone on clean_6's final
databases and wrote every level's GDS, LEF, netlist, Liberty, SPEF and SDC
(36 SPEF and SDC files checked, exit 0). The latency tables, budget margins
and flat timing of the integration notes were taken from clean_6's flat
timing output.
