#!/usr/bin/env python3
# ---------------------------------------------------------------------
# rate_probe.py  Lane rate of one row pattern alone
# ---------------------------------------------------------------------
"""Plays each named row pattern as a lane workload case of its own, in
columns of 40 rows that sweep the buffer, on the lane testbench built by
``make bench-lane``, and prints the testbench's words per 1,000 cycles.
Every span starts an 8-byte word of its own and the next span of the row
lies in the next word, so no bank conflict occurs. Exits 1 when a run
does not report the figure and 2 when the testbench is missing."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402

# Name: (the row's spans as (offset, length), the row's stride)
PATTERNS = {
    "one4": ([(0, 4)], 8),
    "one5": ([(0, 5)], 8),
    "one6": ([(0, 6)], 8),
    "one7": ([(0, 7)], 8),
    "one8": ([(0, 8)], 8),
    "p20_4": ([(0, 20), (24, 4)], 32),
    "p9_9": ([(0, 9), (16, 9)], 32),
    "p4_4": ([(0, 4), (8, 4)], 16),
    "q4x4": ([(8 * span, 4) for span in range(4)], 32),
    "t517": ([(0, 5), (8, 1), (16, 7)], 24),
    "t12x3": ([(16 * span, 12) for span in range(3)], 48),
    "q2x4": ([(8 * span, 2) for span in range(4)], 32),
    "t2x3": ([(8 * span, 2) for span in range(3)], 24),
    "q1x4": ([(8 * span, 1) for span in range(4)], 32),
    "p1_3": ([(0, 1), (8, 3)], 16),
}


def build_case(spans, stride, columns, aligned):
    case = gen_cases.LaneCase(8, seed=7, aligned=aligned)
    if aligned:
        gen_cases.lane_align(case)
    case.fill_rows(0, gen_cases.BANK_ROWS)
    case.config(gen_cases.REGISTER_COLUMN_BASE, 0x100)
    row = 0
    for _ in range(columns):
        rows = []
        for _ in range(40):
            if stride * row + max(offset + length for offset, length in spans) > case.size:
                row = 0
            rows.append([(stride * row + offset, length) for offset, length in spans])
            row += 1
        case.column(rows, garbage=False)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", nargs="*", default=list(PATTERNS))
    parser.add_argument("--columns", type=int, default=320,
                        help="columns of 40 rows at most, fewer for long rows so that the case fits the testbench")
    parser.add_argument("--aligned", action="store_true", help="ALIGN_ROWS set (patched RTL's testbench)")
    parser.add_argument("--bench", type=Path, default=ROOT / "build/bench/lane/obj/Vsce_lane_tb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/rate_probe")
    args = parser.parse_args()
    if not args.bench.is_file():
        print(f"rate_probe: no testbench at {args.bench}; run make bench-lane")
        return 2
    failed = 0
    for name in args.patterns:
        spans, stride = PATTERNS[name]
        row_bytes = sum(length for _, length in spans)
        columns = min(args.columns, 200000 // (40 * (row_bytes + 1)))
        case = build_case(spans, stride, columns, args.aligned)
        case.write(args.out / name / "lane_workload")
        run = subprocess.run([str(args.bench), "+test=workload", f"+cases={args.out / name}",
                              "+period_ns=1.176"], capture_output=True, text=True, cwd=ROOT)
        figure = [line.split()[-1] for line in run.stdout.splitlines()
                  if line.startswith("FIGURE words_per_kcycle")]
        short = "workload too short" in run.stdout
        if not figure or short:
            print(f"{name:8s} no figure{' (workload too short)' if short else ''}")
            failed = 1
        else:
            print(f"{name:8s} {figure[0]}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
