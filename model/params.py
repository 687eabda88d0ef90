import re
from pathlib import Path

PORTS = 16
FLOWS = 64
DESCRIPTORS = 256
PRIORITIES = 4
CREDIT_MAX = 255
CELL_CYCLES = 16

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sch_pkg.sv"

_TS_W = re.compile(r"^\s*localparam\s+int\s+TS_W\s*=\s*(\d+)\s*;", re.MULTILINE)


class ParameterError(Exception):
    pass


def read_ts_width(package=PACKAGE):
    """TS_W as the RTL package sets it."""
    path = Path(package)
    try:
        text = path.read_text()
    except OSError as error:
        raise ParameterError(f"cannot read {path}: {error}") from error

    found = _TS_W.findall(text)
    if len(found) != 1:
        raise ParameterError(f"{path}: expected one 'localparam int TS_W = N;', found {len(found)}")

    width = int(found[0])
    if not 8 <= width <= 12:
        raise ParameterError(f"{path}: TS_W = {width} is outside 8 to 12")
    return width
