#!/usr/bin/env python3
# ============================================================================
# eco2_sources.py  Patched copy of the sources of release 1.1
# ============================================================================
"""python3 eco/eco2_sources.py OUT_DIR

The released files are only read. Paths in the copy's design.json count from
the project's root, where the sign-off and the simulator run, when the copy
lies under it.
"""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Folders copied, and the patches in the order they apply
COPIED = ["rtl", "model", "tb", "tests"]
PATCHES = [
    "eco/last_error_rtl.patch",
    "eco/last_error_model.patch",
    "eco/last_error_bench.patch",
]


def moved(path, out):
    """A path of design.json, moved into the copy if its folder is copied."""
    if path.split("/", 1)[0] in COPIED:
        return str(out / path)
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco2_sources.py OUT_DIR")
    # Paths in the copy's design.json count from the project's root when
    # the copy lies under it, and are absolute otherwise.
    out = Path(os.path.abspath(sys.argv[1]))
    if out.is_relative_to(ROOT):
        out = out.relative_to(ROOT)
    target = ROOT / out
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    for folder in COPIED:
        shutil.copytree(ROOT / folder, target / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy(ROOT / "design.json", target / "design.json")

    for name in PATCHES:
        patch = ROOT / name
        if not patch.is_file():
            sys.exit(f"eco2_sources: {name} is missing")
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
             "--reject-file=-", "-i", str(patch)],
            cwd=target, capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stdout.write(result.stdout)
            sys.stderr.write(result.stderr)
            sys.exit(f"eco2_sources: {name} does not apply to the released sources")
        print(f"eco2_sources: applied {name}")

    # The cases are written again from the patched model, in the copy.
    result = subprocess.run([sys.executable, "-m", "model.make_cases"], cwd=target,
                            capture_output=True, text=True)
    (target / "make_cases.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("eco2_sources: the patched model did not write the cases")
    print("eco2_sources: cases written from the patched model")

    # The patches may change design.json too (new bench runs)
    design = json.loads((target / "design.json").read_text())
    design["files"] = [moved(path, out) for path in design["files"]]
    design["inc"] = [moved(path, out) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, out) for path in bench[key]]
    design["model"] = moved(design["model"], out)
    (target / "design.json").write_text(json.dumps(design, indent=1) + "\n")

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not (ROOT / path).exists():
            sys.exit(f"eco2_sources: {path} named in the copy's design.json is missing")
    print(f"eco2_sources: {out}/design.json names {len(design['files'])} RTL files "
          f"and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
