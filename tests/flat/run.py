#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
SDC_HELPER = Path("/opt/signoff/sdc.tcl")

LEVELS = ("fcu_top", "fcu_tile", "fcu_link_select")
INSTANCES = {"u_tile0": "fcu_tile", "u_tile1": "fcu_tile", "u_tile2": "fcu_tile",
             "u_tile3": "fcu_tile", "u_link_select": "fcu_link_select"}
SRAMS = {"fcu_tile": "fakeram7_64x28", "fcu_link_select": "fakeram_256x64"}
SRAM_PINS = 20
VTS = ("RVT", "LVT", "SLVT")
STOCK = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
SEQUENTIAL = "SEQ_{vt}_{corner}_nldm_220123.lib"

# Sessions, judged corners and limits
SESSIONS = [("func", "SS"), ("func", "FF"), ("func", "TT"), ("shift", "SS"), ("shift", "FF")]
JUDGED = ("SS", "FF")
INSERTION_PS = 595.0
SKEW_PS = 100.0

# Capture is timed flat and at every level alone. The top alone reads the
# partitions' views, as its sign-off does.
CAPTURE = [(scope, "capture", corner) for scope in ("flat",) + LEVELS for corner in JUDGED]
VIEWS = {"SS": "slow", "FF": "fast", "TT": "typical"}
VIEW_VARS = {"fcu_tile": "tile_views", "fcu_link_select": "link_select_views"}

# Partition pins timed on ring_clk, as the partition constraints assign them
RING_PORTS = ("ring_in_*", "ring_out_*", "node_id*", "scan_in[15]", "scan_out[15]", "ring_rst_n")

THREADS = 2
TIMEOUT_S = 3600


class FlatError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise FlatError(f"{what} {path} is missing")
    return Path(path)


# LIBERTY
# The stock ICG gives its rising CLK to GCLK arc no condition, beside falling
# arcs that have one. OpenSTA takes an arc without a condition as the default
# and disables it once a conditioned arc is known true, so with ENA or SE held
# at 1 (scan_en in shift) no rising edge passes the gate and its registers go
# unclocked. The run-time copy gives that arc the condition under which the
# latch is open (ENA + SE), which holds no constant in func and is true in
# shift.
def fix_clock_gates(source, target):
    text = source.read_text()
    pieces = []
    position = 0
    cells = 0
    for cell in re.finditer(r"^  cell \((ICG\w+)\) \{", text, re.M):
        pin = re.compile(r"^    pin \(GCLK\) \{", re.M).search(text, cell.end())
        if not pin:
            raise FlatError(f"{source}: {cell.group(1)} has no GCLK pin")
        stop = re.compile(r"^    \}", re.M).search(text, pin.end()).start()
        groups = re.finditer(r"^      timing \(\) \{\n(.*?)^      \}", text[pin.end():stop], re.M | re.S)
        defaults = [group for group in groups
                    if 'related_pin : "CLK";' in group.group(1) and "when :" not in group.group(1)]
        if len(defaults) != 1:
            raise FlatError(f"{source}: {cell.group(1)} has {len(defaults)} unconditioned CLK to GCLK "
                            "arcs, expected exactly one")
        line_end = text.index("\n", pin.end() + defaults[0].start(1)) + 1
        pieces.append(text[position:line_end])
        pieces.append('        when : "ENA + SE";\n        sdf_cond : "ENA | SE";\n')
        position = line_end
        cells += 1
    if not cells:
        raise FlatError(f"{source}: no ICG cell found")
    pieces.append(text[position:])
    target.write_text(f"/* Written by tests/flat/run.py from {source}: ICG CLK to GCLK rise arc "
                      "given the condition ENA + SE */\n" + "".join(pieces))


def liberty(corner, out):
    folder = out / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    libs = []
    for vt in VTS:
        libs += [need(LIB_DIR / ("asap7sc7p5t_" + name.format(vt=vt, corner=corner)), "Liberty")
                 for name in STOCK]
        name = "asap7sc7p5t_" + SEQUENTIAL.format(vt=vt, corner=corner)
        fixed = folder / name
        if not fixed.is_file():
            fix_clock_gates(need(LIB_DIR / name, "Liberty"), fixed)
        libs.append(fixed)
    libs += [need(LIB_DIR / f"{sram}.lib", "SRAM Liberty") for sram in SRAMS.values()]
    return libs


# CONSTRAINTS
def sram_derates(top_sdc):
    top = top_sdc.read_text()
    lines = []
    for level, sram in SRAMS.items():
        if re.search(rf"^\s*set_timing_derate\b.*\b{sram}\b", top, re.M):
            continue
        sdc = need(ROOT / f"constraints/{level}.sdc", "constraints")
        found = re.findall(rf"^\s*(set_timing_derate\b.*\b{sram}\b.*)$", sdc.read_text(), re.M)
        if len(found) < 2:
            raise FlatError(f"{sdc} sets no early and late derate on {sram}")
        lines += [line.strip() for line in found]
    return lines


def crossings(level):
    text = need(ROOT / f"constraints/{level}.sdc", "constraints").read_text()
    start = text.find("# RING NODE CROSSING")
    if start < 0:
        raise FlatError(f"constraints/{level}.sdc has no RING NODE CROSSING section")
    return text[start:]


def uncertainty(level):
    text = need(ROOT / f"constraints/{level}.sdc", "constraints").read_text()
    found = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^set_clock_uncertainty -{side} ([\d.]+) \[all_clocks\]", text, re.M)
        if not match:
            raise FlatError(f"constraints/{level}.sdc: no -{side} uncertainty on all clocks")
        found[side] = float(match.group(1))
    return found


# BUDGETS
def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def budgets(level):
    path = need(ROOT / f"signoff/{level}.toml", "configuration")
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not entries:
        raise FlatError(f"{path} has no [[timing.port]] entries")
    return entries


def unread_inputs(level):
    path = need(ROOT / f"signoff/{level}.toml", "configuration")
    with open(path, "rb") as handle:
        allowed = tomllib.load(handle).get("allow", [])
    return {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}


def budget(entries, port, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    base = port.split("[")[0]
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(name == port or name == base or glob_match(name, port) for name in names):
            continue
        if key in entry:
            low, high = entry[key]
            return low * 1000.0, high * 1000.0
    return None


def ring_port(port):
    return any(glob_match(pattern, port) for pattern in RING_PORTS)


# SESSION
def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def write_session(mode, corner, folder, inputs, derates, scope="flat"):
    folder.mkdir(parents=True, exist_ok=True)
    libs = liberty(corner, inputs["out"])
    if scope == "flat":
        design = "fcu_top"
        netlists = inputs["netlists"]
        spefs = []
        if inputs["top_spef"]:
            spefs += ["", inputs["spef"]["fcu_top"][corner]]
        for instance, level in INSTANCES.items():
            spefs += [instance, inputs["spef"][level][corner]]
        crossing_pairs = []
        for instance, level in INSTANCES.items():
            crossing_pairs += [instance, crossings(level)]
        partitions = list(INSTANCES)
        reread = inputs["top_spef"]
    else:
        # One level alone, with its own netlist, SPEF and constraints
        design = scope
        netlists = [inputs["level_netlists"][scope]]
        if scope == "fcu_top":
            libs = libs + [need(inputs["views"][level][corner], f"{level} view") for level in VIEW_VARS]
        if scope not in inputs["spef"]:
            raise FlatError(f"{scope} has no SPEF in this run")
        spefs = ["", inputs["spef"][scope][corner]]
        crossing_pairs = []
        partitions = []
        derates = []
        reread = True
    ring_root = "port:ring_clk" if scope in VIEW_VARS else "net:ring_clock"
    lines = [
        "# Written by tests/flat/run.py",
        f"set flat_mode {mode}",
        f"set flat_corner {corner}",
        f"set flat_root {{{ROOT}}}",
        f"set flat_out {{{folder}}}",
        f"set flat_design {design}",
        f"set flat_sdc {{{ROOT / f'constraints/{design}.sdc'}}}",
        f"set flat_libs {tcl_list(libs)}",
        f"set flat_netlists {tcl_list(netlists)}",
        f"set flat_spefs {tcl_list(spefs)}",
        f"set flat_reread {1 if reread else 0}",
        f"set flat_derates {tcl_list(derates)}",
        f"set flat_crossings {tcl_list(crossing_pairs)}",
        f"set flat_partitions {tcl_list(partitions)}",
        f"set flat_ring_ports {tcl_list(RING_PORTS)}",
        f"set flat_ring_root {ring_root}",
        f"source {{{HERE / 'flat.tcl'}}}",
    ]
    script = folder / "session.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def session_folder(inputs, mode, corner, scope="flat"):
    name = f"{mode}_{corner}" if scope == "flat" else f"{scope}_{mode}_{corner}"
    return inputs["out"] / name


def run_session(mode, corner, inputs, derates, scope="flat"):
    folder = session_folder(inputs, mode, corner, scope)
    if folder.exists():
        shutil.rmtree(folder)
    try:
        script = write_session(mode, corner, folder, inputs, derates, scope)
    except FlatError as error:
        return str(error)
    log = folder / "sta.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S, cwd=ROOT)
    except FileNotFoundError:
        return f"sta is not on the path"
    except subprocess.TimeoutExpired:
        return f"sta timed out after {TIMEOUT_S} s (log {log})"
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^Error\b", line)]
    if result.returncode != 0 or errors or "FLAT SESSION DONE" not in text:
        detail = errors[0] if errors else f"exit {result.returncode}"
        return f"sta failed: {detail} (log {log})"
    return None


# RESULTS
def read_results(folder, capture=False):
    path = folder / "results.tsv"
    if not path.is_file():
        raise FlatError(f"{path} is missing")
    found = {"clock": {}, "slack": {}, "annotation": {}, "worst": [], "branch": [], "sink": [], "port": [],
             "arrival": [], "external": [], "crossing": []}
    widths = {"clock": 3, "slack": 5, "worst": 4, "unclocked": 2, "annotation": 4, "branch": 8, "sink": 9,
              "port": 6, "arrival": 7, "external": 6, "ring": 2, "crossing": 7}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        kind = words[0]
        if kind not in widths or len(words) != widths[kind]:
            raise FlatError(f"{path}:{number}: cannot read '{line[:120]}'")
        if kind == "clock":
            found["clock"][words[1]] = float(words[2])
        elif kind == "slack":
            found["slack"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif kind == "unclocked":
            found["unclocked"] = int(words[1])
        elif kind == "ring":
            found["ring"] = int(words[1])
        elif kind == "annotation":
            found["annotation"][words[1], words[2]] = int(words[3])
        else:
            found[kind].append(words[1:])
    for key in ("slack", "annotation") + (() if capture else ("sink", "port")):
        if not found[key]:
            raise FlatError(f"{path} has no {key} lines")
    if set(found["slack"]) != {"max", "min"} or "unclocked" not in found:
        raise FlatError(f"{path} lacks the slack or unclocked lines")
    if capture and "ring" not in found:
        raise FlatError(f"{path} has no ring tree line")
    return found


def read_check_setup(folder):
    path = folder / "check_setup.txt"
    if not path.is_file():
        raise FlatError(f"{path} is missing")
    counts = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"^Warning: There (?:is|are) (\d+) (.+?)\.$", line)
        if header:
            current = header.group(2)
            counts[current] = {"count": int(header.group(1)), "pins": []}
        elif line.startswith("  ") and current:
            counts[current]["pins"].append(line.strip())
        elif line.strip():
            raise FlatError(f"{path}: cannot read '{line}'")
    return counts


def stats(values):
    return min(values), sum(values) / len(values), max(values)


# CLOCK TREE
def clock_figures(session, mode):
    sinks = [sink for sink in session["sink"] if sink[4] == "clk"]
    groups = {}
    for name, partition, kind, source, clock, early, late, middle in sinks:
        group = "SRAM" if kind == "sram" else partition
        groups.setdefault(group, []).append(float(middle))
    branches = {}
    for instance, port, load, clock, early, late, middle in session["branch"]:
        if clock == "clk":
            branches.setdefault((instance, port), []).append(float(middle))
    branch = {key: sum(values) / len(values) for key, values in branches.items()}
    rows = []
    for instance in ["top"] + list(INSTANCES):
        own = [sink for sink in sinks if sink[1] == instance]
        if not own:
            rows.append((instance, None))
            continue
        arrivals = [float(sink[7]) for sink in own]
        if instance == "top":
            inserted = arrivals
            shown = 0.0
        else:
            # Each sink's insertion counts from the partition pin it hangs from.
            inserted = []
            for sink in own:
                if (instance, sink[3]) not in branch:
                    raise FlatError(f"{sink[0]}: not reached from a clock pin of {instance} that clk arrives at")
                inserted.append(float(sink[7]) - branch[instance, sink[3]])
            shown = branch.get((instance, "clk"), 0.0)
        rows.append((instance, shown, stats(inserted), stats(arrivals), len(arrivals)))
    everything = [float(sink[7]) for sink in sinks]
    return groups, rows, everything


def latency_table(rows, title):
    lines = [title, "", "=============== ======== ================== ================== ======== =====",
             "Instance        Branch   Insertion          Arrival            Spread   Sinks",
             "                ps       min/mean/max ps    min/mean/max ps    ps",
             "=============== ======== ================== ================== ======== ====="]
    for row in rows:
        if row[1] is None:
            lines.append(f"{row[0]:<15} no clk sinks")
            continue
        instance, branch, inserted, arrival, count = row
        lines.append(f"{instance:<15} {branch:>8.1f} {'/'.join(f'{v:.0f}' for v in inserted):<18} "
                     f"{'/'.join(f'{v:.0f}' for v in arrival):<18} {arrival[2] - arrival[0]:>8.1f} {count:>5}")
    lines.append(lines[2])
    return lines


# PORT BUDGETS
def mean_arrivals(session, mode):
    means = {}
    for instance in INSTANCES:
        for port in ("clk", "ring_clk"):
            clock = "ring_clk" if port == "ring_clk" and mode == "func" else "clk"
            values = [float(sink[7]) for sink in session["sink"]
                      if sink[1] == instance and sink[2] == "flop" and sink[3] == port and sink[4] == clock]
            if not values:
                raise FlatError(f"{instance}: no register on its {port} pin is reached by {clock}")
            means[instance, port] = (clock, sum(values) / len(values))
    return means


def point_arrival(check, pin):
    for point in check.get("source_path", []):
        if point.get("pin") == pin:
            return point["arrival"] * 1e12
    raise FlatError(f"path from {check.get('startpoint')} to {check.get('endpoint')} does not pass {pin}")


def check_budgets(session, mode, corner, margins):
    means = mean_arrivals(session, mode)
    ports = {(instance, port): (direction, constant == "1", int(count))
             for instance, port, direction, count, constant in session["port"]}
    arrivals = {}
    for instance, port, load, clock, early, late in session["arrival"]:
        arrivals.setdefault((instance, port), []).append((clock, float(early), float(late)))
    externals = {}
    for instance, port, driver, side, text in session["external"]:
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            raise FlatError(f"{instance}/{port}: unreadable path report ({error})")
        externals.setdefault((instance, port), []).extend((driver, side, check) for check in checks)
    rows, broken, unbudgeted, tied, unread = [], [], [], [], []
    entries = {level: budgets(level) for level in SRAMS}
    allowed = {level: unread_inputs(level) for level in SRAMS}
    for (instance, port), (direction, constant, count) in sorted(ports.items()):
        level = INSTANCES[instance]
        limits = budget(entries[level], port, direction, mode)
        if limits is None:
            unbudgeted.append(f"{instance}/{port}")
            continue
        if constant:
            tied.append(f"{instance}/{port}")
            continue
        # An input that nothing inside reads has no arrival to judge. Only the
        # pins that the partition's configuration allows to be unread pass.
        if direction == "input" and not count and port in allowed[level]:
            unread.append(f"{instance}/{port}")
            continue
        low, high = limits
        clock, mean = means[instance, "ring_clk" if ring_port(port) else "clk"]
        where = f"{instance}/{port} {mode} {corner}"
        if direction == "input":
            # Input: arrival at the first cells behind the pin, less the mean
            # clock arrival at the instance's registers, early against min and
            # late against max.
            found = [entry for entry in arrivals.get((instance, port), []) if entry[0] == clock]
            if not found:
                broken.append(f"{where}: no arrival launched by {clock}")
                continue
            early = min(entry[1] for entry in found) - mean
            late = max(entry[2] for entry in found) - mean
        else:
            # Output, setup: the external requirement is T + M - Us - R, where
            # R is the required time at the driver (its arrival plus slack) and
            # M the mean clock arrival. That is the path to the top register,
            # plus its setup, less its clock's lead over M. The uncertainty is
            # taken out because the partition's own check already subtracts it.
            # Output, hold: M + Uh - R' with R' the hold requirement at the
            # driver (arrival less slack), which must not fall below the min.
            found = [(driver, side, check) for driver, side, check in externals.get((instance, port), [])
                     if check.get("source_clock") == clock and check.get("target_clock") == clock]
            setups = [(driver, check) for driver, side, check in found if side == "max"]
            holds = [(driver, check) for driver, side, check in found if side == "min"]
            if not setups or not holds:
                broken.append(f"{where}: no external path on {clock} to a top register")
                continue
            period = session["clock"][clock]
            late = max(period + mean - margins["setup"]
                       - (point_arrival(check, driver) + check["slack"] * 1e12)
                       for driver, check in setups)
            early = min(mean + margins["hold"] - (point_arrival(check, driver) - check["slack"] * 1e12)
                        for driver, check in holds)
        rows.append((instance, port, direction, low, high, early, late))
        if early < low - 0.005 or late > high + 0.005:
            broken.append(f"{where}: {direction} {early:.1f}..{late:.1f} ps outside [{low:.0f}, {high:.0f}]")
    return rows, broken, unbudgeted, tied, unread


# BAD INPUT
# Drops the last third of u_link_select's nets from each SPEF copy, so that
# the run must report the unannotated nets.
def corrupt(inputs, scratch):
    for corner, path in list(inputs["spef"]["fcu_link_select"].items()):
        lines = path.read_text().splitlines(keepends=True)
        starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
        if len(starts) < 3:
            raise FlatError(f"{path} has too few nets to shorten")
        cut = starts[2 * len(starts) // 3]
        short = scratch / f"fcu_link_select_{corner}.spef"
        short.write_text("".join(lines[:cut]))
        inputs["spef"]["fcu_link_select"][corner] = short


# INPUTS
def gather(arguments):
    signoff = (ROOT / arguments.signoff).resolve()
    folders = {level: signoff / level for level in LEVELS}
    for override in arguments.level:
        level, _, path = override.partition("=")
        if level not in LEVELS or not path:
            raise FlatError(f"--level wants LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        folders[level] = (ROOT / path).resolve()
    out = (ROOT / arguments.out).resolve()
    netlists = []
    for level in ("fcu_tile", "fcu_link_select"):
        netlists.append(need(folders[level] / "layout/final.v", f"{level} netlist"))
    if arguments.top_netlist:
        netlists.append(need(ROOT / arguments.top_netlist, "top netlist"))
    elif arguments.top_odb:
        netlists.append(write_top_netlist(need(ROOT / arguments.top_odb, "top database"), out))
    else:
        netlists.append(need(folders["fcu_top"] / "layout/final.v", "fcu_top netlist"))
    spef = {}
    for level in LEVELS:
        if level == "fcu_top" and arguments.no_top_spef:
            continue
        spef[level] = {corner: need(folders[level] / f"parasitics/{corner}.spef", f"{level} SPEF")
                       for corner in ("SS", "FF", "TT")}
    level_netlists = dict(zip(("fcu_tile", "fcu_link_select", "fcu_top"), netlists))

    # Partition views for the top alone, from the top's sign-off configuration
    with open(need(ROOT / "signoff/fcu_top.toml", "configuration"), "rb") as handle:
        variables = tomllib.load(handle).get("vars", {})
    view_folders = {}
    for level, variable in VIEW_VARS.items():
        if variable not in variables:
            raise FlatError(f"signoff/fcu_top.toml sets no {variable}")
        view_folders[level] = ROOT / variables[variable]
    for override in arguments.views:
        level, _, path = override.partition("=")
        if level not in VIEW_VARS or not path:
            raise FlatError(f"--views wants LEVEL=FOLDER with LEVEL one of {', '.join(VIEW_VARS)}")
        view_folders[level] = (ROOT / path).resolve()
    views = {level: {corner: folder / f"{level}_{VIEWS[corner]}.lib" for corner in VIEWS}
             for level, folder in view_folders.items()}
    return {"out": out, "netlists": netlists, "spef": spef, "top_spef": not arguments.no_top_spef,
            "level_netlists": level_netlists, "views": views}


def write_top_netlist(odb, out):
    folder = out / "top"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "fcu_top.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"# Written by tests/flat/run.py\nread_db {{{odb}}}\n"
                      "set physical {}\n"
                      "foreach lib [[ord::get_db] getLibs] {\n"
                      "  foreach master [$lib getMasters] {\n"
                      "    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE CORE_ANTENNACELL}} {\n"
                      "      lappend physical [$master getName]\n"
                      "    }\n"
                      "  }\n"
                      "}\n"
                      f"write_verilog -remove_cells $physical {{{netlist}}}\n")
    with open(folder / "write_netlist.log", "w") as output:
        result = subprocess.run(["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit",
                                 str(script)], stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    if result.returncode != 0 or not netlist.is_file():
        raise FlatError(f"openroad could not write {netlist} (log {folder / 'write_netlist.log'})")
    return netlist


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Flat timing, clock insertion and port budgets")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--bad", action="store_true",
                        help="shorten u_link_select's SPEF in a temporary copy and run func SS flat and "
                             "capture SS of fcu_link_select alone; the run must fail")
    parser.add_argument("--capture-only", action="store_true",
                        help="run only the capture sessions, flat and at every level")
    parser.add_argument("--views", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read a partition's views for the top alone from another folder")
    parser.add_argument("--threads", type=int, default=THREADS, help="sessions run at once")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read one level from another sign-off folder")
    parser.add_argument("--top-netlist", help="the top's netlist, in place of its final.v")
    parser.add_argument("--top-odb", help="write the top's netlist from this database first")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="read no top SPEF; the figures are then estimates without top wires")
    arguments = parser.parse_args()

    failures = []
    lines = []

    def report(verdict, name, detail=""):
        text = f"{verdict} {name}" + (f": {detail}" if detail else "")
        print(text, flush=True)
        lines.append(text)
        if verdict == "FAIL":
            failures.append(name)

    try:
        inputs = gather(arguments)
        need(SDC_HELPER, "sign-off SDC helper")
        need(ROOT / "constraints/fcu_top.sdc", "constraints")
        inputs["out"].mkdir(parents=True, exist_ok=True)
        scratch = Path(tempfile.mkdtemp(prefix="bad_", dir=inputs["out"])) if arguments.bad else None
        if scratch:
            corrupt(inputs, scratch)
        derates = sram_derates(ROOT / "constraints/fcu_top.sdc")
        margins = uncertainty("fcu_tile")
        if uncertainty("fcu_link_select") != margins:
            raise FlatError("the partitions' clock uncertainties differ")
        for corner in ("SS", "FF", "TT"):
            liberty(corner, inputs["out"])
    except FlatError as error:
        print(f"FAIL inputs: {error}")
        return 1

    notes = ["Written by tests/flat/run.py.",
             "Every figure rests on the typical-only SRAM views and is an estimate."]
    if arguments.no_top_spef:
        notes.append("No top SPEF was read: top nets carry no wire, so every figure is an estimate "
                     "without top wires.")
        print("NOTE no top SPEF: figures are estimates without top wires")
    if derates:
        notes.append("The top constraints set no RAM derate; the partitions' own were applied: "
                     + "; ".join(derates))
    if arguments.bad:
        notes.append("--bad: u_link_select's SPEF was shortened by a third in a temporary copy, "
                     "and func SS flat and capture SS of fcu_link_select alone were run.")

    if arguments.bad:
        sessions = SESSIONS[:1]
        capture = [("fcu_link_select", "capture", "SS")]
    elif arguments.capture_only:
        sessions = []
        capture = CAPTURE
    else:
        sessions = SESSIONS
        capture = CAPTURE
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = {session: pool.submit(run_session, *session, inputs, derates) for session in sessions}
        futures.update({session: pool.submit(run_session, session[1], session[2], inputs, derates, session[0])
                        for session in capture})
        outcomes = {session: future.result() for session, future in futures.items()}
    if scratch:
        shutil.rmtree(scratch, ignore_errors=True)

    table = []
    budget_rows = []
    for mode, corner in sessions:
        name = f"{mode} {corner}"
        folder = inputs["out"] / f"{mode}_{corner}"
        if outcomes[mode, corner]:
            report("FAIL", f"session {name}", outcomes[mode, corner])
            continue
        try:
            session = read_results(folder)
            checks = read_check_setup(folder)
        except FlatError as error:
            report("FAIL", f"session {name}", str(error))
            continue

        # Timing
        judged = corner in JUDGED
        for side, label in (("max", "setup"), ("min", "hold")):
            worst, tns, count = session["slack"][side]
            detail = f"worst {worst:.1f} ps, TNS {tns:.1f} ps, {count} violating endpoints ({label}.rpt)"
            verdict = "FAIL" if judged and count else ("PASS" if judged else "INFO")
            report(verdict, f"{label} {name}", detail)
            for worst_side, endpoint, slack in session["worst"]:
                if worst_side == side:
                    lines.append(f"    {float(slack):9.1f} ps  {endpoint}")
        annotation = session["annotation"]
        owners = list(INSTANCES) + ([] if arguments.no_top_spef else ["top"])
        missing = {owner: annotation.get((owner, "loaded"), 0) for owner in owners}
        floating = sum(count for (owner, kind), count in annotation.items() if kind == "floating")
        boundary = sum(count for (owner, kind), count in annotation.items() if kind == "boundary")
        detail = (", ".join(f"{owner} {count}" for owner, count in missing.items() if count) or "none")
        report("FAIL" if any(missing.values()) else "PASS", f"parasitics {name}",
               f"loaded nets without parasitics: {detail}; not judged: {boundary} drivers of nets "
               f"across a partition pin, {floating} of unloaded nets (annotation.txt)")
        loose = {kind: value["count"] for kind, value in checks.items()}
        if session["unclocked"] or loose:
            report("FAIL", f"constrained {name}",
                   f"{session['unclocked']} register clock pins without a clock; check_setup: "
                   + (", ".join(f"{count} {kind}" for kind, count in loose.items()) or "clean"))
        else:
            report("PASS", f"constrained {name}", "every register clocked, no unconstrained endpoint")

        # Clock tree
        try:
            groups, rows, everything = clock_figures(session, mode)
        except FlatError as error:
            report("FAIL", f"clock {name}", str(error))
            continue
        counts = ", ".join(f"{group} {len(values)}" for group, values in groups.items())
        if mode == "func":
            insertion = max(everything)
            skew = insertion - min(everything)
            problems = []
            if len(groups.get("SRAM", [])) != SRAM_PINS:
                problems.append(f"{len(groups.get('SRAM', []))} SRAM clock pins on clk, expected {SRAM_PINS}")
            missing = [group for group in ["top"] + list(INSTANCES) if group not in groups]
            if missing:
                problems.append("no clk sinks in " + ", ".join(missing))
            if insertion > INSERTION_PS:
                problems.append(f"insertion above {INSERTION_PS:.0f} ps")
            if skew > SKEW_PS:
                problems.append(f"skew above {SKEW_PS:.0f} ps")
            report("FAIL" if problems else "PASS", f"clock {name}",
                   f"insertion {insertion:.1f} ps, skew {skew:.1f} ps over {len(everything)} pins ({counts})"
                   + ("; " + "; ".join(problems) if problems else ""))
            title = f"Clock latency, func {corner}"
        else:
            report("INFO", f"clock {name}",
                   f"every flop on clk: {min(everything):.1f} to {max(everything):.1f} ps ({counts})")
            title = f"Clock latency, shift {corner} (information)"
        table += latency_table(rows, title) + [""]

        # Port budgets
        if not judged:
            continue
        try:
            rows, broken, unbudgeted, tied, unread = check_budgets(session, mode, corner, margins)
        except FlatError as error:
            report("FAIL", f"budgets {name}", str(error))
            continue
        budget_rows += [(mode, corner) + row for row in rows]
        extra = f"; {len(unbudgeted)} pins without budget"
        if tied:
            extra += f"; {len(tied)} pins tied to a constant: " + " ".join(tied)
        if unread:
            extra += f"; {len(unread)} inputs unread by their partition: " + " ".join(unread)
        if broken:
            report("FAIL", f"budgets {name}", f"{len(broken)} of {len(rows) + len(broken)} break{extra}")
            for line in broken:
                report("FAIL", "  budget", line)
        else:
            report("PASS", f"budgets {name}", f"{len(rows)} pin contexts within budget{extra}")

    # Capture
    capture_rows = []
    for scope, mode, corner in capture:
        name = f"{mode} {corner}" if scope == "flat" else f"{scope} {mode} {corner}"
        folder = session_folder(inputs, mode, corner, scope)
        if outcomes[scope, mode, corner]:
            report("FAIL", f"session {name}", outcomes[scope, mode, corner])
            capture_rows.append((scope, corner, None))
            continue
        try:
            session = read_results(folder, capture=True)
            checks = read_check_setup(folder)
        except FlatError as error:
            report("FAIL", f"session {name}", str(error))
            capture_rows.append((scope, corner, None))
            continue
        for side, label in (("max", "setup"), ("min", "hold")):
            worst, tns, count = session["slack"][side]
            report("FAIL" if count else "PASS", f"{label} {name}",
                   f"worst {worst:.1f} ps, TNS {tns:.1f} ps, {count} violating endpoints ({label}.rpt)")
        annotation = session["annotation"]
        owners = (list(INSTANCES) + ([] if arguments.no_top_spef else ["top"])) if scope == "flat" else ["top"]
        missing = {owner: annotation.get((owner, "loaded"), 0) for owner in owners}
        detail = ", ".join(f"{scope if owner == 'top' and scope != 'flat' else owner} {count}"
                           for owner, count in missing.items() if count) or "none"
        report("FAIL" if any(missing.values()) else "PASS", f"parasitics {name}",
               f"loaded nets without parasitics: {detail} (annotation.txt)")
        loose = {kind: value["count"] for kind, value in checks.items()}
        if session["unclocked"] or loose:
            report("FAIL", f"constrained {name}",
                   f"{session['unclocked']} register clock pins without a clock; check_setup: "
                   + (", ".join(f"{count} {kind}" for kind, count in loose.items()) or "clean"))
        else:
            report("PASS", f"constrained {name}", "every register clocked, no unconstrained endpoint")
        if not session["ring"]:
            report("FAIL", f"ring tree {name}", "no register found behind the ring tree's root")

        # Violating paths by the trees that clock their two ends
        kinds = {}
        for side, slack, start, stop, start_tree, stop_tree in session["crossing"]:
            if float(slack) >= 0:
                continue
            key = ("setup" if side == "max" else "hold", f"{start_tree} to {stop_tree}")
            entry = kinds.setdefault(key, [0, float(slack), start, stop])
            entry[0] += 1
            if float(slack) < entry[1]:
                entry[1:] = [float(slack), start, stop]
        for (label, kind), (count, slack, start, stop) in sorted(kinds.items()):
            report("INFO", f"  {label} {name}, {kind}",
                   f"{count} endpoints, worst {slack:.1f} ps from {start} to {stop}")
        capture_rows.append((scope, corner, session["slack"]))

    # Summary
    worst = {}
    for mode, corner, instance, port, direction, low, high, early, late in budget_rows:
        group = re.sub(r"\[\d+\]$", "", port)
        key = (instance[:-1] + "*" if instance.startswith("u_tile") else instance, group, direction, mode)
        low_margin, high_margin = early - low, high - late
        if key in worst:
            low_margin = min(low_margin, worst[key][2])
            high_margin = min(high_margin, worst[key][3])
        worst[key] = (low, high, low_margin, high_margin)
    budget_table = ["Port budget margins, worst over instances, bits and SS/FF (ps)", "",
                    "=============== ==================== ====== ====== ====== ====== ======",
                    "Instance        Pins                 Dir    Mode   Budget Min    Max",
                    "=============== ==================== ====== ====== ====== ====== ======"]
    for (instance, group, direction, mode), (low, high, low_margin, high_margin) in sorted(worst.items()):
        budget_table.append(f"{instance:<15} {group:<20} {direction[:3]:<6} {mode:<6} {high:>6.0f} "
                            f"{low_margin:>6.0f} {high_margin:>6.0f}")
    budget_table.append(budget_table[2])

    if capture_rows:
        capture_table = ["", "Capture (test_mode 1, scan_en 0, clk at 10 ns): worst slack and violating endpoints",
                         "", "=============== ====== ============== ==============",
                         "Scope           Corner Setup ps       Hold ps",
                         "=============== ====== ============== =============="]
        for scope, corner, slack in capture_rows:
            if slack is None:
                capture_table.append(f"{scope:<15} {corner:<6} not run        not run")
                continue
            cells = [f"{slack[side][0]:.1f} ({slack[side][2]})" for side in ("max", "min")]
            capture_table.append(f"{scope:<15} {corner:<6} {cells[0]:<14} {cells[1]:<14}")
        capture_table.append(capture_table[3])
        budget_table += capture_table

    inputs["out"].mkdir(parents=True, exist_ok=True)
    (inputs["out"] / "table.rst").write_text("\n".join(["..  Written by tests/flat/run.py", ""] + table
                                                       + budget_table) + "\n")
    verdict = "FAIL" if failures else "PASS"
    (inputs["out"] / "summary.txt").write_text("\n".join(notes + [""] + lines + ["", f"FLAT {verdict}", ""]
                                                         + table + budget_table) + "\n")
    print(f"FLAT {verdict} ({len(failures)} failed; {inputs['out'] / 'summary.txt'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
