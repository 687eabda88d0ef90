import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_trace.py"
CASES = ROOT / "tests" / "cases"


def compare(path, *options):
    options = options or ("--package", str(CASES / "trace_small_pkg.sv"))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                          capture_output=True, text=True, timeout=60)


def small_log():
    return (CASES / "trace_small.log").read_text()


def test_small_trace_matches():
    result = compare(CASES / "trace_small.log")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


@pytest.mark.parametrize("case, cell", [("trace_bad_key.log", 3), ("trace_bad_input.log", 1)])
def test_altered_trace_fails(case, cell):
    result = compare(CASES / case)
    assert result.returncode == 1, result.stdout
    assert f"first differing cell time {cell}" in result.stdout


def test_missing_file_fails(tmp_path):
    result = compare(tmp_path / "absent.log")
    assert result.returncode != 0


def test_empty_trace_fails(tmp_path):
    path = tmp_path / "empty.log"
    path.write_text("".join(line + "\n" for line in small_log().splitlines()
                            if not line.startswith(("MATCH", "DEQ", "COUNT"))))
    result = compare(path)
    assert result.returncode == 1
    assert "no MATCH line" in result.stdout


def test_empty_file_fails(tmp_path):
    path = tmp_path / "nothing.log"
    path.write_text("")
    assert compare(path).returncode != 0


def test_unparsed_line_fails(tmp_path):
    path = tmp_path / "noise.log"
    path.write_text(small_log().replace("STIM 164 CELL 4\n", "STIM 164 CELL 4\n%Error: tb.sv:10: assertion\n"))
    result = compare(path)
    assert result.returncode == 1
    assert "cannot parse" in result.stdout


def test_truncated_log_fails(tmp_path):
    path = tmp_path / "truncated.log"
    path.write_text(small_log().replace("STIM 195 END\n", ""))
    result = compare(path)
    assert result.returncode == 1
    assert "no END line" in result.stdout


def test_missing_match_fails(tmp_path):
    path = tmp_path / "short.log"
    path.write_text(small_log().replace("MATCH 3 1 1 3 7fc 5\n", ""))
    assert compare(path).returncode == 1


def test_extra_match_fails(tmp_path):
    path = tmp_path / "long.log"
    path.write_text(small_log().replace("MATCH 3 1 1 3 7fc 5\n", "MATCH 3 1 1 3 7fc 5\nMATCH 3 2 0 5 400 11\n"))
    assert compare(path).returncode == 1


def test_wrong_count_fails(tmp_path):
    path = tmp_path / "count.log"
    path.write_text(small_log().replace("COUNT 3 1 2\n", "COUNT 3 1 3\n"))
    result = compare(path)
    assert result.returncode == 1
    assert "COUNT output 3 priority 1" in result.stdout


def test_irregular_cell_start_fails(tmp_path):
    path = tmp_path / "phase.log"
    path.write_text(small_log().replace("STIM 148 CELL 3\n", "STIM 149 CELL 3\n"))
    assert compare(path).returncode == 1


def test_second_enqueue_in_one_cell_fails(tmp_path):
    path = tmp_path / "double.log"
    path.write_text(small_log().replace("STIM 110 ENQ 1 1 000033\n", "STIM 110 ENQ 1 1 000033\nSTIM 112 ENQ 1 0 000044\n"))
    result = compare(path)
    assert result.returncode == 1
    assert "second enqueue" in result.stdout


def test_unreadable_package_fails(tmp_path):
    package = tmp_path / "sch_pkg.sv"
    package.write_text("package sch_pkg;\nendpackage\n")
    result = compare(CASES / "trace_small.log", "--package", str(package))
    assert result.returncode == 1
    assert "TS_W" in result.stdout
