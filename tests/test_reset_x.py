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
