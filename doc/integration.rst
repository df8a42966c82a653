Integration notes
=================

fcu_top is delivered as one hard block of 301.104 x 241.38 um in ASAP7. It
holds four copies of the congestion tile fcu_tile (u_tile0 to u_tile3) in a
row along its north edge, the link-selection partition fcu_link_select
(u_link_select) at south centre, and the top's own stations, packer, ring
node and clock mux. Each partition is a hardened layout of its own. The
block runs ``clk`` at 1.0 GHz at SS (0.63 V, 100 C) and ``ring_clk`` at
200 MHz, asynchronous to ``clk``.

These notes give what the chip needs to place, clock, time, power and test
the block. The design is signed off: run clean_7 (commit 4e6cfec, one
``make signoff`` from a clean clone) gave SIGNOFF PASS at every level, and
every check of the project's own passed. What remains weak is listed under
Known limits.

Each figure below comes from a named run. The latency tables, the
hierarchy's insertion and skew, the budget margins in context and the flat
timing come from run clean_7 (commit 4e6cfec, runs/closure_round7.rst), and
``make handoff`` built the hand-off views from clean_7's final databases.
The other figures (branch structure, the budget derivation, scan chains,
physical data) still come from layout_1, top_layout_7 and flat_7 (commits
9b3c88e and cfd8dee) and are marked so; they predate the outlines, budgets
and clock structure of the closure rounds. Every timing figure rests on the
typical-only SRAM views, and every drop figure on an assumed RAM power, so
both are estimates.

Since clean_2 the tiles' ring branches hang on a trunk buffer above the
link select, the top's rebalance target is held to 560 ps, and the ECO on
each routed database repairs capture hold and slow ports
(runs/closure_round3.rst). Flat timing of the layouts with those changes
(clean_3, its tile and top taken on from the same clone) measured an
insertion of 517.5 ps and a skew of 96.6 ps at SS over the 17,984 clock
pins, and 400.5 and 85.9 ps at TT, 338.1 and 82.9 ps at FF.

Closure rounds 4 to 6 (runs/closure_round4.rst to runs/closure_round6.rst)
changed the tile's clock gate groups, supply vias, ECO aims and two port
windows, the top's channel clock rules and its repair of slow partition
pins, and the ECO's hold repair. The run clean_6 (commit 2bf72fc, ``make
signoff`` from a clean clone, continued once after a router stop in the
top, runs/closure_round6.rst) built every level on them. Sign-off passed
every check of every level on clean_6's layouts except the top's record,
which was then renewed from the same layout. clean_7 (commit 4e6cfec)
changed only the tiles' ``rst_n`` budget in shift (runs/closure_round7.rst)
and its layouts came out with clean_6's figures at every level. Flat
timing of clean_6 and clean_7 measured an insertion of 484.2 ps and a skew
of 85.7 ps at SS over the 17,984 clock pins, 364.6 and 72.1 ps at TT, 298.0
and 65.3 ps at FF. Setup passed at SS (+19.7 ps in func) and hold at FF in func, shift and flat
capture (+3.8 ps each). In clean_7 every partition budget held in every
placed context. The latency tables, the budget margins and the flat timing
below are clean_7's.

Clock latency per instance
--------------------------

Each partition builds its own tree from its ``clk`` pin, and the top builds
one branch for each partition pin so that every register of the hierarchy
meets one arrival target. tests/flat/run.py measures the result on the flat
layout and writes the latency table into ``table.rst`` of its output folder,
one table for each mode and corner. ``make own-checks`` runs it with the
output folder ``build/flat``, and ``make signoff`` regenerates the table with
the rest of the sign-off. The tables below are that script's output from
run clean_7, the same as clean_6's.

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
   top                  0.0 399/432/458        399/432/458            59.5   913
   u_tile0            224.5 175/193/222        400/417/447            46.8  3708
   u_tile1            228.3 176/193/222        404/422/451            46.9  3708
   u_tile2            261.5 176/193/222        437/455/484            46.9  3708
   u_tile3            261.0 176/194/223        437/455/484            46.9  3708
   u_link_select      292.3 141/148/167        433/440/460            26.7  2239
   =============== ======== ================== ================== ======== =====

   Clock latency, func FF

   =============== ======== ================== ================== ======== =====
   Instance        Branch   Insertion          Arrival            Spread   Sinks
                   ps       min/mean/max ps    min/mean/max ps    ps
   =============== ======== ================== ================== ======== =====
   top                  0.0 233/255/272        233/255/272            38.9   913
   u_tile0            138.6 105/116/135        243/255/274            30.7  3708
   u_tile1            136.1 104/115/134        240/251/271            30.7  3708
   u_tile2            154.7 104/115/134        258/270/289            30.7  3708
   u_tile3            162.0 105/117/136        267/279/298            30.7  3708
   u_link_select      182.7 82/88/105          265/271/287            22.3  2239
   =============== ======== ================== ================== ======== =====

   Clock latency, func TT

   =============== ======== ================== ================== ======== =====
   Instance        Branch   Insertion          Arrival            Spread   Sinks
                   ps       min/mean/max ps    min/mean/max ps    ps
   =============== ======== ================== ================== ======== =====
   top                  0.0 293/319/339        293/319/339            46.6   913
   u_tile0            169.2 131/144/167        300/313/336            36.0  3708
   u_tile1            168.8 130/144/166        299/312/335            36.0  3708
   u_tile2            192.6 130/143/166        323/336/359            36.0  3708
   u_tile3            196.8 132/145/168        329/342/365            36.0  3708
   u_link_select      221.4 104/110/127        325/331/349            23.6  2239
   =============== ======== ================== ================== ======== =====

Over the whole hierarchy (17,984 flop and SRAM clock pins) clean_7 measured:

====== ======================= ==================
Corner Insertion, limit 595 ps Skew, limit 100 ps
====== ======================= ==================
SS     484.2 ps                85.7 ps
TT     364.6 ps                72.1 ps
FF     298.0 ps                65.3 ps
====== ======================= ==================

At SS the earliest pins are top registers (399 ps) and the latest are in
u_tile2 and u_tile3, whose branches arrive about 35 ps after those of
u_tile0 and u_tile1.

The branches had this structure in the final netlist of top_layout_7. All
buffers are LVT unless named otherwise, and the delays are that run's Branch
column.

============= ================================================== ======================
Instance      Top branch from the ``clk`` pin                    Delay SS/TT/FF ps
============= ================================================== ======================
u_tile0       root BUFx12, west tree buffer BUFx12, SLVT         190.2/149.1/126.4
              repeater BUFx12f common to u_tile0 and u_tile1,
              branch buffer BUFx12 under the pin
u_tile1       as u_tile0                                         186.7/145.8/123.3
u_tile2       root BUFx12, east tree buffer BUFx12, SLVT         182.3/143.2/121.5
              repeater BUFx16f common to u_tile2 and u_tile3,
              branch buffer BUFx12 under the pin
u_tile3       as u_tile2                                         193.7/153.6/131.2
u_link_select root BUFx12, west tree buffer BUFx12, branch       236.3/172.8/136.6
              buffer BUFx12 and four BUFx4 delay stages
top registers root BUFx12, a branch buffer for each module and   0.0 (own insertion 337
              75 um column, and BUFx4 delay chains to the common to 409 ps at SS)
              target
============= ================================================== ======================

The tiles carry the deepest partition trees and get no delay stage. The
shallower tree of u_link_select is balanced by its four delay stages. The
stations that face a partition hang on that partition's branch, so the common
part of the path cancels in hold at the boundary. The top holds 77 BUFx4
delay stages on ``clk`` and ``ring_clk`` in all.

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

In the tables, Run 7 is the worst slack against the budget over every placed
context (all four tiles for fcu_tile), bit, mode named and corner (SS and
FF) of flat_7. Margin is what is left once the ring branches are balanced as
the clock plan now builds them. The per-context figures of the next flat run
appear in the flat script's table of port budget margins. In capture the
pins take their shift budgets.

fcu_tile:

============================ === ========== ========== ============== ======== =========
Pins                         Dir Clock      Min/max ps Faces          Run 7 ps Margin ps
============================ === ========== ========== ============== ======== =========
``depth_valid``              in  clk        -40/540    top port       21.0     21.0
``depth_data``               in  clk        -40/590    top port       25.7     25.7
``depth_ready``              out clk        -50/520    top port       45.9     45.9
``level_ready``              in  clk        -100/420   level station  29.1     29.1
``level_data``               out clk        -100/640   level station  27.3     27.3
``level_valid``              out clk        -100/690   level station  22.5     22.5
``ring_in_*``, ``node_id``   in  ring_clk   -100/1200  ring hop       134.8    69.6
``ring_out_*``               out ring_clk   -100/1200  ring hop       110.0    100.3
``scan_in`` core, func       in  clk        -50/650    top port       45.0     45.0
``scan_out`` core, func      out clk        0/770      top port       -3.0     -3.0
``scan_in[15]``, func        in  ring_clk   -100/1850  top port       29.8     23.7
``scan_out[15]``, func       out ring_clk   -60/1850   top port       85.5     31.2
``scan_in`` core, shift      in  test clock -50/3400   top port       60.3     60.3
``scan_out`` core, shift     out test clock 0/3500     top port       30.7     30.7
``scan_in[15]``, shift       in  test clock -170/3400  top port       20.5     66.0
``scan_out[15]``, shift      out test clock -60/3400   top port       44.1     88.0
``rst_n``, shift             in  test clock -50/3550   top port       249.5    249.5
``ring_rst_n``, shift        in  test clock -50/3550   top port       112.8    26.0
============================ === ========== ========== ============== ======== =========

The tile's ``ring_rst_n`` in shift ends at 3,550 ps, re-derived from the
placed top of clean_3 taken on (windows up to 3,473.0 ps at SS), and so does
its ``rst_n``, re-derived from the placed top of clean_6 (windows up to
3,402.6 ps at SS). Its
core ``scan_out`` pins start at 0 ps, from the placed top of clean_2, which
left 116 ps of hold over -50 ps; see the specification, section Partition
port budgets.

fcu_link_select:

============================ === ========== ========== ============== ======== =========
Pins                         Dir Clock      Min/max ps Faces          Run 7 ps Margin ps
============================ === ========== ========== ============== ======== =========
``rx_valid``, ``rx_cell``,   in  clk        -100/300   receive and    121.4    121.4
``lookup_valid``,                                      lookup
``lookup_dest``                                        stations
``result_*``, ``rx_ready``   out clk        -100/300   top stations   78.4     78.4
``lookup_ready``             out clk        -50/520    top port       74.0     74.0
``ring_in_*``                in  ring_clk   -100/1200  ring hop       173.7    300.1
``ring_out_*``               out ring_clk   -100/1200  ring hop       100.5    28.2
``scan_in`` core, func       in  clk        -50/550    top port       41.7     41.7
``scan_out`` core, func      out clk        -50/550    top port       76.4     76.4
``scan_in[15]``, func        in  ring_clk   -100/1850  top port       118.5    61.0
``scan_out[15]``, func       out ring_clk   -60/1850   top port       82.8     80.3
``scan_in`` core, shift      in  test clock -50/3300   top port       44.9     44.9
``scan_out`` core, shift     out test clock -50/3300   top port       75.2     75.2
``scan_in[15]``, shift       in  test clock -170/3400  top port       99.0     136.4
``scan_out[15]``, shift      out test clock -60/3400   top port       117.2    74.9
``rst_n``, shift             in  test clock -50/3400   top port       116.5    116.5
``ring_rst_n``, shift        in  test clock -50/3400   top port       58.1     64.7
============================ === ========== ========== ============== ======== =========

flat_7 itself checked the older budgets, under which 285 of 1,271 pin
contexts broke at func SS. The Run 7 column is the same contexts held
against the budgets above.

In run clean_7 every budget held in every placed context, in func and in
shift. In clean_6 one shift budget had broken (``u_tile0/rst_n``, 2.6 ps
over the old 3,400 ps maximum). The flat script's table of clean_7 gives the worst margin to the minimum and to the
maximum over every instance, bit and corner:

.. code-block:: text

   Port budget margins, worst over instances, bits and SS/FF (ps)

   =============== ==================== ====== ====== ====== ====== ======
   Instance        Pins                 Dir    Mode   Budget Min    Max
   =============== ==================== ====== ====== ====== ====== ======
   u_link_select   lookup_dest          inp    func      300    107    155
   u_link_select   lookup_dest          inp    shift     300    107    155
   u_link_select   lookup_ready         out    func      520     92     93
   u_link_select   lookup_ready         out    shift     520     92     96
   u_link_select   lookup_valid         inp    func      300    128    131
   u_link_select   lookup_valid         inp    shift     300    128    131
   u_link_select   result_bundle        out    func      300    116    270
   u_link_select   result_bundle        out    shift     300    116    270
   u_link_select   result_valid         out    func      300    132    245
   u_link_select   result_valid         out    shift     300    132    245
   u_link_select   ring_in_data         inp    func     1200    251    707
   u_link_select   ring_in_data         inp    shift    1200    249    702
   u_link_select   ring_in_first        inp    func     1200    261    781
   u_link_select   ring_in_first        inp    shift    1200    259    777
   u_link_select   ring_in_valid        inp    func     1200    259    786
   u_link_select   ring_in_valid        inp    shift    1200    257    781
   u_link_select   ring_out_data        out    func     1200    100   1058
   u_link_select   ring_out_data        out    shift    1200    103   1063
   u_link_select   ring_out_first       out    func     1200    107   1066
   u_link_select   ring_out_first       out    shift    1200    110   1071
   u_link_select   ring_out_valid       out    func     1200    121   1065
   u_link_select   ring_out_valid       out    shift    1200    123   1070
   u_link_select   ring_rst_n           inp    shift    3400    100    226
   u_link_select   rst_n                inp    shift    3400     89    200
   u_link_select   rx_cell              inp    func      300    106    147
   u_link_select   rx_cell              inp    shift     300    106    147
   u_link_select   rx_ready             out    func      300    151     88
   u_link_select   rx_ready             out    shift     300    151     89
   u_link_select   rx_valid             inp    func      300    137    118
   u_link_select   rx_valid             inp    shift     300    137    118
   u_link_select   scan_in              inp    func      550     37    165
   u_link_select   scan_in              inp    shift    3300     37    212
   u_link_select   scan_out             out    func      550     97    201
   u_link_select   scan_out             out    shift    3300     97    254
   u_tile*         depth_data           inp    func      590     13     54
   u_tile*         depth_data           inp    shift     590     12     52
   u_tile*         depth_ready          out    func      520     84     22
   u_tile*         depth_ready          out    shift     520     84     24
   u_tile*         depth_valid          inp    func      540     20      9
   u_tile*         depth_valid          inp    shift     540     18      6
   u_tile*         level_data           out    func      640     50    360
   u_tile*         level_data           out    shift     640     50    360
   u_tile*         level_ready          inp    func      420    109    113
   u_tile*         level_ready          inp    shift     420    109    113
   u_tile*         level_valid          out    func      690    107    265
   u_tile*         level_valid          out    shift     690    107    265
   u_tile*         ring_in_data         inp    func     1200    131    753
   u_tile*         ring_in_data         inp    shift    1200    129    748
   u_tile*         ring_in_first        inp    func     1200    160    803
   u_tile*         ring_in_first        inp    shift    1200    157    798
   u_tile*         ring_in_valid        inp    func     1200    138    815
   u_tile*         ring_in_valid        inp    shift    1200    136    810
   u_tile*         ring_out_data        out    func     1200    248    649
   u_tile*         ring_out_data        out    shift    1200    250    654
   u_tile*         ring_out_first       out    func     1200    246    680
   u_tile*         ring_out_first       out    shift    1200    248    685
   u_tile*         ring_out_valid       out    func     1200    251    686
   u_tile*         ring_out_valid       out    shift    1200    253    691
   u_tile*         ring_rst_n           inp    shift    3550    165    224
   u_tile*         rst_n                inp    shift    3550    195    147
   u_tile*         scan_in              inp    func      650     28    109
   u_tile*         scan_in              inp    shift    3400     28    157
   u_tile*         scan_out             out    func      770     63    153
   u_tile*         scan_out             out    shift    3500     63    189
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

Figures of clean_7, worst slack with the violating endpoints in brackets:

======= ====== ================= ================= =================
Mode    Corner Setup ps          Hold ps           Budgets broken
======= ====== ================= ================= =================
func    SS     +19.7             +22.9             0 of 986
func    TT     +135.0            +11.0             not judged
func    FF     +182.9            +3.8              0 of 986
shift   SS     +356.6            +22.9             0 of 996
shift   FF     +682.8            +3.8              0 of 996
capture SS     +5,488.1          +22.9             not judged
capture FF     +6,141.9          +3.8              not judged
======= ====== ================= ================= =================

Each level alone in capture passes at both corners, at FF with +9.1 ps
(fcu_tile), +4.1 ps (fcu_link_select) and +14.8 ps (fcu_top).

Worst paths of clean_7:

- Setup, func SS: the entry clock gate enable of lane 3 in every tile
  (``u_tile3/gen_lane[3].u_lane.u_entry_gate.u_icg/ENA``, +19.7 ps).
- Hold, func, shift and capture FF: the address of a weight RAM of the link
  select (``u_link_select/u_bank2.u_ram/addr_in[0]``, +3.8 ps).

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

Scan chains, from the stitched netlists of layout_1 and top_layout_7:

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
netlists of every level of top_layout_7 with ``test_mode``, ``scan_en`` and
both resets held high at 100 MHz.

In capture one ``clk`` pulse clocks the core and ring flops of each instance,
so the ring node's handshake paths become paths of one clock. Their hold in
that state is not yet checked in sign-off (``capture_hold`` under Known
limits), and the capture SDC of the hand-off gives the constraints that the
flat script now times.

Physical
--------

Outlines and pins, from the floorplans of layout_1 and top_layout_7:

=============== ================ ================ ========================== ==============
Level           Die um           Core um          Signal pins                Pin layers
=============== ================ ================ ========================== ==============
fcu_tile        65.232 x 127.44  63.072 x 125.28  241: ``depth_*`` north,    M5
                                                  the rest south
fcu_link_select 103.248 x 89.64  101.088 x 87.48  133, all south             M5
fcu_top         301.104 x 241.38 298.944 x 239.22 800: ``depth_*`` north     M7 north and
                                                  above their tile,          south, M6 east
                                                  ``bcast_*`` east (y 1.1 to
                                                  120.7 um), the rest south
=============== ================ ================ ========================== ==============

The top's south pins are grouped along x: the ring at 98.6 to 132.6 um,
``clk``, ``rst_n``, received cells, lookups and results at 134.6 to 166.6 um,
and scan and ``test_mode`` at 168.6 to 214.6 um. The supply pins are the
partitions' strap layers (M5 for fcu_tile, M6 for fcu_link_select) and the
top's M9 mesh. The partition layouts now being made have outlines of
64.368 x 126.9 um (tile) and 104.544 x 89.64 um (link select), so the top's
partition positions below will change with them.

Macros, with their placement locations in um:

- fcu_tile: four fakeram7_64x28 in a column at x 49.518, y 71.460, 64.380,
  57.300 and 50.220 (bank 0 at the north), R0, pins facing west into the
  lanes.
- fcu_link_select: four fakeram_256x64, banks 0 and 1 at x 1.080 (y 45.240
  and 2.160) mirrored MY with pins facing east, banks 2 and 3 at x 85.428 R0
  with pins facing west.
- fcu_top: the tiles at x 8.208, 81.216, 154.656 and 227.664, y 108.54, and
  u_link_select at (98.928, 10.8), all R0. The channels between tiles are
  7.776, 8.208 and 7.776 um, and 8.1 um above u_link_select.

The process monitor keep-out is 38 x 38 um (30 um and a 4 um halo) at x 15
to 53 and y 25 to 63 um of the top. It has a placement blockage, routing
obstructions on M1 to M6 and no rows, so only M7 and above cross it. The
targets script found no cell and no wire below M7 there in top_layout_7.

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
clean_7 (the same as clean_6), against 0.7 V. The RAMs are assumed at
1.5 mW for each fakeram7_64x28 and 4 mW for each fakeram_256x64, on the
sign-off workload (20.4 mW a tile, 29.8 mW for u_link_select and 112.8 mW for the whole top),
so every figure is an estimate.

============================= ====================== ====================== =====
Level                         VDD                    VSS                    Limit
============================= ====================== ====================== =====
fcu_tile alone                0.418%                 0.358%                 0.5%
fcu_link_select alone         0.407%                 0.429%                 0.5%
fcu_top alone                 2.086%                 2.306%                 2.5%
Summed over the worst         2.493% (u_link_select) 2.735% (u_link_select) 3%
instance
============================= ====================== ====================== =====

Known limits
------------

The sign-off pending list has no open row since clean_7.

The known weaknesses that the project overview lists, in the same words:

- The clock balance's incremental routes at the top may leave cells over
  capacity in the channel under the tiles. The flow reports the count and
  leaves them to the detailed router; clean_5, clean_6 and clean_7 left none.
- The top's global route has little room at u_link_select's south pins. A
  placement that differed only through the link select's new timing view
  took 30 rounds there and stopped the router (GRT-0183 in clean_6, a fault
  of the installed router under such congestion). The link select's clock
  branch net now routes on the default rule, and top_g4 and clean_6 then
  needed 10 rounds, but the margin stays thin.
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
committed.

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
  pins. On the databases of the release run clean_2 it passed for every
  level and wrote every SPEF and SDC (36 files) in 3 minutes.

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
