#!/bin/bash
# ============================================================================
# simulate.sh  Four-state simulation of a file list
# ============================================================================

if [ $# -lt 3 ]; then
    echo "usage: $0 LIST TOP LOG [+PLUSARG ...]" >&2
    exit 2
fi
list=$1
top=$2
log=$3
shift 3

# Path delays and timing checks are off, because the kit's cell models run
# as zero-delay functional views.
poppy sim -f "$list" --top "$top" --threads "${SIM_THREADS:-2}" -nospecify "$@" > "$log" 2>&1
