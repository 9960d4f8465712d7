# ---------------------------------------------------------------------
# test_check_floorplan.py  The floorplan check fails on bad layouts
# ---------------------------------------------------------------------
"""Runs scripts/check_floorplan.py on the placed lane that `make ci-flow`
writes: as placed, with its listed misses judged strictly, with an item
listed that passes, and once for each planted fault. A missing layout
fails these tests."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from check_floorplan import LISTED_MISSES  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
PLACED = ROOT / "build" / "sce_lane" / "sce_lane_placed.def"
NETLIST = ROOT / "build" / "sce_lane" / "synth" / "sce_lane.v"
CONFIG = ROOT / "flow" / "sce_lane" / "config.mk"


def run_check(def_path, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "lane",
               "--def", str(def_path), "--config", str(CONFIG), "--netlist", str(NETLIST), *options]
    return subprocess.run(command, capture_output=True, text=True)


def placed_text():
    assert PLACED.is_file(), f"{PLACED} is missing: run make ci-flow first"
    return PLACED.read_text()


# Planted faults
def turn_one_macro(text):
    return re.sub(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def move_one_pin_south(text):
    return re.sub(r"(- in_data\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", r"\g<1>\2 0", text, count=1, flags=re.S)


def cut_one_chain(text):
    return re.sub(r"\( PIN scan_out\[2\] \)", "", text, count=1)


def drop_one_register(text):
    return re.sub(r"^ *- u_desc_queue\S* SDFH\S* .*?;\n", "", text, count=1, flags=re.M)


def test_placed_lane_passes():
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout + result.stderr
    for item in LISTED_MISSES["lane"]:
        assert re.search(rf"^MISS\s+{item}\b", result.stdout, re.M), result.stdout


@pytest.mark.skipif(not LISTED_MISSES["lane"], reason="no listed misses at the lane")
def test_listed_misses_fail_when_strict():
    result = run_check(PLACED, "--strict")
    assert result.returncode == 1, result.stdout + result.stderr
    for item in LISTED_MISSES["lane"]:
        assert re.search(rf"^FAIL\s+{item}\b", result.stdout, re.M), result.stdout


def test_listed_item_that_passes_fails():
    result = run_check(PLACED, "--list-miss", "aspect")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^FAIL\s+aspect\b.*listed as a miss, but passes", result.stdout, re.M), result.stdout


@pytest.mark.parametrize("fault, item", [(turn_one_macro, "macro_tiers"),
                                         (move_one_pin_south, "pin_side"),
                                         (cut_one_chain, "scan_chains"),
                                         (drop_one_register, "cells_found")])
def test_planted_fault_fails(tmp_path, fault, item):
    text = placed_text()
    changed = fault(text)
    assert changed != text, "the fault was not planted"
    bad = tmp_path / "bad.def"
    bad.write_text(changed)
    result = run_check(bad)
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(rf"^FAIL\s+{item}\b", result.stdout, re.M), result.stdout
