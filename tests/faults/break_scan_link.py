#!/usr/bin/env python3
# ============================================================================
# break_scan_link.py  Deliberate test bug: one scan link tied to 0
# ============================================================================

import os
import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/finish/lismoren_l1p.v"

text = open(NETLIST).read()
link = re.search(r"\.SCD\((?!\s*1'b)([^()]*)\)", text)
if link is None:
    sys.exit(f"break_scan_link: no scan data pin on a net in {NETLIST}")
owner = re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+(\S+)", text[:link.start()], re.M)[-1]
text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]

# A new file replaces the old one, so that a copy that shares its data with
# the real build is never written through.
with open(NETLIST + ".new", "w") as out:
    out.write(text)
os.replace(NETLIST + ".new", NETLIST)
print(f"break_scan_link: SCD of {owner} tied to 0 in place of {link.group(1).strip()}")
