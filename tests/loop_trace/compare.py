#!/usr/bin/env python3
# ---------------------------------------------------------------------
# compare.py  Cycle-by-cycle comparison of two lane traces
# ---------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def read_trace(path, min_cycles, min_words):
    """Lines of a trace, or a reason why it cannot be compared."""
    if not path.is_file():
        return None, f"{path}: missing"
    lines = path.read_text().splitlines()
    if len(lines) < min_cycles:
        return None, f"{path}: {len(lines)} cycles, at least {min_cycles} expected"

    words = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 10:
            return None, f"{path} line {number}: {len(fields)} fields, 10 expected"
        if fields[1] == "1" and fields[2] == "1":
            words += 1
    if words < min_words:
        return None, f"{path}: {words} words moved, at least {min_words} expected"
    return lines, None


def main():
    parser = argparse.ArgumentParser(description="Compare the reference and delivered lane traces.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("delivered", type=Path)
    parser.add_argument("--min-cycles", type=int, default=1000)
    parser.add_argument("--min-words", type=int, default=100)
    arguments = parser.parse_args()

    traces = []
    for path in (arguments.reference, arguments.delivered):
        lines, problem = read_trace(path, arguments.min_cycles, arguments.min_words)
        if problem:
            print(f"FAIL {problem}")
            return 1
        traces.append(lines)
    reference, delivered = traces

    differences = [index for index, (left, right) in enumerate(zip(reference, delivered)) if left != right]
    if differences or len(reference) != len(delivered):
        print(f"FAIL {len(differences)} differing cycles, {len(reference)} against {len(delivered)} lines")
        for index in differences[:5]:
            print(f"  reference  {reference[index]}")
            print(f"  delivered  {delivered[index]}")
        return 1

    words = sum(1 for line in reference if line.split()[1:3] == ["1", "1"])
    print(f"pass  {len(reference)} cycles, {words} words identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
