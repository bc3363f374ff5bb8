#!/usr/bin/env python3
# ============================================================================
# last_error_mutants.py  Testbench runs against LAST_ERROR mutants
# ============================================================================

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from sim_files import SimulationError, model_files, simulate, write_list  # noqa: E402

TARGET = "rtl/l1p_registers.sv"

# Runs that catch most mutants go first, since a mutant stops at its first
# failing run
FIRST_RUNS = ["+test=registers", "+test=errors", "+test=aborts", "+test=apb_reset", "+test=core_reset"]

# A mutant's run that ends neither way within this many times the
# unmutated run's time, and at least MIN_TIMEOUT seconds, has hung
TIMEOUT_FACTOR = 5
MIN_TIMEOUT = 120


class MutantError(Exception):
    pass


# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------


def read_list(path):
    """(name, text, mutated) of every mutant, with {bit} filled in."""
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{path.name}:{number}"
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[2].count("=>") != 1:
            raise MutantError(f"{where}: expected NAME BITS TEXT => MUTATED")
        name, bits, change = fields
        text, mutated = (part.strip() for part in change.split("=>"))
        if not text:
            raise MutantError(f"{where}: no text to mutate")
        if bits == "-":
            values = [None]
        else:
            span = re.fullmatch(r"(\d+)-(\d+)", bits)
            if not span or int(span[1]) > int(span[2]):
                raise MutantError(f"{where}: bits {bits} is not a range such as 0-6")
            values = list(range(int(span[1]), int(span[2]) + 1))
        if (values != [None]) != ("{bit}" in name):
            raise MutantError(f"{where}: {{bit}} belongs in the name exactly when bits are given")
        for bit in values:
            fill = "" if bit is None else str(bit)
            mutants.append((name.replace("{bit}", fill), text, mutated.replace("{bit}", fill)))

    names = [name for name, _, _ in mutants]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise MutantError(f"{path.name}: names used twice: {' '.join(doubled)}")
    if not mutants:
        raise MutantError(f"{path.name} lists no mutant")
    return mutants


def mutate(source, name, text, mutated):
    """The source with the mutant applied, and the line it changes.

    TEXT may end in '<<< ANCHOR', and then names the last line holding the
    text above the one line that holds ANCHOR, for text that recurs in the
    file, such as a reset condition.
    """
    lines = source.splitlines()
    text, _, anchor = (part.strip() for part in text.partition("<<<"))
    if anchor:
        marks = [number for number, line in enumerate(lines, 1) if anchor in line]
        if len(marks) != 1:
            raise MutantError(f"{name}: anchor '{anchor}' lies in {len(marks)} lines of {TARGET}, not 1")
        above = [number for number in range(1, marks[0]) if text in lines[number - 1]]
        hits = above[-1:]
    else:
        hits = [number for number, line in enumerate(lines, 1) if text in line]
    if len(hits) != 1:
        raise MutantError(f"{name}: '{text}' lies in {len(hits)} lines of {TARGET}, not 1")
    number = hits[0]
    line = lines[number - 1]
    if line.count(text) != 1:
        raise MutantError(f"{name}: '{text}' occurs {line.count(text)} times in line {number}")
    changed = line.replace(text, mutated)
    if changed == line:
        raise MutantError(f"{name}: the mutant changes nothing")
    lines[number - 1] = changed
    return "\n".join(lines) + "\n", number


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def run_once(simulator, file_list, top, log, plusarg, period, timeout):
    """pass, fail, hang or broken, with the seconds and a reason."""
    log.unlink(missing_ok=True)
    try:
        code, seconds = simulate(simulator, file_list, top, log, [plusarg, f"+period_ns={period}"], timeout)
    except SimulationError:
        return "hang", float(timeout), f"no end within {timeout} s"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    first_error = next((" ".join(line.split()) for line in lines if "BENCH ERROR" in line), None)
    if any("BENCH FAIL" in line for line in lines):
        return "fail", seconds, first_error or "BENCH FAIL"
    if code == 0 and any("BENCH PASS" in line for line in lines):
        return "pass", seconds, "BENCH PASS"
    tail = " / ".join(line.strip() for line in lines[-2:]) or "no log"
    return "broken", seconds, f"exit code {code}, no BENCH line: {tail}"


def run_name(plusarg):
    return plusarg.lstrip("+").replace("=", "_")


def check_mutant(mutant, context):
    """Runs in order until one fails or hangs."""
    name, source = mutant
    folder = context["work"] / "mutants" / name
    folder.mkdir(parents=True, exist_ok=True)
    rtl = folder / Path(TARGET).name
    rtl.write_text(source)
    files = [rtl if path == context["target"] else path for path in context["files"]]
    file_list = write_list(folder / "files.f", files)
    for plusarg in context["runs"]:
        outcome, seconds, reason = run_once(context["simulator"], file_list, context["top"],
                                            folder / f"{run_name(plusarg)}.log", plusarg,
                                            context["period"], context["timeouts"][plusarg])
        if outcome in ("fail", "hang"):
            return name, "caught", plusarg, seconds, reason
        if outcome == "broken":
            return name, "broken", plusarg, seconds, reason
    return name, "survived", "", 0.0, "every run passes"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Run the testbench against mutants of the LAST_ERROR logic.")
    parser.add_argument("--list", default=ROOT / "scripts" / "last_error_mutants.txt", type=Path)
    parser.add_argument("--work", required=True, type=Path, help="folder for the mutants and logs")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--jobs", default=4, type=int)
    parser.add_argument("--only", action="append", default=[], help="mutants by name, all by default")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.environ.setdefault("SIM_THREADS", "1")
    work = args.work.resolve()

    # Mutants, checked before anything runs
    try:
        mutants = read_list(args.list)
        if args.only:
            unknown = sorted(set(args.only) - {name for name, _, _ in mutants})
            if unknown:
                raise MutantError(f"no such mutant: {' '.join(unknown)}")
            mutants = [mutant for mutant in mutants if mutant[0] in args.only]
    except (MutantError, OSError) as error:
        print(f"LAST_ERROR mutants: ERROR, {error}")
        return 2

    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = [(ROOT / path).resolve() for path in design["files"]]
        target = next(path for path in files if path.as_posix().endswith(TARGET))
        source = target.read_text()
        sources = [(name, mutate(source, name, text, mutated)[0]) for name, text, mutated in mutants]
        bench = design["bench"]
        listed = bench["plusargs"]
        runs = [plusarg for plusarg in FIRST_RUNS if plusarg in listed]
        runs += [plusarg for plusarg in listed if plusarg not in runs]
        models = model_files(work / "models", design["macros"])
        context = {
            "work": work, "simulator": args.simulator, "top": bench["top"], "runs": runs,
            "period": design["clocks"][0]["period_ns"], "target": target,
            "files": models + files + [(ROOT / path).resolve() for path in bench["files"]],
        }
    except (MutantError, SimulationError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"LAST_ERROR mutants: ERROR, {error or 'no ' + TARGET + ' in design.json'}")
        return 2

    # Every run passes without a mutant, and sets the time limit of its own
    # runs with one
    base = work / "unmutated"
    base.mkdir(parents=True, exist_ok=True)
    base_list = write_list(base / "files.f", context["files"])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(
            lambda plusarg: run_once(args.simulator, base_list, bench["top"], base / f"{run_name(plusarg)}.log",
                                     plusarg, context["period"], 1800),
            runs))
    timeouts = {}
    broken = 0
    for plusarg, (outcome, seconds, reason) in zip(runs, outcomes):
        print(f"  unmutated  {plusarg:<18} {outcome:<6} {seconds:6.1f} s  {reason}")
        broken += outcome != "pass"
        timeouts[plusarg] = max(MIN_TIMEOUT, int(TIMEOUT_FACTOR * seconds))
    if broken:
        print(f"LAST_ERROR mutants: ERROR, {broken} of {len(runs)} runs fail without a mutant")
        return 2
    context["timeouts"] = timeouts

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: check_mutant(mutant, context), sources))

    counts = {"caught": 0, "survived": 0, "broken": 0}
    for name, verdict, plusarg, seconds, reason in results:
        counts[verdict] += 1
        print(f"  {name:<28} {verdict:<8} {plusarg:<18} {seconds:6.1f} s  {reason}")
    total = len(results)
    verdict = "PASS" if counts["caught"] == total else "FAIL"
    print(f"LAST_ERROR mutants: {counts['caught']} of {total} caught, {counts['survived']} survived, "
          f"{counts['broken']} could not run, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
