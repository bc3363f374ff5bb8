#!/usr/bin/env python3
# ============================================================================
# reset_check.py  Four-state check of the outputs after reset
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from sim_files import SimulationError, model_files, simulate, write_list

TOP = "l1p_reset_check_tb"
BENCH = Path("tb/l1p_reset_check_tb.sv")
SUMMARY = re.compile(r"^RESET CHECK (\d+) clk cycles, (\d+) apb_clk cycles, (\d+) reads, (\d+) unknown$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Run the reset check of the RTL in the simulator.")
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that takes LIST TOP LOG")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--timeout", default=600, type=int)
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
        sources = [Path(name) for name in design["files"]]

        # Scratch copies in place of design files
        for item in args.replace:
            name, _, copy = item.partition("=")
            if Path(name) not in sources or not Path(copy).is_file():
                raise SimulationError(f"--replace {item} names no design file or no copy")
            sources[sources.index(Path(name))] = Path(copy)
            print(f"reset check: {name} replaced by {copy}")

        missing = [str(path) for path in sources + [BENCH] if not path.is_file()]
        if missing:
            raise SimulationError(f"missing sources: {' '.join(missing)}")

        files = model_files(args.work, design["macros"]) + sources + [BENCH]
        file_list = write_list(args.work / "files.f", files)
        log = args.work / "simulation.log"
        log.unlink(missing_ok=True)
        code, seconds = simulate(args.simulator, file_list, TOP, log, timeout=args.timeout)
        if not log.is_file():
            raise SimulationError(f"the simulator wrote no {log}")
        text = log.read_text(errors="replace")
    except (SimulationError, OSError, KeyError, ValueError) as error:
        print(f"reset check: FAIL, {error}")
        return 1

    for line in text.splitlines():
        if "RESET CHECK" in line and not SUMMARY.search(line) and not line.endswith("PASS"):
            print(f"  {line}")

    summary = SUMMARY.search(text)
    passed = code == 0 and summary is not None and "RESET CHECK PASS" in text
    if summary is None:
        print(f"reset check: no summary in {log}")
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
    else:
        clk_cycles, apb_cycles, reads, unknowns = summary.groups()
        print(f"reset check: {clk_cycles} clk cycles, {apb_cycles} apb_clk cycles, "
              f"{reads} register reads, {unknowns} unknown values")
    print(f"reset check: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s (simulator exit code {code})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
