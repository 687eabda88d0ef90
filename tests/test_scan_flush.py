import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = "tests/cases"


def flush(netlist, report):
    name = "small_" + netlist.replace(".", "_") + "_" + Path(report).stem
    return subprocess.run(
        ["make", "-s", "--no-print-directory", "scan-flush-" + name,
         "SCAN_NETLIST_%s=%s/%s" % (name, CASES, netlist),
         "SCAN_REPORT_%s=%s/%s" % (name, CASES, report),
         "CHECKS=build/checks/tests"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_small_netlist_flushes():
    result = flush("scan_small.v", "scan_small.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 chains flushed" in result.stdout and "0 faults" in result.stdout


def test_cut_chain_fails():
    result = flush("scan_cut.v", "scan_small.rpt")
    assert result.returncode != 0
    assert "FAIL chain 1: net n4 reaches no scan input after 1 flops" in result.stdout
    assert "FAIL chain 1: scan_out[1] unknown in all" in result.stdout


def test_stopped_clock_fails():
    result = flush("scan_stopped.v", "scan_small.rpt")
    assert result.returncode != 0
    assert "FAIL chain 0: scan_out[0] unknown in all" in result.stdout


def test_wrong_length_fails():
    result = flush("scan_small.v", "scan_long.rpt")
    assert result.returncode != 0
    assert "FAIL chain 0: 3 flops in the netlist, 4 in the report" in result.stdout


def test_small_def_flushes():
    result = flush("scan_small.def", "scan_small.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 faults" in result.stdout


def test_cut_chain_in_a_def_fails():
    result = flush("scan_cut.def", "scan_small.rpt")
    assert result.returncode != 0
    assert "FAIL chain 1: net n4 reaches no scan input after 1 flops" in result.stdout
