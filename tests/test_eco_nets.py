import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_nets.py"

BASE = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 1100 * )
      NEW M3 ( 1100 200 ) ( * 2200 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 500 * ) ;
END NETS
END DESIGN
"""

REVISED = BASE.replace("( u4 A ) + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 500 * ) ;",
                       "( u5 B ) + USE SIGNAL\n      + ROUTED M4 ( 0 0 ) ( * 3000 ) ;")


def run(tmp_path, base, revised):
    (tmp_path / "base.def").write_text(base)
    (tmp_path / "revised.def").write_text(revised)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.def"), str(tmp_path / "revised.def")],
                          capture_output=True, text=True, timeout=60)


def test_changed_net_and_its_layer(tmp_path):
    result = run(tmp_path, BASE, REVISED)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].split()[:4] == ["b", "rerouted", "M4", "3.00"]
    assert not any(line.startswith("a ") for line in lines)


def test_same_layouts_fail(tmp_path):
    result = run(tmp_path, BASE, BASE)
    assert result.returncode == 1
    assert "same nets" in result.stderr


def test_missing_section_fails(tmp_path):
    result = run(tmp_path, BASE, "VERSION 5.8 ;\nEND DESIGN\n")
    assert result.returncode != 0
