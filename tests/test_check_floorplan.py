import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"


def check(case):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / case), str(CASES / "floorplan_small.env"),
         "--lef", str(CASES / "floorplan_small.lef")],
        capture_output=True, text=True, timeout=60)


def test_small_floorplan_passes():
    result = check("floorplan_good.def")
    assert result.returncode == 0, result.stdout
    assert "0 faults" in result.stdout


def test_turned_macro_and_pin_on_wrong_edge_fail():
    result = check("floorplan_bad.def")
    assert result.returncode == 1, result.stdout
    assert "macro u_ram turned E" in result.stdout
    assert "pin data_out on the north edge, wanted south" in result.stdout
