#!/usr/bin/env python3
# ---------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in layout netlists
# ---------------------------------------------------------------------
"""Counts the standard cells of each netlist by threshold voltage and fails
when SLVT cells (names ending _SL) exceed the limit. Fill, decap and tap
cells, macros and lane instances are left out. Exits 1 over the limit and
2 when a netlist is missing or holds no standard cells."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 32.0
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = ("L", "R", "SL")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Unreadable(Exception):
    pass


def count_flavours(path):
    if not path.is_file():
        raise Unreadable(f"missing netlist {path}")
    module = None
    counts = Counter()
    for line in path.read_text().splitlines():
        header = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
        if header and module is None:
            module = header[1]
        match = INSTANCE.match(line)
        if not match:
            continue
        flavour = CELL.search(match[1])
        if flavour and not match[1].startswith(PHYSICAL):
            counts[flavour[1]] += 1
    if not counts:
        raise Unreadable(f"{path} holds no standard cells")
    return module or path.stem, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", type=Path, nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    rows = []
    try:
        for path in arguments.netlists:
            rows.append((path, *count_flavours(path)))
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2

    failed = 0
    print(f"{'level':<10} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}  result")
    for path, module, counts in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        good = share <= arguments.limit
        failed += 0 if good else 1
        print(f"{module:<10} {total:>8} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {share:>6.1f}%  "
              f"{'pass' if good else 'FAIL'} ({path})")
    print(f"SLVT share, limit {arguments.limit:g}%: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
