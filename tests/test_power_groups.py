import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_groups.py"

WINDOW_NOTE = "activity is counted from 500.0 to 1500.0 ns of the run's 4000.0"


def power_groups(*args):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(a) for a in args],
                          capture_output=True, text=True, timeout=60)


def sign_off_run(folder, total_mw, clock_mw, rows, notes=(), memory_rate=None):
    """A sign-off run folder with the report, instance table and activity that the script reads."""
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    report = {"checks": {"power": {"figures": {"power_mw": {"value": total_mw}, "clock_power_mw": {"value": clock_mw}},
                                   "notes": list(notes)}}}
    (folder / "report.json").write_text(json.dumps(report))
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for instance, cell, internal, switching, leakage in rows:
        total = internal + switching + leakage
        lines.append(f"{instance}\t{cell}\t{internal * 1e-3}\t{switching * 1e-3}\t{leakage * 1e-3}\t{total * 1e-3}")
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    activity = ['set "::so::activity(clk)" {1.7e+09 0.5}']
    if memory_rate is not None:
        activity.append(f'set "::so::activity(u_input.u_link.u_ram.clk)" {{{memory_rate} 0.5}}')
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    return folder


def tile(folder, total_mw, notes=(WINDOW_NOTE,)):
    rows = [("u_link.u_ram", "fakeram7_256x34", 2.0, 0.0, 0.5), ("u_reg", "DFFHQNx1_ASAP7_75t_L", 0.4, 0.2, 0.1)]
    return sign_off_run(folder, total_mw, 0.3, rows, notes, memory_rate=2.125e8)


def top(folder, tile_counted_mw, notes=(WINDOW_NOTE,)):
    rows = [("u_tile0", "sch_tile", 0.0, 0.0, 0.0), ("u_tile1", "sch_tile", 0.0, 0.0, 0.0),
            ("u_count.u_ram", "fakeregfile_128x64", 0.1, 0.0, 0.1), ("u_reg", "DFFHQNx1_ASAP7_75t_L", 0.6, 0.2, 0.2)]
    notes = list(notes) + [f"each sch_tile counts with the {tile_counted_mw} mW of its own run"]
    return sign_off_run(folder, 2 * tile_counted_mw + 4.2, 0.5, rows, notes)


def table(output):
    rows = {}
    for line in output.splitlines():
        fields = line.rsplit(None, 3)
        if len(fields) == 4 and fields[0] in ("total", "stated memory power"):
            rows[fields[0]] = [float(value) for value in fields[1:]]
    return rows


def test_window_runs_compose_the_design_from_the_counted_figures(tmp_path):
    # the top's own run counted each tile with its whole-run 3.0 mW, the tile's window run reads 4.0 mW
    result = power_groups("--window", "--top", "sch_top", "--copies", "sch_tile=2",
                          f"sch_tile={tile(tmp_path / 'tile', 4.0)}", f"sch_top={top(tmp_path / 'top', 3.0)}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "window 500.0 to 1500.0 ns of the run's 4000.0 ns (25.0%)" in result.stdout
    assert "sch_top counts sch_tile at 3.00 mW, this table at 4.00 mW" in result.stdout
    rows = table(result.stdout)
    assert rows["total"] == [4.0, 4.2, 12.2]
    assert rows["stated memory power"][1] == 3.0


def test_edges_per_cell_time_over_the_window(tmp_path):
    result = power_groups("--edges", "--window", f"sch_tile={tile(tmp_path / 'tile', 4.0)}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "window 500.0 to 1500.0 ns of the run's 4000.0 ns (25.0%)" in result.stdout
    assert re.search(r"mean over 1 pins\s+2\.00 of 16 \(12\.5%\)", result.stdout), result.stdout


def test_whole_run_among_window_runs_fails(tmp_path):
    result = power_groups("--window", f"sch_tile={tile(tmp_path / 'tile', 4.0, notes=())}",
                          f"sch_top={top(tmp_path / 'top', 3.0)}")
    assert result.returncode != 0
    assert "FAIL" in result.stdout + result.stderr
    assert "no power window" in result.stdout + result.stderr


def test_different_windows_fail(tmp_path):
    other = "activity is counted from 500.0 to 1400.0 ns of the run's 4000.0"
    result = power_groups("--window", f"sch_tile={tile(tmp_path / 'tile', 4.0, notes=(other,))}",
                          f"sch_top={top(tmp_path / 'top', 3.0)}")
    assert result.returncode != 0
    assert "windows differ" in result.stdout + result.stderr
