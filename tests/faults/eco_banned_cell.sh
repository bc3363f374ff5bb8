#!/bin/bash
# ============================================================================
# eco_banned_cell.sh  Deliberate test bug: a banned cell put back
# ============================================================================

set -euo pipefail

def=${1:-build/eco/lismoren_l1p.def}
grep -q " sky130_fd_sc_hd__a22oi_2 " "$def"
sed -i '0,/ sky130_fd_sc_hd__a22oi_2 /s// sky130_fd_sc_hd__a22oi_1 /' "$def"
