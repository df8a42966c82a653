Closure round 7: the tiles' rst_n budget in shift
=================================================

Flat timing of clean_6 (commit 2bf72fc, runs/closure_round6.rst) broke one
partition budget in its placed context. Everything else in that run passed
at every level once the top's record was renewed.

.. code-block:: text

   FAIL   budget: u_tile0/rst_n shift SS: input 267.4..3402.6 ps outside [-50, 3400]

The tiles time ``rst_n`` in shift on the 10 ns test clock. In clean_5 the
latest window into a tile ended 30 ps inside the 3,400 ps maximum. On
clean_6's top the repair after global routing now buffers the nets into
partition pins for their slew (closure round 6), and the ``rst_n`` wire to
the tiles gained two repeaters (``wire2642`` and ``load_slew2641``, 98 ps at
SS). u_tile0's window then ended 2.6 ps over.

The budget was re-derived from the placed top as ``ring_rst_n``'s was in
closure round 4. The latest window over the four tiles is 3,402.6 ps against
the core branches' mean, and the tile now takes 3,550 ps, 147 ps over it
(commit 4e6cfec, constraints/fcu_tile.sdc and signoff/fcu_tile.toml). The
flow times the resets in its own mode with no budget, so the tile's layout
does not depend on this figure.

Before the clean run, `signoff run --only timing` on clean_6's tile layout
with the new budget passed all 36 slack items (setup +14.7 ps, hold
+9.1 ps). The worst setup from ``rst_n`` in shift at SS is now 5,319 ps, at
a lane's result clock gate enable.

Clean run clean_7
-----------------

clean_7 ran `make -j2 signoff NUM_CORES=6` from a clean clone of commit
4e6cfec with an empty ``build/``, from 06:55 to 10:14 UTC on 2026-12-27,
with no stop and no continuation. It built both partitions and then the top
from synthesis to GDS, ECOs included, ran `signoff run` on every level, then
the project's own checks, and exited 0.

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS budgets shift SS: 996 pin contexts within budget; 10 pins without budget; 76 pins tied to a constant: ...
   FLAT PASS (0 failed; .../build/flat/summary.txt)
   targets: pass
   xcheck: 3 passed, 0 failed
   project checks passed

The top's record check passed against the figures recorded from clean_6's
layout (commit 3251979). Every level came out with clean_6's figures, the
top's tree database (4_1_cts) has the same hash as clean_6's, and the six
layout pictures are the same bytes. The GDS files differ in their bytes,
which was not looked into further.

================================== =============== ===============
Check                              clean_6         clean_7
================================== =============== ===============
fcu_tile                           SIGNOFF PASS    SIGNOFF PASS
fcu_link_select                    SIGNOFF PASS    SIGNOFF PASS
fcu_top                            record failed   SIGNOFF PASS
Flat budgets, shift SS             1 of 997 broke  0 of 996 broke
u_tile0/rst_n margin, shift SS     -2.6 ps         +147.4 ps
Flat setup, func SS                +19.7 ps        +19.7 ps
Flat hold, FF (func/shift/capture) +3.8 ps         +3.8 ps
Insertion / skew at SS             484.2 / 85.7 ps 484.2 / 85.7 ps
Summed drop, VSS                   2.735%          2.735%
================================== =============== ===============

Only the tile's capture setup at SS moved (5,468.5 to 5,318.5 ps), from the
later ``rst_n`` budget. `make handoff` then built every hand-off view from
clean_7's databases and exited 0. Every timing figure is an estimate, since
the SRAM views are typical only.
