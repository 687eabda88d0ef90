import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_ir.py"
CASES = ROOT / "tests" / "cases"


def flat_ir(*args):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(a) for a in args],
                          capture_output=True, text=True, timeout=120)


def merge(out, *extra, part_def=CASES / "flat_ir_part.def", part_power=CASES / "flat_ir_part.tsv"):
    return flat_ir("merge", CASES / "flat_ir_top.def", "--config", CASES / "flat_ir.toml",
                   "--block", f"small_part={part_def}",
                   "--power", f"small_top={CASES / 'flat_ir_top.tsv'}", "--power", f"small_part={part_power}",
                   "--limits", f"small_top={CASES / 'flat_ir_top.limits.toml'}",
                   "--limits", f"small_part={CASES / 'flat_ir_part.limits.toml'}",
                   "--out", out, *extra)


def report(run, log, rail=3.0):
    return flat_ir("report", run, "--log", log, "--rail-limit", rail)


def analysed(run, factor=1.0):
    """The recorded analysis of the small top, its drops taken factor times."""
    for net in ("VDD", "VSS"):
        lines = (CASES / f"flat_ir_{net}.voltage.csv").read_text().splitlines()
        rows = [lines[0]]
        for line in lines[1:]:
            fields = line.split(",")
            volts = float(fields[5])
            fields[5] = f"{0.7 - factor * (0.7 - volts) if net == 'VDD' else factor * volts:.6f}"
            rows.append(",".join(fields))
        (run / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    log = (CASES / "flat_ir_analysis.log").read_text()
    log = log.replace("Total power      : 3.81e-03 W", f"Total power      : {0.00381 * factor:.2e} W")
    (run / "analysis.log").write_text(log)
    return run / "analysis.log"


def test_partition_merged_in_place(tmp_path):
    result = merge(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat 13 instances, 8 probes, 4 powered, 3.81 mW" in result.stdout
    merged = (tmp_path / "flat.def").read_text()
    assert "- u_part.u_core.reg\\[0\\] DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5080 ) N ;" in merged
    assert "- u_part small_part" not in merged
    assert "NEW M1 18 + SHAPE FOLLOWPIN ( 4500 5350 ) ( 13500 * )" in merged
    assert "- small_part_VIA45_1_2_58_58 + RECT M4 ( -46 -12 )" in merged
    assert "NEW M4 0 + SHAPE STRIPE ( 7000 9000 ) small_part_VIA45_1_2_58_58" in merged
    assert "NEW M4 0 + SHAPE STRIPE ( 1500 2000 ) VIA45_1_2_58_58" in merged
    assert "+ PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 8000 10000 ) N" in merged
    assert "NEW M8 40 + SHAPE STRIPE ( 8000 18200 ) ( 8000 19800 )" in merged
    assert "- probe_VSS_M6_9000_10000 FLAT_IR_PROBE_VSS_M6 + FIXED ( 8982 9982 ) N ;" in merged
    assert "NETS 0 ;" in merged
    power = (tmp_path / "power.tsv").read_text()
    assert "u_part.u_core.u_ram\t0.0035" in power


def test_partition_kept_as_block(tmp_path):
    result = merge(tmp_path, "--lumped")
    assert result.returncode == 0, result.stdout
    merged = (tmp_path / "flat.def").read_text()
    assert "- u_part small_part + FIXED ( 4000 4000 ) N ;" in merged
    assert "u_part.u_core" not in merged
    assert "u_part\t0.0037" in (tmp_path / "power.tsv").read_text()


def test_missing_partition_def_fails(tmp_path):
    result = merge(tmp_path, part_def=CASES / "flat_ir_none.def")
    assert result.returncode == 1, result.stdout
    assert "FAIL missing input" in result.stdout


def test_power_of_another_layout_fails(tmp_path):
    lines = (CASES / "flat_ir_part.tsv").read_text().splitlines()
    other = tmp_path / "other.tsv"
    other.write_text("\n".join(line for line in lines if not line.startswith("FILLER")) + "\n")
    result = merge(tmp_path / "run", part_power=other)
    assert result.returncode == 1, result.stdout
    assert "1 instances without power, first FILLER_0_1" in result.stdout


def test_recorded_analysis_passes(tmp_path):
    assert merge(tmp_path).returncode == 0
    result = report(tmp_path, analysed(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "u_part inside 1.70 mV (0.24%), own run's limit 1.0%" in result.stdout
    assert "top share 3.00 mV (0.43%), limit 2.0%" in result.stdout
    assert result.stdout.endswith("FLAT IR PASS\n")


def test_tenfold_power_fails(tmp_path):
    assert merge(tmp_path, "--scale", "10").returncode == 0
    result = report(tmp_path, analysed(tmp_path, 10))
    assert result.returncode == 1, result.stdout
    assert "FAIL VDD drop at the top's grid and pins 3.57%, above 2.0%" in result.stdout
    assert "FAIL VDD drop on the whole rail" in result.stdout and "above 3.0%" in result.stdout
    assert result.stdout.endswith("FLAT IR FAIL\n")


def test_whole_rail_over_its_limit_fails(tmp_path):
    assert merge(tmp_path).returncode == 0
    result = report(tmp_path, analysed(tmp_path), rail=0.5)
    assert result.returncode == 1, result.stdout
    assert "FAIL VDD drop on the whole rail 0.60%, above 0.5%" in result.stdout
    assert "top's grid" not in result.stdout
    assert result.stdout.endswith("FLAT IR FAIL\n")


def test_unread_report_line_fails(tmp_path):
    assert merge(tmp_path).returncode == 0
    log = analysed(tmp_path)
    log.write_text(log.read_text().replace("Average voltage  : 2.10e-03 V", "Average voltage  : nan V?"))
    result = report(tmp_path, log)
    assert result.returncode == 1, result.stdout
    assert "cannot read 'Average voltage  : nan V?'" in result.stdout


def test_missing_net_report_fails(tmp_path):
    assert merge(tmp_path).returncode == 0
    log = analysed(tmp_path)
    log.write_text(log.read_text().split("[INFO PSM-0040] All shapes on net VSS")[0])
    result = report(tmp_path, log)
    assert result.returncode == 1, result.stdout
    assert "has no IR report of VSS" in result.stdout


def test_power_not_applied_fails(tmp_path):
    assert merge(tmp_path).returncode == 0
    log = analysed(tmp_path)
    log.write_text(log.read_text().replace("3.81e-03 W", "1.00e-03 W"))
    result = report(tmp_path, log)
    assert result.returncode == 1, result.stdout
    assert "FAIL VDD analysed with 1.0 mW, 3.8 mW were given" in result.stdout


def test_missing_voltage_file_fails(tmp_path):
    assert merge(tmp_path).returncode == 0
    log = analysed(tmp_path)
    (tmp_path / "VSS.voltage.csv").unlink()
    result = report(tmp_path, log)
    assert result.returncode == 1, result.stdout
    assert "cannot read" in result.stdout and "VSS.voltage.csv" in result.stdout
