#!/usr/bin/env python3
# ============================================================================
# bench_sim.py  Testbench runs in the four-state simulator
# ============================================================================

import argparse
import json
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sim_files import SimulationError, model_files, simulate, write_list


def run_one(simulator, file_list, top, work, plusarg, period, timeout):
    name = plusarg.lstrip("+").replace("=", "_")
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    try:
        code, seconds = simulate(simulator, file_list, top, log, [plusarg, f"+period_ns={period}"], timeout)
    except SimulationError as error:
        return name, False, 0.0, str(error), None
    if not log.is_file():
        return name, False, seconds, f"no log {log}", None

    # A run passes on its own BENCH PASS line, with no BENCH FAIL and a
    # clean exit of the simulator.
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if "BENCH PASS" in line or "BENCH FAIL" in line]
    passed = code == 0 and bench_lines and all("BENCH PASS" in line for line in bench_lines)
    reason = bench_lines[-1].strip() if bench_lines else f"no BENCH line, exit code {code}"
    first_error = next((" ".join(line.split()) for line in lines if "BENCH ERROR" in line), None)
    return name, bool(passed), seconds, reason, first_error


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run of design.json in the simulator.")
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command that takes LIST TOP LOG [+PLUSARG ...]")
    parser.add_argument("--jobs", default=4, type=int)
    parser.add_argument("--only", action="append", default=[], help="run only this plusarg, such as +test=modes")
    parser.add_argument("--timeout", default=1800, type=int)
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
        bench = design["bench"]
        sources = [Path(name) for name in design["files"]] + [Path(name) for name in bench["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise SimulationError(f"missing sources: {' '.join(missing)}")
        plusargs = bench["plusargs"]
        if args.only:
            unknown = [item for item in args.only if item not in plusargs]
            if unknown:
                raise SimulationError(f"no such run: {' '.join(unknown)}")
            plusargs = args.only
        if not plusargs:
            raise SimulationError("design.json lists no testbench run")
        period = design["clocks"][0]["period_ns"]
        files = model_files(args.work, design["macros"]) + sources
        file_list = write_list(args.work / "files.f", files)
    except (SimulationError, OSError, KeyError, ValueError) as error:
        print(f"bench in the simulator: FAIL, {error}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(
            lambda plusarg: run_one(args.simulator, file_list, bench["top"], args.work, plusarg,
                                    period, args.timeout),
            plusargs))

    failures = 0
    for name, passed, seconds, reason, first_error in results:
        failures += not passed
        print(f"  {name:<16} {'PASS' if passed else 'FAIL':<5} {seconds:7.1f} s  {reason}")
        if not passed and first_error:
            print(f"  {'':<16} first error: {first_error}")
    total = len(results)
    print(f"bench in the simulator: {total - failures} of {total} runs pass, "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
