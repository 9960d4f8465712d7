#!/usr/bin/env python3
# ---------------------------------------------------------------------
# compare_netlists.py  Cells and registers of two synthesized lanes
# ---------------------------------------------------------------------
# python3 eco/compare_netlists.py BASE.v ALIGNED.v
#
# Both netlists come from tools/synth.tcl, which keeps register names
# (RTL name, then $ and the mapped kind). Combinational cells have no
# stable names after a fresh synthesis, so they are compared by count and
# by cell type only: the difference estimates the ECO's cell change, and
# the registers are listed by hierarchical name.

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def read(path):
    text = open(path).read()
    cells = Counter()
    registers = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module",):
            continue
        cells[cell] += 1
        if cell.startswith("DFF"):
            base, _, kind = name.lstrip("\\").partition("$")
            registers[base] = (cell, kind)
    return cells, registers


def main():
    base_cells, base_regs = read(sys.argv[1])
    new_cells, new_regs = read(sys.argv[2])

    base_total = sum(base_cells.values())
    new_total = sum(new_cells.values())
    print(f"cells      base {base_total:6d}  aligned {new_total:6d}  difference {new_total - base_total:+d}")
    print(f"registers  base {len(base_regs):6d}  aligned {len(new_regs):6d}  difference {len(new_regs) - len(base_regs):+d}")

    added = sorted(set(new_regs) - set(base_regs))
    removed = sorted(set(base_regs) - set(new_regs))
    changed = sorted(name for name in set(base_regs) & set(new_regs) if base_regs[name][1] != new_regs[name][1])
    print(f"\nregisters added ({len(added)}):")
    for name in added:
        print(f"  {name}  {new_regs[name][0]} ${new_regs[name][1]}")
    print(f"\nregisters removed ({len(removed)}):")
    for name in removed:
        print(f"  {name}  {base_regs[name][0]} ${base_regs[name][1]}")
    print(f"\nregisters whose mapped kind changed ({len(changed)}):")
    for name in changed:
        print(f"  {name}  ${base_regs[name][1]} -> ${new_regs[name][1]}")

    print("\ncell types that changed in count:")
    moved = 0
    for cell in sorted(set(base_cells) | set(new_cells)):
        delta = new_cells[cell] - base_cells[cell]
        if delta:
            moved += abs(delta)
            print(f"  {cell:28s} {base_cells[cell]:6d} -> {new_cells[cell]:6d}  {delta:+d}")
    print(f"\nsum of count changes over cell types: {moved}")


if __name__ == "__main__":
    main()
