# Cryolite-FCU

Cryolite-FCU is the flow-control and congestion broadcast unit of a 128-link
fabric element, built in ASAP7 for 1.0 GHz at the slow corner. Four congestion
tiles (fcu_tile) average the queue depths of 32 output links at 8 priorities
each and report level changes, the top (fcu_top) packs the changes into
broadcast control cells for the transmit MACs, and the link-selection
partition (fcu_link_select) keeps a 4-bit weight for each of 1,024
destinations and 16 link bundles and answers one weighted lookup per cycle.
A configuration ring on its own 200 MHz clock runs through all six instances.

<img src="doc/images/fcu_top_final.png" width="480" alt="fcu_top after routing: four tiles along the north edge with their level stations in the channel below, the link-selection partition at south centre, the keep-out in the south-west">

**Status: not signed off.** Release 1.0 was built from commit 20f9d23 by one
`make signoff` from a clean clone with an empty `build/` (run clean_2,
2026-12-26, 2 h 44 min; runs/release.rst), and no level said SIGNOFF PASS
there. The closure rounds since have fixed the causes found at every level
(runs/closure_round3.rst, runs/closure_round4.rst). The fourth round
found and fixed, each at its cause: the tile's clock slew (one gate group
straddled the state RAMs, whose leaf the router took round their pin edge),
the top's last drc rule (the tiles' supply vias at the leftmost strap), the
capture constraints read ahead of the wires, the placed top's shift window
of `ring_rst_n`, and three faults of the ECO on the routed database.

Run clean_4 (`make -j2 signoff NUM_CORES=6` from a clean clone of commit
e1d1623, 2026-12-26 from 15:26 UTC) signed off fcu_link_select (SIGNOFF
PASS, 28 checks), and the tile passed its clock check in full for the first
time (16 of 16 items). The tile's ECO then gave 1,065 redundant capture buffers to paths that its own swaps had
mended, and its route stalled, so the run was stopped after the tile's
sign-off. Taken on in the same clone at commit dccfab3, with both
partitions' ECOs run again: fcu_link_select SIGNOFF PASS again (28); the
tile passes 27 checks, its clocks among them (largest clock slew 45.7 ps at
TT against 60 ps), and misses slack by less than 1 ps (setup -0.5 ps,
hold -0.3 ps, output hold -0.9 ps), after its ECO's route, stopped once
and run again in the same session, had rerouted the whole tile and kept 57
router violations; and the top's global route stopped in the clock
balance's incremental route (GRT-0116, congestion), so the top, flat timing
and the project's own checks were not run on this round's layouts.

The tile was carried further from its routed database of clean_4 on main's
later ECO: with the route run again in a session of its own (commit
254a3ed, run tile_r11) its ECO routed clean and the tile passed 27 checks,
missing setup by 1.6 ps and output hold by 2.8 ps at ports.
With the constraints read again on the extracted wires (commit 4f1ad6a,
run tile_r12) the ECO saw those port misses too (scan_out[7] at -2.5 ps)
but has no repair for a port: the tile routed clean and passed 27 checks,
missing setup by 1.3 ps at depth_valid and output hold by 2.8 ps at six
scan outputs. The tile and link-select pictures in doc/images come from
tile_r12 and clean_4 taken on, the top's from clean_3 taken on.

The top's figures and flat timing below still come from clean_3 taken on
(commit ea3848c), on that round's partitions. Every timing figure is an
estimate, since the SRAM views are typical only, and every drop figure
rests on the assumed RAM power.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF | no violation | fcu_link_select passes (setup +34.8 ps, hold +5.0 ps; clean_4 taken on). fcu_tile misses: setup -0.5 ps, hold -0.3 ps, output hold -0.9 ps (clean_4 taken on); setup -1.3 ps at depth_valid and output hold -2.8 ps at scan_out[7] (tile_r12, routed clean). fcu_top passes on clean_3's partitions (setup +25.5 ps, hold +14.8 ps; clean_3 taken on), not run on this round's. Flat (clean_3 taken on): setup +18.9 ps at SS; hold -0.0 ps at FF at one tile scan path; capture hold alone -27.7 ps in fcu_tile and -17.2 ps in fcu_link_select, whose cause is fixed since and not measured again | as named |
| Insertion delay, `clk` to any flop or SRAM clock pin | 595 ps | 517.5 ps at SS, 400.5 ps at TT, 338.1 ps at FF | clean_3 flat |
| Skew across the hierarchy | 100 ps | 96.6 ps at SS, 85.9 ps at TT, 82.9 ps at FF | clean_3 flat |
| Hold buffers | under 8% of cell area | 3.71% of the design's cell area (fcu_tile 2.87%, fcu_link_select 8.59%, fcu_top 7.91%; clean_2). The ECOs of clean_4 taken on add 19 hold buffers to the tile and none to the link select; the script was not run on them | clean_2 targets |
| SLVT cells | at most 25% | 5.71% of cells (fcu_tile 5.32%, fcu_link_select 8.94%, fcu_top 6.64%) | clean_2 targets |
| Static drop per rail | 3% (top 2.5, partitions 0.5) | fcu_tile 0.418% on VDD, fcu_link_select 0.429% on VSS (clean_4 taken on); fcu_top 2.305%, summed 2.734% on VSS and 2.490% on VDD, both over u_link_select (clean_2) | clean_4 taken on, clean_2 |
| Level write latency, uncontended | 10 cycles | 5 cycles | top bench, level_write |
| Refresh period at LANES = 4 | 128 cycles | 128 cycles | top bench, workload |
| Lookups and field updates | one each per cycle | 1.00 and 1.00 cycles each | top bench, workload |
| Merge with forwarding | one cycle | one cycle from the read register and both write slots to the RAM write data; fcu_link_select meets setup at SS with +34.8 ps | clean_4 taken on |

## Levels

The specification's first estimates were 21,000 cells a tile, 19,000 for the
link-selection partition and 10,000 for the top's own logic. The partition
and the top come out well below, and the tile above. LANES = 2 would give
16,503 cells but a 256-cycle refresh, so the tile keeps LANES = 4.

| Level | Instances | Macros | Cells at synthesis | Routed |
|---|---|---|---|---|
| fcu_tile | u_tile0 .. u_tile3 | 4 x fakeram7_64x28 | 25,980 (LANES = 4) | die 8,168.3 um2 (goal 8,170), 54.5% of a 62.2 x 124.7 um core (clean_2), 3,881.6 um2 of standard cells (clean_4 taken on) |
| fcu_link_select | u_link_select | 4 x fakeram_256x64 | 9,700 | die 9,155.1 um2 (goal 9,380), 53.4% of a 99.4 x 88.0 um core (clean_2), 1,859.2 um2 of standard cells (clean_4 taken on) |
| fcu_top | top | the five partitions | 3,683 of its own | die 297.6 x 243.0 um, 6,021 placed cells, 927.8 um2 of standard cells, 108,186 cells over all levels (clean_2) |

## Building and checking

The project needs the installed tools: the `signoff` command (the project's
sign-off, where only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur from Debian for the protocol models. Build results go to
`build/`.

| Command | What it does |
|---|---|
| `make ci` | The landing check and test command. It runs the lock, the benches with coverage and mutants, the model self-test, early sign-off of every level, fcu_tile through global placement with its floorplan and scan checks (and the check's bad input), the four-state reset check and the LANES refresh script |
| `make signoff` | Rebuilds every level to GDS, partitions first, runs `signoff run` on each level, then the project's own checks (`make own-checks`); it fails unless every level says SIGNOFF PASS and every check passes. It takes a few hours |
| `make layout` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS of every level, and the partitions' views for each corner |
| `make handoff` | Gathers GDS, LEF, netlist, Liberty and SPEF for each corner and SDC for each mode and corner of every level under `build/handoff` |
| `make own-checks` | Flat timing in func, shift and capture with insertion, skew, the latency table and budgets in context (tests/flat), the physical targets and summed drop (tests/targets), the scan flush on the final netlists and the four-state reset check, on the results of `make signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement of every level. The top is placed on the partitions' final layouts, so placing it builds them first |
| `make bench` | Benches, coverage and mutants of every level through `signoff` |
| `make model` | The two Murphi models (outside CI, under a minute each) |
| `make xcheck` | Four-state reset check in Icarus |
| `make lanes` | Refresh period of a tile at LANES = 2 and 4 |
| `make scan-flush` | Shifts a pattern through every scan chain of the placed netlists |

Each of the project's scripts fails on a bad input of its own: `tests/flat/run.py --bad`
cuts a partition's SPEF, `tests/targets/run.py --bad` moves a cell into the keep-out,
adds hold buffers and corrupts a drop file, `tests/scan/flush.py --bad` bypasses a
flop of a chain, and `tests/xcheck/run.sh --bad` removes a reset.

`NUM_CORES` sets the thread count of the flow runs (default 4). `make ci`
pins the benches to 3 threads each and the early syntheses to 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top and partition testbenches |
| `model/` | Python reference model, case generators, Murphi models, RAM behaviour models |
| `tests/` | Generated bench cases, the CI runner, the reset and scan checks, flat timing and the physical targets |
| `constraints/` | SDC per level: modes func and shift for sign-off, capture for the flat timing script, and the flow's own mode |
| `flow/` | ORFS settings, floorplan generation, power grid, scan and CI checks |
| `signoff/` | Sign-off configuration per level, locked limits, pending items |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, design review; the layout pictures in `doc/images` are written by flow/layout_picture.py |
| `runs/` | Run table and run records |

## Open items

Every miss stands in `signoff/pending` with its figure and cause. In short:

- fcu_tile: slack misses of a few picoseconds at ports and one scan path
  (clean_4 taken on, tile_r11, tile_r12). The tile's routed layout of
  clean_4 taken on also keeps 57 router violations, which the tile's drc
  windows and the routing check do not reach; the ECO's retry in a session
  of its own (tile_r11) routed clean.
- fcu_top: not laid out on this round's partitions. Its global route
  stopped in the clock balance's second incremental route with GRT-0116
  (congestion), after the first full route had ended with no overflow; the
  cause is not found. Its levels check waits on the tile.
- Flat timing, the physical targets, the scan flush and the four-state
  check were not run on this round's layouts. The last flat run (clean_3
  taken on) missed hold by less than 0.1 ps at one tile scan path, four
  shift windows of `ring_rst_n` (now re-derived) and capture hold in each
  partition alone (cause fixed since).
- The link select's hold buffers: 8.59% of its cell area in clean_2,
  against the 8% that the targets script holds each level to; of its 1,565,
  728 lie on paths into SRAM inputs.

Known weaknesses:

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
- At this clock ratio the core captures a request's fields within 4 `clk`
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
