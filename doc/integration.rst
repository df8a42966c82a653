Integration notes
=================

fcu_top is delivered as one hard block of 297.648 x 243.0 um in ASAP7. It
holds four copies of the congestion tile fcu_tile (u_tile0 to u_tile3) in a
row along its north edge, the link-selection partition fcu_link_select
(u_link_select) at south centre, and the top's own stations, packer, ring
node and clock mux. Each partition is a hardened layout of its own. The
block runs ``clk`` at 1.0 GHz at SS (0.63 V, 100 C) and ``ring_clk`` at
200 MHz, asynchronous to ``clk``.

These notes give what the chip needs to place, clock, time, power and test
the block. They describe main at commit ef2d69a, which run clean_15 signed
off at every level with every check of the project's own
(runs/ring_refill_cut.rst). Releases 1.2 (commit 050deb6) and 1.1 (commit
cbb641d) carry the ring core access fault that commit 5d8323f mends, and all
three have the same ports. What remains weak is listed under Known limits.

Every figure below comes from run clean_14, whose final databases equal
clean_15's, and the hand-off views are built from them by ``make
handoff`` (section Hand-off views). Only the derivation of the partition
budgets rests on earlier placed tops, as the section Partition budgets
says. Every timing figure rests on the typical-only SRAM views, and every
drop figure on an assumed RAM power, so both are estimates.

The clock structure is that of the closure rounds (runs/closure_round3.rst
to runs/closure_round6.rst). The tiles' ring branches hang on a trunk buffer
above the link select, and the top's rebalance target is held to 560 ps.
Since release 1.2 every clock gate is sized to ICGx5_ASAP7_75t_L instead of
ICGx8DC, which cut the hierarchy's estimated clock power at TT on the
sign-off workload from 11.477 mW in clean_8 to 8.180 mW in clean_10
(runs/clock_power.rst). On main a clock gate group whose box overlaps a
macro is split, not only one whose middle lies on it, and the hierarchy's
clock power in clean_14 is 8.525 mW. The floorplan script places
u_link_select's ``clk`` pin between the M5 strap pairs nearest the middle of
its south edge, with no other pin within 2 um, and its branch net keeps the
clock rule.

The top's station placement (flow/fcu_top/stations.tcl) moves the
single-input cells between a station register and its tile's input pin
beside the pin. On main it also moves the load-enable cells of each level
station register, which synthesis leaves outside the station, beside their
register. The tile's incremental global routes pass any overflow to the
detailed router, whose result sign-off's routing, DRC and LVS checks judge,
and its first global route must still end without overflow. At the top the
repair after global route aims 40% under the slew limit, where the
partitions keep 20%, and in clean_14 it inserted 411 buffers on 236 nets.
The ECO on each routed database then repairs capture hold and slow ports.
The top's ECO uses BUFx12f_ASAP7_75t_R as its slew buffer, and in clean_14
it needed none.

Flat timing of clean_14 measured an insertion of 484.5 ps and a skew of
70.2 ps at SS over the 17,984 clock pins, 367.3 and 58.4 ps at TT, and
301.8 and 52.5 ps at FF. Setup passed at SS (+16.5 ps in func) and hold at
FF in func, shift and flat capture (+5.1 ps each), and every partition
budget held in every placed context.

Clock latency per instance
--------------------------

Each partition builds its own tree from its ``clk`` pin, and the top builds
one branch for each partition pin so that every register of the hierarchy
meets one arrival target. tests/flat/run.py measures the result on the flat
layout and writes the latency table into ``table.rst`` of its output folder,
one table for each mode and corner. ``make own-checks`` runs it with the
output folder ``build/flat``, and ``make signoff`` regenerates the table with
the rest of the sign-off. The tables below are that script's output from
run clean_14.

In the table, Branch is the ``clk`` arrival at the partition's ``clk`` pin,
Insertion is the partition's own built insertion from that pin to its flops
and SRAM clock pins, and Arrival counts from the top's ``clk`` pin. Spread is
the difference between the latest and earliest arrival of the instance.

.. code-block:: text

   Clock latency, func SS

   =============== ======== ================== ================== ======== =====
   Instance        Branch   Insertion          Arrival            Spread   Sinks
                   ps       min/mean/max ps    min/mean/max ps    ps
   =============== ======== ================== ================== ======== =====
   top                  0.0 414/447/468        414/447/468            53.2   913
   u_tile0            258.9 176/195/210        435/454/469            33.8  3708
   u_tile1            238.3 176/195/210        415/433/448            33.8  3708
   u_tile2            268.4 176/195/210        445/463/479            33.8  3708
   u_tile3            270.9 180/199/214        451/469/485            33.8  3708
   u_link_select      309.8 135/142/157        445/452/467            22.5  2239
   =============== ======== ================== ================== ======== =====

   Clock latency, func FF

   =============== ======== ================== ================== ======== =====
   Instance        Branch   Insertion          Arrival            Spread   Sinks
                   ps       min/mean/max ps    min/mean/max ps    ps
   =============== ======== ================== ================== ======== =====
   top                  0.0 249/268/284        249/268/284            34.9   913
   u_tile0            159.3 105/116/127        264/275/286            21.7  3708
   u_tile1            145.3 105/116/127        250/261/272            21.7  3708
   u_tile2            160.6 105/116/127        266/277/287            21.7  3708
   u_tile3            171.9 108/119/130        280/291/302            21.7  3708
   u_link_select      192.3 79/83/95           271/276/287            16.6  2239
   =============== ======== ================== ================== ======== =====

   Clock latency, func TT

   =============== ======== ================== ================== ======== =====
   Instance        Branch   Insertion          Arrival            Spread   Sinks
                   ps       min/mean/max ps    min/mean/max ps    ps
   =============== ======== ================== ================== ======== =====
   top                  0.0 309/332/350        309/332/350            40.7   913
   u_tile0            194.3 131/145/157        325/339/352            26.3  3708
   u_tile1            178.0 131/145/157        309/323/335            26.3  3708
   u_tile2            198.5 131/145/157        329/343/356            26.3  3708
   u_tile3            206.3 135/149/161        341/355/367            26.3  3708
   u_link_select      233.6 99/105/117         333/338/351            18.1  2239
   =============== ======== ================== ================== ======== =====

Over the whole hierarchy (17,984 flop and SRAM clock pins) clean_14 measured:

====== ======================= ==================
Corner Insertion, limit 595 ps Skew, limit 100 ps
====== ======================= ==================
SS     484.5 ps                70.2 ps
TT     367.3 ps                58.4 ps
FF     301.8 ps                52.5 ps
====== ======================= ==================

At SS the earliest pins are the top's own registers (414 ps) and those of
u_tile1 (415 ps), and the latest are in u_tile3 (485 ps). The earliest tile
branch is u_tile1's (238.3 ps), followed by u_tile0, u_tile2 and u_tile3
(270.9 ps), and u_tile3's own tree is about 4 ps longer than those of the
other tiles. The top's registers lie at 414 to 468 ps.

The branch structure below is read from clean_14's final database of the
top by tests/flat/branches.py (``make branches``, after ``make signoff``),
which takes the delays from the func latency tables above. The cells are
listed from the top's port to the partition's pin, and a delay stage is a
cell that the top's balance added to the branch. On ``clk`` the one gate
input is the test-mode side of u_clock_mux, which gives ``ring_clk`` its
AO21 stage.

.. code-block:: text

   Top branches on clk, port first

   ============= ============================================================ =================
   Instance      Cells from the clk port to the pin                           Delay SS/TT/FF ps
   ============= ============================================================ =================
   u_tile0       2 x BUFx4f SLVT, 2 x BUFx12 LVT, BUFx6f SLVT, BUFx12 LVT,    258.9/194.3/159.3
                 BUFx4 LVT (7 cells, 1 delay stage)
   u_tile1       2 x BUFx4f SLVT, 3 x BUFx12 LVT, BUFx4 LVT (6 cells, 1 delay 238.3/178.0/145.3
                 stage)
   u_tile2       2 x BUFx4f SLVT, 2 x BUFx12 LVT, BUFx6f LVT, BUFx12 LVT,     268.4/198.5/160.6
                 BUFx4 LVT (7 cells, 1 delay stage)
   u_tile3       2 x BUFx4f SLVT, 2 x BUFx12 LVT, BUFx6f LVT, BUFx6f SLVT,    270.9/206.3/171.9
                 BUFx12 LVT (7 cells, 0 delay stages)
   u_link_select 2 x BUFx4f SLVT, 2 x BUFx12 LVT, BUFx4f LVT, BUFx12f SLVT,   309.8/233.6/192.3
                 BUFx12 LVT, BUFx4 LVT (8 cells, 1 delay stage)
   ============= ============================================================ =================

   Top branches on ring_clk, port first

   ============= ============================================================
   Instance      Cells from the ring_clk port to the pin
   ============= ============================================================
   u_tile0       AO21x1 RVT, 5 x BUFx12 LVT, BUFx6f SLVT, BUFx12 LVT, 2 x
                 BUFx4 LVT (10 cells, 2 delay stages)
   u_tile1       AO21x1 RVT, 6 x BUFx12 LVT, 3 x BUFx4 LVT (10 cells, 3 delay
                 stages)
   u_tile2       AO21x1 RVT, 6 x BUFx12 LVT, 3 x BUFx4 LVT (10 cells, 3 delay
                 stages)
   u_tile3       AO21x1 RVT, 5 x BUFx12 LVT, BUFx6f SLVT, BUFx12 LVT, 2 x
                 BUFx4 LVT (10 cells, 2 delay stages)
   u_link_select AO21x1 RVT, 2 x BUFx12 LVT, BUFx6f LVT, BUFx12 LVT, 6 x
                 BUFx4 LVT (11 cells, 6 delay stages)
   ============= ============================================================

   Nets into the partition clock pins

   ====================== =================================== ========= ========= ===== =================
   Pin                    Net                                 Rule      Routed um Sinks Driver at x, y um
   ====================== =================================== ========= ========= ===== =================
   u_tile0/clk            u_tile0_clk_delay129_out            default   1.6       1     17.2, 109.3
   u_tile0/ring_clk       u_tile0_ring_clk_delay122_out       default   1.6       1     15.0, 109.3
   u_tile1/clk            u_tile1_clk_delay8_out              default   1.6       1     89.4, 109.3
   u_tile1/ring_clk       u_tile1_ring_clk_delay123_out       default   1.6       1     87.2, 109.3
   u_tile2/clk            u_tile2_clk_delay130_out            default   1.6       1     161.9, 109.3
   u_tile2/ring_clk       u_tile2_ring_clk_delay124_out       default   1.6       1     159.7, 109.3
   u_tile3/clk            u_tile3_clk_branch_net              CTS_NDR_9 31.0      2     256.6, 104.8
   u_tile3/ring_clk       u_tile3_ring_clk_delay125_out       default   1.6       1     231.8, 109.3
   u_link_select/clk      u_link_select_clk_delay29_out       default   1.5       1     146.7, 9.4
   u_link_select/ring_clk u_link_select_ring_clk_delay126_out default   1.5       1     162.2, 9.4
   ====================== =================================== ========= ========= ===== =================

   Clock cells of the top, by network (clk up to the clock mux, ring_clk through it)

   ======== ============================================================ ====================================
   Clock    Cells                                                        Sinks
   ======== ============================================================ ====================================
   clk      235 cells, 69 of them delay stages: 75 BUFx12 LVT, 1 BUFx12f 1 gate input (AND2x2 RVT A), 5
            SLVT, 76 BUFx4 LVT, 1 BUFx4f LVT, 2 BUFx4f SLVT, 1 BUFx6f    partition pins, 913 register clock
            LVT, 3 BUFx6f SLVT, 4 BUFx8 LVT, 70 ICGx5 LVT, 2 INVx3 SLVT  pins
   ring_clk 90 cells, 45 of them delay stages: 1 AO21x1 RVT, 30 BUFx12   5 partition pins, 123 register clock
            LVT, 2 BUFx12 RVT, 45 BUFx4 LVT, 1 BUFx4f LVT, 1 BUFx6f LVT, pins
            3 BUFx6f SLVT, 2 BUFx8 LVT, 4 ICGx5 LVT, 1 INVx6 RVT
   ======== ============================================================ ====================================

The tiles carry the deepest partition trees, and their branches on ``clk``
take at most one delay stage. The link select's shallower tree is balanced
by the longer branch, eight cells from the port on ``clk`` with one delay
stage. Over the top's whole clock network, 69 cells on ``clk`` and 45 on
``ring_clk`` are delay stages (95 and 53 in clean_10). The stations that
face a partition hang on that partition's branch, so the common part of the
path cancels in hold at the boundary.

Every net into a partition clock pin is either on the clock rule's double
spacing (``CTS_NDR_*``) or a short stub on the default rule. The branch
net of u_tile3 runs on the clock rule from its branch buffer to the pin
(31.0 um). Each of the other nine nets comes from a delay stage beside the
pin and is 1.5 to 1.6 um long on the default rule. The link select's
``clk`` is one of these, a 1.5 um stub from its one delay stage. Its branch
net, ``u_link_select_clk_branch_net``, keeps the clock rule
(``CTS_NDR_11``) and routes 6.6 um, where in clean_8 it ran 30.7 um on the
default rule to the pin. The stubs and their coupling at default spacing
were extracted and timed in clean_14 and are part of the branch delays in
the latency tables. The block's LEF obstructs every layer, so no wire of
the chip runs beside it.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its
clock in the level that the SDC belongs to. The SDC names the register
nearest that mean as the reference pin of each input and output delay, and
that register is measured at each corner, so the hand-off gives one SDC for
each mode and corner. Inputs are driven by BUFx4_ASAP7_75t_R and outputs
carry 10 fF.

Top ports
~~~~~~~~~

These are the budgets that the chip must meet at the block's pins. Minimum
delays are 0 at every top port.

==================== ========================================== ========== ========= =========
Interface            Ports                                      Clock      Input max Output
                                                                           ps        max ps
==================== ========================================== ========== ========= =========
Depth reports        ``depth_valid``, ``depth_data`` in,        clk        450       450
                     ``depth_ready`` out
Received cells       ``rx_valid``, ``rx_cell`` in, ``rx_ready`` clk        550       550
                     out
Lookups              ``lookup_valid``, ``lookup_dest`` in,      clk        400       400
                     ``lookup_ready``, ``result_*`` out
Broadcast cells      ``bcast_ready`` in, ``bcast_valid``,       clk        550       550
                     ``bcast_cell`` out
Ring                 ``ring_in_valid``, ``ring_in_first``,      ring_clk   2,000     2,000
                     ``ring_in_data`` in, ``ring_in_ready``,
                     ``ring_out_*`` out
Scan in func         core chains                                clk        300       300
Scan in func         ring chains (bits 15, 31, 47, 63, 79, 87)  ring_clk   1,500     1,500
Scan in test modes   ``scan_in``, ``scan_out``                  test clock 3,000     3,000
Resets in test modes ``rst_n``, ``ring_rst_n``                  test clock 3,000
==================== ========================================== ========== ========= =========

In shift and capture every budget counts from ``clk``, which is then the
10 ns test clock. In func the resets carry no budget and are bounded from
the pin instead (see Clocks, resets and test).

Partition budgets
~~~~~~~~~~~~~~~~~

The partition budgets are the project's own, derived from the clock plan and
measured in the placed contexts of top_layout_7 (specification, section
Partition port budgets). In short:

- A pin that faces a register outside the partition (a top station or the
  next ring hop) takes a minimum of -100 ps, the 70 ps of branch and corner
  spread plus 5% OCV, so each partition closes hold on its own pins. Its
  maximum is its worst placed context plus at least 20 ps, with the ring
  offsets replaced by the planned spread.
- A pin fed from a top port (depth, ``lookup_ready``, the scan pins and the
  resets in shift) takes the data part measured in its contexts, which holds
  the top's port budget and path, plus or minus the 30 ps branch term.
- The ring chain's scan input keeps room for a ring tree that trails the
  core tree (-170 ps in shift).

The margins that these budgets leave in the placed contexts of clean_14
are in the flat script's table below. In capture the pins take their
shift budgets.

fcu_tile:

============================ === ========== ========== ==============
Pins                         Dir Clock      Min/max ps Faces
============================ === ========== ========== ==============
``depth_valid``              in  clk        -40/540    top port
``depth_data``               in  clk        -40/590    top port
``depth_ready``              out clk        -50/520    top port
``level_ready``              in  clk        -100/420   level station
``level_data``               out clk        -100/640   level station
``level_valid``              out clk        -100/690   level station
``ring_in_*``, ``node_id``   in  ring_clk   -100/1200  ring hop
``ring_out_*``               out ring_clk   -100/1200  ring hop
``scan_in`` core, func       in  clk        -50/650    top port
``scan_out`` core, func      out clk        0/770      top port
``scan_in[15]``, func        in  ring_clk   -100/1850  top port
``scan_out[15]``, func       out ring_clk   -60/1850   top port
``scan_in`` core, shift      in  test clock -50/3400   top port
``scan_out`` core, shift     out test clock 0/3500     top port
``scan_in[15]``, shift       in  test clock -170/3400  top port
``scan_out[15]``, shift      out test clock -60/3400   top port
``rst_n``, shift             in  test clock -50/3550   top port
``ring_rst_n``, shift        in  test clock -50/3550   top port
============================ === ========== ========== ==============

The tile's ``ring_rst_n`` in shift ends at 3,550 ps, re-derived from the
placed top of clean_3 taken on (windows up to 3,473.0 ps at SS), and so does
its ``rst_n``, re-derived from the placed top of clean_6 (windows up to
3,402.6 ps at SS). Its
core ``scan_out`` pins start at 0 ps, from the placed top of clean_2, which
left 116 ps of hold over -50 ps; see the specification, section Partition
port budgets.

fcu_link_select:

============================ === ========== ========== ==============
Pins                         Dir Clock      Min/max ps Faces
============================ === ========== ========== ==============
``rx_valid``, ``rx_cell``,   in  clk        -100/300   receive and
``lookup_valid``,                                      lookup
``lookup_dest``                                        stations
``result_*``, ``rx_ready``   out clk        -100/300   top stations
``lookup_ready``             out clk        -50/520    top port
``ring_in_*``                in  ring_clk   -100/1200  ring hop
``ring_out_*``               out ring_clk   -100/1200  ring hop
``scan_in`` core, func       in  clk        -50/550    top port
``scan_out`` core, func      out clk        -50/550    top port
``scan_in[15]``, func        in  ring_clk   -100/1850  top port
``scan_out[15]``, func       out ring_clk   -60/1850   top port
``scan_in`` core, shift      in  test clock -50/3300   top port
``scan_out`` core, shift     out test clock -50/3300   top port
``scan_in[15]``, shift       in  test clock -170/3400  top port
``scan_out[15]``, shift      out test clock -60/3400   top port
``rst_n``, shift             in  test clock -50/3400   top port
``ring_rst_n``, shift        in  test clock -50/3400   top port
============================ === ========== ========== ==============

In run clean_14 every budget held in every placed context, in func and in
shift. The flat script's table of clean_14 gives the worst margin to the
minimum and to the maximum over every instance, bit and corner:

.. code-block:: text

   Port budget margins, worst over instances, bits and SS/FF (ps)

   =============== ==================== ====== ====== ====== ====== ======
   Instance        Pins                 Dir    Mode   Budget Min    Max
   =============== ==================== ====== ====== ====== ====== ======
   u_link_select   lookup_dest          inp    func      300    129    109
   u_link_select   lookup_dest          inp    shift     300    129    109
   u_link_select   lookup_ready         out    func      520     76    101
   u_link_select   lookup_ready         out    shift     520     76    101
   u_link_select   lookup_valid         inp    func      300    128    170
   u_link_select   lookup_valid         inp    shift     300    128    170
   u_link_select   result_bundle        out    func      300    100    267
   u_link_select   result_bundle        out    shift     300    100    267
   u_link_select   result_valid         out    func      300    114    250
   u_link_select   result_valid         out    shift     300    114    250
   u_link_select   ring_in_data         inp    func     1200    261    714
   u_link_select   ring_in_data         inp    shift    1200    259    709
   u_link_select   ring_in_first        inp    func     1200    278    747
   u_link_select   ring_in_first        inp    shift    1200    275    741
   u_link_select   ring_in_valid        inp    func     1200    275    744
   u_link_select   ring_in_valid        inp    shift    1200    273    739
   u_link_select   ring_out_data        out    func     1200    102   1065
   u_link_select   ring_out_data        out    shift    1200    105   1070
   u_link_select   ring_out_first       out    func     1200    103   1075
   u_link_select   ring_out_first       out    shift    1200    106   1080
   u_link_select   ring_out_valid       out    func     1200    118   1076
   u_link_select   ring_out_valid       out    shift    1200    120   1081
   u_link_select   ring_rst_n           inp    shift    3400    106    225
   u_link_select   rst_n                inp    shift    3400    121    132
   u_link_select   rx_cell              inp    func      300    124    138
   u_link_select   rx_cell              inp    shift     300    124    138
   u_link_select   rx_ready             out    func      300    126    150
   u_link_select   rx_ready             out    shift     300    126    149
   u_link_select   rx_valid             inp    func      300    139    139
   u_link_select   rx_valid             inp    shift     300    139    139
   u_link_select   scan_in              inp    func      550     44    148
   u_link_select   scan_in              inp    shift    3300     43    197
   u_link_select   scan_out             out    func      550     90    200
   u_link_select   scan_out             out    shift    3300     90    250
   u_tile*         depth_data           inp    func      590     15      7
   u_tile*         depth_data           inp    shift     590     15      6
   u_tile*         depth_ready          out    func      520     80     29
   u_tile*         depth_ready          out    shift     520     80     30
   u_tile*         depth_valid          inp    func      540     16     12
   u_tile*         depth_valid          inp    shift     540     17     11
   u_tile*         level_data           out    func      640     41    487
   u_tile*         level_data           out    shift     640     41    487
   u_tile*         level_ready          inp    func      420    100    172
   u_tile*         level_ready          inp    shift     420    100    172
   u_tile*         level_valid          out    func      690    102     71
   u_tile*         level_valid          out    shift     690    102     72
   u_tile*         ring_in_data         inp    func     1200    131    753
   u_tile*         ring_in_data         inp    shift    1200    129    748
   u_tile*         ring_in_first        inp    func     1200    150    781
   u_tile*         ring_in_first        inp    shift    1200    147    776
   u_tile*         ring_in_valid        inp    func     1200    153    770
   u_tile*         ring_in_valid        inp    shift    1200    151    765
   u_tile*         ring_out_data        out    func     1200    245    694
   u_tile*         ring_out_data        out    shift    1200    247    699
   u_tile*         ring_out_first       out    func     1200    274    678
   u_tile*         ring_out_first       out    shift    1200    277    683
   u_tile*         ring_out_valid       out    func     1200    269    699
   u_tile*         ring_out_valid       out    shift    1200    271    704
   u_tile*         ring_rst_n           inp    shift    3550    187    190
   u_tile*         rst_n                inp    shift    3550    161    190
   u_tile*         scan_in              inp    func      650     29     46
   u_tile*         scan_in              inp    shift    3400     28     96
   u_tile*         scan_out             out    func      770     67    138
   u_tile*         scan_out             out    shift    3500     68    178
   =============== ==================== ====== ====== ====== ====== ======

Flat timing
-----------

tests/flat/run.py times the whole hierarchy flat in OpenSTA, one session for
each mode and corner. It reads:

- the final netlist of every level as the sign-off run exported it, with the
  top linked to the partitions' gate-level netlists,
- the SPEF of every level and corner from the sign-off run's extraction, each
  partition's read under its instance path,
- the top's SDC with ``SIGNOFF_MODE`` set, together with the partitions' own
  10% SRAM derates and, outside capture, each partition's ring node crossing
  constraints applied inside each instance,
- the ASAP7 NLDM Liberty of the corner, with the clock gates' rising arc kept
  under ``scan_en`` held at 1, and the typical SRAM Liberty at every corner.

It judges setup and hold at SS and FF, annotation of every loaded net,
unclocked registers, clock insertion and skew, and every partition budget in
its placed contexts. TT is reported for information.

Figures of clean_14, worst slack with the violating endpoints in brackets:

======= ====== ================= ================= =================
Mode    Corner Setup ps          Hold ps           Budgets broken
======= ====== ================= ================= =================
func    SS     +16.5 (0)         +21.1 (0)         0 of 986
func    TT     +148.7 (0)        +10.9 (0)         not judged
func    FF     +195.4 (0)        +5.1 (0)          0 of 986
shift   SS     +280.6 (0)        +21.1 (0)         0 of 996
shift   FF     +642.4 (0)        +5.1 (0)          0 of 996
capture SS     +5,493.8 (0)      +21.1 (0)         not judged
capture FF     +6,160.7 (0)      +5.1 (0)          not judged
======= ====== ================= ================= =================

Each level alone in capture passes at both corners, at FF with +6.3 ps
(fcu_tile), +5.1 ps (fcu_link_select) and +13.5 ps (fcu_top).

Worst paths of clean_14:

- Setup, func SS: a difference register of lane 2, the same in every tile
  (``u_tile0/gen_lane[2].u_lane.difference_value[18]$_DFF_P_/D``, +16.5 ps
  in each tile).
- Hold, func, shift and capture FF: the scan input of an entry register in
  lane 2 of the link select, fed by the flop before it in its chain
  (``u_link_select/u_lane2.gen_entry[2].entry[13]$_DFF_P_/SI``, +5.1 ps).

Clocks, resets and test
-----------------------

============== ========================================================================
Port           How the chip drives it
============== ========================================================================
``clk``        1.0 GHz in func. 100 MHz in shift and capture, where it also clocks
               every ring flop through u_clock_mux. Pin at south centre.
``ring_clk``   200 MHz in func, asynchronous to ``clk``. Not used in test modes.
``rst_n``      Active low, asynchronous at the pin, at least 32 ``clk`` cycles with
               ``ring_clk`` running.
``ring_rst_n`` Active low, asynchronous at the pin, at least 8 ``ring_clk`` cycles with
               ``clk`` running.
``test_mode``  0 in func, 1 in shift and capture. Static within a mode.
``scan_en``    0 in func and capture, 1 in shift.
============== ========================================================================

Both resets may be asserted together. Every instance synchronizes each reset
with two flops in its own domain, and the minimum lengths cover the
synchronizers and the ring handshake (specification, section Resets). In
func the release is bounded inside the block from the top pin to every first
synchronizer stage, 1,000 ps for ``rst_n`` and 5,000 ps for ``ring_rst_n``,
without clock latency and without a hold check. The chip therefore needs no
timing on either reset in func beyond a clean, glitch-free edge.

The state of each domain is undefined after power-up until its first reset
has acted, at the third rising edge of its clock with the reset pin low.
Readies and valids may be high before that edge, so the chip must hold every
valid low and ignore every output until then (interface, section Clocks and
resets).

In test mode the synchronizers are bypassed and the resets drive each domain
directly, so the tester drives them on the test clock with the test budget
above. ``test_mode`` also switches the ring clock net to ``clk`` in
u_clock_mux, which is a plain gate mux. A change of ``test_mode`` while
either clock runs can put a short pulse on the ring clock, so it must change
with both clocks stopped, or be followed by a ring reset of at least its
minimum length.

``scan_en`` is held constant in every sign-off mode, and its own timing is
not signed off. It must change at least one test clock period before the
edge that uses it, which is the setup into the core domain that the flow
repairs it for.

Scan chains, from the stitched netlists of clean_14:

============= ======= ============== ========== ==================
Instance      Chains  Domain in func Flops      Top ports
============= ======= ============== ========== ==================
u_tile<t>     15 core clk            246 to 247 bits 16t to 16t+14
u_tile<t>     1 ring  ring_clk       100        bit 16t+15
u_link_select 15 core clk            149        bits 64 to 78
u_link_select 1 ring  ring_clk       100        bit 79
top           7 core  clk            130 to 131 bits 80 to 86
top           1 ring  ring_clk       123        bit 87
============= ======= ============== ========== ==================

That is 88 chains of 18,587 flops, on ``scan_in[87:0]`` and
``scan_out[87:0]``, the longest 247 flops. No chain crosses an instance or a
domain, and none ends on a synchronizer's first stage. In shift every chain
shifts on ``clk``. A chain returns its input after exactly its length in
cycles, inverted when the length is odd, because the scan flops have only an
inverted output. The scan flush (tests/scan/flush.py) passed on the final
netlists of every level of clean_14 with ``test_mode``, ``scan_en`` and
both resets held high at 100 MHz.

In capture one ``clk`` pulse clocks the core and ring flops of each instance,
so the ring node's handshake paths become paths of one clock. Their hold
is checked by the capture sessions of the flat timing script, at SS and FF
across the levels, and by each level's capture timing alone, with the
capture SDC of the hand-off. What both measured is under Flat timing, in
the capture rows and the line below the table.

Physical
--------

The partitions' outlines are held at release 1.2's, and the floorplan
script fails when a netlist no longer fits. Outlines, pins and macros, read
from the final databases of clean_14:

=============== ================ ================ ========================== ==============
Level           Die um           Core um          Signal pins                Pin layers
=============== ================ ================ ========================== ==============
fcu_tile        64.368 x 126.9   62.208 x 124.74  241: ``depth_*`` north,    M5
                                                  the rest south
fcu_link_select 101.52 x 90.18   99.36 x 88.02    133, all south             M5
fcu_top         297.648 x 243.0  295.488 x 240.84 800: ``depth_*`` north     M7 north and
                                                  above their tile,          south, M6 east
                                                  ``bcast_*`` east (y 66.3
                                                  to 116.0 um), the rest
                                                  south
=============== ================ ================ ========================== ==============

The top's south pins are grouped along x: the ring at 96.9 to 130.7 um,
``clk``, ``rst_n``, received cells, lookups and results at 132.9 to 158.9 um,
and scan and ``test_mode`` at 166.8 to 212.8 um. u_link_select's ``clk``
pin is at x 48.636 um on its south edge, which is x 146.7 um in the top.
The supply pins are the partitions' strap layers (M5 for fcu_tile, M6 for
fcu_link_select) and the top's M9 mesh.

Macros, with their placement locations in um:

- fcu_tile: four fakeram7_64x28 in a column at x 48.654, y 71.232, 64.128,
  57.072 and 49.968 (bank 0 at the north), R0, pins facing west into the
  lanes.
- fcu_link_select: four fakeram_256x64, banks 0 and 1 at x 1.08 (y 45.552
  and 2.448) mirrored MY with pins facing east, banks 2 and 3 at x 83.7 R0
  with pins facing west.
- fcu_top: the tiles at x 8.208, 80.352, 152.928 and 225.072, y 110.7, and
  u_link_select at (98.064, 10.8), all R0. The channels between tiles are
  7.776, 8.208 and 7.776 um, and 9.72 um above u_link_select.

The process monitor keep-out is 38 x 38 um (30 um and a 4 um halo) at x 15
to 53 and y 25 to 63 um of the top. It has a placement blockage, routing
obstructions on M1 to M6 and no rows, so only M7 and above cross it. The
targets script found no cell and no wire below M7 there in clean_14.

Routing layers are M1 to M5 in fcu_tile, M1 to M6 in fcu_link_select and M1
to M7 at the top, with M8 and M9 for power only. Clock nets use M4 and M5,
M5 and M6, and M6 and M7 in the three levels.

Power grid:

- Every level has M1 and M2 rails. fcu_tile adds vertical M5 straps at
  2.7 um pitch, which are its supply pins and cross every RAM's M4 pins.
- fcu_link_select adds M5 straps at 5.4 um and horizontal M6 straps at
  5.4 um, which are its supply pins.
- The top has M5 and M6 straps at 10.8 um, vertical M7 straps at 10.8 um,
  and an M8 and M9 mesh of 2.0 um straps at 25 um over the whole die. M7
  crosses the M6 pins of u_link_select, and a grid of horizontal M6 straps
  at 5.4 um over each tile crosses its M5 pins and joins M7.
- The top is fed at the chip's bumps on M9, a 50 um array for each rail (30
  VDD bumps offset 25 um from the die corner, 20 VSS bumps offset 50 um),
  each bump modelled as its 16 um pad footprint on the straps. The feed
  points are generated by signoff/bump_sources.py.

Static drop, from sign-off ir of each level and the targets script in
clean_14, against 0.7 V. The RAMs are assumed at 1.5 mW for each
fakeram7_64x28 and 4 mW for each fakeram_256x64, on the sign-off workload
(19.9 mW a tile, 29.4 mW for u_link_select and 110.2 mW for the whole top),
so every figure is an estimate.

============================= ====================== ====================== =====
Level                         VDD                    VSS                    Limit
============================= ====================== ====================== =====
fcu_tile alone                0.418%                 0.358%                 0.5%
fcu_link_select alone         0.406%                 0.426%                 0.5%
fcu_top alone                 2.050%                 2.266%                 2.5%
Summed over the worst         2.456% (u_link_select) 2.692% (u_link_select) 3%
instance
============================= ====================== ====================== =====

Known limits
------------

The sign-off pending list has no open row on main (clean_14).

The design's known weaknesses are these:

- The clock balance's incremental routes at the top may leave cells over
  capacity in the channel under the tiles. The flow reports the count and
  leaves them to the detailed router. No top laid out in clean_5 to
  clean_15 had any.
- The top's floorplan leaves no horizontal capacity where u_link_select's
  ``scan_in[0]``, ``scan_en`` and ``scan_out[0]`` pins meet, at x 118 um.
  The partition blocks every horizontal layer along its south edge. In the
  global route row inside that edge (y 10.83 to 11.40 um) every layer is
  full at these pins, and in the row below it (y 10.26 to 10.83 um) only the
  horizontal layers have room, with 42 of 105 tracks used on M2, 70 of 84 on
  M4 and 49 of 56 on M6 (``make pin-gcells``, clean_14). Up to release 1.1
  the partition's ``clk`` pin stood there too. With its branch net on the
  clock rule, the first global route of clean_6 spent its 30 extra rounds in
  that strip, dropped the rule and then stopped (GRT-0183,
  runs/closure_round6.rst), so in clean_8 the net routed 30.7 um on the
  default rule. The cause was the pin placement, which release 1.2 fixes.
  The floorplan script places ``clk`` between the M5 strap pairs nearest the
  middle of the south edge, with no other pin within 2 um (x 146.7 um in the
  top, where the row below the edge has 42 of 105 tracks used on M2 and 77
  of 84 on M4), and the top's global route relaxes only nets named ``*_branch_net_regs``.
  In clean_14 ``u_link_select_clk_branch_net`` keeps ``CTS_NDR_11`` and
  routes 6.6 um, and the first global route needed 8 extra rounds without
  dropping a rule. The three scan nets still meet in the strip on the
  default rule. Spreading the scan pins along the edge would give them
  room, and main does not do that.
- The top's repair after global route aims 40% under the slew limit for
  the sake of two scan inputs (``scan_in[13]`` and ``scan_in[8]``), whose
  input buffers stand at u_tile1's pins about 140 um from their ports. It
  buffers 236 nets with 411 buffers, and the top's cell area rose from
  866.4 to 904.7 um2 (clean_13 against clean_14).
- The routed ECO's slew buffers can stop the run: in cand_2 the lookup after
  the first slew buffer, at the die's south edge, found no net on its load
  pin (flow/eco.tcl). Main's flow still has that lookup, and its fix at
  commit dc6ac99 is not in main.
- The tile's incremental global routes pass their overflow to the detailed
  router (flow/fcu_tile/grt_pre.tcl). The first route must end clean.
- The ECO keeps capture hold through a hold buffer by taking the loss that
  the flow's own mode reads off the capture figure of the routed database.
  This assumes that a step costs every path through the buffer the same.
  The capture sessions of the flat timing script judge the result.
- The top's balance on global routes takes one target for both clocks,
  held to 560 ps. A ring branch that the router detours beyond what its
  chain can give back stays late in test mode, which costs capture hold
  inside that tile. The ring trunk above the link select removed the detour
  seen in top_r11 (top_r13: every ring branch within 486 to 521 ps at
  global route), but no rule keeps the router from another.
- The tile's own drc draws 36 windows of 10 um out of about 80, so a class
  of marker that lies only in a few places can pass the tile and be found
  at the top, as the state RAMs' supply vias were.
- The hysteresis flag is stored and parity-protected but never leaves the
  tile, so two tile mutants that change only the flag cannot be caught at the
  ports. A third inverts the reset value of a lane's entry valid, which the
  lane overwrites at its first slot after initialization.
- At the top, a mutant of the ring core access's pending term in u_tile0
  survives: it differs only when a request rises while an idle tile core is
  not ready, which legal reset lengths exclude. In fcu_link_select a clock
  inversion at one queue entry's clock gate survives, since the entry then
  loads the same data half a cycle early.
- The merge has no newer-slot select. The two write slots always hold the
  two entries before the merge, whose words differ in bit 0, so at most one
  slot can match, and an assertion (``double_match``) checks that. A lane
  mutant that holds a merge whenever both slots are pending survives, since
  it changes only cases whose outcome the interface leaves free.
- A core reset during a held merge is reached by no bench run.
- At this clock ratio the core captures a request's fields within 4 ``clk``
  cycles, before a ring reset can clear them, so the bench cannot reach the
  case of design review M4.
- With k = 7 a rising average stops up to 8 depth units short of a steady
  depth. This follows from the required formula (specification, section
  Congestion tile).
- Under a lookup stream held on one bank the lane gets one port cycle in
  17, so a cell takes 68 cycles there and ``lookup_ready`` is low in 1 cycle
  of 17 (link-select bench, held one-bank run). This is within the aging
  bound but well below an even share of the port.
- The link-select bench checks lookups that meet updates field by field
  against the interface's rule. It cannot see when a contended update is
  written, so it treats every later cell within the 629-cycle bound as
  contended, and its uncontended checks are exact only after quiet periods.
  The 629-cycle bound itself is derived and not proven.

Hand-off views
--------------

``make handoff`` gathers the views of every level under ``build/handoff``,
one folder for each level, after ``make layout``. SPEF and SDC are written
by flow/write_handoff_timing.py from the final database, and
``build/handoff/work`` keeps the session logs. None of the views is
committed. On clean_14's databases it ran from 05:41 to 05:44 UTC at 4
threads, built nothing again, and reported every SPEF and SDC PASS (36
files).
It writes these 18 files for each LEVEL of fcu_tile, fcu_link_select and
fcu_top, 54 in all:

============= ================================================================
View          Files
============= ================================================================
GDS           ``LEVEL.gds``
LEF           ``LEVEL.lef``
Netlist       ``LEVEL.v``
Liberty       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
SPEF          ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
SDC           ``LEVEL_MODE_CORNER.sdc`` for MODE func, shift and capture and
              CORNER slow, typical and fast (9 files)
============= ================================================================

GDS (``LEVEL.gds``):

- Written by the flow's finish from the final database. The top's GDS
  contains the partitions' GDS.
- The SRAM cells are empty, because the kit ships no layout for
  fakeram7_64x28 and fakeram_256x64. No metal fill is added.

LEF (``LEVEL.lef``):

- An abstract of the final database. Every layer that the level uses is
  obstructed over the whole block, M1 to M5 for fcu_tile, M1 to M6 for
  fcu_link_select and M1 to M9 for fcu_top, so nothing of the chip may cross
  the block.
- Supply pins are on the strap layer of the level (M5, M6 and M9).

Liberty (``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``):

- One timing model for each corner, each written in a session of its own
  from the final database with its SPEF and propagated clocks, and the
  level's SDC in func without a driving cell on the clock pins.
- Func only. Shift and capture paths are not in the views.
- Every arc that passes an SRAM rests on its typical-only view, so every
  figure of the views is an estimate.
- ``make handoff`` fails a level whose three views do not time the same
  pins. On the databases of clean_14 it passed for every level.

Netlist (``LEVEL.v``):

- The final netlist, without power pins and without fill, tap or other cells
  that have no signal pin. The top instantiates fcu_tile and fcu_link_select
  as modules, whose netlists are in their own folders.

SPEF (``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``):

- Extracted from the final database with OpenRCX, one session for each
  corner. ASAP7 has a single extraction rule set, so the three files are the
  same extraction and carry no RC corner.
- The top's SPEF holds the top's nets only. Each partition's SPEF is read
  under its instance path.

SDC (``LEVEL_MODE_CORNER.sdc`` for func, shift and capture at slow, typical
and fast):

- The level's constraints as read with ``SIGNOFF_MODE`` set on the final
  netlist and that corner's SPEF, written out by OpenSTA. Times are in ps,
  the unit of the kit's Liberty.
- The reference pin of every port budget, and in capture the partitions'
  ring tree offset, are measured at that corner, so the files differ between
  corners.
- The top's SDC does not repeat the partitions' SRAM derates or their ring
  node crossing constraints, which the flat run applies inside each instance.
- The flow's own mode, which leaves ``test_mode`` and ``scan_en`` free, is
  not handed off.
