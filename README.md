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

**Status: not signed off.** fcu_link_select says SIGNOFF PASS (28 checks).
fcu_tile misses hold by 4.4 ps at two chain heads and clock slew at one
register, and fcu_top and the flat timing still miss hold on scan chain
heads, skew across the hierarchy (136.0 ps at SS) and the summed drop.
`make signoff` has not yet run end to end from a clean checkout; the
figures come from the same stages run one by one, listed with their commits
in runs/ (runs.rst, closure.rst). The top and the flat timing were built on
the tile of run tile_r5 (commit 6cd854b); the committed tile flow gives
tile_r6 (commit a57d54e). Partition figures come from ls_r3 (commit c9e37d8)
and tile_r5/tile_r6, the top's from top_layout_8 and flat_8 (commit
32c4e87), and the bench figures from `make ci`. Every timing figure is an
estimate, since the SRAM views are typical only, and every drop figure rests
on the assumed RAM power. The RTL changed after freeze in the update lane
only (read schedule and forwarding, commit c9e37d8, with its own design
review in the design review document).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF | no violation | fcu_link_select passes (setup +22.1 ps, hold +5.0 ps). fcu_tile setup +1.3 ps, hold -4.4 ps at FF at two chain heads. fcu_top setup +0.03 ps at SS, hold -39.6 ps at FF on chain heads from its scan pins. Flat: setup -118.3 ps at SS in func, hold -47.9 ps at SS and -39.8 ps at FF; capture hold -62.5 ps at FF | ls_r3, tile_r6, top_layout_8, flat_8 |
| Insertion delay, `clk` to any flop or SRAM clock pin | 595 ps | 531.1 ps at SS, 409.6 ps at TT, 341.2 ps at FF | flat_8 |
| Skew across the hierarchy | 100 ps | 136.0 ps at SS, 112.4 ps at TT, 98.1 ps at FF | flat_8 |
| Hold buffers | under 8% of cell area | 3.19% of the design's cell area (fcu_tile 2.37%, fcu_link_select 8.59%, fcu_top 5.62%) | flat_8 hierarchy (targets) |
| SLVT cells | at most 25% | 5.71% of cells (fcu_tile 5.40%, fcu_link_select 8.09%, fcu_top 6.65%) | flat_8 hierarchy (targets) |
| Static drop per rail | 3% (top 2.5, partitions 0.5) | summed 3.102% on VSS over u_tile0 and 2.617% on VDD; fcu_top 2.544% VSS; fcu_link_select 0.412%; fcu_tile 0.589% in tile_r5, within 0.5% in tile_r6 | ls_r3, tile_r5, tile_r6, top_layout_8 |
| Level write latency, uncontended | 10 cycles | 5 cycles | top bench, level_write |
| Refresh period at LANES = 4 | 128 cycles | 128 cycles | top bench, workload |
| Lookups and field updates | one each per cycle | 1.00 and 1.00 cycles each | top bench, workload |
| Merge with forwarding | one cycle | one cycle from the read register and both write slots to the RAM write data; fcu_link_select meets setup at SS with +22.1 ps | ls_r3 |

## Levels

The specification's first estimates were 21,000 cells a tile, 19,000 for the
link-selection partition and 10,000 for the top's own logic. The partition
and the top come out well below, and the tile above. LANES = 2 would give
16,503 cells but a 256-cycle refresh, so the tile keeps LANES = 4.

| Level | Instances | Macros | Cells at synthesis | Routed |
|---|---|---|---|---|
| fcu_tile | u_tile0 .. u_tile3 | 4 x fakeram7_64x28 | 25,980 (LANES = 4) | die 8,168.3 um2 (goal 8,170), 53.9% of a 62.2 x 124.7 um core, 3,831 to 3,864 um2 of standard cells |
| fcu_link_select | u_link_select | 4 x fakeram_256x64 | 9,613 | die 9,131.5 um2 (goal 9,380), 53.4% of a 98.5 x 88.6 um core, 1,846.5 um2 of standard cells, SIGNOFF PASS |
| fcu_top | top | the five partitions | 3,683 of its own | die 297.6 x 243.5 um, 6,770 placed cells, 1,060.5 um2 of standard cells, 108,101 cells over all levels |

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
| `make place` | Synthesis, floorplan, power grid, scan and placement of every level, partitions first |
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

- fcu_tile misses hold at FF by 4.4 ps at two scan chain heads, where the
  flow stops at one hold buffer, and one register sees 104.9 ps of clock
  slew at TT against 60 ps. Hold buffers routed in the ECO stage stopped
  the router on an untouched pin (DRT-1231) and were taken out again.
- fcu_top misses hold by up to 39.6 ps at FF on chain heads from its scan
  pins, and its static drop on VSS is 2.544% against its 2.5% share.
- Flat timing: u_tile3's routed clock branch and the top's own registers
  arrive up to 80 ps after the tree's balance, which gives 136.0 ps of skew
  at SS, a setup miss of 118.3 ps on chain heads, and 107 broken partition
  budgets, mostly u_tile3's depth inputs. Hold misses on chain heads by up
  to 47.9 ps.
- Scan capture is now timed (tests/flat, flat and at every level) and misses
  hold by up to 62.5 ps at FF on the ring nodes' request and response
  handshake paths, which in capture are paths of one clock.
- The summed drop on VSS over u_tile0 is 3.102% against 3%, and the link
  select's hold buffers are 8.59% of its own cell area.
- `make signoff` has not run end to end from a clean checkout.

Known weaknesses:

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
