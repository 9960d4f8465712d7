#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of a lane or top netlist
# ---------------------------------------------------------------------
"""Shifts a known bit stream through every scan chain of a layout netlist
and checks that it comes out after as many shifts as the chain list holds
flops, inverted once for each flop. Exits 1 when a chain fails and 2 when
an input is missing or the simulation cannot be built or run."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x64.sv"

LIBERTY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LANES = 8
LANE_CHAINS = 4
TOP_CHAINS = 38
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# Head of every stream: alternating bits, then a single one among zeros
HEAD = [0, 1] * 8 + [1] + [0] * 31

# Fewest compared bits for a fit at a delay other than the chain's length
SHORTEST_WINDOW = 48


class Unreadable(Exception):
    pass


# =====================================================================
# Inputs
# =====================================================================
def read_chain_list(path):
    if not path.is_file():
        raise Unreadable(f"missing chain list {path}")
    lengths = Counter()
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise Unreadable(f"{path}: cannot read '{line}'")
        lengths[int(words[0])] += 1
    if not lengths:
        raise Unreadable(f"{path} lists no flops")
    return lengths


def expected_lengths(level, lane_list, top_list):
    lane = read_chain_list(lane_list)
    if sorted(lane) != list(range(LANE_CHAINS)):
        raise Unreadable(f"{lane_list} lists chains {sorted(lane)}")
    if level == "lane":
        return dict(lane)
    top = read_chain_list(top_list)
    own = list(range(LANES * LANE_CHAINS, TOP_CHAINS))
    if sorted(top) != own:
        raise Unreadable(f"{top_list} lists chains {sorted(top)}, not {own[0]} to {own[-1]}")
    lengths = {LANE_CHAINS * lane_index + chain: lane[chain]
               for lane_index in range(LANES) for chain in range(LANE_CHAINS)}
    lengths.update(top)
    return lengths


def netlist_cells(paths):
    """Cell types instantiated, those whose instances connect no pin, and modules defined."""
    used = set()
    connected = set()
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"missing netlist {path}")
        for line in path.read_text().splitlines():
            header = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
            if header:
                defined.add(header[1])
                continue
            match = instance.match(line)
            if not match or match[1] in KEYWORDS:
                continue
            used.add(match[1])
            if not match[2].lstrip().startswith(")"):
                connected.add(match[1])
    if not used:
        raise Unreadable("the netlists instantiate no cells")
    return used - defined, connected, defined


# =====================================================================
# Cell models
# =====================================================================
# Each clock gate latches ENA | SE while CLK is low, and passes CLK while
# the latch is open. The kit's Liberty gives this as a statetable, which
# the Liberty reader leaves out.
GATE_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  logic open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

# Fill, decap and tap cells have no function
EMPTY_MODEL = "module {name} ();\nendmodule\n"


def write_cell_models(cells, connected, folder):
    flavours = sorted({match[1] for cell in cells
                       if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", cell))})
    libraries = []
    for flavour in flavours:
        for group, release in LIBERTY_RELEASES.items():
            name = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{release}.lib*"
            found = sorted((PLATFORM / "lib" / "NLDM").glob(name))
            if len(found) != 1:
                raise Unreadable(f"{len(found)} files {name} under {PLATFORM}")
            libraries.append(found[0])

    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}; " for path in libraries)
    with tempfile.TemporaryDirectory() as scratch:
        raw = Path(scratch) / "cells.v"
        result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {raw}"],
                                capture_output=True, text=True)
        if result.returncode or not raw.is_file():
            raise Unreadable(f"Liberty to Verilog failed: {result.stderr.strip()[-400:]}")
        models = {match[1]: match[0] + "\n"
                  for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", raw.read_text(), re.M | re.S)}

    text = ["// Generated by scripts/scan_shift.py from the kit's Liberty\n\n"]
    missing = []
    for cell in sorted(cells):
        if cell == SRAM_MODEL.stem:
            continue
        if cell.startswith("ICG"):
            text.append(GATE_MODEL.format(name=cell))
        elif cell in models:
            text.append(models[cell])
        elif cell not in connected:
            text.append(EMPTY_MODEL.format(name=cell))
        else:
            missing.append(cell)
        text.append("\n")
    if missing:
        raise Unreadable(f"no model for {', '.join(missing)}")
    path = folder / "cells.v"
    path.write_text("".join(text))
    return path


# =====================================================================
# Streams
# =====================================================================
def make_streams(chains, cycles, seed):
    streams = {}
    for chain in chains:
        draw = random.Random(seed * 1000 + chain)
        bits = HEAD + [draw.getrandbits(1) for _ in range(cycles - len(HEAD))]
        streams[chain] = bits[:cycles]
    return streams


def write_stimulus(path, streams, width, cycles):
    lines = ["// Written by scripts/scan_shift.py: scan_in by cycle, chain 0 rightmost"]
    for cycle in range(cycles):
        lines.append("".join(str(streams[chain][cycle]) for chain in reversed(range(width))))
    path.write_text("\n".join(lines) + "\n")


def read_response(path, width, cycles):
    if not path.is_file():
        raise Unreadable(f"the simulation wrote no {path.name}")
    words = [line.strip() for line in path.read_text().splitlines()
             if line.strip() and not line.startswith(("//", "@"))]
    if len(words) != cycles or any(len(word) != width for word in words):
        raise Unreadable(f"{path} holds {len(words)} words, not {cycles} of {width} bits")
    return {chain: [1 if word[width - 1 - chain] == "1" else 0 for word in words] for chain in range(width)}


def as_number(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


def fits(stimulus, response, cycles, delay, inverted):
    """True when every output bit from the delay on is the input bit that
    many shifts earlier."""
    window = cycles - delay
    mask = (1 << window) - 1
    difference = ((response >> delay) ^ stimulus) & mask
    return difference == (mask if inverted else 0)


def emergence(bits_in, bits_out, expected):
    stimulus = as_number(bits_in)
    response = as_number(bits_out)
    cycles = len(bits_out)
    if fits(stimulus, response, cycles, expected, expected % 2 == 1):
        return expected, expected % 2 == 1
    for delay in range(cycles - SHORTEST_WINDOW):
        for inverted in (False, True):
            if fits(stimulus, response, cycles, delay, inverted):
                return delay, inverted
    return None, None


def cut_scan_input(path, number, folder):
    """A copy of the netlist with the scan input of its nth scan flop tied
    low, for a planted fault."""
    if not path.is_file():
        raise Unreadable(f"missing netlist {path}")
    text = path.read_text()
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S))
    if not 0 < number <= len(flops):
        raise Unreadable(f"{path} has {len(flops)} scan flops, no number {number}")
    flop = flops[number - 1]
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", flop[2])
    if count != 1:
        raise Unreadable(f"{flop[1]} has no scan input to cut")
    copy = folder / f"{path.stem}_cut.v"
    copy.write_text(text[:flop.start(2)] + body + text[flop.end(2):])
    name = flop[1].lstrip("\\")
    print(f"planted fault: scan input of {name} tied low")
    return copy


# =====================================================================
# Simulation
# =====================================================================
def simulate(arguments, cells, cycles, stimulus, response):
    folder = arguments.out
    netlists = ([arguments.lane_netlist] if arguments.lane_netlist else []) + [arguments.netlist]
    defines = [f"-DSCAN_CYCLES={cycles}"] + (["-DSCAN_TOP"] if arguments.level == "top" else [])
    build = [*shlex.split(arguments.simulator), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-j", str(arguments.threads), "-Mdir", str(folder / "obj"), *defines,
             str(HARNESS), str(cells), str(SRAM_MODEL), *map(str, netlists)]
    with open(folder / "build.log", "w") as log:
        log.write(shlex.join(build) + "\n")
        log.flush()
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Unreadable(f"the simulation did not build, see {folder / 'build.log'}")

    run = [str(folder / "obj" / "Vscan_shift_tb"), f"+stimulus={stimulus}", f"+response={response}",
           "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    with open(folder / "run.log", "w") as log:
        log.write(shlex.join(run) + "\n")
        log.flush()
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Unreadable(f"the simulation failed, see {folder / 'run.log'}")


# =====================================================================
# Main
# =====================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the level's layout netlist")
    parser.add_argument("--lane-netlist", type=Path, help="the lane's layout netlist, for the top")
    parser.add_argument("--lane-chains", type=Path, required=True, help="the lane's chain list")
    parser.add_argument("--top-chains", type=Path, help="the top's chain list")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--margin", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default="verilator", help="command that takes Verilator's options")
    parser.add_argument("--cut-scan-input", type=int, metavar="N", help="tie the nth scan flop's scan input low")
    arguments = parser.parse_args()

    try:
        if arguments.level == "top" and not (arguments.lane_netlist and arguments.top_chains):
            raise Unreadable("the top needs --lane-netlist and --top-chains")
        lengths = expected_lengths(arguments.level, arguments.lane_chains, arguments.top_chains)
        width = TOP_CHAINS if arguments.level == "top" else LANE_CHAINS
        if sorted(lengths) != list(range(width)):
            raise Unreadable(f"chain lists give chains {sorted(lengths)}, not 0 to {width - 1}")

        arguments.out.mkdir(parents=True, exist_ok=True)
        if arguments.cut_scan_input:
            arguments.netlist = cut_scan_input(arguments.netlist, arguments.cut_scan_input, arguments.out)
        netlists = [arguments.netlist] + ([arguments.lane_netlist] if arguments.lane_netlist else [])
        cells, connected, defined = netlist_cells(netlists)
        wanted = "sce_top" if arguments.level == "top" else "sce_lane"
        if wanted not in defined or (arguments.level == "top" and "sce_lane" not in defined):
            raise Unreadable(f"the netlists define {sorted(defined)}")
        models = write_cell_models(cells, connected, arguments.out)

        cycles = max(lengths.values()) + arguments.margin + len(HEAD)
        streams = make_streams(range(width), cycles, arguments.seed)
        stimulus = arguments.out / "stimulus.txt"
        response = arguments.out / "response.txt"
        response.unlink(missing_ok=True)
        write_stimulus(stimulus, streams, width, cycles)
        simulate(arguments, models, cycles, stimulus, response)
        seen = read_response(response, width, cycles)
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2

    # Verdict by chain
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'shifts':>7} {'inverted':>9}  result")
    for chain in range(width):
        expected = lengths[chain]
        delay, inverted = emergence(streams[chain], seen[chain], expected)
        good = delay == expected and inverted == (expected % 2 == 1)
        failed += 0 if good else 1
        shown = "-" if delay is None else str(delay)
        polarity = "-" if inverted is None else ("yes" if inverted else "no")
        note = "pass" if good else ("FAIL, the stream never came out" if delay is None
                                    else "FAIL, length or polarity differs from the chain list")
        print(f"{chain:>5} {expected:>6} {shown:>7} {polarity:>9}  {note}")
    print(f"scan shift ({arguments.level}, {cycles} cycles): {width - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
