import argparse
import statistics
import sys
from collections import defaultdict

TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")


def kinds(path):
    """Kind of every clk pin of the tile, from tile_sinks.tcl."""
    table = {}
    for line in open(path):
        name, master, root, gates, port = line.rstrip("\n").split("\t")
        if root != "clk":
            continue
        if master.startswith("fakeram"):
            table[name] = "SRAM clock pins"
        elif port == "1":
            table[name] = "port registers"
        elif gates == "0":
            table[name] = "ungated registers"
        else:
            table[name] = "registers behind a gate"
    return table


def main():
    parser = argparse.ArgumentParser(description="Tile clock pin arrivals by kind, from flat timing")
    parser.add_argument("kinds", help="output of tests/flat/tile_sinks.tcl on the tile's final database")
    parser.add_argument("results", help="results.tsv of a flat timing session")
    args = parser.parse_args()

    table = kinds(args.kinds)
    roots = {}
    arrivals = defaultdict(list)
    for line in open(args.results):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "branch" and fields[2] == "clk" and fields[3].endswith("/clkbuf_0_clk/A"):
            roots[fields[1]] = float(fields[7])
        if fields[0] == "sink" and fields[2] in TILES and fields[5] == "clk":
            inst = fields[1].split("/", 1)[1].rsplit("/", 1)[0]
            if inst not in table:
                sys.exit(f"tile_sinks.py: no kind for {inst}")
            arrivals[(fields[2], table[inst])].append((float(fields[8]), inst))

    print(f"{'Instance':9s} {'Kind':24s} {'Pins':>5s} {'Own min':>8s} {'Own mean':>8s} {'Own max':>8s}  Latest")
    for tile in TILES:
        if tile not in roots:
            sys.exit(f"tile_sinks.py: no branch arrival for {tile}")
        for kind in sorted({kind for (name, kind) in arrivals if name == tile}):
            values = sorted(arrivals[(tile, kind)])
            own = [value - roots[tile] for value, _ in values]
            print(f"{tile:9s} {kind:24s} {len(own):5d} {min(own):8.1f} {statistics.mean(own):8.1f} "
                  f"{max(own):8.1f}  {values[-1][1]}")


if __name__ == "__main__":
    main()
