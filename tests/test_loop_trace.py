# ---------------------------------------------------------------------
# test_loop_trace.py  Checks of the loop trace comparison
# ---------------------------------------------------------------------

import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMPARE = ROOT / "tests" / "loop_trace" / "compare.py"


def trace_lines(cycles, seed=1):
    """Random lines in the format of the trace harness."""
    generator = random.Random(seed)
    lines = []
    for cycle in range(1, cycles + 1):
        valid = generator.random() < 0.9
        ready = generator.random() < 0.8
        data = generator.getrandbits(128)
        lines.append(f"{cycle:6d}  {int(valid)} {int(ready)} 0 0 0 16 {data:032x}  1 0")
    return lines


def compare(tmp_path, reference, delivered):
    reference_file = tmp_path / "reference.trace"
    delivered_file = tmp_path / "delivered.trace"
    reference_file.write_text("".join(line + "\n" for line in reference))
    delivered_file.write_text("".join(line + "\n" for line in delivered))
    return subprocess.run([sys.executable, str(COMPARE), str(reference_file), str(delivered_file),
                           "--min-cycles", "2000", "--min-words", "1000"],
                          capture_output=True, text=True)


# ---------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------

def test_identical_traces_pass(tmp_path):
    lines = trace_lines(3000)
    result = compare(tmp_path, lines, list(lines))
    assert result.returncode == 0, result.stdout


def test_one_changed_cycle_fails(tmp_path):
    lines = trace_lines(3000)
    changed = list(lines)
    changed[1234] = changed[1234].replace(" 16 ", " 15 ")
    result = compare(tmp_path, lines, changed)
    assert result.returncode == 1
    assert "1 differing cycles" in result.stdout


def test_extra_cycle_fails(tmp_path):
    lines = trace_lines(3000)
    result = compare(tmp_path, lines, lines + trace_lines(3001)[-1:])
    assert result.returncode == 1


def test_empty_trace_fails(tmp_path):
    result = compare(tmp_path, [], [])
    assert result.returncode == 1
    assert "0 cycles" in result.stdout


def test_short_trace_fails(tmp_path):
    lines = trace_lines(1500)
    result = compare(tmp_path, lines, list(lines))
    assert result.returncode == 1


def test_trace_without_words_fails(tmp_path):
    lines = [f"{cycle:6d}  0 1 0 0 0 16 {0:032x}  1 1" for cycle in range(1, 3001)]
    result = compare(tmp_path, lines, list(lines))
    assert result.returncode == 1
    assert "words moved" in result.stdout


def test_missing_trace_fails(tmp_path):
    result = subprocess.run([sys.executable, str(COMPARE), str(tmp_path / "none.trace"),
                             str(tmp_path / "none.trace")], capture_output=True, text=True)
    assert result.returncode == 1
