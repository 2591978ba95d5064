"""File lists and simulator runs shared by the project's check scripts."""

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [ROOT / "tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v",
               ROOT / "tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
FOUR_STATE = ROOT / "tools/sim/fourstate.sh"


class CheckError(Exception):
    """A check that cannot run, which always counts as a failure."""


def rtl_files(replacements=None):
    """RTL sources in the order of design.json, with copies put in for some."""
    replacements = dict(replacements or {})
    files = []
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        path = ROOT / name
        if name in replacements:
            path = Path(replacements.pop(name)).resolve()
        if not path.is_file():
            raise CheckError(f"missing source {path}")
        files.append(str(path))
    if replacements:
        raise CheckError(f"not a listed source: {', '.join(replacements)}")
    return files


def cell_models():
    """The kit's functional cell models, read as a library."""
    primitives = KIT_MODELS / "primitives.v"
    cells = KIT_MODELS / "sky130_fd_sc_hd.v"
    for path in (primitives, cells, *SRAM_MODELS):
        if not path.is_file():
            raise CheckError(f"missing model {path}")
    return ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", str(primitives), "-v", str(cells)]


def write_file_list(path, design, testbench, netlist=False):
    """File list of a design (RTL or netlist) with the models and a testbench."""
    lines = cell_models() + [str(model) for model in SRAM_MODELS]
    if netlist:
        lines.append("-nospecify")
    else:
        # Modules missing from design.json are looked up in rtl/ by name
        lines += ["-y", str(ROOT / "rtl"), "+libext+.sv"]
    lines += list(design) + [str(testbench)]
    Path(path).write_text("\n".join(lines) + "\n")


def four_state(file_list, top, log, seed=1, args=(), timeout=1800):
    """Runs one four-state simulation; returns its exit code and output."""
    if not FOUR_STATE.is_file():
        raise CheckError(f"missing simulator wrapper {FOUR_STATE}")
    command = [str(FOUR_STATE), str(file_list), top, str(seed), *args]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} {' '.join(args)} ran past {timeout} s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def finish(failures, what):
    """Closing line and exit code of a check."""
    if failures:
        print(f"FAIL {what}: {failures} failure(s)")
        sys.exit(1)
    print(f"PASS {what}")
