import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bump_sources.py"

REPORT = """# 1 VDD and 1 VSS bumps at 32.4 um, 16.0 um pads
sources.VDD = [["M9", 6.750, 6.420], ["M9", 6.750, 12.420]]
sources.VSS = [["M9", 9.450, 6.420], ["M9", 9.450, 12.420]]
"""

CONFIG = """include = "signoff/small.limits.toml"

[power]
sources.VDD = [["M9", 18.900, 10.200]]
sources.VSS = [["M9", 13.500, 42.600]]

[[crossing]]
scheme = "reset"
"""


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(a) for a in args],
                          capture_output=True, text=True, timeout=60)


def test_stale_sources_fail_then_pass_once_written(tmp_path):
    report = tmp_path / "bumps.toml"
    config = tmp_path / "top.toml"
    report.write_text(REPORT)
    config.write_text(CONFIG)

    stale = run("--check", report, config)
    assert stale.returncode == 1
    assert "sources.VDD differ" in stale.stdout and "sources.VSS differ" in stale.stdout

    assert run(report, config).returncode == 0
    assert run("--check", report, config).returncode == 0
    text = config.read_text()
    assert '["M9", 6.750, 12.420]' in text and 'scheme = "reset"' in text


def test_report_without_a_net_fails(tmp_path):
    report = tmp_path / "bumps.toml"
    config = tmp_path / "top.toml"
    report.write_text(REPORT.replace("sources.VSS", "# sources.VSS"))
    config.write_text(CONFIG)
    result = run("--check", report, config)
    assert result.returncode != 0
    assert "no sources for VSS" in result.stderr


def test_configuration_without_power_fails(tmp_path):
    report = tmp_path / "bumps.toml"
    config = tmp_path / "top.toml"
    report.write_text(REPORT)
    config.write_text(CONFIG.replace("[power]", "[other]"))
    result = run("--check", report, config)
    assert result.returncode != 0
    assert "no [power] table" in result.stderr
