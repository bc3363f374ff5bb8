#!/usr/bin/env python3
# ============================================================================
# sram_views.py  Run-time copies of the SRAM LEF and Liberty
# ============================================================================

import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The kit's LEF states no antenna area, so nets into the macro could break the
# antenna rule unseen; 0.06 um2 on each input lets the flow repair them.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def antenna_lef(text):
    out = []
    direction = None
    for line in text.splitlines():
        out.append(line)
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match:
            direction = match.group(1)
            if direction == "INPUT":
                indent = re.match(r"\s*", line).group(0)
                out.append(f"{indent}{GATE_AREA}")
    if not any(GATE_AREA in line for line in out):
        raise SystemExit("sram_views: no input pin found")
    return "\n".join(out) + "\n"


def unlimited_lib(text):
    # The 0.04 ns pin slew limit stops repair at the slow corner; the SDC sets
    # the limit instead.
    lines = text.splitlines()
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:", line)]
    if len(kept) == len(lines):
        raise SystemExit("sram_views: no pin slew limit found")
    return "\n".join(kept) + "\n"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: sram_views.py OUT_DIR")
    out_dir = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)

    for name in MACROS:
        with open(os.path.join(kit, "lef", f"{name}.lef")) as source:
            lef = antenna_lef(source.read())
        with open(os.path.join(out_dir, f"{name}.lef"), "w") as target:
            target.write(lef)

        with open(os.path.join(kit, "lib", f"{name}_TT_1p8V_25C.lib")) as source:
            lib = unlimited_lib(source.read())
        with open(os.path.join(out_dir, f"{name}_TT_1p8V_25C.lib"), "w") as target:
            target.write(lib)


if __name__ == "__main__":
    main()
