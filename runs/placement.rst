Placement of every level
========================

The first placement (commit 13785ce) met setup at SS in both partitions and
missed it at the top by far.

.. code-block:: text

   fcu_tile         worst slack max 16.91      (flow SDC)
   fcu_link_select  worst slack max 91.73      (flow SDC)
   fcu_top          worst slack max -1140.58   (flow SDC)
   fcu_top          wns -159.5, tns -26.6 ns   (func SDC, 399 endpoints)

Two causes were found at the top, both in constraints and views rather than
in the RTL.

Flow-mode clock mux. The flow reads each level's SDC with ``test_mode`` and
``scan_en`` free, so that hold repair also sees the shift paths. At the top,
a free ``test_mode`` lets ``clk`` reach every ring flop through the clock
mux, and the ring ports, budgeted at 2,000 ps on ``ring_clk``, were timed
against ``clk`` too:

.. code-block:: text

   ring_in_data[4] -> u_ring_port.entry_data[4] (clk)   slack -1209.0
   ring_in_ready (clk, launched at 4000 ps)             slack -1279.9

The flow mode now holds ``test_mode`` at 0 by case analysis at every level,
as the func mode does. The sign-off modes are unchanged.

Partition views before the tree. All 399 failing endpoints in func were
partition input pins. The views were written from the stage SDC, which still
drove the clock through a buffer, so the view session's ``TIMING_VIEW``
setting had no effect, and the views carried the partitions' unbuffered
gated clock as a clock tree path:

.. code-block:: text

   fcu_tile_slow.lib   clock tree path min 444.5, max 1167.8 ps
   top, func           macro clock tree delay -444.5, library setup -209.9
                       slack -159.5 at u_tile*/depth_valid

``write_timing_model`` in this OpenROAD version writes propagated clock tree
paths even for an ideal clock, and the top then subtracts them a second time.
flow/write_view.tcl now reads the level's own SDC with ``TIMING_VIEW`` set,
one corner a session, and removes the clock tree paths from a view written
before the tree exists. A typical view is written as well, since sign-off
reads one for the top.

Results at commit 48930a1, placed, ideal clocks, estimated parasitics. They
rest on the typical-only SRAM views, so they are estimates.

================ ============ ============ ============== ================
Level            SS setup     FF setup     FF hold        Utilization
================ ============ ============ ============== ================
fcu_tile         +178.7       +292.4       -202.1         48.8%
fcu_link_select  +123.6       +208.9       -201.3         49.7%
fcu_top          +176.7       +298.9       -0.9           60.4%
================ ============ ============ ============== ================

At commit 2ccc04b u_link_select's ``rx_ready`` took the 300 ps budget of the
other station-facing pins, because it now ends at the top's receive station.
A fresh ``make place`` then read, in func at SS, tile +178.7 ps, link select
+217.1 ps (the old 670 ps output budget of ``rx_ready`` had set its worst
path) and top +175.8 ps, with no failing setup endpoint at either corner.

The merge of the update lane, from the read register through the forwarding
compare, the select and the field insert to the RAM's write data, is the
planned one-cycle path. In u_link_select's placed database at SS in func:

.. code-block:: text

   u_bank0.u_ram/wd_in[12] (fakeram_256x64)  920.0  673.5  246.5 (MET)
   Startpoint: u_lane0.merge_word[6]$_DFF_P_

In the flow mode, where ``scan_en`` carries a budget that sign-off never
times, the tile reads -21.1 ps and the top -3.6 ps. The partitions' hold
before the tree comes from the -100 ps minimum port budgets and is left to
hold repair after the clock tree.

Tile routability. The global placer's congestion estimate for the tile was
1.28 to 1.44 on M1 to M5 at 54%. A trial on a copy of the placed tile,
before any clock tree, routed it globally with no overflow (M2 40.1%, M3
60.4%, M4 14.9%, M5 32.7%) and in detail with 0 violations after 16
iterations (8,562 at the first), 199,611 um of wire, in 16.5 minutes on 4
threads. The trial ran from scratch scripts, not from the committed flow, so
the tree and hold buffers still have to be added to that margin.

Top grid. A top floorplan made before the keep-out's rows were cut had 142
tap cells in rows crossing the keep-out, whose M1 to M6 blockages cut their
rails off (``connected/VDD: 284 pins and shapes are cut off``). With the row
cut in the floorplan script the keep-out holds no taps, and the grid check
passes 7 of 7 items.
