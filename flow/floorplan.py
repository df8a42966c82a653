#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

SITE = 0.054
ROW = 0.27
GRID_X = 0.432   # eight sites, nine M5 tracks
GRID_Y = 0.54    # two rows, so every core starts and ends on a VSS rail
CORE_MARGIN = 1.08
CHANNEL = 8.0

# Pin slots on the vertical M5 tracks of a south edge
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.084
CLOCK_CLEARANCE = 2.0

# Area added to the scan netlist by port buffers, repair, the clock tree and
# hold buffers, as a share of the standard cell area. The tile takes the
# growth of its first routed layout (3,543 to 3,839 um2), because its outline
# must stay within the die area goal at its planned utilization.
GROWTH = 0.10

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

LEVELS = {
    "fcu_tile": {
        "utilization": 0.54,
        "growth": 0.083,
        "aspect": 2.0,              # height over width
        "macro": "fakeram7_64x28",
        "macro_count": 4,
        "halo": (1.08, 0.54),
        "core": (62.208, 124.74),
    },
    "fcu_link_select": {
        "utilization": 0.52,
        "aspect": 95.0 / 110.0,
        "macro": "fakeram_256x64",
        "macro_count": 4,
        "halo": (1.08, 0.54),
        "core": (99.36, 88.02),
    },
    "fcu_top": {
        "tile": "fcu_tile",
        "link_select": "fcu_link_select",
        "keepout": (15.0, 25.0, 53.0, 63.0),
        "side_strip": 8.0,
        "north_strip": 5.4,
        "south_strip": 10.8,
        # The level stations' buses run east to the packer in the channel
        # under the tiles, which overflowed at global route at 8 um.
        "bus_channel": 9.72,
    },
}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_cell_counts(stat_path):
    counts = {}
    pattern = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")
    with open(stat_path) as stat:
        for line in stat:
            found = pattern.match(line)
            if found and not found.group(2).startswith("-"):
                name = found.group(2)
                if name in ("cells", "wires", "ports") or "bits" in name:
                    continue
                counts[name] = counts.get(name, 0) + int(found.group(1))
    return counts


def cell_area(counts, sizes):
    standard = 0.0
    macros = {}
    scan_delta = 0.0
    flops = 0
    for name, count in counts.items():
        if name not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {name}")
        width, height = sizes[name]
        if "_ASAP7_75t_" in name:
            standard += count * width * height
            base, vt = name.split("_ASAP7_75t_")
            if base in SCAN_TWIN:
                twin = sizes[f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"]
                scan_delta += count * (twin[0] * twin[1] - width * height)
                flops += count
        else:
            macros[name] = macros.get(name, 0) + count
    return standard, scan_delta, flops, macros


def slvt_share(counts):
    total = sum(count for name, count in counts.items() if "_ASAP7_75t_" in name)
    slvt = sum(count for name, count in counts.items() if name.endswith("_ASAP7_75t_SL"))
    return total, slvt


def partition_outline(level, counts, sizes, report):
    plan = LEVELS[level]
    standard, scan_delta, flops, macros = cell_area(counts, sizes)
    macro_width, macro_height = sizes[plan["macro"]]
    if macros.get(plan["macro"], 0) != plan["macro_count"]:
        sys.exit(f"floorplan.py: {level} has {macros.get(plan['macro'], 0)} x {plan['macro']}, "
                 f"expected {plan['macro_count']}")
    macro_area = plan["macro_count"] * macro_width * macro_height
    growth = plan.get("growth", GROWTH)
    standard_final = (standard + scan_delta) * (1.0 + growth)
    core_area = (standard_final + macro_area) / plan["utilization"]

    # The RAM column sets the least core height.
    halo_x, halo_y = plan["halo"]
    if level == "fcu_tile":
        column = plan["macro_count"] * macro_height + (plan["macro_count"] - 1) * 2 * halo_y
    else:
        column = 2 * macro_height + 2 * halo_y
    least_height = snap_up(column + 4 * halo_y, GRID_Y)

    # Widths within a few grid steps of the planned aspect, or of the least
    # height, keeping the one with the smallest die
    def height_for(width):
        return max(snap_up(core_area / width, GRID_Y), least_height)

    middle = snap(math.sqrt(core_area / plan["aspect"]), GRID_X)
    narrowest = snap_up(core_area / least_height, GRID_X)
    candidates = [base + step * GRID_X for base in (middle, narrowest) for step in range(-4, 5)]
    core_width = min(candidates, key=lambda width: (width + 2 * CORE_MARGIN)
                     * (height_for(width) + 2 * CORE_MARGIN))
    core_height = height_for(core_width)

    # Held outline
    # The top's floorplan, its bump feed points and the partition budgets rest
    # on the outline that this search gave for release 1.2, and a netlist that
    # changes by a fraction of a percent can move the search to another shape.
    # The outline is therefore held, and a netlist that no longer fits fails.
    searched = (core_width, core_height)
    core_width, core_height = plan["core"]
    if core_width * core_height < core_area or core_height < least_height:
        sys.exit(f"floorplan.py: {level} needs {core_area:.1f} um2 of core, and the held "
                 f"outline {core_width} x {core_height} um gives {core_width * core_height:.1f}")

    total, slvt = slvt_share(counts)
    report += [
        f"level                     {level}",
        f"cells after synthesis     {total}",
        f"flops                     {flops}",
        f"SLVT cells                {slvt} ({100.0 * slvt / total:.1f}%)",
        f"standard cell area        {standard:.1f} um2",
        f"scan flop swap            +{scan_delta:.1f} um2",
        f"growth allowance          +{100 * growth:.1f}% = {(standard + scan_delta) * growth:.1f} um2",
        f"macros                    {plan['macro_count']} x {plan['macro']} "
        f"({macro_width} x {macro_height} um) = {macro_area:.1f} um2",
        f"utilization target        {100 * plan['utilization']:.0f}%",
        f"core area needed          {core_area:.1f} um2",
        f"core outline searched     {searched[0]:.3f} x {searched[1]:.3f} um",
        f"core outline held         {core_width:.3f} x {core_height:.3f} um "
        f"({core_width * core_height:.1f} um2)",
        f"expected utilization      "
        f"{100 * (standard_final + macro_area) / (core_width * core_height):.1f}% "
        f"final, {100 * (standard + scan_delta + macro_area) / (core_width * core_height):.1f}% "
        f"with the scan netlist",
    ]
    return core_width, core_height


def outline_lines(die_width, die_height):
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    return [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
    ], core


def strap_ranges(core, pdn_path, layer):
    stripe = None
    with open(pdn_path) as pdn:
        for line in pdn:
            if line.startswith("add_pdn_stripe") and f"-layer {layer} " in line:
                stripe = dict(re.findall(r"-(width|spacing|pitch|offset) ([0-9.]+)", line))
    if stripe is None:
        sys.exit(f"floorplan.py: no {layer} stripe in {pdn_path}")
    width, spacing, pitch, offset = (float(stripe[key]) for key in ("width", "spacing", "pitch", "offset"))

    # A VDD and VSS pair, with one pin pitch of clearance on each side
    clearance = 0.3
    pair = 2 * width + spacing
    ranges = []
    x = core[0] + offset
    while x < core[2]:
        ranges.append((x - clearance, x + pair + clearance))
        x += pitch
    return ranges


def strap_exclusions(core, pdn_path, layer):
    """Pin slots kept clear of the supply straps that reach the die edge."""
    ranges = strap_ranges(core, pdn_path, layer)
    return [f"-exclude {edge}:{low:.3f}-{high:.3f}" for edge in ("top", "bottom") for low, high in ranges]


def tile_floorplan(core, macro, macro_size, halo):
    width, height = macro_size
    count = LEVELS["fcu_tile"]["macro_count"]
    column = count * height + (count - 1) * 2 * halo[1]
    x = snap_down(core[2] - width, SITE)
    y0 = snap(core[1] + (core[3] - core[1] - column) / 2, ROW)
    slots = [(x, y0 + (count - 1 - i) * (height + 2 * halo[1])) for i in range(count)]
    macros = [
        "# STATE RAMS",
        "# One column on the east edge at mid height, bank 0 at the north end. The",
        "# RAMs stay unflipped so that their pins on the west edge face the lanes.",
        "set rams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {",
        f"  if {{ [[$inst getMaster] getName] != \"{macro}\" }} continue",
        "  $inst getName",
        "}]]",
        f"if {{[llength $rams] != {count}}} {{",
        f"  error \"expected {count} x {macro}, found [llength $rams]\"",
        "}",
        "foreach ram $rams slot {" + " ".join(f"{{{sx:.3f} {sy:.3f}}}" for sx, sy in slots) + "} {",
        "  place_macro -macro_name $ram -location $slot -orientation R0",
        "}",
    ]
    pins = [
        "# DEPTH REPORTS",
        "set_io_pin_constraint -region top:* -pin_names {depth_*}",
        "",
        "# LEVELS, RING, CLOCKS, RESETS AND TEST",
        "set_io_pin_constraint -region bottom:* -pin_names {level_* ring_* clk rst_n test_mode scan_* node_id*}",
    ]
    return macros, pins


def link_select_floorplan(core, macro, macro_size, halo):
    width, height = macro_size
    column = 2 * height + 2 * halo[1]
    y0 = snap(core[1] + (core[3] - core[1] - column) / 2, ROW)
    y1 = y0 + height + 2 * halo[1]
    west = snap_up(core[0], SITE)
    east = snap_down(core[2] - width, SITE)
    slots = [(west, y1, "MY"), (west, y0, "MY"), (east, y1, "R0"), (east, y0, "R0")]
    macros = [
        "# WEIGHT RAMS",
        "# Banks 0 and 1 stand on the west edge, mirrored so that their pins face",
        "# east, and banks 2 and 3 on the east edge unflipped, pins facing west.",
        "set rams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {",
        f"  if {{ [[$inst getMaster] getName] != \"{macro}\" }} continue",
        "  $inst getName",
        "}]]",
        "if {[llength $rams] != 4} {",
        f"  error \"expected 4 x {macro}, found [llength $rams]\"",
        "}",
        "foreach ram $rams slot {"
        + " ".join(f"{{{sx:.3f} {sy:.3f} {orient}}}" for sx, sy, orient in slots) + "} {",
        "  lassign $slot x y orientation",
        "  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation",
        "}",
    ]
    clock_x = link_select_clock_x(core)
    pins = [
        "# CLOCK",
        "# The clock pin stands between the M5 straps nearest the middle of the",
        "# south edge, under the top's clk port, and the pin placer keeps every",
        f"# other pin {CLOCK_CLEARANCE:g} um away.",
        "# Placed among the scan pins, its branch net at the top met three scan",
        "# nets where the partition leaves the strip below no horizontal track.",
        f"place_pin -pin_name clk -layer M5 -location {{{clock_x:.3f} {PIN_DEPTH / 2:.3f}}} "
        f"-pin_size {{{PIN_WIDTH:.3f} {PIN_DEPTH:.3f}}}",
        "",
        "# ALL OTHER SIGNAL PINS",
        "set_io_pin_constraint -region bottom:* -pin_names {*}",
    ]
    return macros, pins


def link_select_clock_x(core):
    """Centre of the span between M5 strap pairs nearest the middle of the edge."""
    pdn = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fcu_link_select", "pdn.tcl")
    ranges = strap_ranges(core, pdn, "M5")
    middle = (core[0] + core[2]) / 2
    spans = [((low + high) / 2) for (_, low), (high, _) in zip(ranges, ranges[1:])]
    centre = min(spans, key=lambda x: abs(x - middle))
    return M5_OFFSET + round((centre - M5_OFFSET) / M5_PITCH) * M5_PITCH


def top_floorplan(sizes, counts, report):
    plan = LEVELS["fcu_top"]
    tile_width, tile_height = sizes[plan["tile"]]
    select_width, select_height = sizes[plan["link_select"]]
    side = plan["side_strip"]

    die_width = snap_up(2 * side + 4 * tile_width + 3 * CHANNEL, GRID_X)
    die_height = snap_up(plan["south_strip"] + select_height + plan["bus_channel"] + tile_height
                         + plan["north_strip"], GRID_Y)
    tile_y = snap_down(die_height - plan["north_strip"] - tile_height, ROW)
    tile_xs = [snap(side + t * (tile_width + CHANNEL), GRID_X) for t in range(4)]
    select_x = snap((die_width - select_width) / 2, GRID_X)
    select_y = snap_down(tile_y - plan["bus_channel"] - select_height, ROW)

    keepout = plan["keepout"]
    if keepout[2] + 2.0 > select_x or keepout[3] + 2.0 > tile_y:
        sys.exit("floorplan.py: the process monitor keep-out overlaps a partition")
    if select_y < plan["south_strip"] - ROW:
        sys.exit("floorplan.py: no room for the south stations below u_link_select")

    lines, core = outline_lines(die_width, die_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    standard, _, _, _ = cell_area({n: c for n, c in counts.items() if "_ASAP7_75t_" in n}, sizes)
    partitions = 4 * tile_width * tile_height + select_width * select_height
    total, slvt = slvt_share(counts)
    report += [
        "level                     fcu_top",
        f"own cells after synthesis {total}",
        f"SLVT cells                {slvt} ({100.0 * slvt / max(total, 1):.1f}%)",
        f"own standard cell area    {standard:.1f} um2",
        f"tile outline              {tile_width:.3f} x {tile_height:.3f} um",
        f"link select outline       {select_width:.3f} x {select_height:.3f} um",
        f"die                       {die_width:.3f} x {die_height:.3f} um",
        f"tile x                    " + " ".join(f"{x:.3f}" for x in tile_xs) + f", y {tile_y:.3f}",
        f"u_link_select             x {select_x:.3f}, y {select_y:.3f}",
        f"channels                  {tile_xs[1] - tile_xs[0] - tile_width:.3f} um between tiles, "
        f"{tile_y - select_y - select_height:.3f} um above u_link_select",
        f"utilization               {100 * (partitions + standard) / core_area:.1f}% "
        f"(partitions {partitions:.0f} um2, own cells {standard:.0f} um2)",
    ]

    centre = select_x + select_width / 2
    macros = [
        "# PARTITIONS",
        "# Tiles in a row along the north edge, u_tile0 at the west end.",
        "set tiles [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {",
        f"  if {{ [[$inst getMaster] getName] != \"{plan['tile']}\" }} continue",
        "  $inst getName",
        "}]]",
        "if {[llength $tiles] != 4} {",
        "  error \"expected 4 tiles, found [llength $tiles]\"",
        "}",
        "foreach tile $tiles x {" + " ".join(f"{x:.3f}" for x in tile_xs) + "} {",
        f"  place_macro -macro_name $tile -location [list $x {tile_y:.3f}] -orientation R0",
        "}",
        "",
        "# u_link_select at south centre, below the tiles",
        "set link_select [lmap inst [[ord::get_db_block] getInsts] {",
        f"  if {{ [[$inst getMaster] getName] != \"{plan['link_select']}\" }} continue",
        "  $inst getName",
        "}]",
        "if {[llength $link_select] != 1} {",
        "  error \"expected one link-select partition, found [llength $link_select]\"",
        "}",
        f"place_macro -macro_name [lindex $link_select 0] -location {{{select_x:.3f} {select_y:.3f}}} -orientation R0",
        "",
        "# PROCESS MONITOR KEEP-OUT",
        "# No cells and no wires below M7 over the monitor, halo included.",
        "set block [ord::get_db_block]",
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "lassign [lmap value {" + " ".join(f"{v:.3f}" for v in keepout)
        + "} { expr { round($value * $dbu) } }] x1 y1 x2 y2",
        "odb::dbBlockage_create $block $x1 $y1 $x2 $y2",
        "foreach layer {M1 M2 M3 M4 M5 M6} {",
        "  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2",
        "}",
        "",
        "# The tap cell step cuts rows around macros only, so the rows are cut here",
        "# to keep tap cells and rails out of the keep-out.",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {",
        "    continue",
        "  }",
        "  set site [$row getSite]",
        "  set pitch [$row getSpacing]",
        "  set name [$row getName]",
        "  set orient [$row getOrient]",
        "  odb::dbRow_destroy $row",
        "  set west_sites [expr { ($x1 - [$box xMin]) / $pitch }]",
        "  if { $west_sites > 0 } {",
        "    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch",
        "  }",
        "  set east_start [expr { [$box xMin] + (($x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch }]",
        "  set east_sites [expr { ([$box xMax] - $east_start) / $pitch }]",
        "  if { $east_sites > 0 } {",
        "    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $pitch",
        "  }",
        "}",
    ]

    def bottom(low, high):
        return f"bottom:{low:.1f}-{high:.1f}"

    pins = [
        "# CLOCK, RESET, RECEIVED CELLS AND LOOKUPS",
        f"set_io_pin_constraint -region {bottom(centre - 16, centre + 16)} "
        "-pin_names {clk rst_n rx_* lookup_* result_*}",
        "",
        "# RING",
        f"set_io_pin_constraint -region {bottom(centre - 52, centre - 18)} -pin_names {{ring_*}}",
        "",
        "# TEST",
        f"set_io_pin_constraint -region {bottom(centre + 18, centre + 64)} "
        "-pin_names {scan_* test_mode}",
        "",
        "# BROADCAST CELLS",
        f"set_io_pin_constraint -region right:{core[1]:.1f}-{die_height / 2:.1f} -pin_names {{bcast_*}}",
        "",
        "# DEPTH REPORTS",
        "# Each tile takes its bits from the edge straight above it.",
        "foreach t {0 1 2 3} x {" + " ".join(f"{x:.3f}" for x in tile_xs) + "} {",
        "  set names [list \"depth_valid\\[$t\\]\" \"depth_ready\\[$t\\]\"]",
        "  for {set bit [expr { 96 * $t }]} {$bit < 96 * $t + 96} {incr bit} {",
        "    lappend names \"depth_data\\[$bit\\]\"",
        "  }",
        f"  set_io_pin_constraint -region top:[expr {{ $x + 1.0 }}]-[expr {{ $x + {tile_width - 1.0:.3f} }}] "
        "-pin_names $names",
        "}",
    ]
    return lines, macros, pins


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline and write its floorplan scripts.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("stat", help="Yosys statistics of the synthesized netlist")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the partitions (fcu_top)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef)
    counts = read_cell_counts(args.stat)
    report = []

    if args.level == "fcu_top":
        for name in (LEVELS["fcu_top"]["tile"], LEVELS["fcu_top"]["link_select"]):
            if name not in sizes:
                sys.exit(f"floorplan.py: no abstract for {name}")
        lines, macros, pins = top_floorplan(sizes, counts, report)
    else:
        plan = LEVELS[args.level]
        core_width, core_height = partition_outline(args.level, counts, sizes, report)
        lines, core = outline_lines(core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN)
        report.append(f"die                       {core_width + 2 * CORE_MARGIN:.3f} x "
                      f"{core_height + 2 * CORE_MARGIN:.3f} um")
        build = tile_floorplan if args.level == "fcu_tile" else link_select_floorplan
        macros, pins = build(core, plan["macro"], sizes[plan["macro"]], plan["halo"])

        # The tile's vertical M5 straps run to the die edge through the pin
        # rows, so the pin slots over them are left empty.
        if args.level == "fcu_tile":
            pdn = os.path.join(os.path.dirname(os.path.abspath(__file__)), args.level, "pdn.tcl")
            exclusions = strap_exclusions(core, pdn, "M5")
            lines.append("export PLACE_PINS_ARGS = " + " ".join(exclusions))
        else:
            clock_x = link_select_clock_x(core)
            lines.append(f"export PLACE_PINS_ARGS = -exclude bottom:{clock_x - CLOCK_CLEARANCE:.3f}-"
                         f"{clock_x + CLOCK_CLEARANCE:.3f}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write("\n".join(macros) + "\n")
    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        out.write("\n".join(pins) + "\n")
    with open(os.path.join(args.out, "outline.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
