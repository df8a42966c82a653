Closure round: outlines, clock structure, budgets and resets
===========================================================

This round rebuilt every level on the flow and constraints that followed
the first full pass (runs/partition_layout.rst, runs/top_layout.rst). The
partitions ran at 5 or 6 threads and the top at 6, each pinned. Every
timing figure is an estimate, since the SRAM views are typical only, and
every drop figure rests on the assumed RAM power.

Tile clock gates
----------------

The tile's clock slew miss (101.7 ps at TT against 60 ps) came from one gate
copy of the depth buffer that drove two clusters of registers 40 um apart,
at y 47 and y 83 to 97 um, from y 78 um. The halving split of a gate's
registers had kept them together because their half perimeter, 58 um, was
under the 60 um span. Four trees were built on the placement of layout_1 and
compared at the tree (SS, estimated wires):

======================================== ============ ============ ==========
Tree                                     Min / max ps Spread ps    Buffers
======================================== ============ ============ ==========
layout_1 (span 60 um)                    224.1/248.6  24.5         none
leaf buffer under every copy whose       223.9/289.4  65.5         151 leaf
registers lie in more than one 40 um
cluster
leaf buffers, 50 um clusters of at most  224.7/273.2  48.5         254 leaf
12 registers, BUFx8
span 40 um                               190.3/250.2  59.8         none
span 40 um, gates sized by load          197.5/259.3  61.8         none
span 40 um, early gate groups trimmed    226.5/250.2  23.7         2 trim
======================================== ============ ============ ==========

Every leaf level added a buffer stage behind the gates and moved the gated
registers late against the free ones. At 40 um the only early group was a
copy with five registers, 37 ps ahead of the rest, and sizing its gate down
did not move it. The flow now splits at 40 um and, after the tree, delays
every gate group that arrives at least one stage (20 ps) ahead of the mean of
its clock by LVT buffers ahead of the gate.

Partition budgets in the flow
-----------------------------

The first tile built to the new budget set (spec, Partition port budgets)
stopped at global route with 148 hold endpoints unrepaired, worst
``level_valid`` at -42.4 ps:

.. code-block:: text

       final |       0 |       0 |            0 |    +0.1% | -42.389 | -681.866 | level_valid
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``level_valid`` must leave the tile between 110 ps after the mean clock at
FF (-100 ps minimum) and 280 ps at SS (690 ps maximum), which leaves no room
for the hold buffers. The level station hangs on the tile's own clock branch,
so only the corner term and the OCV of the two trees below the branch apply,
and the level pins now take -60 ps. The run was stopped. Two more starts
were stopped within minutes, one to take the via rule below and one because
the flow mode still timed the ring scan input at its func minimum, which the
link select's sign-off showed as a shift hold miss of 30.4 ps at FF.

V1 corner spacing
-----------------

The three V1.S.2 markers of u_link_select were router vias on the M1 end
stubs of clock gate CLK pins (ICGx8DC), 18.4 to 20.6 nm from the cell's own
V1, against the deck's 23 nm. The router knows V1 only by its 18 nm spacing.
With every via onto a pin kept inside the pin's M1
(VIA_IN_PIN_MIN_LAYER and VIA_IN_PIN_MAX_LAYER = M1), CLK is reached on its
M2 strap, and a test reroute of the link select's global route gave no
marker in six draws of the deck's windows (54 of 99 windows) and none in a
whole-die check of the V1 rules. The same fault stood once in each tile, in
a window that sign-off had not drawn. The setting applies to every level.

Hold buffers in the ECO
-----------------------

The ECO stage was given hold buffers with incremental routing, on the routed
tile of layout_1 and then on the new tile. Each time the router stopped at
the first iteration on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.result_average\[3\]$_SDFF_PN0_/SI does not have access point
   [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.average_threshold\[25\]$_DFF_P_/SE does not have access point

Rerouting every net within 3 um of a new buffer, and keeping a site clear
beside each buffer, did not change the error on the new tile, whose failing
pin was the same each time. The stage was taken out again; the ECO now swaps
threshold voltages only and lists the hold misses that it leaves.

Link-selection partition
------------------------

The link select was built once on the old update lane (run ls_r2, commit
6f008b8) and once on the new one (run ls_r3, commit c9e37d8), both at 5
threads. ls_r2's sign-off failed only on hold in shift at FF, -30.4 ps from
``scan_in[15]`` into the core-available synchronizer of the ring node, since
the flow timed the ring scan input with its func minimum of -100 ps against
the shift budget's -170 ps. The flow mode now takes the shift minimum. Its
drc passed with no V1.S.2 marker.

ls_r3 passed sign-off whole:

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=9613 die_area_um2=9131.5 core_area_um2=8722.8 cell_area_um2=1846.5
   wire_length_um=60381 power_mw=29.855 period_ns=1 setup_slack_ns=0.022089 hold_slack_ns=0.005044

=============================== ============ ============
Figure                          layout_1     ls_r3
=============================== ============ ============
Die, um2                        9,255.2      9,131.5
Standard cell area, um2         1,853.2      1,846.5
Routed utilization              52.7%        53.4%
Setup at SS, ps                 +42.4        +22.1
Hold at FF, ps                  +3.7         +5.0
Insertion at SS, mean, ps       171.1        171.3
Spread at SS with SRAM pins, ps 22.0         48.1
V1.S.2 markers                  3            0
Cells at synthesis              10,191       9,613
=============================== ============ ============

The spread with SRAM pins rose because the SRAM clock pins now arrive 36 ps
after the registers' mean; the registers alone spread over 38.0 ps.

Tile, run tile_r5
-----------------

tile_r5 (commit 6cd854b, 6 threads) was the first tile on the 8,168.3 um2
outline. Its tree met the clock slew limit (the clocks check passed apart
from the pending row) with 46.9 ps of spread at SS, and its sign-off failed
on three counts:

.. code-block:: text

   fail slew/func/SS: 67 pins over; worst _28548_/C 0.3472 ns (at most 0.32)
   fail hold/func/FF: -0.022193 ns (at least 0), scan_in[3] to
        u_registers.gen_priority[3].gen_threshold[3].threshold_value[8]$_DFF_P_/SI; 6 of 8028 endpoints miss
   fail drop/VDD: 0.58857 % (at most 0.5), 4.12 mV at u_bank3.u_ram (55.969, 53.088)

- The slew misses were on one 113-load enable driven by one SLVT BUFx10,
  which repair had judged within its 20% margin at global route. The flow
  now splits nets above 32 loads.
- The hold misses were six chain heads from ``scan_in``, where the flow
  stopped at one hold buffer (RSZ-0064). Run 7's contexts left 45 ps on the
  group, and the chain heads now take -30 ps.
- On the narrower outline the state RAMs dropped 0.59% through the 0.12 um
  M5 straps, as at the 5.4 um pitch before. The straps are now 0.216 um.

Its exceptions check also failed, on paths that it could not find, because
the next tile run had started in the same folder and rewritten the netlist
under it. That check passed in every earlier run of the same constraints.

Tile, run tile_r6
-----------------

tile_r6 (commit a57d54e, 5 threads) took the fanout limit, the 0.216 um
straps and the chain heads' -30 ps. Its sign-off passed every check but the
two listed in ``signoff/pending`` and the record:

.. code-block:: text

   SIGNOFF FAIL fcu_tile (not signed off): 26 passed; failed: record; open: slack, clocks
   fail hold/func/FF: -0.00438 ns, scan_in[14] to gen_lane[2].u_lane.difference_value[19]$_DFF_P_/SI; 2 of 8019 endpoints miss
   fail slew/func/TT: 104.93 ps (at most 60), gen_lane[3].u_lane.entry_depth[4]$_DFF_P_/CLK; 1 of 3804 pins over
   figures: die_area_um2=8168.3 cell_area_um2=3864.4 setup_slack_ns=0.001312 hold_slack_ns=-0.00438

The drop and the data slews now pass. Its spread at SS rose to 51.8 ps
(46.9 ps in tile_r5). The record figures were not renewed, since the run is
not the tile that the top was built on.

Top, run top_layout_8 and flat_8
--------------------------------

The top was built at 8 threads on tile_r5 and ls_r3, because tile_r6's pins
moved with its wider straps and its final views were not ready in time. An
earlier start on tile_r6's placed views read 580 ps at each tile's clock
pin, since a placed view carries every register's clock pin as the load of
its ``clk`` pin, and was stopped. At the tree the test-mode measurement put
the ring groups at 329 to 414 ps and the clk groups at 250 to 445 ps, and
both were balanced to 444.7 ps with 90 chain buffers; the top's registers
spread over 24.4 ps. Global route ended with no overflow after 26 extra
iterations in the channel east of u_tile2, and detailed route with none.

Sign-off of the top (all checks but the functional ones; drc was started in a run of its own and had not finished when this record was written, so the top's drc is not judged for this round):

.. code-block:: text

   fail hold/shift/FF: -0.039609 ns, scan_in[85] to u_broadcast_station.out_data[123]$_DFF_P_/SI; 12 of 2707 endpoints miss
   fail drop/VSS: 2.5444 % (at most 2.5), 17.8 mV at u_tile0 (40.488, 174.69)
   fail pending/slew/*: nothing fails under the pending row fcu_top:electrical:slew/*: remove the row
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          7 of 7 items passed

Setup at SS in func came out at +0.03 ps. The shift hold miss of run 7 at
the ring reset synchronizer, the ``test_mode`` slew and the port skew of
``u_broadcast_station.in_ready`` are gone. The goals check reported an
error only because the functional checks, which give its figures, were left
out of this run; they passed in CI on the same RTL.

Flat timing (tests/flat) on the same layouts:

=================== =========== =========== =========== ===========
Figure              func SS     func FF     shift FF    capture FF
=================== =========== =========== =========== ===========
Setup, ps           -118.3      +126.2      +784.1      +6018.6
Hold, ps            -47.9       -39.8       -39.8       -62.5
Insertion, ps       531.1       341.2
Skew, ps            136.0       98.1
Budgets broken      107/1093    101/1087    101/1097
=================== =========== =========== =========== ===========

Per-instance arrivals at SS (tests/flat/run.py, table.rst):

.. code-block:: text

   Instance        Branch   Insertion          Arrival            Spread   Sinks
   top                  0.0 438/470/519        438/470/519            80.8   913
   u_tile0            222.4 173/193/220        395/416/442            46.9  3708
   u_tile1            248.3 172/192/219        420/441/467            46.9  3708
   u_tile2            232.8 174/194/221        407/427/454            46.9  3708
   u_tile3            307.1 177/198/224        484/505/531            46.9  3708
   u_link_select      307.7 143/150/191        450/458/498            48.0  2239

The branches that the tree had balanced within 10 ps came out of routing up
to 80 ps apart: u_tile3's branch and the top's own registers arrive late.
Global route had taken the non-default rule off clock nets in the
congested channel, and the detours there are the likely cause; it was not
diagnosed further. The late branch gives the setup miss (the top's
``scan_in`` pins into u_tile2's chain heads, against u_tile3's timing
reference of the budgets) and the broken budgets of u_tile3's depth inputs.
The reset bound into the tiles' first synchronizer stages, which missed by
294.9 ps in flat_7, no longer appears. Capture timing fails hold inside the
ring nodes of every instance, on the request and response handshake paths,
by up to 62.5 ps at FF.

Worst paths of flat_8:

.. code-block:: text

   setup func SS: scan_in[37] to u_tile2/gen_lane[3].u_lane.average_value[13]$_DFF_P_/SI, -118.29 ps
   hold func SS: scan_in[85] to u_broadcast_station.out_data[123]$_DFF_P_/SI, -47.9 ps
   hold capture FF: u_link_select/u_ring_node.request$_SDFFE_PN0P_/QN to
        u_link_select/u_ring_node.u_core_access.u_request_sync.sync_first$_DFF_P_/D, -62.5 ps

Targets (tests/targets, hierarchy of tile_r5, ls_r3 and top_layout_8): hold
buffers 3.19% of the design's cell area (fcu_link_select alone 8.59%), SLVT
5.71% of cells, utilization 53.9% (tile) and 53.4% (link select) within the
band, keep-out and channels (7.776 to 9.72 um) clean, summed drop 3.102% on
VSS over u_tile0 and 2.617% on VDD.

Not run in this round: ``make signoff`` from a clean checkout, the top's
functional checks on the new layout (bench, coverage, mutants), and the
scan flush on the new final netlists.
