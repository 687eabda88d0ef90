import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "tests"


def reset_x(rtl):
    return subprocess.run(
        ["make", "-s", "--no-print-directory", "reset-x-rtl", "RESET_X_RTL=%s" % rtl,
         "CHECKS=%s" % (WORK / Path(rtl).name)],
        cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_rtl_is_known_after_reset():
    result = reset_x("rtl")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "STATUS.READY read 1" in result.stdout
    assert "RESET X PASS" in result.stdout


def test_walk_counter_without_reset_fails():
    copy = WORK / "rtl_walk_without_reset"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    tile = copy / "sch_tile.sv"
    text = tile.read_text()
    assert text.count("walk_count <= '0;") == 1, "the walk counter's reset is no longer where the patch expects it"
    tile.write_text(text.replace("walk_count <= '0;", "walk_count <= walk_count;"))

    result = reset_x(copy)
    assert result.returncode != 0
    assert "enq_ready unknown" in result.stdout
    assert "STATUS.READY not read as 1" in result.stdout
    assert "RESET X PASS" not in result.stdout


def test_high_word_captured_outside_cntl_answer_fails():
    # CNTH's register takes the count unit's read register in every cycle but
    # the one that answers a CNTL read; the read register starts unknown
    copy = WORK / "rtl_cnth_capture_inverted"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    bank = copy / "sch_reg_bank.sv"
    text = bank.read_text()
    old = "end else if (state == WAIT && sel_cntl && count_done) begin"
    assert text.count(old) == 1, "the capture of the high word is no longer where the patch expects it"
    bank.write_text(text.replace(old, "end else if (!(state == WAIT && sel_cntl && count_done)) begin"))

    result = reset_x(copy)
    assert result.returncode != 0
    assert "CNTH before any CNTL read (0x2004) reads xxxxxxxx" in result.stdout
    assert "RESET X PASS" not in result.stdout


# the simulator replaced by a command that prints a stored log and exits with a given status
def replay(log_text, status, name):
    work = WORK / "replay" / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    log = work / "bench.log"
    log.write_text(log_text)
    simulator = "sh -c 'cat \"$0\"; exit %d' %s {files} {top}" % (status, log)
    return subprocess.run(
        ["python3", "scripts/reset_x.py", "--rtl", "rtl", "--work", str(work / "run"), "--simulator", simulator],
        cwd=ROOT, capture_output=True, text=True, timeout=120)


PASS_LOG = (ROOT / "tests" / "cases" / "reset_x_pass.log").read_text()


def test_replayed_pass_log_passes():
    result = replay(PASS_LOG, 0, "pass")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout


def test_bench_fail_with_exit_zero_fails():
    result = replay((ROOT / "tests" / "cases" / "reset_x_bench_fail.log").read_text(), 0, "bench_fail")
    assert result.returncode == 1
    assert "FAIL the testbench printed: BENCH FAIL" in result.stdout
    assert "FAIL the pass line is missing" in result.stdout


def test_bench_fail_beside_pass_line_fails():
    result = replay(PASS_LOG + "BENCH FAIL\n", 0, "bench_fail_and_pass")
    assert result.returncode == 1
    assert "FAIL the testbench printed: BENCH FAIL" in result.stdout


def test_unknown_control_output_fails():
    text = PASS_LOG.replace("RESET X PASS", "xbar_sel valid bits unknown (xxxxxxxxxxxxxxxx)\nRESET X PASS")
    result = replay(text, 0, "unknown_output")
    assert result.returncode == 1
    assert "FAIL a control output is unknown" in result.stdout


def test_missing_pass_line_fails():
    result = replay(PASS_LOG.replace("RESET X PASS\n", ""), 0, "no_pass_line")
    assert result.returncode == 1
    assert "FAIL the pass line is missing" in result.stdout


def test_simulator_exit_status_fails():
    result = replay(PASS_LOG, 1, "exit_status")
    assert result.returncode == 1
    assert "FAIL the simulation ended with 1" in result.stdout
