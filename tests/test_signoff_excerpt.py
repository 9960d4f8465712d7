# ---------------------------------------------------------------------
# test_signoff_excerpt.py  Run excerpts with paths from the project root
# ---------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def run_excerpt(report, *options):
    command = [sys.executable, str(ROOT / "scripts" / "signoff_excerpt.py"), str(report), *options]
    return subprocess.run(command, capture_output=True, text=True)


# =====================================================================
# Tests
# =====================================================================
# A build folder that links out of the clone is written as build, a
# folder outside the project keeps its path, and the lock check's keeps
# its name.
def test_linked_build_and_outside_folders(tmp_path):
    clone, elsewhere = tmp_path / "clone", tmp_path / "elsewhere"
    (elsewhere / "signoff" / "run").mkdir(parents=True)
    clone.mkdir()
    (clone / "build").symlink_to(elsewhere)
    notes = {"drc": f"markers in {elsewhere}/signoff/run/drc/violations.txt",
             "rules": f"rules in {clone}/signoff/sce_lane.toml, kit in /opt/kit",
             "clone": f"made in {clone}, not in {clone}2/build",
             "lock": "compared with ../sce-lock"}
    report = {"name": "run", "verdict": "PASS",
              "checks": {name: {"status": "pass", "notes": [note]} for name, note in notes.items()}}
    path = elsewhere / "signoff" / "run" / "report.json"
    path.write_text(json.dumps(report))
    result = run_excerpt(path, "--root", str(clone))
    assert result.returncode == 0, result.stderr
    assert "markers in build/signoff/run/drc/violations.txt\n" in result.stdout
    assert "rules in signoff/sce_lane.toml, kit in /opt/kit\n" in result.stdout
    assert f"made in ., not in {clone}2/build\n" in result.stdout
    assert "compared with lock folder\n" in result.stdout


@pytest.mark.parametrize("content", ["", "{not json", "[]", '{"name": "run", "verdict": "PASS"}',
                                     '{"name": "run", "verdict": "PASS", "checks": {}}',
                                     '{"name": "run", "verdict": "PASS", "checks": {"drc": "pass"}}',
                                     '{"name": "run", "verdict": "PASS", "checks": {"drc": {"items": [{"name": "deck"}]}}}',
                                     '{"name": "run", "verdict": "PASS", "checks": {"drc": {"notes": [3]}}}'])
def test_unreadable_report_fails(tmp_path, content):
    path = tmp_path / "report.json"
    path.write_text(content)
    result = run_excerpt(path)
    assert result.returncode == 2, result.stdout
    assert result.stdout == "" and "ERROR" in result.stderr


def test_missing_report_fails(tmp_path):
    result = run_excerpt(tmp_path / "report.json")
    assert result.returncode == 2 and "ERROR" in result.stderr
