"""Builds and runs a unit testbench in Verilator or in the four-state simulator."""

import os
import pathlib
import subprocess

FOUR_STATE = pathlib.Path(__file__).resolve().parents[3] / "tools" / "sim" / "fourstate_files.sh"


def run(top, sources, plusargs, out, simulator="verilator", timeout=900):
    """Simulate top from sources; returns the finished process (stdout, returncode)."""
    out = pathlib.Path(os.path.realpath(out))
    out.mkdir(parents=True, exist_ok=True)
    sources = [os.path.realpath(path) for path in sources]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--assert", "--top-module", top, "-Mdir", str(out / "obj"), "-o", "V" + top] + sources
        with open(out / "build.log", "w") as log:
            subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
        command = [str(out / "obj" / ("V" + top))] + plusargs
    else:
        # The simulator is given real paths and runs in the real folder
        command = [str(FOUR_STATE), top] + sources + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=out)
    (out / f"sim_{simulator}.log").write_text(result.stdout + result.stderr)
    return result
