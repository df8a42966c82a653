First clock trees, routing and sign-off runs of the partitions
==============================================================

The placed fcu_tile and fcu_link_select of commit 48930a1 were taken through
clock tree synthesis, global and detailed routing, fill and GDS, and then
through a whole ``signoff run``, each in a work folder of its own. The clock
tree and routing stages ran from scripts that are not in the repository yet,
so ``make`` does not rebuild these results, and the run used the earlier
670 ps ``rx_ready`` budget of u_link_select. This record keeps what the runs
showed for the next round.

.. code-block:: text

   fcu_link_select  SIGNOFF FAIL, 23 passed; failed: structure, ir, slack, sdc, record
   figures: cell_area_um2=1825.3 wire_length_um=60439 power_mw=29.435
            setup_slack_ns=0.011957 hold_slack_ns=-0.20914
   fcu_tile         SIGNOFF FAIL, 19 passed; failed: structure, routing, ir, drc,
                    lvs, slack, clocks, electrical, record
   figures: cell_area_um2=3753.6 wire_length_um=2.1144e+05 power_mw=19.584
            setup_slack_ns=-0.004477 hold_slack_ns=-0.21005

Both partitions passed bench, gatesim, equiv, rtl, crossings, constrained,
exceptions, corners, parasitics, placement, grid, macros and power. The
link-selection partition also passed routing, drc, lvs, electrical and
clocks. The failures, with the tool's own lines:

============================ ================================================ ===============================================
Check                        Tool's line                                      Reading so far
============================ ================================================ ===============================================
structure (both)             5 unread inputs rx_cell[35..39], 16 constant     Reserved bits of the interface. They go under
                             outputs level_data[0], [16..19] and more         [[allow]] with that reason.
slack hold/shift (both)      -0.209 ns, ring_rst_n to                         The reset into its synchronizer in shift. Not
                             u_ring_reset_sync.u_sync.sync_first/D            diagnosed yet.
slack hold/func FF (both)    -0.042 ns scan_in[5] to SI (link select),        Paths from input pins with the -100 ps minimum
                             -0.077 ns depth_data[74] (tile)                  budgets. Not diagnosed yet.
routing, lvs (tile)          VSS to depth_data[77], VDD to depth_data[74]     Two north pins meet supply wiring on M5.
                             on M5 at (56.6, 127.4)
clocks slew (tile, TT)       136.37 ps (at most 60) at a lane entry flop,     Not diagnosed yet.
                             134 of 3804 pins over
electrical slew (tile)       0.342 ns (at most 0.32) at the ring node's       The scan enable net into those clock gates.
                             clock gate SE pins                               Not diagnosed further.
slack setup/func SS (tile)   -0.0045 ns into a lane entry clock gate ENA      Two endpoints.
drc (tile)                   V1.S.2, 1 marker at (26.41, 30.61)               One via pair.
ir (both)                    VSS 0.60% (link select), 0.58% (tile), limit     Worst points at a RAM and a RAM clock buffer.
                             0.5%                                             Not diagnosed yet.
record (both)                runs/signoff.csv has no row                      Recorded once the runs pass.
============================ ================================================ ===============================================

A third round of the link-selection partition, with changes to the trial
scripts that are not recorded here, passed ir and routing and ended with 24
checks passed and structure, slack, sdc and record failing. Its hold misses
were the same paths as above (-0.042 ns at FF in func, -0.209 ns on
``ring_rst_n`` in shift), and the sdc item still came from the older
``rx_ready`` budget in the run's copy of the configuration.

The final round of the trial (a copied and resized clock gate for each group
of registers within 60 um, SRAM clock pins on their own leaf buffer beside
the pin, RVT hold cells allowed, a hold margin of 5 ps, a slew repair after
global route) gave these figures. The trial scripts are not in the repository.

=================================== ======================= =======================
Figure                              fcu_tile                fcu_link_select
=================================== ======================= =======================
Insertion at SS, min/mean/max       208.1 / 222.0 / 241.4   161.3 / 170.1 / 184.3
Skew at SS, SRAM pins included      33.3 ps                 23.0 ps
Setup at SS, func                   -16.6 ps (depth ports)  +16.3 ps
Hold at FF, func                    -78.8 ps (ports)        -42.1 ps (scan_in)
Hold at FF, shift                   -209.4 ps (ring_rst_n)  -209.4 ps (ring_rst_n)
Global-route overflow, router DRC   0, 0                    0, 0
Hold buffers, SLVT                  3.0% of area, 5.5%      7.3% of area, 17.4%
Static drop                         0.58% VSS (fails)       0.42%
Verdict                             22 passed, FAIL         24 passed, FAIL
=================================== ======================= =======================

Readings for the next round:

- The tile's two shorts come from M5 supply straps that reach the die edge at
  the pitch of the north pin slots, so the pin placement must skip the strap
  columns or the straps must stop short of the edge.
- The tile's depth ports cannot close both ways with a 570 ps maximum and a
  -100 ps minimum in one cycle, since hold buffers slow about 2.5 times from
  FF to SS. The depth budget needs a narrower window, or a register at the
  top.
- The flow mode treats the resets as func does, so the -209 ps reset hold of
  shift is never repaired, and it still times ``scan_en`` to the clock gates'
  SE pins, which sign-off holds constant.
- Insertion is above the planned 150 ps, by about 20 ps in u_link_select and
  70 ps in the tile, and the clock-gate-to-register nets route on M2 and M3.

The drop figures rest on the assumed macro power (1.5 mW a 64x28 RAM, 4 mW a
256x64 RAM) and are estimates, as is every timing figure here, since the
SRAM views are typical only.
