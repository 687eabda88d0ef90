import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "measure.py"
CASES = ROOT / "tests" / "cases"


def measure(*args):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(a) for a in args],
                          capture_output=True, text=True, timeout=120)


def top(case):
    return measure("top", CASES / case, CASES / "top_small.pin_plan", "--lef", CASES / "top_small.lef",
                   "--partitions", "part_*")


def test_small_top_passes():
    result = top("top_small.def")
    assert result.returncode == 0, result.stdout
    assert "utilization 45.0%" in result.stdout
    assert "channel u_corner to u_south: 10.000 um" in result.stdout


def test_wide_channel_turned_macro_and_misplaced_pin_fail():
    result = top("top_bad.def")
    assert result.returncode == 1, result.stdout
    assert "FAIL channel u_corner to u_south 15.000 um wide, above 12.0 um" in result.stdout
    assert "FAIL u_ram (small_ram) placed E" in result.stdout
    assert "FAIL pin clk on the south edge, planned on notch_west" in result.stdout
    assert "FAIL no LEF for NAND9x9_ASAP7_75t_L (gate_2)" in result.stdout


def test_vt_mix_within_limit_passes():
    result = measure("vt", CASES / "vt_top.def", CASES / "vt_block.def")
    assert result.returncode == 0, result.stdout
    assert "design            10 cells,      2 SLVT (20.0%)" in result.stdout


def test_vt_mix_over_limit_fails():
    result = measure("vt", CASES / "vt_top.def", CASES / "vt_block_fast.def")
    assert result.returncode == 1, result.stdout
    assert "FAIL design: SLVT 40.0% of cells, above 32.0%" in result.stdout


def test_vt_mix_without_a_level_fails():
    result = measure("vt", CASES / "vt_top.def")
    assert result.returncode == 1, result.stdout
    assert "FAIL vt_top: no LEF for vt_block" in result.stdout


def test_skew_within_limit_passes():
    result = measure("skew", CASES / "skew_good.rpt")
    assert result.returncode == 0, result.stdout
    assert "skew +20.9 ps" in result.stdout


def test_skew_over_limit_fails():
    result = measure("skew", CASES / "skew_over.rpt")
    assert result.returncode == 1, result.stdout
    assert "skew +90.9 ps, beyond 58.8 ps" in result.stdout


def test_ideal_clocks_fail():
    result = measure("skew", CASES / "skew_ideal.rpt")
    assert result.returncode == 1, result.stdout
    assert "ideal clocks" in result.stdout and "no clock tree yet" in result.stdout


def test_missing_report_fails():
    result = measure("skew", CASES / "no_such_report.rpt")
    assert result.returncode == 1, result.stdout
    assert "FAIL no timing report" in result.stdout


def test_tree_balance_within_limit_passes():
    result = measure("skew", CASES / "balance_good.rpt")
    assert result.returncode == 0, result.stdout
    assert "SS, u_arb to u_gate_capture: skew +25.5 ps" in result.stdout


def test_tree_balance_over_limit_fails():
    result = measure("skew", CASES / "balance_over.rpt")
    assert result.returncode == 1, result.stdout
    assert "FAIL SS, u_arb to u_gate_capture: skew +75.7 ps, beyond 58.8 ps" in result.stdout
