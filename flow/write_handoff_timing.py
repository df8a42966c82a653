#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# The flat run's cell Liberty, whose clock gates keep their rising arc with
# scan_en held at 1. With the stock files every gated register goes
# unclocked in shift, and the budgets' reference register is then picked
# from the ungated ones alone.
sys.path.insert(0, str(ROOT / "tests/flat"))
from run import FlatError, liberty  # noqa: E402

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# ASAP7 ships a single extraction rule set, so today the three corners are
# one extraction written under three names.
RC_RULES = {corner: FLOW_HOME / "platforms/asap7/rcx_patterns.rules" for corner in CORNERS}
PARTITIONS = ("fcu_tile", "fcu_link_select")
TIMEOUT_S = 3600


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise FlatError(f"{what} {path} is missing or empty")
    return path


# LIBERTY VIEWS
# Every corner's view of a level must time the same pins. A view written
# without the partitions' views of its corner loses every arc through them.
def timed_pins(view):
    text = view.read_text(errors="replace")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^    pin\("([^"]+)"\) \{', text, re.M)]
    if not starts:
        raise FlatError(f"{view} has no pin")
    bounds = [start for start, _ in starts[1:]] + [len(text)]
    return {name for (start, name), stop in zip(starts, bounds) if "timing()" in text[start:stop]}


def compare_views(level, out):
    timed = {corner: timed_pins(need(out / f"{level}_{corner}.lib", "Liberty view")) for corner in CORNERS}
    every = set().union(*timed.values())
    return [f"{level}_{corner}.lib times {len(pins)} of the {len(every)} pins that some corner times"
            for corner, pins in timed.items() if pins != every]


def run_session(script, log, env, product):
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **env},
                                    timeout=TIMEOUT_S, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT_S} s (log {log})"
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        return f"{errors[0] if errors else f'exit {result.returncode}'} (log {log})"
    if not product.is_file() or product.stat().st_size == 0:
        return f"wrote no {product.name} (log {log})"
    return None


# PARASITICS
def write_spef(level, odb, out, work, corner, rules):
    spef = out / f"{level}_{corner}.spef"
    env = {"HANDOFF_ODB": str(odb), "HANDOFF_RC_RULES": str(rules), "HANDOFF_SPEF": str(spef)}
    problem = run_session(ROOT / "flow/write_spef.tcl", work / f"{level}_{corner}_spef.log", env, spef)
    if not problem and "*D_NET" not in spef.read_text(errors="replace"):
        problem = f"{spef.name} holds no net"
    return problem


# CONSTRAINTS
def write_sdc(level, odb, out, work, corner, mode, libs):
    sdc = out / f"{level}_{mode}_{corner}.sdc"
    env = {"HANDOFF_ODB": str(odb), "HANDOFF_LIBS": " ".join(str(lib) for lib in libs),
           "HANDOFF_SPEF": str(out / f"{level}_{corner}.spef"),
           "HANDOFF_CONSTRAINTS": str(ROOT / f"constraints/{level}.sdc"), "HANDOFF_SDC": str(sdc),
           "SIGNOFF_MODE": mode}
    problem = run_session(ROOT / "flow/write_mode_sdc.tcl", work / f"{level}_{mode}_{corner}_sdc.log", env, sdc)
    if not problem and not re.search(r"^create_clock ", sdc.read_text(), re.M):
        problem = f"{sdc.name} declares no clock"
    return problem


def main():
    parser = argparse.ArgumentParser(description="SPEF for each corner and SDC for each mode and corner of one level")
    parser.add_argument("level")
    parser.add_argument("odb", help="the level's final database")
    parser.add_argument("handoff", help="hand-off folder; the level's views go to HANDOFF/LEVEL")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--threads", type=int, default=2, help="sessions run at once")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff).resolve()
    out = handoff / arguments.level
    work = handoff / "work"
    work.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes.split()
    try:
        odb = need(Path(arguments.odb).resolve(), "database")
        rules = {corner: need(path, f"{corner} extraction rules") for corner, path in RC_RULES.items()}
        libs = {}
        for corner, code in CORNERS.items():
            libs[corner] = [path.resolve() for path in liberty(code, work)]
            if arguments.level == "fcu_top":
                libs[corner] += [need(handoff / level / f"{level}_{corner}.lib", f"{level} view")
                                 for level in PARTITIONS]
    except FlatError as error:
        print(f"FAIL {arguments.level} inputs: {error}")
        return 1

    failed = []
    try:
        problems = compare_views(arguments.level, out)
    except FlatError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
        failed.append(problem)

    def report(name, problem):
        print(f"FAIL {name}: {problem}" if problem else f"PASS {name}", flush=True)
        if problem:
            failed.append(name)

    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        spefs = {corner: pool.submit(write_spef, arguments.level, odb, out, work, corner, rules[corner])
                 for corner in CORNERS}
        extracted = []
        for corner, future in spefs.items():
            problem = future.result()
            report(f"{arguments.level}_{corner}.spef", problem)
            if not problem:
                extracted.append(corner)
        sdcs = {(mode, corner): pool.submit(write_sdc, arguments.level, odb, out, work, corner, mode, libs[corner])
                for mode in modes for corner in extracted}
        for (mode, corner), future in sdcs.items():
            report(f"{arguments.level}_{mode}_{corner}.sdc", future.result())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
