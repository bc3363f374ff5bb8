#!/usr/bin/env python3
# ============================================================================
# test_wire_delta.py  The wire breakdown sums known DEFs and stops on bad ones
# ============================================================================

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_delta.py")

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"

OLD = HEAD + """NETS 3 ;
    - a ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 5000 * ) M1M2_PR
      NEW met2 ( 5000 0 ) ( * 2000 ) ;
    - b ( u3 X ) ( u4 A ) + USE SIGNAL
      + ROUTED met3 ( 0 0 ) ( 0 1000 ) ;
    - c ( u5 X ) ( u6 A ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 1000 * ) ;
END NETS
"""

# a unchanged (7 um), b rerouted (1 -> 3 um), c removed (1 um),
# d added (4 um, with a RECT patch), so the delta is +2 + 4 - 1 = +5 um.
NEW = HEAD + """NETS 3 ;
    - a ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 5000 * ) M1M2_PR
      NEW met2 ( 5000 0 ) ( * 2000 ) ;
    - b ( u3 X ) ( u4 A ) + USE SIGNAL
      + ROUTED met3 ( 0 0 ) ( 0 3000 ) ;
    - d ( u7 X ) ( u8 A ) + USE SIGNAL
      + ROUTED met2 ( 0 0 ) ( 0 4000 )
      NEW met1 ( 0 0 ) RECT ( -100 -100 100 100 ) ;
END NETS
"""

BAD = NEW.replace("( 0 3000 )", "( 0 3000 ) ( 1 2 3 4 )")
UNCLOSED = NEW.replace("END NETS\n", "")


def run(old, new):
    with tempfile.TemporaryDirectory() as tmp:
        paths = []
        for name, text in (("old.def", old), ("new.def", new)):
            p = os.path.join(tmp, name)
            with open(p, "w") as f:
                f.write(text)
            paths.append(p)
        return subprocess.run([sys.executable, SCRIPT] + paths, capture_output=True, text=True)


def main():
    failures = 0
    r = run(OLD, NEW)
    expect = {"same": ("1", "7", "7"), "rerouted": ("1", "1", "3"),
              "added": ("1", "0", "4"), "removed": ("1", "1", "0")}
    rows = {}
    for line in r.stdout.splitlines():
        words = line.split()
        if words and words[0] in expect and words[0] not in rows:
            rows[words[0]] = words[1:4]
    if r.returncode != 0 or any(tuple(rows.get(k, [])) != v for k, v in expect.items()):
        print(f"FAIL: known DEFs gave rc {r.returncode}, rows {rows}\n{r.stderr}")
        failures += 1
    else:
        print("pass: known DEFs sum to the expected classes")
    for label, bad in (("four-number point", BAD), ("unclosed NETS", UNCLOSED)):
        r = run(OLD, bad)
        if r.returncode == 0:
            print(f"FAIL: {label} was accepted")
            failures += 1
        else:
            print(f"pass: {label} stops the script: {r.stderr.strip()}")
    print("test_wire_delta: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
