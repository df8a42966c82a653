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
