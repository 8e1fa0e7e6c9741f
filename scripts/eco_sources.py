"""Copies the RTL, the testbench and the model into a build folder, applies
the ECO's patches there and writes the design description of the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))

    # PATCHES
    # No fuzz: a patch that does not apply exactly means the frozen sources
    # have moved under it.
    changed = set()
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-F", "0", "-N", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"eco sources: {patch} does not apply\n{result.stdout}{result.stderr}", file=sys.stderr)
            return 1
        for line in result.stdout.splitlines():
            if line.startswith("patching file "):
                changed.add(line[len("patching file "):].strip())
        print(f"eco sources: {patch} applied")
    if not changed:
        print("eco sources: the patches changed no file", file=sys.stderr)
        return 1

    # DESIGN DESCRIPTION
    # Every file of the copied folders is named by its copy.
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        return str(out / path) if path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco sources: {len(changed)} files changed in {out}: {', '.join(sorted(changed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
