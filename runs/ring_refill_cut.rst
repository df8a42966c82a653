Ring core access: a request that meets the end of a cut REFILL
==============================================================

The specification's interface, section Configuration ring, says that after
a ring reset that cut a long access the core finishes the old access
without an acknowledge and then serves the new one. The top bench's run
refill_cut sends a REFILL to u_link_select, cuts it with a ring reset of
the minimum 8 ``ring_clk`` cycles, and then sends LEVEL_MAP writes and
reads whose request reaches the link select in each core cycle around the
refill's end. The ring period steps by 10 ps from 4.95 to 5.04 ns, so the
request moves by about half a core cycle at a time.

On the RTL before the mend the run failed, with the bench's other runs
passing (``signoff run signoff/fcu_top.toml --only design,bench`` of commit
75767d5 with the run added):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 51 s
           fail run/test=refill_cut: BENCH FAIL refill_cut cycle 3021 ring cycle 610: ring packet 2801 returned data 04469bdf, expected 05469bdf

Cause
-----

In fcu_ring_core_access the busy state acknowledged at ``finish`` when
``request_sync && !pending``. A request whose synchronized rise fell in the
cycle of the refill's ``reg_done`` still read the old ``pending`` (0, since
the old request had fallen during the ring reset), because the rise sets
``pending`` only at that same edge. The state then went to
CORE_ACKNOWLEDGE with the REFILL's response. The ring side took that
acknowledge as its own, returned status ok and dropped the request, which
cleared ``pending``, so the new access was never issued. A write returned
ok and was not applied, and a read returned ok with data 0. A request one
cycle earlier or later was served correctly.

Fix
---

Commit 5d8323f acknowledges only a request that was already high at the
previous edge (``request_sync && request_previous && !pending``). A request
that rises in the finishing cycle now sends the state back to idle with
``pending`` set, and its access starts at the next edge. The ring side of
the node raises a request only after the previous acknowledge has fallen
and completes only on a synchronized acknowledge, so no other place decides
a rise and a completion of the same cycle from a flag that the rise sets.
The module is in every ring node, so every level changes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s

Each level's bench, coverage and mutants on the mended RTL
(``signoff run --only lock,design,bench,coverage,mutants``, 2 cores each).
Every bar is met, and the survivors are the five that the README already
lists as known weaknesses (two flag mutants and an entry valid reset value in
the tile, the ring core access's pending term at the top, and the entry
clock gate inversion in the link select):

================ ========== ======= ======== ==================================
Level            Bench      Lines   Branches Mutants caught (all, control)
================ ========== ======= ======== ==================================
fcu_tile         13 of 13   98.5%   97.6%    27 of 30, 20 of 20
fcu_link_select  14 of 14   98.4%   97.4%    29 of 30, 20 of 20
fcu_top          16 of 16   99.2%   97.3%    30 of 30, 19 of 20
================ ========== ======= ======== ==================================

Layout of the mended RTL
------------------------

Every level was laid out again with release 1.2's flow, in a fresh clone
with an empty ``build/`` and the specification's locked limits beside it,
with ``make -j3 signoff NUM_CORES=6``.

- clean_11 (commit 5d8323f, from 14:33 UTC on 2026-12-29) stopped after six
  minutes in the tile's power grid:

  .. code-block:: text

     Error: pdn.tcl, 9 expected both kinds of RAM supply via, found: via4_5_216_96_2_1_250_58

  The mended RTL synthesized to 25,761 tile cells against clean_10's 25,980
  and 9,657 link select cells against 9,700. The outline search of
  flow/floorplan.py then chose other shapes (tile die 65.664 x 123.66 um
  against 64.368 x 126.9 um, link select 100.656 x 90.72 um against
  101.52 x 90.18 um). On the new tile outline no M5 strap covered a RAM
  supply pin only in part, so the second kind of via that
  flow/fcu_tile/pdn_post.tcl trims was missing. A new partition outline
  would also move the top's floorplan, its bump feed points and the
  partition budgets, so commit 19c0690 holds both outlines at release 1.2's,
  and the script fails when a netlist needs more core than the held outline
  gives at its utilization (the tile needs 7,714.8 of 7,759.8 um2).
- clean_12 (commit 19c0690, from 15:08) built the link select to GDS and
  stopped in the tile's global route:

  .. code-block:: text

     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  The first route ended without overflow after its extra rounds, with the
  congestion of the early rounds at the two ends of the RAM column (y 48 and
  y 72 to 78 um, x 40 to 62 um), where the north-south routes pass round the
  RAMs. The reroute after hold repair (79 buffers) left one GCell at each
  end one track over capacity (capacity 20, usage 21 vertical at
  x 46.2, y 76.4 um; 17 and 18 horizontal at x 44.5, y 48.5 um), and the
  stock stage stops on any overflow in an incremental route. Commit c41b532
  lets the tile's incremental routes pass such residue to the detailed
  router. The first route must still end clean.
- clean_12 was then resumed in the same clone at commit c41b532 (16:23).
  The link select's layout, whose inputs are the same at both commits, was
  kept, and the tile and the top were built again from synthesis.

Results of clean_12
-------------------

clean_12 ended at 19:46:16 UTC and exited 2. The link select passed, and the
tile and the top failed:

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fcu_tile (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fcu_top (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults
   FLAT FAIL (20 failed; build/flat/summary.txt)

============================== ==================== ====================
Figure                         clean_10 (release)   clean_12
============================== ==================== ====================
fcu_tile setup, hold           +15.3, +10.0 ps      +11.8, +10.0 ps
fcu_tile clock slew at TT      within 60 ps         111 ps at 1 pin,
                                                    61.5 ps at 3 more
fcu_link_select setup, hold    +110.2, +4.4 ps      +104.6, +5.1 ps
fcu_top setup, hold            +41.4, +12.7 ps      -2.9, +15.0 ps
fcu_top cell area              910.1 um2            1,080.6 um2
fcu_top wire length            136,773 um           205,680 um
Flat setup at SS, func         +24.2 ps             -51.1 ps
Flat hold at FF                +5.0 ps              +5.1 ps
Insertion, skew at SS          527.1, 90.6 ps       521.0, 105.0 ps
Insertion, skew at FF          326.2, 64.7 ps       324.9, 84.1 ps
Budgets broken in context      0 of 986             10 of 996 (func SS)
Hold buffers, design           3.27%                3.26%
Clock power, hierarchy (TT)    8.180 mW             8.415 mW
Summed drop, VSS and VDD       2.695%, 2.457%       2.692%, 2.456%
============================== ==================== ====================

Every other project check passed: the physical targets, the scan flush on
16, 16 and 88 chains, and the four-state reset check at every level.

- The tile's clock slew miss lies on one gated leaf net. The far register
  of ``gen_lane[2].u_lane.u_difference_gate.u_icg_copy63`` sees 111 ps at TT
  against 60 ps. The net carries 24.4 fF and 4.3 kOhm at TT, and its five
  registers spread from x 25.9 to 49.5 um and y 48.6 to 61.3 um. The far
  register stands at the lower end of the RAM column, where the global
  route was congested (above). Three registers of ``u_depth_buffer`` are
  1.5 ps over at 61.5 ps.
- The flat setup misses and the broken budgets lie at u_tile0 and u_tile1,
  on the scan inputs and the level outputs between the tiles and the top.
  The top's cell area rose by 19% and its wire length by 50% against
  clean_10 with the same flow and floorplan. The tile's pins are placed by
  the flow's pin placer from its own placement, so a new tile netlist can
  move them, and that is the first suspect. It was not traced in this run.
- The top's record is not renewed, because the cause of its change is not
  known. The tile's wire length (221,847 um) is renewed in runs/signoff.csv.


Causes of clean_12's misses
---------------------------

The top's growth and the broken budgets came from the level stations'
load enables. Synthesis leaves the enable of each station register outside
the station, as two cells in front of its D pin (an OA21 and the cell that
feeds it) that the packer's take signal selects. flow/fcu_top/stations.tcl
moved the station registers under their tiles, and the placer put these
cells beside the packer. In clean_12's placed top they stood a mean of
185.0 um from their registers at u_level_station0, 108.1 um at station 1,
56.5 um at station 2 and 30.2 um at station 3, so every level bit ran from
its tile east to the packer, back to its station and east again. u_tile0's
``level_data[28]`` broke its 640 ps budget at 716 ps at SS, and its path
to the station went down to the die's south edge twice, through eight
buffers. The crowded channel also sent the scan inputs of u_tile0
round the link select.

Commit e0b4340 moves, after global placement, each cell that feeds only a
station register, or only such cells, beside its register. On clean_12's
partitions (exp_st) the cells then stood a mean of 0.8 to 1.2 um from their
registers, and the top compared with clean_12 as follows:

============================================ ============ ============
Figure                                       clean_12     exp_st
============================================ ============ ============
Estimated wire length after detailed place   151,571 um   105,256 um
Cell area after placement repair             1,019.2 um2  957.1 um2
Wire length at global route                  228,137 um   127,156 um
Cell area at global route                    1,329.7 um2  1,115.3 um2
Worst setup at global route (flow)           -27.2 ps     +9.9 ps
============================================ ============ ============

The tile's clock slew miss came from the leaf of one gate copy. Its five
registers spread round the lower left corner of the RAM column, where the
RAMs' pins lie, and the router took the leaf west to x 7 um and down to
y 35 um before it reached the register under the lowest RAM. flow/cts_pre.tcl
split a gate group whose middle fell on a macro, and this group's middle lay
west of the RAMs. Commit 5a179db splits every group whose box overlaps a
macro. On clean_12's placed tile that gives 356 groups of the 103 gates
instead of 347, and the link select's 184 groups stay as they were.

Run clean_13
------------

clean_13 was a copy of clean_12's clone, build folder included, which
took commit 5a179db at 22:01 UTC and e0b4340 before the top was placed,
and ran ``make -j3 signoff NUM_CORES=6``. The make stamps follow content,
so each stage whose inputs changed was built again: the clock tree and all
later stages of both partitions, and the top from synthesis (its stamp
holds its placement hooks). It ended at 00:54 UTC (30 December):

.. code-block:: text

   SIGNOFF FAIL fcu_tile (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fcu_top (not signed off): 26 passed; failed: slack, electrical; open: levels, record; not applicable: frozen, antenna, rebuilt, faults
   project checks passed

- The tile's ``clocks`` and the top's ``slack`` failed only on their pending
  rows, under which nothing failed any longer. Commit 4d506ad empties the
  pending list but for the top's record.
- The top's ``electrical`` failed on two input buffers, ``input520/A`` and
  ``input515/A``, at 387 and 371 ps at SS against 320 ps. They are the
  buffers of ``scan_in[13]`` and ``scan_in[8]`` for u_tile1 and stand at its
  pins, about 140 um from the ports across the link select. The ECO had
  found them 1.6 to 1.8 ps over its 310 ps bar and put a BUFx4f beside each
  port, which left the long wire with a driver as weak as the port's.
  Commit ec80ee3 makes the top's slew buffers BUFx12f.
- Flat timing, the targets, the scan flush and the reset check passed.

The top was then laid out again at commit ec80ee3 in the same clone with
``make layout-fcu_top NUM_CORES=6``, from 00:55 to 01:41 UTC. Its synthesis
stamp holds the placement hook changed at e0b4340, so it was synthesized
and placed again from the same inputs. The ECO made the same counts as
before (702 capture hold buffers, 72 threshold voltage swaps, 2 slew
buffers, 42 hold buffers). ``signoff run --record --only
design,placement,routing,electrical,slack,size,record`` renewed the top's
record (commit 42c037e). Each level was then judged with the Makefile's
``signoff run`` command: the partitions at 00:56 at commit 4d506ad, which
differs from 42c037e only in the top's rows of the record and the pending
list, and the top at 01:50 at 42c037e. ``make own-checks`` followed from
02:23 to 02:48, exit 0:

.. code-block:: text

   SIGNOFF PASS fcu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fcu_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
   project checks passed

The BUFx12f slew buffers took the two pins from 387 and 371 ps to 323.7
and 321.0 ps at SS, still over 320 ps, so that row stands in
signoff/pending. TT and FF pass.

============================== ==================== ====================
Figure                         clean_10 (release)   clean_13 (42c037e)
============================== ==================== ====================
fcu_tile setup, hold           +15.3, +10.0 ps      +15.4, +9.5 ps
fcu_tile clock slew at TT      within 60 ps         57.7 ps
fcu_link_select setup, hold    +110.2, +4.4 ps      +104.6, +5.1 ps
fcu_top setup, hold            +41.4, +12.7 ps      +26.3, +13.5 ps
fcu_top cell area              910.1 um2            866.4 um2
fcu_top wire length            136,773 um           116,124 um
Flat setup at SS, func         +24.2 ps             +16.5 ps
Flat hold at FF                +5.0 ps              +5.1 ps
Insertion, skew at SS          527.1, 90.6 ps       481.9, 67.8 ps
Insertion, skew at FF          326.2, 64.7 ps       300.6, 51.4 ps
Budgets broken in context      0 of 986             0 of 986 (func SS)
Hold buffers, design           3.27%                3.25%
Clock power, hierarchy (TT)    8.180 mW             8.521 mW
Summed drop, VSS and VDD       2.695%, 2.457%       2.692%, 2.456%
============================== ==================== ====================

Every timing figure rests on the typical-only SRAM views and is an
estimate, and every drop figure rests on the assumed RAM power.

Slew at the top's scan inputs (exp_slew)
----------------------------------------

exp_slew copied clean_13's clone and set the top's SLEW_MARGIN to 40, so
that the repair after global route aims at 192 ps instead of 256 ps. The
top was laid out again from its placement with ``make layout-fcu_top
NUM_CORES=6`` (01:51 to 02:31 UTC). The repair after global route inserted
411 buffers in 236 nets, and the worst setup at global route was +10.9 ps
(clean_13: +1.8 ps). ``signoff run --only electrical,slack`` on the new
layout found no pin over the slew limit, setup +40.1 ps and hold +14.5 ps.
Commit 128a0b4 makes the change. The rest of sign-off, flat timing and the
targets were not run on that layout, so main at 128a0b4 is not judged.

Runs clean_14 and clean_15
--------------------------

Commit 323a455 empties the pending list. Two runs then built its layouts.

- clean_14 copied clean_13's clone and took 323a455. The make stamps follow
  content, so only the top's clock tree, routing, ECO and GDS were built
  again (03:32 to 04:20 UTC on 30 December). The ECO put 709 hold buffers
  on capture paths, made 69 threshold voltage swaps and 43 hold buffers,
  and needed no slew buffer. ``signoff run --record --only
  design,placement,routing,slack,size,record`` then wrote the top's record
  (commit ef2d69a), since its cell area had grown by 4.4% with the 411
  buffers of the slew repair. ``make -j1 signoff NUM_CORES=6`` of ef2d69a
  ran from 04:29 to 05:41 and exited 0.
- clean_15 is a fresh clone of 323a455 with an empty ``build/`` and the
  locked limits beside it. ``make -j3 signoff NUM_CORES=6`` started at
  03:38. ef2d69a was taken into the clone at 04:29, after the link
  select's sign-off (04:18 to 04:24, at 323a455, whose rows for that level
  are the same) and before the tile's (04:58) and the top's (05:47). It
  ended at 06:42 UTC with exit 0.

Both runs gave these verdicts:

.. code-block:: text

   SIGNOFF PASS fcu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   project checks passed

The final DEF of every level is the same file in both runs (equal MD5
sums), and the flat timing and targets summaries and every level's
sign-off figures are equal, so the figures below, read from clean_14, are
clean_15's too.

============================== ==================== ====================
Figure                         clean_13 (42c037e)   clean_14 (ef2d69a)
============================== ==================== ====================
fcu_tile setup, hold           +15.4, +9.5 ps       +15.4, +9.5 ps
fcu_link_select setup, hold    +104.6, +5.1 ps      +104.6, +5.1 ps
fcu_top setup, hold            +26.3, +13.5 ps      +40.1, +14.5 ps
fcu_top worst slew at SS       323.7 ps, input520/A  290.1 ps, input513/A
fcu_top cell area              866.4 um2            904.7 um2
fcu_top wire length            116,124 um           116,194 um
Flat setup at SS, func         +16.5 ps             +16.5 ps
Flat hold at FF                +5.1 ps              +5.1 ps
Insertion, skew at SS          481.9, 67.8 ps       484.5, 70.2 ps
Insertion, skew at FF          300.6, 51.4 ps       301.8, 52.5 ps
Budgets broken in context      0 of 986             0 of 986 (func SS)
Hold buffers, design           3.25%                3.25%
Clock power, hierarchy (TT)    8.521 mW             8.525 mW
Summed drop, VSS and VDD       2.692%, 2.456%       2.692%, 2.456%
============================== ==================== ====================

Every timing figure rests on the typical-only SRAM views and is an
estimate, and every drop figure rests on the assumed RAM power. The
layout pictures in doc/images are clean_15's.
