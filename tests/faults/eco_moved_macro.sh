#!/bin/bash
# ============================================================================
# eco_moved_macro.sh  Deliberate test bug: an ECO macro moved one site
# ============================================================================

set -euo pipefail

def=${1:-build/eco/lismoren_l1p.def}
awk '$2 == "u_plp_map.u_sram.macro" && $7 ~ /^[0-9]+$/ { $7 += 460; moved = 1 } { print }
     END { exit !moved }' "$def" > "$def.fault"
mv "$def.fault" "$def"
