#!/usr/bin/env python3
# ============================================================================
# check_flow.py  Flow reports held to the placement gate
# ============================================================================

import os
import re
import sys

# Messages that mean a constraint named something the design lacks.
UNMATCHED = re.compile(r"\[WARNING STA-(0366|0349|0350|0351|0352|0353|0354|0355|0356|0357|0471)\]|not found\.")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_flow: {path} is missing")
    return open(path).read()


def main():
    report_dir, logs = sys.argv[1], sys.argv[2:]
    failures = []

    setup = read(os.path.join(report_dir, "check_setup.rpt"))
    for line in setup.splitlines():
        if line.startswith("Warning"):
            failures.append(f"check_setup: {line.strip()}")

    checks = read(os.path.join(report_dir, "place_checks.rpt"))
    macros = re.search(r"^macros (\d+)$", checks, re.M)
    if not macros or int(macros.group(1)) != 10:
        failures.append("place_checks: ten macros expected")
    for line in checks.splitlines():
        if line.startswith(("macro_", "supply_")):
            failures.append(f"place_checks: {line}")

    for log in logs + [os.path.join(report_dir, "checks.log")]:
        for line in read(log).splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{os.path.basename(log)}: {line.strip()[:200]}")

    slack = read(os.path.join(report_dir, "setup_slack.rpt"))
    worst = re.search(r"worst slack max (\S+)", slack)
    if not worst:
        failures.append("setup_slack.rpt holds no worst slack")
    else:
        print(f"check_flow: worst setup slack after placement {worst.group(1)} ns")

    for message in failures[:50]:
        print(f"FAIL {message}")
    if failures:
        print(f"check_flow: {len(failures)} failures")
        sys.exit(1)
    print("check_flow: pass")


if __name__ == "__main__":
    main()
