import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "tests" / "unit_top"


def unit_top(name, rtl="rtl", simulator=None):
    command = ["make", "-s", "--no-print-directory", "unit-top", "UNIT_TOP_RTL=%s" % rtl,
               "CHECKS=%s" % (WORK / name)]
    if simulator is not None:
        command.append("UNIT_SIM=%s" % simulator)
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_rtl_passes():
    result = unit_top("rtl")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BENCH PASS" in result.stdout
    assert "MISS" not in result.stdout


def test_high_word_captured_outside_cntl_answer_fails():
    # CNTH's register takes the count unit's read register in every cycle but
    # the one that answers a CNTL read
    copy = WORK / "rtl_cnth_capture_inverted"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    bank = copy / "sch_reg_bank.sv"
    text = bank.read_text()
    old = "end else if (state == WAIT && sel_cntl && count_done) begin"
    assert text.count(old) == 1, "the capture of the high word is no longer where the patch expects it"
    bank.write_text(text.replace(old, "end else if (!(state == WAIT && sel_cntl && count_done)) begin"))

    result = unit_top("cnth_capture_inverted", rtl=copy)
    assert result.returncode != 0
    # the first CNTH read after the first reset takes the unknown start of
    # the count unit's read register
    assert "read 0x204c: 0xxxxxxxxx, expected 0x00000000" in result.stdout
    # the first CNTH read after a core reset takes the high word of the last
    # CNTL read before it
    assert "read 0x20fc: 0x00000001, expected 0x00000000" in result.stdout
    assert "FAIL the bench reported misses" in result.stdout


# the simulator replaced by a command that prints a stored log and exits
# with a given status, to test the target's judgement alone
def replay(name, log_text, status):
    work = WORK / "replay" / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    log = work / "bench.txt"
    log.write_text(log_text)
    return unit_top(name, simulator="sh -c 'cat %s; exit %d' {files} {top}" % (log, status))


PASS_LOG = "ready after 7 STATUS polls\n7471 checks, 0 misses, 137 requests\nBENCH PASS\n"


def test_replayed_pass_log_passes():
    result = replay("pass", PASS_LOG, 0)
    assert result.returncode == 0, result.stdout + result.stderr


def test_simulator_exit_status_fails():
    result = replay("exit_status", PASS_LOG, 1)
    assert result.returncode != 0
    assert "FAIL the simulation ended with 1" in result.stdout


def test_miss_beside_pass_line_fails():
    result = replay("miss", "MISS 10 ps: read 0x0000\n" + PASS_LOG, 0)
    assert result.returncode != 0
    assert "FAIL the bench reported misses" in result.stdout


def test_missing_pass_line_fails():
    result = replay("no_pass_line", PASS_LOG.replace("BENCH PASS\n", ""), 0)
    assert result.returncode != 0
    assert "FAIL the pass line is missing" in result.stdout
