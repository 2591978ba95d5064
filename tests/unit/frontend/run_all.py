#!/usr/bin/env python3
"""Front-end unit tests: every check once on good input, and once on a bad one that it must reject."""

import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from nrx_model import frontend  # noqa: E402
import simulate  # noqa: E402

PYTHON = sys.executable


def script(name, *arguments):
    def run():
        result = subprocess.run([PYTHON, str(HERE / name), *arguments], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        return result.returncode == 0 and lines[-1:] == ["PASS"], lines[-2:] if lines else ["no output"]
    return run


def rmw(simulator, *plusargs):
    def run():
        sources = [ROOT / "rtl" / "nrx_sram_512x32.sv", ROOT / "rtl" / "nrx_fe_rmw.sv",
                   ROOT / "tb" / "macros" / "sky130_sram_2kbyte_1rw1r_32x512_8.v", HERE / "tb_rmw.sv"]
        name = "rmw_" + simulator + "".join(p.replace("+", "_").replace("=", "") for p in plusargs)
        result = simulate.run("tb_rmw", sources, list(plusargs), ROOT / "build" / "frontend" / name, simulator)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
        return result.returncode == 0 and lines[-1:] == ["PASS"], lines[-2:] if lines else ["no output"]
    return run


def constants(corrupt=False):
    def run():
        cordic = (ROOT / "rtl" / "nrx_fe_cordic.sv").read_text()
        chest = (ROOT / "rtl" / "nrx_chest.sv").read_text()
        if corrupt:
            cordic = cordic.replace("16'd4836", "16'd4837")
            chest = chest.replace("31'h64acc488", "31'h64acc489")
        table = frontend.check_constants()
        atan = tuple(int(v) for v in re.findall(r"atan = 16'd(\d+);", cordic))
        masks = re.search(r"NRS_MASK \[4\] = '\{([^}]*)\}", chest)
        masks = tuple(int(v.strip().split("'h")[1], 16) for v in masks.group(1).split(",")) if masks else ()
        x1 = re.search(r"NRS_X1\s+= 4'b([01]{4})", chest)
        x1 = tuple(int(b) for b in reversed(x1.group(1))) if x1 else ()
        good = atan == table["atan"] and masks == table["nrs_x2_masks"] and x1 == table["nrs_x1_bits"]
        return good, [f"atan {len(atan)} entries, masks {len(masks)}, x1 {x1}"]
    return run


TESTS = [
    ("table constants of the RTL match the model", constants(), True),
    ("table check rejects a changed constant", constants(corrupt=True), False),
    ("estimator and equalizer, 24 subframes, 30 dB, drops, cuts, stalls, a hold",
     script("run_frontend.py", "--subframes", "24", "--hold", "6", "--name", "fe_main"), True),
    ("estimator and equalizer, 64 subframes at 50 Hz, 25 dB, every sign right",
     script("run_frontend.py", "--subframes", "64", "--snr", "25", "--seed", "7", "--name", "fe_drift"), True),
    ("estimator and equalizer, 5 dB, cell 5, soft_shift -2",
     script("run_frontend.py", "--subframes", "30", "--snr", "5", "--cell", "5", "--shift", "-2", "--seed", "3",
            "--name", "fe_low"), True),
    ("estimator and equalizer, noiseless, cell 501, four-state simulator",
     script("run_frontend.py", "--subframes", "12", "--snr", "100", "--cell", "501", "--simulator", "four-state",
            "--name", "fe_four_state"), True),
    ("core reset at RE 100 of subframe 3, then a new block",
     script("run_frontend.py", "--subframes", "16", "--reset-in", "3", "--name", "fe_reset3"), True),
    ("core reset at RE 100 of subframe 9, four-state simulator",
     script("run_frontend.py", "--subframes", "14", "--reset-in", "9", "--simulator", "four-state",
            "--name", "fe_reset9"), True),
    ("estimator and equalizer, 100 subframes at -5 dB, lower loop gains from subframe 63",
     script("run_frontend.py", "--subframes", "100", "--snr", "-5", "--seed", "11", "--name", "fe_late"), True),
    ("one NPDSCH subframe per frame, 8 dB, no estimate beyond 45 degrees after 30 subframes",
     script("run_frontend.py", "--subframes", "100", "--snr", "8", "--period", "10", "--unit", "--seed", "2",
            "--settle", "30", "--max-error", "45", "--name", "fe_frame"), True),
    ("subframes 12 apart under a GAP_LIMIT of 1300, 8 dB, no estimate beyond 45 degrees",
     script("run_frontend.py", "--subframes", "100", "--snr", "8", "--period", "12", "--gap-limit", "1300", "--unit",
            "--seed", "5", "--settle", "30", "--max-error", "45", "--name", "fe_twelve"), True),
    ("an all-zero subframe in mid-block, the next ones within 10 degrees",
     script("run_frontend.py", "--subframes", "40", "--snr", "25", "--zero-in", "20", "--settle", "21",
            "--max-error", "10", "--name", "fe_zero"), True),
    ("phase check rejects a 1400 Hz offset, beyond the slot angle's range",
     script("run_frontend.py", "--subframes", "40", "--snr", "19", "--offset", "1400", "--settle", "20",
            "--max-error", "45", "--name", "fe_alias"), False),
    ("a pause past GAP_LIMIT restarts the filters",
     script("run_frontend.py", "--subframes", "14", "--gap-in", "6", "--name", "fe_gap"), True),
    ("gap check fails when GAP_LIMIT is not exceeded",
     script("run_frontend.py", "--subframes", "14", "--gap-in", "6", "--gap-limit", "1016", "--name", "fe_nogap"),
     False),
    ("estimator check rejects a changed soft value",
     script("run_frontend.py", "--subframes", "8", "--corrupt", "--name", "fe_corrupt"), False),
    ("combiner positions and bank contents, values back to back",
     script("run_combiner.py", "--name", "cb_main"), True),
    ("combiner with input stalls", script("run_combiner.py", "--stall", "1", "--seed", "2", "--name", "cb_stall"),
     True),
    ("combiner, four-state simulator",
     script("run_combiner.py", "--simulator", "four-state", "--name", "cb_four_state"), True),
    ("combiner check rejects a changed bank value", script("run_combiner.py", "--corrupt", "--name", "cb_corrupt"),
     False),
    ("chain from RE stream to soft banks with the scheduler, 16 subframes",
     script("run_chain.py", "--name", "chain_main"), True),
    ("chain, four-state simulator", script("run_chain.py", "--subframes", "10", "--simulator", "four-state",
                                           "--name", "chain_four_state"), True),
    ("chain check rejects a changed bank value", script("run_chain.py", "--corrupt", "--name", "chain_corrupt"),
     False),
    ("read-modify-write, same-lane hits at distances 1 to 3", rmw("verilator", "+seed=3"), True),
    ("read-modify-write, four-state simulator", rmw("four-state", "+seed=5"), True),
    ("read-modify-write check rejects a changed reference", rmw("verilator", "+seed=3", "+corrupt=1"), False),
]


def main():
    passed = 0
    failed = 0
    for title, test, expected in TESTS:
        start = time.time()
        try:
            good, lines = test()
        except Exception as error:  # a test that cannot run fails
            good, lines = None, [f"{type(error).__name__}: {error}"]
        ok = good is expected
        passed += ok
        failed += not ok
        detail = " | ".join(lines)
        print(f"{'ok  ' if ok else 'MISS'} {title} ({time.time() - start:.0f} s): {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
