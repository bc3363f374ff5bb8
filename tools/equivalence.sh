#!/usr/bin/env bash
# ============================================================================
# equivalence.sh  eqcheck of a layout netlist against the RTL
# ============================================================================

# tools/equivalence.sh WORK_DIR NETLIST SOURCES..  (VIEWS_DIR, STAGES_DIR set)
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
work=$(realpath -m "$1")
netlist=$2
shift 2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_512=$(realpath "$VIEWS_DIR")/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
sram_256=$(realpath "$VIEWS_DIR")/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low.
gatesyn ref --top lismoren_l1p --lib "$cells" --lib "$sram_512" --lib "$sram_256" \
    --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"

# The same port comes off a copy of the netlist.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head, ports = re.subn(r"\bscan_out\b\s*,\s*|,\s*\bscan_out\b\s*$", "", head)
rest, count = re.subn(r"output\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", rest)
if ports != 1 or count != 1:
    raise SystemExit("equivalence: no scan_out port in the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
EOF

cp -r "$(realpath "$STAGES_DIR")" "$work/in/stages"

# The reference reads past the end of a field buffer, which gives x there, so
# an x of the RTL lets any value pass. Registers without a reset may start
# anywhere after the reset.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: lismoren_l1p
verilog_design2_top: lismoren_l1p
liberty_files: ['$cells', '$sram_512', '$sram_256']
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, apb_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 900
EOF

cd "$work"
eqcheck --config job.yaml
