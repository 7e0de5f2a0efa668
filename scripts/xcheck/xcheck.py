#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CLOCK_GATE_MODEL = ROOT / "scripts/scan_shift/sg13g2_slgcp_1.v"
TIME_LIMIT_S = 300


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top's outputs after reset.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--top", help="default: the design's top")
    parser.add_argument("--files", nargs="+", help="sources in place of the design's own")
    parser.add_argument("--out", default=str(ROOT / "build/xcheck"))
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = arguments.top or design["top"]
    sources = [Path(name) if Path(name).is_absolute() else ROOT / name for name in (arguments.files or design["files"])]
    # The kit's SRAM models share one behavioral core.
    srams = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]
    models = [SRAM_MODELS / f"{name}.v" for name in srams] + [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files = sources + models + [CLOCK_GATE_MODEL, HERE / "xcheck_tb.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{top}.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-DXCHECK_TOP={top}", "-s", "xcheck_tb",
                            "-o", str(image)] + [str(path) for path in files],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        print(f"FAIL: {top} does not compile")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran past {TIME_LIMIT_S} s")
        return 1
    print(run.stdout.rstrip())
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    if run.returncode or not verdicts or verdicts[-1] != "XCHECK PASS":
        print(f"FAIL: {top} drives unknown outputs after reset, or the simulation did not end")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
