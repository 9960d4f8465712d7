#!/usr/bin/env python3
# ---------------------------------------------------------------------
# macro_places.py  Macros of an ECO layout against its start layout
# ---------------------------------------------------------------------
"""Compares the macros of a final DEF with those of the DEF that an ECO
started from: each macro (any component whose master is not a standard
cell of the kit) must keep its name, master, placement status, place and
orientation, and no macro may be added. Standard cells are left to the
sign-off's frozen check. Exits 1 on any difference and 2 when a DEF is
missing, cannot be read or holds no macro.

Usage: macro_places.py --start START.def --final FINAL.def [--level NAME]
"""

import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unreadable(Exception):
    pass


def macros(path):
    """Name -> (master, status, x, y, orientation) of every macro."""
    if not path.is_file():
        raise Unreadable(f"missing DEF {path}")
    text = path.read_text()
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"no COMPONENTS section in {path}")
    found = {}
    for statement in text[start.end():end.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        if STANDARD_CELL.search(master):
            continue
        place = PLACE.search(rest)
        if not place:
            found[name] = (master, "UNPLACED", None, None, None)
        else:
            status, x, y, orientation = place.groups()
            found[name] = (master, status, int(x), int(y), orientation)
    if not found:
        raise Unreadable(f"no macro in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--level", default="")
    args = parser.parse_args()
    try:
        before = macros(args.start)
        after = macros(args.final)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    label = f"{args.level}: " if args.level else ""
    misses = []
    for name in sorted(before):
        if name not in after:
            misses.append(f"{name} removed")
        elif after[name] != before[name]:
            misses.append(f"{name} was {before[name]}, is {after[name]}")
    for name in sorted(set(after) - set(before)):
        misses.append(f"{name} added ({after[name][0]})")
    for miss in misses:
        print(f"FAIL  {label}{miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict}  {label}{len(before)} macros at the start, {len(after)} at the end, "
          f"{len(misses)} differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
