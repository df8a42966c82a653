Releases
========

Release 1.2: signed off
-----------------------

Release 1.2 is commit 050deb6. It sizes every clock gate to ICGx5, places
u_link_select's clock pin with room and keeps its branch on the clock rule,
and places the cells between each level station and its tile's pins beside
the pins (runs/clock_power.rst). It was built by run clean_10 in a fresh
clone with an empty ``build/`` and the specification's locked limits beside
the clone, so that sign-off judged ``lock`` at every level:

- ``make -j2 layout NUM_CORES=6`` of commit 735ef06 built every level from
  synthesis to GDS, ECOs included, from 04:05 to 06:29 UTC on 2026-12-28.
- ``signoff run --record`` on each level renewed runs/signoff.csv. The
  partitions' figures came out unchanged, and the top's moved with its new
  placement (cell area 903.0 to 910.1 um2, setup +32.5 to +41.4 ps, hold
  +9.3 to +12.7 ps). The flat script, run on the record runs' folders,
  passed every check. The renewed record, with the pending list emptied,
  is commit 050deb6, which changes no build input.
- ``make -j2 signoff NUM_CORES=6`` of 050deb6 in the same clone found every
  stage current by the content of its inputs, and ran sign-off and the
  project's checks from 07:16:19 to 08:33:14. It exited 0.

Release 1.2 is therefore not one ``make signoff`` from an empty ``build/``,
as release 1.1 was. Its layouts come from a ``make layout`` of a commit with
the same build inputs, from an empty ``build/``.

``signoff run --release`` then ran on clean_10's databases at every level,
each with its own ``--out`` (``build/release/LEVEL``), once the levels'
own sign-off in ``make signoff`` had passed. The three ran side by side
with the project's checks of the same run:

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================ ========================================== ===================
Level            Run times (UTC)                             Checks
================ ========================================== ===================
fcu_link_select  08:06:55 to 08:22:01                       29 passed
fcu_tile         08:06:55 to 08:28:59                       29 passed
fcu_top          08:06:52 to 08:45:30                       30 passed
================ ========================================== ===================

The not applicable checks are those of release 1.1, with the same reasons.
The partitions had also passed ``--release`` on the same layouts at
735ef06, before the record was renewed.

``make signoff`` without ``--release`` gave the same verdicts (29, 29 and 30
checks passed), with ``lock`` passing at every level (3 of 3 items) and the
record check comparing every figure with runs/signoff.csv. The project's
own checks, in the same run:

.. code-block:: text

   FLAT PASS (0 failed)
   PASS setup func SS: worst 24.2 ps, TNS 0.0 ps, 0 violating endpoints
   PASS clock func SS: insertion 527.1 ps, skew 90.6 ps over 17984 pins
   PASS budgets func SS: 986 pin contexts within budget
   PASS hold func FF: worst 5.0 ps, TNS 0.0 ps, 0 violating endpoints
   PASS budgets shift SS: 996 pin contexts within budget
   PASS hold capture FF: worst 5.0 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold buffers design: 577.0 of 17656.7 um2 (3.27%)
   PASS SLVT share design: 7210 of 126066 cells (5.72%)
   PASS static drop VDD: worst 17.20 mV (2.457%) over u_link_select, limit 3% of 0.7 V (estimate)
   PASS static drop VSS: worst 18.86 mV (2.695%) over u_link_select, limit 3% of 0.7 V (estimate)
   PASS clock power: 8.180 mW = 4 x fcu_tile 1.506 + 1 x fcu_link_select 0.996 + 1 x fcu_top 1.160 mW at TT on the sign-off workload, limit 9.75 mW (estimate)
   targets: pass
   PASS fcu_tile: 16 chains of 100 to 247 flops (3804 in all) return a 510-bit pattern after exactly their length
   PASS fcu_link_select: 16 chains of 100 to 149 flops (2335 in all) return a 314-bit pattern after exactly their length
   PASS fcu_top: 88 chains of 100 to 247 flops (18587 in all) return a 510-bit pattern after exactly their length
   PASS fcu_top: every control output known for 400 cycles after reset, last ready rose in cycle 251
   PASS fcu_tile: every control output known for 400 cycles after reset, last ready rose in cycle 58
   PASS fcu_link_select: every control output known for 400 cycles after reset, last ready rose in cycle 250
   xcheck: 3 passed, 0 failed
   project checks passed

Release 1.1 against release 1.2, at TT on the sign-off workload for power
and from the flat script for insertion, skew and the flat slacks. Every
figure rests on the typical-only SRAM views, so all are estimates.

=============================== ============ ============ =================
Figure                          1.1 clean_8  1.2 clean_10 Level
=============================== ============ ============ =================
clock_power_mw                  2.186        1.506        fcu_tile
clock_power_mw                  1.444        0.996        fcu_link_select
clock_power_mw                  1.289        1.160        fcu_top
Hierarchy clock power, mW       11.477       8.180        4 tiles, link, top
power_mw                        20.386       19.704       fcu_tile
power_mw                        29.827       29.377       fcu_link_select
power_mw                        112.849      109.549      fcu_top
Insertion at SS/TT/FF, ps       484.2/364.6/ 527.1/399.1/ flat
                                298.0        326.2
Skew at SS/TT/FF, ps            85.7/72.1/   90.6/71.7/   flat
                                65.3         64.7
Hold slack, ps                  +9.1         +10.0        fcu_tile
Hold slack, ps                  +4.1         +4.4         fcu_link_select
Hold slack, ps                  +15.0        +12.7        fcu_top
Flat hold at FF, ps             +3.8         +5.0         flat
Setup slack, ps                 +14.7        +15.3        fcu_tile
Setup slack, ps                 +94.0        +110.2       fcu_link_select
Setup slack, ps                 +43.5        +41.4        fcu_top
Flat setup at SS, ps            +19.7        +24.2        flat
=============================== ============ ============ =================

The clock power over the hierarchy fell by 28.7%, against the 15% asked.
Insertion rose by 42.9 ps at SS and stays 67.9 ps under the 595 ps limit,
and the skew rose by 4.9 ps and stays 9.4 ps under the 100 ps limit.

``make handoff`` then ran in the same clone on clean_10's databases from
08:34:05 to 08:37:39 at 4 threads, without rebuilding anything. It wrote
the 18 views of every level, 54 files, with every SPEF and SDC reported
PASS (36 files), and exited 0. ``make branches``, ``make pin-gcells`` and
``make clock-power`` then wrote the branch structure, the pin strip's usage
and the clock power by part from the same build for the integration notes
and runs/clock_power.rst.

Release 1.2 candidate clean_9: not signed off
---------------------------------------------

Run clean_9 built commit 55dd71d, which sizes every clock gate to ICGx5 and
moves u_link_select's clock pin (runs/clock_power.rst), with one ``make -j2
layout NUM_CORES=6`` in a fresh clone with an empty ``build/`` and the
specification's locked limits beside it, from 23:05:18 (2026-12-27) to
01:23:24 UTC. ``signoff run --record`` on each level's layout renewed
runs/signoff.csv, committed as 369c287, which changes no build input. ``make
-j2 signoff NUM_CORES=6`` of 369c287 in the same clone then found every
stage current by the content of its inputs, ran sign-off and the project's
checks from 01:53:15 to 03:03:15, and exited 2:

.. code-block:: text

   SIGNOFF PASS fcu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL   budget: u_tile1/level_ready func SS: input 303.0..426.3 ps outside [-60, 420]
   FLAT FAIL
   targets: pass
   xcheck: 3 passed, 0 failed
   project checks failed: flat

``lock`` passed at every level (3 of 3 items). The scan flush passed on the
16, 16 and 88 chains of the three levels, and the targets script passed
with the hierarchy's clock power at 8.181 mW against the 9.75 mW bound.
``signoff run --release`` gave SIGNOFF PASS on clean_9's databases at
fcu_tile (29 checks, 02:10 to 02:21), fcu_link_select (29 checks, 02:10 to
02:28) and fcu_top (30 checks, 02:46 to 03:17), each with its own ``--out``.

The candidate is not a release: flat timing fails one partition budget in
context, 6.3 ps over, for a placement cause that runs/clock_power.rst
gives. The miss is listed in signoff/pending. Release 1.1 stays the signed
off release until release 1.2.

Release 1.1: signed off
-----------------------

Release 1.1 is commit cbb641d, built by run clean_8: one ``make -j2 signoff
NUM_CORES=6`` in a fresh clone with an empty ``build/``, with the
specification's locked limits beside the clone, so that sign-off judged
``lock`` at every level. It started at 17:04:17 and ended at 19:37:38 (UTC,
2026-12-27), 2 h 33 min in all, and exited 0. ``signoff run --release`` then
ran on each level on clean_8's databases, each with its own ``--out``
(``build/release/LEVEL``), the partitions while the top was still being
built and the top after its own sign-off.

The commit after cbb641d adds this record, the integration notes of the
release, and the branch report script (tests/flat/branches.py with its
``make branches`` target). It changes no RTL, testbench, constraint, flow
script or sign-off file, so clean_8 stands for it too.

Release 1.0 was not signed off. Release 1.1 is: every level says SIGNOFF
PASS under the release bars, and every check of the project's own passed
in the same run. Every timing figure rests on the typical-only SRAM views
and every drop figure on the assumed RAM power, so both are estimates.

Verdicts under ``--release``:

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================ ========================================== ===================
Level            Run times (UTC)                             Checks
================ ========================================== ===================
fcu_link_select  18:02:08 to 18:06:56                       29 passed
fcu_tile         18:22:17 to 18:30:18                       29 passed
fcu_top          19:26:37 to 19:52:10                       30 passed
================ ========================================== ===================

What was not applicable, and why, in the sign-off's own words:

- frozen: "the configuration freezes nothing". Release 1.1 is a full build,
  not an ECO on a frozen database.
- antenna: "the kit has no antenna rules". ASAP7's technology LEF states
  none.
- rebuilt: "no [[rebuilt]] view is listed". The project commits no built
  view.
- levels, at the partitions only: "no macro is a hardened block with a gds
  and no netlist". At the top it was judged and passed, on the partitions'
  sign-off runs of clean_8.
- faults: "no [[fault]] is listed for this run". No fault is configured,
  with or without ``release = true``.

The same run without ``--release`` gave the same verdicts (``make signoff``,
build/signoff): 29, 29 and 30 checks passed. ``lock`` passed at every level
(3 of 3 items), with the testbench among the locked files.

The project's own checks, in the same run (``make own-checks``):

.. code-block:: text

   FLAT PASS (0 failed)
   PASS setup func SS: worst 19.7 ps, TNS 0.0 ps, 0 violating endpoints
   PASS clock func SS: insertion 484.2 ps, skew 85.7 ps over 17984 pins
   PASS budgets func SS: 986 pin contexts within budget
   PASS hold func FF: worst 3.8 ps, TNS 0.0 ps, 0 violating endpoints
   PASS budgets shift SS: 996 pin contexts within budget
   PASS hold capture FF: worst 3.8 ps, TNS 0.0 ps, 0 violating endpoints
   PASS hold buffers design: 649.0 of 18268.8 um2 (3.55%)
   PASS SLVT share design: 7226 of 126554 cells (5.71%)
   PASS static drop VDD: worst 17.45 mV (2.493%) over u_link_select, limit 3% of 0.7 V (estimate)
   PASS static drop VSS: worst 19.14 mV (2.735%) over u_link_select, limit 3% of 0.7 V (estimate)
   targets: pass
   PASS fcu_tile: 16 chains of 100 to 247 flops (3804 in all) return a 510-bit pattern after exactly their length
   PASS fcu_link_select: 16 chains of 100 to 149 flops (2335 in all) return a 314-bit pattern after exactly their length
   PASS fcu_top: 88 chains of 100 to 247 flops (18587 in all) return a 510-bit pattern after exactly their length
   PASS fcu_top: every control output known for 400 cycles after reset, last ready rose in cycle 251
   PASS fcu_tile: every control output known for 400 cycles after reset, last ready rose in cycle 58
   PASS fcu_link_select: every control output known for 400 cycles after reset, last ready rose in cycle 250
   xcheck: 3 passed, 0 failed
   project checks passed

Every figure of the levels' sign-off lies within 0.1% of runs/signoff.csv,
a slack counted against the period as the record check counts it, except
the link select's cell area, 1,819.6 against the recorded 1,817.3 um2
(0.13%), inside the record's 2%. The layouts are those of clean_7
(commit 4e6cfec, whose RTL, constraints and flow release 1.1 keeps), with
the same figures at every level and the same layout pictures byte for byte.

``make handoff`` then ran in the same clone on clean_8's databases from
19:44:11 to 19:46:24 at 4 threads, without rebuilding anything. It wrote
GDS, LEF, netlist, Liberty at three corners, SPEF at three corners and SDC
for func, shift and capture at three corners for every level, 54 files,
each SPEF and SDC reported PASS (36 files). It stops on a level whose
Liberty views do not time the same pins at every corner, and it exited 0. tests/flat/branches.py (``make
branches``) then wrote the top's clock branch structure from clean_8's
final database for the integration notes.

Release 1.0: not signed off
---------------------------


Release 1.0 was built from commit 20f9d23 by one ``make signoff`` in a fresh
clone with an empty ``build/``, at ``make -j2`` and ``NUM_CORES=6`` (run
clean_2). It started at 05:00:26 and ended at 07:44:15 (UTC, 2026-12-26),
2 h 44 min in all. The clone stood outside the folder that holds the locked
limits, so sign-off judged ``lock`` not applicable there; the same commit
passed ``lock`` in ``make ci`` (11 passed, 0 failed).

Every timing figure rests on the typical-only SRAM views and every drop
figure on the assumed RAM power, so both are estimates.

Runs before it
~~~~~~~~~~~~~~

clean_1 (commit fd6e766) stopped after 62 minutes. The layout recipe named
detailed route and fill in one call to the flow, and under ``make -j`` the
two ran at once, so the fill stage found no routed database:

.. code-block:: text

   [ERROR ORD-0007] .../build/fcu_tile/results/asap7/fcu_tile/base/5_2_route.odb does not exist.
   make: *** [Makefile:166: build/fcu_tile/layout.done] Error 2

Its link select had passed sign-off whole (setup +32.6 ps, hold +5.0 ps,
cell area 1,841.7 um2). The two stages are separate calls since commit
618ef21. A start of that commit was stopped after ten minutes to take the
link select's record figures from ls_r4 first. That choice failed the
record check below: ls_r4 was built on the synthesis of ls_r3 (commit
c9e37d8, 9,613 cells), while a fresh synthesis of the current RTL gives
9,700 cells and 2.3% less cell area.

Verdicts
~~~~~~~~

======================= ================================================== =========
Level                   Failed or open checks                              Duration
======================= ================================================== =========
fcu_link_select         record (cell area 1,859.6 against 1,902.7 um2)     21 + 20 min
fcu_tile                slack, record; clocks open                         67 + 10 min
fcu_top                 slack, clocks, electrical, ir, macros, drc, lvs,   35 + 35 min
                        record; levels open
======================= ================================================== =========

The durations are the layout from placement to final views, and the
sign-off run. Synthesis and placement took 7 minutes for the partitions and
12 for the top, which waited for the link select's layout under ``make -j2``.

fcu_link_select (27 passed, SIGNOFF FAIL on the record only):

.. code-block:: text

   fail cell_area_um2: 1859.6, recorded as 1902.7 (within 38.1)
   figures: synth_cells=9700 die_area_um2=9155.1 cell_area_um2=1859.6 wire_length_um=61499
            setup_slack_ns=0.029002 hold_slack_ns=0.004781

A record run of the link select on this database afterwards
(``signoff run --record``, in the same clone) passed every other check and
wrote its figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS fcu_link_select: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

fcu_tile (25 passed). It came out identical to tile_r7 (the same clock and
ECO reports, the same figures):

.. code-block:: text

   fail setup/func/SS: -0.001923 ns, depth_data[0] to u_depth_buffer.out_data[0]$_DFF_P_/D; 1 of 8060 endpoints miss
   fail hold/func/FF: -0.007877 ns, scan_in[1] to gen_lane[3].u_lane.average_threshold[52]$_DFF_P_/SI; 3 of 8019 endpoints miss
   fail slew/func/TT: 140.36 ps (at most 60), gen_lane[2].u_lane.compare_average[16]$_DFF_P_/CLK; 6 of 3804 pins over
   fail wire_length_um: 2.1364e+05, recorded as 2.1837e+05 (within 4.37e+03)

fcu_top:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst input515/A 0.3473 ns (at most 0.32), input528/A 0.3391 ns (at most 0.32)
   fail setup/func/SS: -0.01652 ns (at least 0), rx_valid to u_receive_station.in_ready$_SDFF_PN0_/D; 5 of 2767 endpoints miss
   fail pending/hold/*/*: nothing fails under the pending row fcu_top:slack:hold/*/*: remove the row
   fail slew/func/TT: 61.336 ps (at most 60), u_ring_port.port_out_data[4]$_SDFF_PN0_/CLK; 6 of 1036 pins over
   fail lef/fcu_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail gds/cells: 1 cells differ between the GDS and the database: fcu_link_select is not drawn as in its library
   fail pending/drop/VSS: nothing fails under the pending row fcu_top:ir:drop/VSS: remove the row
   fail rule/M4.S.1: 1202 of 'Min. vertical spacing between M4 : 24nm' at (90.37, 103.90) in fcu_top, ...
   fail rule/M5.AUX.3: 12926 of 'M5 may not bend' at (90.12, 102.08) in fcu_top, ...
   fail cell_area_um2: 927.84, recorded as 1030.8 (within 20.6)
   figures: synth_cells=3683 die_area_um2=72328 cell_area_um2=927.84 wire_length_um=1.4502e+05
            setup_slack_ns=-0.01652 hold_slack_ns=0.005158
   SIGNOFF FAIL fcu_top (not signed off): 20 passed; failed: macros, ir, drc, lvs, slack, clocks, electrical, record; open: levels

The top's hold now passes at every corner and mode, and so does its VSS
drop; their pending rows were the failures there. The top was placed on
the partitions' placed views, because the Makefile let it start before
their layouts ended, and its database kept those abstracts: sign-off found
11 differences from the tile's final LEF (implant layer obstructions) and
the link select drawn differently in the GDS, so lvs did not trace the
connections. The top now waits for the partitions' final views (commit
f084610). A top placed by hand on clean_2's final views with that flow
(top_r11) passed the macros check, but its lvs found the link select's
cell drawn differently in the GDS again, so that failure has another cause,
not yet found. The drc run judged 21,776 markers of four M4 and M5 rules in the
150 windows that it drew (M5.AUX.3 12,926, M4.W.3 6,935, M4.S.1 1,202 and
M4.AUX.3 713). Of all 24,760 markers on M4 and M5 there, judged or not,
4,798 lie inside the link select's outline, 6,373 over the tiles' band and
the rest over the top's own area. The link select passed drc alone, and the top's
database holds no wire inside the link select's outline. They are not yet
diagnosed. top_layout_7's drc had passed, and top_layout_8's had not
finished. The rx_valid setup miss is the top's branch spread: the receive
station hangs on the link select's branch, whose registers arrived about
45 ps before the register that the input budgets count from.

Project checks
~~~~~~~~~~~~~~

``make own-checks`` failed on the flat timing and on the targets; the scan
flush of every level's final netlist and the four-state reset check passed.

.. code-block:: text

   FAIL setup func SS: worst -7.9 ps, TNS -9.0 ps, 2 violating endpoints
   FAIL clock func SS: insertion 530.4 ps, skew 112.4 ps over 17984 pins
   PASS budgets func SS: 986 pin contexts within budget
   FAIL hold func FF: worst -1.1 ps, TNS -4.2 ps, 4 violating endpoints
   PASS clock func FF: insertion 331.6 ps, skew 76.1 ps
   PASS clock func TT: insertion 399.2 ps, skew 85.2 ps
   FAIL budgets shift SS: 1 of 997 break
   FAIL hold capture FF: worst -8.1 ps, TNS -13.6 ps, 7 violating endpoints
   FAIL hold fcu_tile capture FF: worst -35.2 ps, 30 violating endpoints
   FAIL hold fcu_link_select capture FF: worst -24.5 ps, 34 violating endpoints
   FAIL hold buffers fcu_link_select: 1565 cells, 159.7 of 1859.6 um2 (8.59%, limit under 8%)
   PASS hold buffers design: 677.8 of 18290.3 um2 (3.71%)
   PASS SLVT share design: 7200 of 126093 cells (5.71%)
   PASS utilization fcu_tile: 54.5% of the core (limit 46% to 55.5%)
   PASS utilization fcu_link_select: 53.4% of the core (limit 44% to 53.5%)
   PASS static drop VDD: worst 17.43 mV (2.490%) over u_link_select, limit 3% of 0.7 V (estimate)
   PASS static drop VSS: worst 19.14 mV (2.734%) over u_link_select, limit 3% of 0.7 V (estimate)
   PASS fcu_top: 88 chains of 100 to 247 flops (18587 in all) return a 510-bit pattern after exactly their length
   xcheck: 3 passed, 0 failed

The worst paths: setup at SS from ``rx_valid`` into
``u_receive_station.in_ready`` (the top's own miss), hold at FF into
``gen_lane[3].u_lane.difference_base[18]/SI`` in every tile, and capture
hold at FF from ``u_tile3/u_ring_node.u_core_access.response_data[17]`` to
``u_tile3/u_ring_node.data_high[1]``. The per-instance latency table of this
run is in the integration notes.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran afterwards in the same clone on the databases of
clean_2, without rebuilding anything, in 3 minutes at 4 threads: GDS, LEF,
netlist and Liberty of every level, and its SPEF at the three corners and
SDC for func, shift and capture at the three corners (36 files, each
reported PASS). The Liberty views of every level time the same pins at every
corner.

Release
~~~~~~~

Not every level says SIGNOFF PASS, so ``signoff run --release`` was not
run. The release goes out from this run's databases, not signed off, with
its misses listed in ``signoff/pending``.
