Closure round 4: supply vias, capture constraints, gate groups, reset window
==========================================================================

Four causes were found on the layouts of clean_3 taken on (commit ea3848c,
in runs/closure_round3.rst), each fixed in the flow, and the whole design
was then built once from a clean clone (clean_4). The SRAM Liberty is
typical only, so every timing figure here is an estimate.

Top drc: M4.W.3 at the tiles' supply vias
-----------------------------------------

The top's drc of clean_3 taken on failed one rule:

.. code-block:: text

   fail rule/M4.W.3: 80 of 'M4 vertical width may not be an even integer
   multiple of its minimum width' at (201.68, 172.81) in fcu_top, ...

Reading the tile's power grid database (2_4_floorplan_pdn.odb) showed 32 vias
of the generated kind VIA45_1_2_58_58, all on VDD at x 48.750 to 48.876 um:
the leftmost M5 strap (48.660 to 48.876 um) covers the RAMs' M4 supply pins,
which start at 48.654 um, only in part, and pdngen joins them with two cuts
side by side whose M4 is the pin's 0.096 um high. The RAM grid's own vias
had the same fault and were fixed in round 3 by name (via4_5_*_96_*). The
post-grid hook (flow/fcu_tile/pdn_post.tcl) now finds every via whose bottom
layer is M4 and whose M4 is 0.096 um high, and gives it one cut row and
0.072 um of M4. On the same database the hook changed both kinds, and the
boxes of VIA45_1_2_58_58 read M4 -36 to 36 nm after it. The tile's own drc
draws 36 windows and none fell on these vias, so only the top's drc judges
them.

Capture: constraints read ahead of the wires
--------------------------------------------

The capture hold of each partition alone missed after the ECO's capture
session had given hold buffers to every endpoint that it saw short: tile
-27.7 ps (26 core-to-ring paths), link select -17.2 ps (34). In capture the
tile's constraints give the ring pin a source latency equal to the
difference of the two trees' mean arrival, measured when the SDC is read.
The ECO's capture session (flow/eco_capture.tcl through
flow/capture_session.tcl) read the SDC first and the extracted SPEF after.
On the routed tile of clean_3 taken on, with sign-off's FF SPEF:

.. code-block:: text

   SPEF read after the SDC:   RING_LAG 38.6015   worst slack min  0.03
   SPEF read before the SDC:  RING_LAG 82.1771   worst slack min -27.73

The second reading is the flat script's -27.7 ps. The session now takes its
parasitics from the caller ahead of the constraints. The capture repair
after the tree estimates the placement's wires ahead of the constraints, and
again once the clocks are known. On the databases of clean_3 taken on, the
ECO's capture session then listed 393 tile endpoints short, with a worst of
-40.85 ps before the ECO, and the repair after the tree inserted 27 hold
buffers.

Flat hold: the ECO's margin
---------------------------

Flat hold missed by 0.0 ps at FF at u_tile0's scan path into
gen_lane[3].u_lane.difference_hysteresis[6]. The tile alone read 0.03 ps
there. The ECO, aimed at 10 ps, had seen 10 ps or more on that path on the
database before its changes, so routing round the ECO's buffers took about
10 ps from it. The ECO's extraction uses the platform's rules with the via
resistances of the technology (V1 to V3 17.2 ohm, V4 and V5 11.8), the same
values that the flow's wire estimates use, so the reading is not the cause.
Flat timing reads hold inside a partition 4 to 6 ps worse than the partition
alone. The tile's ECO now aims at 20 ps. The tile's hold buffers took 2.87%
of its cell area in clean_2, against the 8% limit.

Shift budgets: ring_rst_n
-------------------------

Flat timing of clean_3 taken on:

.. code-block:: text

   FAIL   budget: u_tile0/ring_rst_n shift SS: input 289.7..3412.4 ps outside [-50, 3400]
   FAIL   budget: u_tile3/ring_rst_n shift SS: input 346.4..3473.0 ps outside [-50, 3400]
   u_tile*         ring_rst_n           inp    shift    3400    269    -73
   u_tile*         rst_n                inp    shift    3400    185     33

The tile's shift window for ring_rst_n is re-derived from that placed top:
3,550 ps, 77 ps over the latest context, in the tile's constraints and its
sign-off configuration (specification, section Partition port budgets). The
tile keeps over 6 ns of its 10 ns test cycle on the pin.

Tile clock slew: gate groups across a RAM
-----------------------------------------

The tile's clock slew (140.3 ps at TT, limit 60 ps) sat at the registers of
one gate copy, gen_lane[2].u_lane.u_compare_gate.u_icg_copy58. Reading its
leaf net in the routed tile of clean_3 taken on:

.. code-block:: text

   sinks: 4 registers at x 44.1 to 45.1 um, y 52.9 to 63.4 um (left of the RAMs)
          4 registers at x 49.6 to 59.6 um, y 45.6 to 48.1 um (below the RAMs)
   gate:  ICGx8DC at (50.166, 48.600)
   wire:  M2 32.8 um, M3 52.6 um, M4 47.5 um, 132.9 um in all

The group's middle, (49.8, 52.8) um, lies on RAM u_bank3 (x 48.654 to
63.284, y 49.968 to 55.968), so legalization put the gate below the RAMs,
and the leaf ran from there 15 um down, 38 um left to x 13.9 um, up and back
along y 54.7 um to the four registers beside the RAMs' pin edge, where all
the RAMs' pins crowd M4. The five earlier attempts (runs/closure_round3.rst)
had treated the leaf's route or its buffering, not the group. The clock gate
split in the flow's tree stage (flow/cts_pre.tcl) now also splits a group
whose middle lies on a macro. On the placed tile of clean_3 the tile's gates
then took 208 copies, against 203.

The tile was taken from the placed database of clean_3 through the tree,
the capture repair and global route with the new split and the capture
order (tile_r10, three threads). The largest clock slew at any register,
read at SS on the global routes' estimated wires, came down from 207.6 ps
(gen_lane[2].u_lane.compare_average[16], clean_3's tile at the same stage)
to 55.0 ps (u_registers.gen_priority[1].hysteresis_value[1]). The register
tree's spread after the tree was 25.8 ps at SS. Setup at global route read
-9.2 ps before repair, against -13.6 ps in clean_3, and the route's wire
grew from 265,274 to 267,987 um.

Clean run clean_4
-----------------

One ``make -j2 signoff NUM_CORES=6`` from a clean clone of commit e1d1623,
with an empty ``build/``, started at 15:26:10 UTC. fcu_link_select was built
and signed off:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=9700 die_area_um2=9155.1 core_area_um2=8745.7 cell_area_um2=1861.2
            wire_length_um=61849 power_mw=29.832 setup_slack_ns=0.035611 hold_slack_ns=0.004752
   SIGNOFF PASS fcu_link_select: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ECO's capture session listed 34 endpoints (worst -0.68 ps at FF before
the ECO), which took hold buffers and routed clean.

The tile's gates took 208 copies, and its clock check passed in full for
the first time:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 416 s

Its ECO's capture session, aimed at 20 ps, listed 1,078 endpoints, 989 of
them scan inputs. The ECO made 550 threshold voltage swaps, after which its
own view had 17 endpoints short, and then gave hold buffers to 1,065 capture
endpoints as well: 1,082 in all. Detailed routing went from 17,338
violations to 1,630 in seven rounds and stayed there for the remaining 57,
and the flow went on with that database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 290 s
         fail slew/func/SS: 6 pins over; worst _44766_/B 0.3699 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 290 s
         fail setup/func/SS: -0.009224 ns (at least 0), depth_data[40] to u_depth_buffer.out_data[40]$_DFF_P_/D
         fail output_hold/func/FF: -0.001121 ns (at least 0), gen_lane[3].u_lane.difference_hysteresis[15]$_DFF_P_/QN to scan_out[4]
   SIGNOFF FAIL fcu_tile (not signed off): 26 passed; failed: slack, electrical

The capture list is made before the ECO's swaps, in a session of its own,
and the flow's own mode, in which the ECO works, times every path within
one clock. The scan inputs were paths within clk that the swaps then mended,
and their capture buffers were redundant. The capture session now lists,
where capture keeps two clocks, only the paths between them; at the top,
where capture has one clock through both trees, it lists every short
endpoint as before. On the tile's routed database of clean_4 it lists 2
endpoints (u_ring_node.header[10] at 12.7 ps short of 20 ps, the core
available synchronizer's first stage at 4.0 ps). On the link select's
routed database of clean_4 it lists none: its 34 endpoints were all within
one clock. The run was stopped after the tile's sign-off, at 17:32:51 UTC.

clean_4 taken on
----------------

In the same clone, pulled to commit dccfab3, both partitions' ECOs were run
again from their routed databases of clean_4 (5_3_fillcell.odb and the
extracted SPEF, which the change does not touch), each followed by the
flow's finish, GDS, clock report and views, as the layout target runs them.
Their layout stamps were then renewed and ``make -j2 signoff NUM_CORES=6``
ran in the clone: both partitions' sign-off, the top from synthesis, its
sign-off and the project's checks.

The link select's ECO now made no capture buffers (41 threshold voltage
swaps, no hold buffer) and routed without change:

.. code-block:: text

   figures: synth_cells=9700 die_area_um2=9155.1 core_area_um2=8745.7 cell_area_um2=1859.2
            wire_length_um=61424 power_mw=29.829 setup_slack_ns=0.034758 hold_slack_ns=0.005046
   SIGNOFF PASS fcu_link_select: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tile's ECO made 550 threshold voltage swaps and 19 hold buffers (17 of
its own mode, 2 capture) and one slew buffer. Its first detailed route
stopped at half way:

.. code-block:: text

   [ERROR DRT-1231] Pin u_registers.gen_priority\[1\].gen_threshold\[0\].threshold_value\[19\]$_DFF_P_/SE does not have access point
   ECO: attempt 1 stopped on 1 pins, their nets are routed again

The same pin stopped the ECO of clean_4 too. No new cell stands within 3 um
of that register; a register in the row below it,
gen_priority[1].gen_threshold[0].threshold_value[17], is one of the
threshold voltage swaps (SDFHx1 L to R). Whether that swap takes the pin's
access away was not checked. The ECO then destroyed that net's
wires and ran detailed routing again in the same session, as it has done
since the first closure round. That second route started from 15,310
violations, about as many as the tile's first full detailed route (15,234
in 5_2_route), and went 3,056, 2,870, 168, 61, 58, then stayed at 57 for
the remaining rounds (M1 and M2 spacing, 13 shorts on M2 to M4, end-of-line
keep-outs). The router in a session that has stopped once thus routes the
whole tile again, where in clean_3, with no stop, the ECO's route took
1,002 violations to none in six rounds. The flow went on with that
database:

.. code-block:: text

   FAIL  slack        31 of 36 items passed, 92 s
         fail setup/func/SS: -0.000486 ns (at least 0), depth_data[40] to u_depth_buffer.out_data[40]$_DFF_P_/D
         fail output_hold/func/FF: -0.000895 ns (at least 0), gen_lane[3].u_lane.difference_hysteresis[15]$_DFF_P_/QN to scan_out[4]; 3 of 84 endpoints miss
         fail hold/func/FF: -0.000338 ns (at least 0), ...threshold_value[10]$_DFF_P_/QN to ...threshold_value[12]$_DFF_P_/SI; 1 of 8024 endpoints miss
   PASS  clocks       16 of 16 items passed, 200 s
   PASS  drc          3 of 3 items passed, 525 s
   figures: synth_cells=25980 die_area_um2=8168.3 core_area_um2=7759.8 cell_area_um2=3881.6 wire_length_um=2.1359e+05
            power_mw=20.343 setup_slack_ns=-0.000486 hold_slack_ns=-0.000895
   SIGNOFF FAIL fcu_tile (not signed off): 27 passed; failed: slack

The shift mode gives the same two hold misses. The 57 router violations lie
outside the 36 windows of the tile's drc and outside what the routing check
reads, so sign-off passes both; they are listed as open. The next step is a
retry in a fresh session: the ECO writes its database before detailed
routing, and on a stop a new session reads it, destroys the stopped nets'
wires and routes, so that the router starts from the ECO's routes rather
than its own abandoned state.

After both partitions' sign-off, the top was synthesized and placed on
their views, and its tree built. Its global route (5_1_grt) routed every
net after 11 extra congestion rounds and ended with no overflow; the
intermediate congestion reports name gcells with one track of horizontal
overflow at y 101 to 108 um and x 140 to 200 um, the channel under the tiles
where the level stations, the ring data and the scan ports run. The clock
balance then measured every branch on the global routes (target 544.8 ps;
the ring branches at 576.6 to 591.9 ps, two stages late) and took stages off
the late chains. The incremental route that followed stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   make: *** [Makefile:174: build/fcu_top/layout.done] Error 2

at 19:02:25 UTC. In clean_3 taken on the same steps had passed, with the
ring branches at 489 to 565 ps. The top was not laid out on this round's
partitions, and neither its sign-off nor flat timing, the targets script,
the scan flush and the four-state check were run. The cause of the
overflow in the incremental route is not found.

Tile ECO retry in a session of its own (tile_r11)
-------------------------------------------------

From the tile's routed database of clean_4 (5_3_fillcell.odb and its SPEF,
unchanged by the ECO's changes), the ECO of commit 254a3ed ran with six
threads. Its first route stopped on the same pin. The ECO had written its
database before routing; a new session read it, destroyed the wires of the
stopped net, routed it globally and ran the detailed route:

.. code-block:: text

   ECO: detailed route stopped on 1 pins; a new session routes again without their nets' wires
   ECO: 1 stopped nets routed again
   Number of violations: 147, 53, 52, 3, 3, 0

The flow's finish, GDS, views and sign-off followed:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 129 s
         fail setup/func/SS: -0.001601 ns (at least 0), depth_valid to u_depth_buffer.u_head_gate.u_icg/ENA; 2 of 8065 endpoints miss
         fail output_hold/func/FF: -0.002849 ns (at least 0), gen_lane[3].u_lane.difference_hysteresis[15]$_DFF_P_/QN to scan_out[4]; 5 of 84 endpoints miss
   figures: synth_cells=25980 die_area_um2=8168.3 core_area_um2=7759.8 cell_area_um2=3881.6 wire_length_um=2.1352e+05
            power_mw=20.345 setup_slack_ns=-0.001601 hold_slack_ns=-0.002849
   SIGNOFF FAIL fcu_tile (not signed off): 27 passed; failed: slack

The hold inside the tile now passes. Both misses are port budgets. The
ECO's final list of hold misses had not named scan_out[4], so it saw 20 ps
or more there. The ECO read the constraints as the flow wrote them at
global route (5_1_grt.sdc), where each budget counts from the register
clock pin that lay nearest the tree's mean arrival on the global routes
(gen_lane[0].u_lane.difference_level[0] for clk); sign-off picks that pin
on the extracted layout. The ECO now reads the constraints again after the
extracted SPEF (commit 4f1ad6a). On the same database the ECO's first
reading then went from +7.98 to +3.80 ps of setup and from -11.62 to
-14.56 ps of hold.

ECO on the extracted budgets (tile_r12)
---------------------------------------

The same start, with the ECO of commit 4f1ad6a: 553 threshold voltage
swaps, 22 endpoints short after them, 24 hold buffers and one slew buffer.
Its first route stopped on the same pin, and the new session routed clean
(170, 52, 52, ..., 3, 3, 0 violations). Its final list of hold misses now
named the ports:

.. code-block:: text

   ECO: hold   -2.51 ps at scan_out[7]
   ECO: hold   -2.39 ps at scan_out[8]
   ECO: hold   -0.76 ps at scan_out[0]
   ECO: hold   -0.66 ps at scan_out[3]
   ECO: hold   -0.21 ps at scan_out[4]

and sign-off read nearly the same:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 153 s
         fail setup/func/SS: -0.0013 ns (at least 0), depth_valid to u_depth_buffer.u_head_gate.u_icg/ENA; 2 of 8065 endpoints miss
         fail output_hold/func/FF: -0.00279 ns (at least 0), gen_lane[3].u_lane.difference_base[7]$_DFF_P_/QN to scan_out[7]; 6 of 84 endpoints miss
   figures: synth_cells=25980 die_area_um2=8168.3 core_area_um2=7759.8 cell_area_um2=3881.9 wire_length_um=2.1352e+05
            power_mw=20.342 setup_slack_ns=-0.0013 hold_slack_ns=-0.00279
   SIGNOFF FAIL fcu_tile (not signed off): 27 passed; failed: slack

The ECO now sees the port misses that sign-off sees, but it gives hold
buffers only at register pins, and its threshold voltage swaps left the
setup path from depth_valid to the head clock gate's enable 1.3 ps short.
The setup path from depth_valid (input129, an AO32 and an AND2, two
buffers) ends at the head gate's clock gating check. That gate's clock
arrives at 219.2 ps at SS, the budget's reference register's at 291.2 ps,
so the 540 ps input budget leaves the gate's enable 72 ps less than it
leaves a register; the path carries no hold buffer. Next: a hold buffer
between a chain tail and its scan_out port where the port's setup allows
(insert_buffer takes a port as its load, tried on tile_r12's database), and
the depth_valid budget derived against the gate's own clock arrival or the
enable's logic moved ahead of the port.
