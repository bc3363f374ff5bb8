#!/usr/bin/env python3
# ============================================================================
# test_ir_sources.py  Strap feed points from known and broken DEFs
# ============================================================================

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_sources.py")
sys.path.insert(0, os.path.dirname(SCRIPT))

import ir_sources  # noqa: E402

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 200000 60000 ) ;\n"

VDD = """    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_1740_3200_2_1_1600_1600
      NEW met5 3200 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10000 5440 ) ( 190000 5440 ) ;
"""

VSS = """    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND
      + ROUTED met5 3200 + SHAPE STRIPE ( 10000 40000 ) ( 100000 40000 )
      NEW met5 3200 + SHAPE STRIPE ( 100000 40000 ) ( 190000 40000 )
      NEW met5 3200 + SHAPE STRIPE ( 23000 50000 ) ( 90000 50000 ) ;
"""


def layout(*nets):
    return HEAD + f"SPECIALNETS {len(nets)} ;\n" + "".join(nets) + "END SPECIALNETS\nEND DESIGN\n"


# The split VSS strap counts once, and the short one only at its west end.
GOOD = layout(VDD, VSS)
EXPECTED = {
    "VDD": [["met5", 11.6, 20.0], ["met5", 188.4, 20.0]],
    "VSS": [["met5", 24.6, 50.0], ["met5", 11.6, 40.0], ["met5", 188.4, 40.0]],
}

BROKEN = {
    "VDD without a met5 strap": layout(VDD.replace("NEW met5 3200", "NEW met4 3200"), VSS),
    "vertical met5 wire": layout(VDD.replace("( 190000 20000 )", "( 10000 50000 )"), VSS),
    "no SPECIALNETS": HEAD + "END DESIGN\n",
    "strap without its second point": layout(VDD.replace("( 190000 20000 )", "( 190000 )"), VSS),
    "strap that reaches no die edge": layout(VDD.replace("( 10000 20000 ) ( 190000 20000 )", "( 80000 20000 ) ( 120000 20000 )"), VSS),
}


def run(folder, *texts, extra=()):
    paths = []
    for number, text in enumerate(texts):
        paths.append(os.path.join(folder, f"layout{number}.def"))
        with open(paths[-1], "w") as stream:
            stream.write(text)
    return subprocess.run([sys.executable, SCRIPT, *paths, *extra], capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        include = os.path.join(folder, "sources.toml")

        # Known layout
        result = run(folder, GOOD, GOOD, extra=("--out", include))
        written = ir_sources.committed_points(include) if result.returncode == 0 else {}
        if result.returncode != 0 or not ir_sources.same(written, EXPECTED):
            print(f"FAIL: known layout gave rc {result.returncode}, points {written}\n{result.stderr}")
            failures += 1
        else:
            print("pass: known layout gives the strap ends")

        # Committed include held to a layout
        result = run(folder, GOOD, extra=("--check", include))
        if result.returncode != 0:
            print(f"FAIL: the written include does not match its own layout\n{result.stderr}")
            failures += 1
        else:
            print("pass: the written include matches its layout")
        moved = GOOD.replace("( 10000 20000 ) ( 190000 20000 )", "( 10000 25440 ) ( 190000 25440 )")
        cases = [("include of another grid", run(folder, moved, extra=("--check", include))),
                 ("two layouts with different grids", run(folder, GOOD, moved))]

        # Broken layouts
        cases += [(label, run(folder, text)) for label, text in BROKEN.items()]
        for label, result in cases:
            if result.returncode == 0:
                print(f"FAIL: {label} was accepted")
                failures += 1
            else:
                print(f"pass: {label} stops the script: {result.stderr.strip()}")

    passed = 2 + len(cases) - failures
    print(f"test_ir_sources: {passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
