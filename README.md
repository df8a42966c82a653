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

**Status: not signed off.** Every level says SIGNOFF PASS on the layouts of
run clean_5, and two of the project's own flat timing checks still miss.

Run clean_5 was one `make -j2 signoff NUM_CORES=6` from a clean clone of
commit 364b61c with an empty `build/`, from 21:38 to 01:09 UTC on
2026-12-26/27 (runs/closure_round5.rst). It built every level to GDS, ECOs
included, and signed off fcu_tile (SIGNOFF PASS, 28 checks) for the first
time. fcu_link_select passed 27 checks and fcu_top 27, and both failed the
record check alone, since the ECO's new hold buffer step had moved their
figures from the last record by more than 2% (link select cell area
1,859.7 to 1,817.3 um2 and setup +29.0 to +94.2 ps; top cell area 961.1 to
874.0 um2 and wire 153,208 to 124,831 um). The top's levels check failed
with the link select's verdict. `signoff run --record` on clean_5's
layouts, in a clone of the same commit, then gave SIGNOFF PASS at all three
levels (27, 27 and 28 checks), and the figures were committed (6e75aa2,
c74dd33). The design therefore has no level whose sign-off fails on these
layouts, but the one clean run did not itself say PASS at every level.

Of the project's own checks in clean_5, the physical targets (hold
buffers, SLVT share, utilization, keep-out, channels, pin sides and the
summed drop), the scan flush of every chain (16, 16 and 88 chains at the
three levels) and the four-state reset
check passed. Flat timing passed insertion, skew, hold in func and shift,
flat capture and every partition budget in every placed context, and
missed twice: setup by 2.6 ps at one tile chain head from `scan_in[26]`,
and capture hold in fcu_link_select alone by up to 37.2 ps, which the new
hold buffer step caused. Both causes are known and listed under Open items.

This round found and fixed, each at its cause: the top's global route stop
(the station clock subtrees took double spacing in the full channel under
the tiles), a unit slip that had set the ECO's hold buffer bound to 0 ps in
every earlier run, the tile's scan output hold budget (re-derived from the
placed top), the tile's ECO setup aim, and the link select's hold buffer
area (8.54% to 6.43%). Every timing figure is an estimate, since the SRAM
views are typical only, and every drop figure rests on the assumed RAM
power. The pictures in doc/images are clean_5's layouts.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF | no violation | Met at every level alone: fcu_tile setup +14.7 ps, hold +9.1 ps; fcu_link_select +94.2 and +4.1 ps; fcu_top +36.9 and +14.8 ps. Flat: hold +3.9 ps at FF in func and shift, +1.4 ps in capture; setup -2.6 ps at SS in func at one tile chain head. Capture alone: fcu_link_select misses hold by 37.2 ps at FF, fcu_tile and fcu_top pass | clean_5 |
| Insertion delay, `clk` to any flop or SRAM clock pin | 595 ps | 470.9 ps at SS, 355.1 ps at TT, 290.2 ps at FF | clean_5 flat |
| Skew across the hierarchy | 100 ps | 92.0 ps at SS, 76.6 ps at TT, 68.4 ps at FF | clean_5 flat |
| Hold buffers | under 8% of cell area | 3.53% of the design's cell area; fcu_tile 3.02%, fcu_link_select 6.43%, fcu_top 6.65% | clean_5 targets |
| SLVT cells | at most 25% | 5.70% of cells (fcu_tile 5.31%, fcu_link_select 8.94%, fcu_top 6.70%) | clean_5 targets |
| Static drop per rail | 3% (top 2.5, partitions 0.5) | fcu_tile 0.417% (VDD), fcu_link_select 0.429% (VSS), fcu_top 2.304% (VSS); summed 2.733% on VSS and 2.491% on VDD, both over u_link_select | clean_5 |
| Level write latency, uncontended | 10 cycles | 5 cycles | top bench, level_write |
| Refresh period at LANES = 4 | 128 cycles | 128 cycles | top bench, workload |
| Lookups and field updates | one each per cycle | 1.00 and 1.00 cycles each | top bench, workload |
| Merge with forwarding | one cycle | one cycle from the read register and both write slots to the RAM write data; fcu_link_select meets setup at SS with +94.2 ps | clean_5 |

## Levels

The specification's first estimates were 21,000 cells a tile, 19,000 for the
link-selection partition and 10,000 for the top's own logic. The partition
and the top come out well below, and the tile above. LANES = 2 would give
16,503 cells but a 256-cycle refresh, so the tile keeps LANES = 4.

| Level | Instances | Macros | Cells at synthesis | Routed |
|---|---|---|---|---|
| fcu_tile | u_tile0 .. u_tile3 | 4 x fakeram7_64x28 | 25,980 (LANES = 4) | die 8,168.3 um2 (goal 8,170), 54.5% of a 62.2 x 124.7 um core (clean_2), 3,886.2 um2 of standard cells (clean_5) |
| fcu_link_select | u_link_select | 4 x fakeram_256x64 | 9,700 | die 9,155.1 um2 (goal 9,380), 53.4% of a 99.4 x 88.0 um core (clean_2), 1,817.3 um2 of standard cells (clean_5) |
| fcu_top | top | the five partitions | 3,683 of its own | die 297.6 x 243.0 um (clean_2), 5,835 cells and 874.0 um2 of standard cells, 126,394 cells over all levels (clean_5) |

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

- Flat setup, -2.6 ps at SS in func at u_tile1's chain head from
  `scan_in[26]` (clean_5). The top drives the tile's `scan_in` pin from a
  BUFx2 through a long wire, and the tile's HB4xp67 hold buffer at the pin
  takes 409.4 ps with that slow transition, where the tile alone assumes a
  BUFx4 driver at its pins.
- Capture hold of fcu_link_select alone, -37.2 ps at FF (clean_5), at the
  reset synchronizers' first stages and on the ring node's responses from
  the core. The ECO's hold buffer surplus step judges hold in the flow's own
  mode, which times neither a port reset into a first stage nor a path
  between the two clocks, and it stepped down buffers that capture needs.
- The record check: one clean `make signoff` whose every level says SIGNOFF
  PASS with the recorded figures of the same commit has not been run.

Known weaknesses:

- The clock balance's incremental routes at the top may leave cells over
  capacity in the channel under the tiles. The flow reports the count and
  leaves them to the detailed router; clean_5 left none.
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
