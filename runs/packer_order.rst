Packing order of broadcast cells
================================

The interface, section Broadcast cells, fixes how the top shares a cell
between tiles: the first beat comes from the first waiting tile at or after
the round-robin pointer, the second from the next waiting tile after it, and
the pointer moves to the tile after the last one served as each cell is
packed. The top bench checks every slot's level in each tile's own order and
that a half cell holds one tile, but never which tiles share a cell. A packer
whose pointer reset is inverted (rtl/fcu_packer.sv line 108,
``if (!(!rst_n))``) resets the pointer in every cycle outside reset, so tile 0
always has first choice. That RTL passed all twelve runs of the top bench.

Bench
-----

tests/order/fcu_top_order_tb.sv is a second bench of fcu_top, named in
signoff/fcu_top.toml as an extra bench, so sign-off counts it for coverage
and mutants. It configures priority 0 of every tile with k = 0 and seven
thresholds 32 depth units apart, and sends depth beats whose slots change
level, except slot 3 of every third beat. With ``bcast_ready`` held low it
fills the tiles until each has held ``depth_valid`` against a low
``depth_ready`` for 32 edges, then raises ``bcast_ready`` and checks the
listed pairs cell by cell. Every half cell is checked against the next beat
of its tile from the package's tile model, and no beat may be lost or
duplicated.

A release is fixed in one of two ways. Either every tile takes its first
beat at the same edge (the bench fails on its own if they do not), or one
tile is filled first, so that it alone fills the two-entry broadcast station
and sets the pointer before the others send anything. Beyond the listed
pairs, a tile's two station entries may be used up and its refill races the
next cell, so later cells are checked for content alone.

============ =========================================== =============================================
Run          Release                                     Pairs checked
============ =========================================== =============================================
order        one beat of tile 2 alone                    (2)
order        all four at once, pointer 3                 (3,0) (1,2) (3,0) (1,2) (3,0) (1,2)
order        tile 1 first, then tile 3                   (1) (1) (3,1) (3,1)
order        tile 3 first, then tiles 0 and 1            (3) (3) (0,1) (3,0) (1,3)
order        tile 0 first, then tile 2                   (0) (0) (2,0) (2,0)
order        tile 1 first, then the other three          (1) (1) (2,3) (0,1) (2,3) (0,1)
order_reset  all four at once after power-on             (0,1) (2,3) (0,1) (2,3) (0,1) (2,3)
order_reset  pointer moved to 2, core reset, all four    (0,1) (2,3) (0,1) (2,3) (0,1) (2,3)
============ =========================================== =============================================

The run order_reset also checks that no cell leaves in the 100 cycles after
the core reset, since beats in transit are lost. The lone beat must raise
``bcast_valid`` 11 or 12 edges after its depth beat was taken. The run
order takes 5,172 cycles and order_reset 8,653, under half a second each.

On the faulty RTL
-----------------

The bench was built with Verilator as sign-off builds its benches, once on
commit da5e378 and once on a copy of its RTL with line 108 of
rtl/fcu_packer.sv changed as above. Both runs fail on the copy at the first
cell that follows a pointer other than tile 0:

.. code-block:: text

   BENCH FAIL order cycle 4171: release 1: pointer 3, expected tiles (3,0), seen (0,1) (cell bc1cb314aa0ca1049b18921089088000)
   BENCH FAIL order_reset cycle 4118: release 1: pointer 2, expected tiles (2,3), seen (0,1) (cell be04b51cac14a30c9d0094188b108208)

On the same copy the top bench (tb/fcu_top_tb.sv) passed all twelve runs,
from workload to refill_cut. On da5e378 as committed both new runs pass.

Sign-off of the benches
-----------------------

``signoff run signoff/fcu_top.toml --only lock,design,bench,coverage,mutants``
on a clean clone of da5e378 (2 cores, run order_after):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 1164 s
           note: survivor 99 (control): rtl/fcu_ring_core_access.sv:62: 'core_state != CORE_IDLE' inverted, in the logic of u_tile0.u_ring_node.u_core_access.pending

=================== ======= ========== ======= ======== =======================
Run                 Commit  Bench runs Lines   Branches Mutants (all, control)
=================== ======= ========== ======= ======== =======================
order_before        44293e4 12         99.2%   97.3%    30 of 30, 19 of 20
order_after         da5e378 12 + 2     99.2%   97.3%    30 of 30, 19 of 20
=================== ======= ========== ======= ======== =======================

Coverage and the drawn mutants are the same with and without the new bench.
The mutant of line 108 is not among the 50 that sign-off draws with its
default seed, so only the run on the faulty copy above shows that it is
caught. The one survivor is the ring core access's pending term in u_tile0,
listed in the README's known weaknesses. Sign-off runs an extra bench for
coverage and mutants only, so the new bench does not run on the netlists.

Clean run
---------

Run clean_16 (``make -j3 signoff NUM_CORES=6`` from an empty build of
da5e378) gave SIGNOFF PASS at fcu_tile, fcu_link_select and fcu_top, and
every project check passed. Its figures equal those of clean_14 and clean_15
(fcu_top setup +40.1 ps and hold +14.5 ps, cell area 904.7 um2, wire length
116,194 um; insertion 484.5 ps and skew 70.2 ps at SS; hold buffers 3.25%;
SLVT 5.96%; VDD drop 2.456%, an estimate). The flat timing figures of
clean_16 were not read one by one, beyond the script's pass.
