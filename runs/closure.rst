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
