# Cryolite-FCU

Cryolite-FCU is the flow-control and congestion broadcast unit of a 128-link
fabric element, built in ASAP7 for 1.0 GHz at the slow corner. Four congestion
tiles (fcu_tile) average the queue depths of 32 output links at 8 priorities
each and report level changes, the top (fcu_top) packs the changes into
broadcast control cells for the transmit MACs, and the link-selection
partition (fcu_link_select) keeps a 4-bit weight for each of 1,024
destinations and 16 link bundles and answers one weighted lookup per cycle.
A configuration ring on its own 200 MHz clock runs through all six instances.

<img src="doc/images/fcu_top_place.png" width="480" alt="fcu_top after placement: four tiles along the north edge, the link-selection partition at south centre, the keep-out in the south-west">

**Status: not signed off.** The RTL, its benches, the protocol models, the
constraints and the flow through placement exist at every level. Clock
trees, routing, GDS and the whole `signoff run` are the next work. A first
trial took both partitions that far from scripts that are not in the
repository yet, and its sign-off failures are recorded in
runs/partition_route_trial.rst. The
layout figures below come from the placement run of commit 2ccc04b
(runs/placement.rst), and the bench figures from the `make ci` runs of commit
3f40c37. The RTL is unchanged since 175d8e2.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode, SS and FF | no violation | not measured: no clock tree yet. Placed setup at SS in func, ideal clocks: tile +178.7 ps, link select +217.1 ps, top +175.8 ps (estimate) | placement_3 |
| Insertion delay, `clk` to any flop or SRAM clock pin | 595 ps | not measured: no clock tree yet | |
| Skew across the hierarchy | 100 ps | not measured: no clock tree yet | |
| Hold buffers | under 8% of cell area | not measured: no hold repair yet | |
| SLVT cells | at most 25% | at synthesis: tile 10.2%, link select 23.7%, top 15.5% | first_synthesis |
| Static drop per rail | 3% (top 2.5, partitions 0.5) | not measured: no routed grid yet | |
| Level write latency, uncontended | 10 cycles | 5 cycles | top bench, level_write |
| Refresh period at LANES = 4 | 128 cycles | 128 cycles | top bench, workload |
| Lookups and field updates | one each per cycle | 1.00 and 1.00 cycles each | top bench, workload |
| Merge with forwarding | one cycle | one cycle: forwarding compare, select and field insert from the read register to the RAM write data, +246.5 ps at SS placed (estimate) | placement_2 |

## Levels

The specification's first estimates were 21,000 cells a tile, 19,000 for the
link-selection partition and 10,000 for the top's own logic. The partition and the top come
out well below, and the tile above. LANES = 2 would give 16,503 cells but a
256-cycle refresh, so the tile keeps LANES = 4 (runs/first_synthesis.rst).


| Level | Instances | Macros | Cells at synthesis | Placed utilization |
|---|---|---|---|---|
| fcu_tile | u_tile0 .. u_tile3 | 4 x fakeram7_64x28 | 25,980 (LANES = 4) | 48.8% of a 63.1 x 125.3 um core (die 65.2 x 127.4 um) |
| fcu_link_select | u_link_select | 4 x fakeram_256x64 | 10,191 | 49.7% of a 101.1 x 87.5 um core (die 103.2 x 89.6 um) |
| fcu_top | top | the five partitions | 3,683 of its own | 60.4% of the core (die 301.1 x 241.4 um) |

## Building and checking

The project needs the installed tools: the `signoff` command (the project's
sign-off, where only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur from Debian for the protocol models. Build results go to
`build/`.

| Command | What it does |
|---|---|
| `make ci` | The landing check and test command. It runs the lock, the benches with coverage and mutants, the model self-test, early sign-off of every level, fcu_tile through global placement with its floorplan and scan checks (and the check's bad input), the four-state reset check and the LANES refresh script |
| `make place` | Synthesis, floorplan, power grid, scan and placement of every level, partitions first |
| `make bench` | Benches, coverage and mutants of every level through `signoff` |
| `make model` | The two Murphi models (outside CI, under a minute each) |
| `make xcheck` | Four-state reset check in Icarus |
| `make lanes` | Refresh period of a tile at LANES = 2 and 4 |
| `make scan-flush` | Shifts a pattern through every scan chain of the placed netlists |

`NUM_CORES` sets the thread count of the flow runs (default 4). `make ci`
pins the benches to 3 threads each and the early syntheses to 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top and partition testbenches |
| `model/` | Python reference model, case generators, Murphi models, RAM behaviour models |
| `tests/` | Generated bench cases, the CI runner, the reset and scan checks |
| `constraints/` | SDC per level, modes func and shift |
| `flow/` | ORFS settings, floorplan generation, power grid, scan and CI checks |
| `signoff/` | Sign-off configuration per level, locked limits, pending items |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |

## Open items

The clock trees, routing, GDS, whole sign-off runs, flat timing and the
scripts for insertion, skew, hold-buffer area, summed drop and the budgets in
every placed context come next. RTL freeze is not declared yet. Known
weaknesses and open checks:

- Scan capture (``test_mode`` 1, ``scan_en`` 0) clocks the core and ring
  flops from ``clk``, and no mode times the handshake paths between them in
  that state (design review S4). It stands in `signoff/pending` as
  `capture_hold`.
- The hysteresis flag is stored and parity-protected but never leaves the
  tile, so two tile mutants that change only the flag cannot be caught at the
  ports. A third inverts the reset value of a lane's entry valid, which the
  lane overwrites at its first slot after initialization.
- At the top, a mutant of the ring core access's pending term in u_tile0
  survives: it differs only when a request rises while an idle tile core is
  not ready, which legal reset lengths exclude. In fcu_link_select a clock
  inversion at one queue entry's clock gate survives, since the entry then
  loads the same data half a cycle early.
- The update lane's forwarding compares never match in this RTL, which reads
  only when no write is pending and no merge is in progress. They are kept
  for the required one-cycle merge (specification, section Link-selection
  partition).
- At this clock ratio the core captures a request's fields within 4 ``clk``
  cycles, before a ring reset can clear them, so the bench cannot reach the
  case of design review M4.
- With k = 7 a rising average stops up to 8 depth units short of a steady
  depth. This follows from the required formula (specification, section
  Congestion tile).
- Under a lookup stream held on one bank the lane gets one port cycle in
  about 17, so a cell takes about 64 cycles there. This is within the aging
  bound but well below an even share of the port.
- The benches check lookups that meet a pending update of their word field by
  field within a window, so a reordering inside the window could pass. A lost
  update is caught when the window closes.
