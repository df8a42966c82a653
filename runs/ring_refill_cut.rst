Ring core access: a request that meets the end of a cut REFILL
=============================================================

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
