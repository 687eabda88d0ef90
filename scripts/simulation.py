import fnmatch
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMBINATIONAL_MODELS = ["AO", "INVBUF", "OA", "SIMPLE"]
VT_SUFFIXES = ["L", "SL"]

FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
"""

PLAIN_FLOP_MODEL = """module {name} ({output}, D, CLK);
  output reg {output};
  input D, CLK;
  always @(posedge CLK) {output} <= #0.01 {invert}D;
endmodule
"""

GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def default_platform():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def platform_cells(work, platform):
    """Run-time copies of the platform's gate models, one for each Vt.

    The platform models one Vt only, and the Vt changes no function, so each
    copy renames the cells. Its sequential models are left out."""
    source = Path(platform) / "verilog" / "stdcell"
    written = []
    for suffix in VT_SUFFIXES:
        target = Path(work) / ("cells_%s.v" % suffix)
        if not target.exists():
            text = []
            for group in COMBINATIONAL_MODELS:
                found = sorted(source.glob("asap7sc7p5t_%s_RVT_*.v" % group))
                if not found:
                    raise FileNotFoundError("no %s models in %s" % (group, source))
                body = found[0].read_text()
                body = re.sub(r"`ifdef _udp_def_.*?`endif", "", body, flags=re.S)
                body = re.sub(r"^primitive .*?^endprimitive", "", body, flags=re.S | re.M)
                text.append(body)
            text.append((source / "empty.v").read_text())
            target.write_text("\n".join(text).replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
        written.append(str(target))
    return written


def sequential_models(work, masters, defined):
    """Flops with 10 ps from clock to output, so that data moves one flop an
    edge however many buffers a clock tree puts in front of each flop."""
    text = ["`timescale 1ns/1ps"]
    for master in sorted(masters - defined):
        if fnmatch.fnmatchcase(master, "SDFH*_ASAP7_*"):
            text.append(FLOP_MODEL.format(name=master))
        elif fnmatch.fnmatchcase(master, "DFFHQN*_ASAP7_*"):
            text.append(PLAIN_FLOP_MODEL.format(name=master, output="QN", invert="~"))
        elif fnmatch.fnmatchcase(master, "DFFHQx*_ASAP7_*"):
            text.append(PLAIN_FLOP_MODEL.format(name=master, output="Q", invert=""))
        elif fnmatch.fnmatchcase(master, "ICG*_ASAP7_*"):
            text.append(GATE_MODEL.format(name=master))
    target = Path(work) / "sequential.v"
    target.write_text("\n".join(text) + "\n")
    return str(target)


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", Path(path).read_text(), re.M))
    return names


def gate_models(work, masters, platform=None, models=None):
    """Model files for a netlist's cells and memories, and the cells they define."""
    files = platform_cells(work, platform or default_platform())
    cells = defined_modules(files)
    # the RTL's own cell models give way to the platform's
    for path in sorted(Path(models or ROOT / "tb" / "models").glob("*.v")):
        if not defined_modules([path]) <= cells:
            files.append(str(path))
    files.append(sequential_models(work, masters, defined_modules(files)))
    return files, defined_modules(files)


def run(template, files, top, work, timeout):
    """Run the simulator on a file list; return its exit status and log."""
    work = Path(work)
    (work / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    command = template.format(files="files.f", top=top)
    log = work / "simulation.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command), cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out after %d s" % timeout
        except OSError as error:
            status = "no start (%s)" % error
    return status, log.read_text()


def template_ok(template):
    return bool(template) and "{files}" in template and "{top}" in template
