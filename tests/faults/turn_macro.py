#!/usr/bin/env python3
# ============================================================================
# turn_macro.py  Deliberate test bug: a store bank turned by 180 degrees
# ============================================================================

import os
import re
import sys

PLACED = sys.argv[1] if len(sys.argv) > 1 else "build/place/lismoren_l1p.def"
BANK = r"- u_cell_store\.g_bank\\\[4\\\]\.sram\.macro sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( \d+ \d+ \)"

text = open(PLACED).read()
text, count = re.subn(f"({BANK}) N ;", r"\1 S ;", text)
if count != 1:
    sys.exit(f"turn_macro: bank 4 is not placed unturned in {PLACED}")

# A new file replaces the old one, so that a copy that shares its data with
# the real build is never written through.
with open(PLACED + ".new", "w") as out:
    out.write(text)
os.replace(PLACED + ".new", PLACED)
print(f"turn_macro: bank 4 turned from N to S in {PLACED}")
