#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py  The floorplan check fails on broken layouts
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    """The first mirrored macro loses its mirror."""
    return re.sub(r"(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( \S+ \S+ \)) FS ;", r"\1 N ;", text, count=1)


def move_pin(text):
    """clk moves from the north edge to the south edge."""
    return re.sub(r"(- clk \+ NET clk .*?\+ FIXED \( )(\S+) (\S+)( \) )\S+ ;", r"\g<1>\2 0\4N ;", text, count=1, flags=re.S)


def missing_file(text):
    return None


CASES = [
    ("turned macro", turn_macro, "not MX"),
    ("moved pin", move_pin, "port clk is on the south edge"),
    ("missing DEF", missing_file, ""),
]


def main():
    placed, config = sys.argv[1], sys.argv[2]
    text = open(placed).read()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, symptom in CASES:
            path = os.path.join(folder, "broken.def")
            broken = change(text)
            if broken == text:
                print(f"test_check_floorplan: {name}: the change found nothing to break")
                failed += 1
                continue
            if broken is None:
                path = os.path.join(folder, "absent.def")
            else:
                open(path, "w").write(broken)
            run = subprocess.run([sys.executable, CHECK, path, config], capture_output=True, text=True)
            output = run.stdout + run.stderr
            if run.returncode == 0 or symptom not in output:
                print(f"test_check_floorplan: {name}: not caught (exit {run.returncode})")
                failed += 1
            else:
                print(f"test_check_floorplan: {name}: caught")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
