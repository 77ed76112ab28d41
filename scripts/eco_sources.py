#!/usr/bin/env python3
"""Patched copy of the RTL and testbench for an ECO revision."""

import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("eco_sources: FAIL usage: eco_sources.py FROM PATCH REVISION")
        return 2
    origin, patch, revision = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    source = revision / "source"

    # Copy the sources the patch may touch
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb", "doc"):
        if (origin / folder).is_dir():
            shutil.copytree(origin / folder, source / folder)

    # Apply the patch exactly, with no fuzz
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source)],
                                stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"eco_sources: FAIL {patch} does not apply to {origin}")
        return 1
    print(f"eco_sources: {patch} applied to a copy of {origin} in {source}")

    # Point a copy of the design description at the patched files
    def moved(path):
        return str(source / path) if path.split("/")[0] in ("rtl", "tb") else path

    design = json.loads(Path("design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    (revision / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: design description in {revision / 'design.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
