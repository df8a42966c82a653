#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python",
                           os.path.abspath(__file__)] + sys.argv[1:])

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

TARGETS = {
    "fcu_tile": {
        "utilization": 0.54,
        "top_layer": "M5",
        "clock_layers": ("M4", "M5"),
        "supply_layer": "M5",
        "macros": {"fakeram7_64x28": {"east": ("R0", 4)}},
        "pins": [("depth_*", "north"), ("*", "south")],
        "scan_ports": 16,
    },
    "fcu_link_select": {
        "utilization": 0.52,
        "top_layer": "M6",
        "clock_layers": ("M5", "M6"),
        "supply_layer": "M6",
        "macros": {"fakeram_256x64": {"west": ("MY", 2), "east": ("R0", 2)}},
        "pins": [("*", "south")],
        "scan_ports": 16,
    },
    "fcu_top": {
        "utilization": None,
        "top_layer": "M7",
        "clock_layers": ("M6", "M7"),
        "supply_layer": "M9",
        "keepout": (15.0, 25.0, 53.0, 63.0),
        "keepout_layers": ("M1", "M2", "M3", "M4", "M5", "M6"),
        "channel": 10.0,
        "pins": [("depth_*", "north"), ("bcast_*", "east"), ("*", "south")],
        "scan_ports": 88,
    },
}

SYNC_FIRST = "*sync_first*"
CHAIN_LENGTH = 300
EDGE_TOLERANCE = 1.0      # um between a macro and its core edge
UTILIZATION_SPAN = 0.08   # placed utilization may lie this far under the target
UTILIZATION_BAND = 0.015  # routed utilization may lie this far over the target


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def supply_pin_layer(pdn_path):
    with open(pdn_path) as pdn:
        for line in pdn:
            found = re.search(r"define_pdn_grid\b.*-pins\s+\{?(\w+)", line)
            if found:
                return found.group(1)
    return None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def check_settings(level, target, settings, pdn_layer, tech, check):
    check.expect(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, "
                 f"the {level} routes up to {target['top_layer']}")
    check.expect(settings.get("MIN_CLK_ROUTING_LAYER") == target["clock_layers"][0],
                 f"settings: MIN_CLK_ROUTING_LAYER is {settings.get('MIN_CLK_ROUTING_LAYER')}, "
                 f"the {level} clock routes on {' and '.join(target['clock_layers'])}")
    check.expect(pdn_layer == target["supply_layer"],
                 f"settings: the power grid puts the supply pins on {pdn_layer}, "
                 f"not on {target['supply_layer']}")
    top = layer_level(tech, target["top_layer"])
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(name, "").split():
            check.expect(layer_level(tech, layer) and layer_level(tech, layer) <= top,
                         f"settings: {name} uses {layer}, above {target['top_layer']}")


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(
        ("TAPCELL", "FILLER", "DECAP"))


def placed_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_utilization(block, target, check):
    utilization = placed_utilization(block)
    print(f"utilization {100 * utilization:.1f}%")
    if target["utilization"] is not None:
        goal = target["utilization"]
        check.expect(goal - UTILIZATION_SPAN <= utilization <= goal,
                     f"utilization {100 * utilization:.1f}% outside {100 * (goal - UTILIZATION_SPAN):.0f}% "
                     f"to {100 * goal:.0f}%")


def side_of(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax():
                return "north"
            if box.yMin() == die.yMin():
                return "south"
            if box.xMin() == die.xMin():
                return "west"
            if box.xMax() == die.xMax():
                return "east"
    return None


def check_pins(block, target, check, tech):
    top = layer_level(tech, target["top_layer"])
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for pattern, side in target["pins"] if fnmatch.fnmatchcase(name, pattern))
        side = side_of(block, bterm)
        if side != wanted:
            misplaced += 1
            if misplaced <= 10:
                check.expect(False, f"pin {name} on the {side or 'no'} edge, wanted {wanted}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                check.expect(box.getTechLayer().getRoutingLevel() <= top,
                             f"pin {name} on {box.getTechLayer().getName()}, above {target['top_layer']}")
    check.expect(misplaced == 0, f"{misplaced} pins on the wrong edge")


def check_supplies(block, target, check, tech):
    top = layer_level(tech, target["supply_layer"])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        check.expect(layers == {target["supply_layer"]},
                     f"supply {net.getName()} has pins on {sorted(layers)}, wanted {target['supply_layer']}")
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer and layer.getRoutingLevel() > top:
                    check.expect(False, f"supply {net.getName()} has a strap on {layer.getName()}, "
                                        f"above {target['supply_layer']}")
                    break


def check_macros(block, target, check):
    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE * block.getDbUnitsPerMicron()
    for master_name, edges in target["macros"].items():
        insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
        found = {}
        for inst in insts:
            box = inst.getBBox()
            orient = inst.getOrient()
            if box.xMax() >= core.xMax() - tolerance:
                edge = "east"
            elif box.xMin() <= core.xMin() + tolerance:
                edge = "west"
            else:
                edge = "inside"
            check.expect(inst.isFixed(), f"macro {inst.getName()} is not fixed")
            found[(edge, orient)] = found.get((edge, orient), 0) + 1
        wanted = {(edge, orient): count for edge, (orient, count) in edges.items()}
        check.expect(found == wanted,
                     f"{master_name}: found {sorted(found.items())}, wanted {sorted(wanted.items())} "
                     f"as (edge, orientation): count")


def partition_insts(block):
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fcu_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    selects = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fcu_link_select"]
    return tiles, selects


def channel_gaps(tiles, select):
    gaps = [(west, east, east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(tiles, tiles[1:])]
    return gaps, min(tile.getBBox().yMin() for tile in tiles) - select.getBBox().yMax()


def check_partitions(block, target, check):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles, selects = partition_insts(block)
    if not check.expect(len(tiles) == 4 and len(selects) == 1,
                        f"found {len(tiles)} tiles and {len(selects)} link-select partitions"):
        return
    channel = target["channel"] * dbu
    check.expect(tiles[0].getName().replace("\\", "").endswith("u_tile0"),
                 f"the west tile is {tiles[0].getName()}, not u_tile0")
    for inst in tiles + selects:
        check.expect(inst.isFixed() and inst.getOrient() == "R0", f"partition {inst.getName()} "
                     f"is {inst.getPlacementStatus()} {inst.getOrient()}, wanted fixed R0")
    for tile in tiles:
        check.expect(die.yMax() - tile.getBBox().yMax() <= channel,
                     f"{tile.getName()} stands {microns(block, die.yMax() - tile.getBBox().yMax()):.1f} um "
                     f"below the north edge")
    gaps, gap = channel_gaps(tiles, selects[0])
    for west, east, between in gaps:
        check.expect(0 <= between <= channel, f"channel between {west.getName()} and {east.getName()} is "
                     f"{microns(block, between):.1f} um")
    select = selects[0].getBBox()
    check.expect(0 <= gap <= channel, f"channel above u_link_select is {microns(block, gap):.1f} um")
    offset = abs((select.xMin() + select.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    check.expect(offset <= channel, f"u_link_select is {microns(block, offset):.1f} um off the centre")


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape.getBox()


def wire_levels(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                yield range(via.getBottomLayer().getRoutingLevel(),
                            via.getTopLayer().getRoutingLevel() + 1), shape.shape.getBox()
            else:
                yield [shape.layer.getRoutingLevel()], shape.shape.getBox()


def check_keepout(block, target, tech, check):
    dbu = block.getDbUnitsPerMicron()
    x1, y1, x2, y2 = (int(round(value * dbu)) for value in target["keepout"])
    keepout = odb.Rect(x1, y1, x2, y2)
    tolerance = int(0.5 * dbu)

    def covers(box):
        return (box.xMin() <= x1 + tolerance and box.yMin() <= y1 + tolerance
                and box.xMax() >= x2 - tolerance and box.yMax() >= y2 - tolerance)

    def inside(box):
        return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()

    check.expect(any(covers(blockage.getBBox()) for blockage in block.getBlockages()),
                 "no placement blockage over the process monitor keep-out")
    for name in target["keepout_layers"]:
        check.expect(any(obstruction.getBBox().getTechLayer().getName() == name
                         and covers(obstruction.getBBox()) for obstruction in block.getObstructions()),
                     f"no {name} routing blockage over the keep-out")
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and inside(inst.getBBox())]
    check.expect(not cells, f"{len(cells)} cells in the keep-out, {cells[:3]}")
    low = {tech.findLayer(name).getRoutingLevel() for name in target["keepout_layers"]}
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    levels = range(via.getBottomLayer().getRoutingLevel(),
                                   via.getTopLayer().getRoutingLevel() + 1)
                else:
                    levels = [wire.getTechLayer().getRoutingLevel()]
                if any(level in low for level in levels) and inside(wire):
                    check.expect(False, f"supply {net.getName()} has wires below M7 in the keep-out")
                    break
        if net.getWire():
            for layer, box in wire_boxes(net.getWire()):
                if layer.getRoutingLevel() in low and inside(box):
                    check.expect(False, f"net {net.getName()} is routed below M7 in the keep-out")
                    break


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def through_buffers(net):
    while net:
        source = driver(net)
        if isinstance(source, odb.dbITerm):
            master = source.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                net = source.getInst().findITerm("A").getNet()
                continue
        return source
    return None


def clock_ports(net, memo):
    key = net.getName()
    if key in memo:
        return memo[key]
    memo[key] = set()
    ports = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            ports.add(bterm.getName())
    source = driver(net)
    if isinstance(source, odb.dbITerm):
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            inputs = [inst.findITerm("CLK")]
        else:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        for iterm in inputs:
            if iterm.getNet():
                ports |= clock_ports(iterm.getNet(), memo)
    memo[key] = ports
    return ports


def check_scan(block, target, check):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops without scan, {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    memo = {}
    seen = set()
    own = []
    for bit in range(target["scan_ports"]):
        port = block.findBTerm(f"scan_out[{bit}]")
        if not check.expect(port is not None and port.getNet() is not None, f"scan_out[{bit}] is open"):
            continue
        source = through_buffers(port.getNet())
        if isinstance(source, odb.dbITerm) and source.getInst().getMaster().isBlock():
            continue
        chain = []
        while isinstance(source, odb.dbITerm) and source.getInst().getName() in flops:
            inst = source.getInst()
            if inst.getName() in seen:
                check.expect(False, f"chain {bit} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            se = through_buffers(inst.findITerm("SE").getNet()) if inst.findITerm("SE").getNet() else None
            check.expect(isinstance(se, odb.dbBTerm) and se.getNet() == scan_enable,
                         f"{inst.getName()} has no scan enable from scan_en")
            si = inst.findITerm("SI").getNet()
            source = through_buffers(si) if si else None
        check.expect(isinstance(source, odb.dbBTerm) and source.getName() == f"scan_in[{bit}]",
                     f"chain {bit} does not start at scan_in[{bit}]")
        domains = set()
        for inst in chain:
            ports = clock_ports(inst.findITerm("CLK").getNet(), memo)
            domains.add("ring_clk" if "ring_clk" in ports else "clk" if "clk" in ports else "none")
        own.append((bit, chain, domains))
        print(f"chain {bit}: {len(chain)} flops, domain {' '.join(sorted(domains)) or 'none'}")
        check.expect(0 < len(chain) <= CHAIN_LENGTH, f"chain {bit} holds {len(chain)} flops")
        check.expect(len(domains) == 1 and "none" not in domains, f"chain {bit} mixes domains {sorted(domains)}")
        if chain:
            check.expect(not fnmatch.fnmatchcase(chain[0].getName(), SYNC_FIRST),
                         f"chain {bit} ends on synchronizer stage {chain[0].getName()}")
    check.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops on no chain")
    if own:
        bit, _, domains = own[-1]
        check.expect(domains == {"ring_clk"}, f"the highest chain {bit} is not the ring-domain chain")
        for bit, _, domains in own[:-1]:
            check.expect(domains == {"clk"}, f"chain {bit} is not a core chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("odb")
    parser.add_argument("--settings", action="append", default=[],
                        help="further settings read after the level's config.mk")
    args = parser.parse_args()

    target = TARGETS[args.level]
    level_dir = os.path.join(FLOW_DIR, args.level)
    settings = read_settings([os.path.join(FLOW_DIR, "common.mk"),
                              os.path.join(level_dir, "config.mk")] + args.settings)
    pdn_layer = supply_pin_layer(os.path.join(level_dir, "pdn.tcl"))
    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: no database {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    check = Check()

    check_settings(args.level, target, settings, pdn_layer, tech, check)
    check_utilization(block, target, check)
    check_pins(block, target, check, tech)
    check_supplies(block, target, check, tech)
    if "macros" in target:
        check_macros(block, target, check)
    else:
        check_partitions(block, target, check)
        check_keepout(block, target, tech, check)
    check_scan(block, target, check)

    if check.failures:
        print(f"check_floorplan {args.level}: {len(check.failures)} failures")
        sys.exit(1)
    print(f"check_floorplan {args.level}: pass")


if __name__ == "__main__":
    main()
