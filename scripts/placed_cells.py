#!/usr/bin/env python3
# ---------------------------------------------------------------------
# placed_cells.py  Placed cell counts of the lane and top layouts
# ---------------------------------------------------------------------
"""Counts the placed cells of each level's final DEF by kind: the logic
cells that synthesis gave, the buffers that each flow step added (named
by the step's prefix), and tap, fill and decap cells apart. Prints the
engine's total for eight lanes and one top against the requirement's
cell count. Exits 2 when a DEF is missing or has no COMPONENTS section."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LANES = 8
REQUIREMENT = 204_000
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Kinds of logic cells by the prefix that each flow step gives its cells
ADDED = (
    ("hold buffers", ("hold",)),
    ("clock tree buffers", ("clkbuf", "clkload")),
    ("repair buffers", ("rebuffer", "split", "load_slew", "max_cap", "max_length", "wire", "fanout")),
    ("port buffers", ("input", "output")),
    ("scan buffers", ("scan_",)),
)
PHYSICAL = (("tap", "TAPCELL"), ("fill", "FILLER"), ("decap", "DECAP"))


class Unreadable(Exception):
    pass


def kind_of(instance, master):
    for kind, prefix in PHYSICAL:
        if master.startswith(prefix):
            return kind
    if master.startswith("fakeram") or master == "sce_lane":
        return "macro"
    name = instance.lstrip("\\")
    for kind, prefixes in ADDED:
        if name.startswith(prefixes):
            return kind
    return "synthesized"


def count(path):
    if not path.is_file():
        raise Unreadable(f"missing DEF {path}")
    counts = Counter()
    inside = False
    seen = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = seen = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = COMPONENT.match(line)
            if match:
                counts[kind_of(*match.groups())] += 1
    if not seen or not counts:
        raise Unreadable(f"{path} has no COMPONENTS section")
    return counts


def logic(counts):
    return sum(number for kind, number in counts.items()
               if kind not in ("macro", "tap", "fill", "decap"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=Path, required=True, help="the lane's final DEF")
    parser.add_argument("--top", type=Path, required=True, help="the top's final DEF")
    arguments = parser.parse_args()
    try:
        lane = count(arguments.lane)
        top = count(arguments.top)
    except Unreadable as error:
        print(f"placed_cells: {error}")
        return 2

    kinds = ["synthesized"] + [kind for kind, _ in ADDED]
    print(f"{'Kind':<22} {'Lane':>8} {'Top':>8} {'Engine':>9}")
    for kind in kinds:
        print(f"{kind:<22} {lane[kind]:>8,} {top[kind]:>8,} {LANES * lane[kind] + top[kind]:>9,}")
    lane_logic, top_logic = logic(lane), logic(top)
    engine = LANES * lane_logic + top_logic
    print(f"{'logic cells':<22} {lane_logic:>8,} {top_logic:>8,} {engine:>9,}")
    for kind, _ in PHYSICAL:
        print(f"{kind + ' cells':<22} {lane[kind]:>8,} {top[kind]:>8,} {LANES * lane[kind] + top[kind]:>9,}")
    print(f"engine logic cells {engine:,} against about {REQUIREMENT:,} "
          f"({100.0 * (engine - REQUIREMENT) / REQUIREMENT:+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
