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

**Status: main is signed off at commit da5e378.** Run clean_16 built every
level from an empty `build/` of da5e378 and gave SIGNOFF PASS at fcu_tile,
fcu_link_select and fcu_top, and every project check passed, with the same
figures as runs clean_14 and clean_15 of ef2d69a (runs/packer_order.rst,
runs/ring_refill_cut.rst). Releases 1.2 (commit 050deb6) and 1.1 (commit
cbb641d) carry the ring core access fault that commit 5d8323f mends.

## Targets

| Target | Limit | Main, ef2d69a | Run | Release 1.2 (clean_10) |
|---|---|---|---|---|
| Setup and hold, every mode, SS and FF | no violation | Met at every level alone: fcu_tile setup +15.4 ps, hold +9.5 ps; fcu_link_select +104.6 and +5.1 ps; fcu_top +40.1 and +14.5 ps. Flat: setup +16.5 ps at SS in func, hold +5.1 ps at FF in func, shift and capture. Capture alone at FF: fcu_tile +6.3 ps, fcu_link_select +5.1 ps, fcu_top +13.5 ps | clean_14, clean_15 | Every level alone: fcu_tile +15.3 and +10.0 ps, fcu_link_select +110.2 and +4.4 ps, fcu_top +41.4 and +12.7 ps. Flat: setup +24.2 ps, hold +5.0 ps |
| Insertion delay, `clk` to any flop or SRAM clock pin | 595 ps | 484.5 ps at SS, 367.3 ps at TT, 301.8 ps at FF | clean_14 flat | 527.1 ps at SS |
| Skew across the hierarchy | 100 ps | 70.2 ps at SS, 58.4 ps at TT, 52.5 ps at FF | clean_14 flat | 90.6 ps at SS |
| Hold buffers | under 8% of cell area | 3.25% of the design's cell area; fcu_tile 2.76%, fcu_link_select 5.83%, fcu_top 6.38% | clean_14 targets | 3.27% |
| SLVT cells | at most 25% | 5.96% of cells (fcu_tile 5.55%, fcu_link_select 8.03%, fcu_top 9.74%) | clean_14 targets | 5.72% |
| Static drop per rail | 3% (top 2.5, partitions 0.5) | fcu_tile 0.418% (VDD), fcu_link_select 0.426% (VSS), fcu_top 2.266% (VSS); summed 2.692% on VSS and 2.456% on VDD, both over u_link_select (estimate) | clean_14 targets | summed 2.695% on VSS and 2.457% on VDD |
| Level write latency, uncontended | 10 cycles | 5 cycles | top bench, level_write | 5 cycles |
| Refresh period at LANES = 4 | 128 cycles | 128 cycles | top bench, workload | 128 cycles |
| Lookups and field updates | one each per cycle | 1.00 and 1.00 cycles each | top bench, workload | 1.00 and 1.00 cycles each |
| Clock power over the hierarchy, 4 x fcu_tile + fcu_link_select + fcu_top | 9.75 mW (15% under release 1.1) | 8.525 mW (4 x 1.607 + 0.994 + 1.104), 25.7% under release 1.1's 11.477 mW (clean_8), at TT on the sign-off workload (estimate) | clean_14 targets | 8.180 mW |
| Merge with forwarding | one cycle | one cycle from the read register and both write slots to the RAM write data; fcu_link_select meets setup at SS with +104.6 ps | clean_14 | one cycle |

Runs clean_14 and clean_15 built the same final databases, so their figures
are equal. Every timing figure is an estimate, since the SRAM views are
typical only, and every drop figure rests on the assumed RAM power.

## Levels

The specification's first estimates were 21,000 cells a tile, 19,000 for the
link-selection partition and 10,000 for the top's own logic. The partition
and the top come out well below, and the tile above. LANES = 2 would give
16,503 cells but a 256-cycle refresh, so the tile keeps LANES = 4.

| Level | Instances | Macros | Cells at synthesis | Routed (clean_14) |
|---|---|---|---|---|
| fcu_tile | u_tile0 .. u_tile3 | 4 x fakeram7_64x28 | 25,761 (LANES = 4) | die 8,168.3 um2 (goal 8,170), 53.0% of a 62.2 x 124.7 um core, 3,764.1 um2 of standard cells |
| fcu_link_select | u_link_select | 4 x fakeram_256x64 | 9,657 | die 9,155.1 um2 (goal 9,380), 51.9% of a 99.4 x 88.0 um core, 1,725.7 um2 of standard cells |
| fcu_top | top | the five partitions | 3,436 of its own | die 297.6 x 243.0 um, 6,007 cells and 904.7 um2 of standard cells, 125,544 cells over all levels |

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
| `make branches` | Writes the top's clock branch structure (tests/flat/branches.py) from its final database, with the delays of the flat latency tables, into `build/flat/branches.rst`, after `make signoff` |
| `make pin-gcells` | Writes the global route usage round u_link_select's clock and first scan pins and the rule of every partition clock branch net (tests/flat/pin_gcells.tcl) from the top's databases into `build/flat/pin_gcells.txt`, after `make signoff` |
| `make clock-power` | Splits the clock power of every level by part (tests/power/breakdown.py: gates, buffers, wire and load pins, with each gate group's enable duty) into `build/power`, after `make signoff` |
| `make own-checks` | Flat timing in func, shift and capture with insertion, skew, the latency table and budgets in context (tests/flat), the physical targets, the summed drop and the summed clock power (tests/targets), the scan flush on the final netlists and the four-state reset check, on the results of `make signoff` |
| `make goals` | The clock balance goals of a later release (hierarchy skew, tile branch spread, insertion, TT and FF against release 1.2, delay stages, clock power) into `build/goals`, after `make own-checks`. They are not requirements and not part of `make own-checks`. A goal listed in `signoff/pending` under its key reads OPEN |
| `make place` | Synthesis, floorplan, power grid, scan and placement of every level. The top is placed on the partitions' final layouts, so placing it builds them first |
| `make bench` | Benches, coverage and mutants of every level through `signoff`, with the top's packing order bench counted for coverage and mutants |
| `make model` | The two Murphi models (outside CI, under a minute each) |
| `make xcheck` | Four-state reset check in Icarus |
| `make lanes` | Refresh period of a tile at LANES = 2 and 4 |
| `make scan-flush` | Shifts a pattern through every scan chain of the placed netlists |

Each of the project's scripts fails on a bad input of its own: `tests/flat/run.py --bad`
cuts a partition's SPEF, `tests/targets/run.py --bad` moves a cell into the keep-out,
adds hold buffers, corrupts a drop file and raises a tile's clock power, `tests/scan/flush.py --bad` bypasses a
flop of a chain, `tests/targets/goals.py --bad` worsens every figure that a goal reads, and `tests/xcheck/run.sh --bad` removes a reset.

`NUM_CORES` sets the thread count of the flow runs (default 4). `make ci`
pins the benches to 3 threads each and the early syntheses to 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top and partition testbenches |
| `model/` | Python reference model, case generators, Murphi models, RAM behaviour models |
| `tests/` | Generated bench cases, the top's packing order bench (tests/order), the CI runner, the reset and scan checks, flat timing with the clock branch report, the clock power breakdown, and the physical targets |
| `constraints/` | SDC per level: modes func and shift for sign-off, capture for the flat timing script, and the flow's own mode |
| `flow/` | ORFS settings, floorplan generation, power grid, scan and CI checks |
| `signoff/` | Sign-off configuration per level, locked limits, pending items |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, design review; the layout pictures in `doc/images` are written by flow/layout_picture.py from run clean_15, apart from fcu_top_cand_1_final.png, the top of a clock balance candidate |
| `runs/` | Run table and run records, and the routed clock ECO of the clock balance work (clock_eco.tcl), which no build reads |

## Open items

`signoff/pending` is empty. The clean run's verdicts and figures are in
runs/ring_refill_cut.rst, and the run table is runs/runs.rst. No release
number has been given to main yet. The integration notes describe main at
ef2d69a.

The clock balance work towards a later release (a drawn trunk from the
`clk` port, HB4 delay chains, a clock ECO on the routed top and spread scan
pins at u_link_select) stands at commit d3435d9 and is not in main's flow.
Its candidate cand_1 missed the hierarchy skew limit (112.6 ps), and the
routed clock ECO was never run in a whole layout. Causes, trials and
figures are in runs/clock_balance.rst, and its goals stay as `make goals`.
The routed clock ECO is kept as runs/clock_eco.tcl, which is
flow/fcu_top/clock_eco.tcl of commit d3435d9. It runs only at that commit,
with that commit's Makefile (two rounds of extraction and balance between
detailed route and filler placement) and its flow files
(flow/fcu_top/clock_balance.tcl and flow/eco_route.tcl).

The design's known weaknesses:

- The clock balance's incremental routes at the top may leave cells over
  capacity in the channel under the tiles. The flow reports the count and
  leaves them to the detailed router. No top laid out in clean_5 to
  clean_15 had any.
- The strip south of u_link_select has no horizontal capacity in the
  global route row inside the partition's edge, so each net to a south pin
  of the partition reaches it from the row below. `clk` stands at x 146.7
  um of the top with no other pin within 2 um, and its branch net keeps the
  clock rule. `scan_in[0]`, `scan_en` and `scan_out[0]` still meet at
  x 118 um on the default rule.
- The top's repair after global route aims 40% under the slew limit for
  the sake of two scan inputs (`scan_in[13]` and `scan_in[8]`), whose input
  buffers stand at u_tile1's pins about 140 um from their ports. It buffers
  236 nets with 411 buffers, and the top's cell area rose from 866.4 to
  904.7 um2 (clean_13 against clean_14). A buffer placed on those two wires
  alone would cost less.
- The routed ECO's slew buffers can stop the run: in cand_2 the lookup
  after the first slew buffer, at the die's south edge, found no net on its
  load pin (flow/eco.tcl). Main's flow still has that lookup. Its fix, at
  commit dc6ac99, came with the clock balance work and is not in main.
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
- The packing order bench knows which tiles wait only after it has filled
  them behind a held `bcast_ready`, so it checks the tile pairs of the first
  cells of each release (runs/packer_order.rst). Later cells, and cells
  under traffic that keeps `bcast_ready` high, are checked for content and
  each tile's order alone.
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
