#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description="A copy of the project's design and bench with an ECO's patches applied.")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            print(f"FAIL: {patch} does not apply\n{result.stderr}", end="")
            return 1

    # The copy's design.json names the copy's sources. Specification, flow and SDC stay the project's own, and
    # the bench reads its cases from the copy.
    design = json.loads((ROOT / "design.json").read_text())
    inside = lambda path: f"{args.out}/{path}"
    design["files"] = [inside(path) for path in design["files"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench[key]]
    bench["defines"] = {"CASE_FOLDER": f'"{args.out}/tests/cases/"'}
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {len(args.patches)} patches applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
