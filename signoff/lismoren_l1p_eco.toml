# ============================================================================
# lismoren_l1p_eco.toml  Sign-off configuration of the kit-update ECO
# ============================================================================

include = ["signoff/lismoren_l1p.limits.toml", "signoff/lismoren_l1p_ir_sources.toml"]
design  = "design.json"
name    = "lismoren_l1p_eco"
patience = 3

# The ECO keeps the frozen synthesis, so equivalence compares the ECO's
# netlist with the same synthesized netlist as the frozen design's.
[files]
synth = "build/synth/lismoren_l1p.v"
def   = "build/eco/lismoren_l1p.def"
gds   = "build/eco/lismoren_l1p.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit update raises met1 to met3 capacitance by 10%, so every corner is
# extracted with the kit's scaled rules.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rcx  = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rcx  = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rcx  = "build/kit/rules.openrcx.sky130A.min.calibre"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Only resized cells, buffers and antenna diodes may differ from the frozen
# finished layout. Ports, pins and the outline must not.
[frozen]
start = "build/finish/lismoren_l1p.def"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift only and the functional
# ports in func only. Every port keeps a delay in both modes, so that no path
# is unconstrained. In func the scan input feeds only the scan muxes; in shift
# the functional ports see the 50 ns test clock.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.1, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["cell_*", "bs_*", "llr_*", "hb_*", "plp_*", "apb_p*", "apb_irq"]
modes     = ["shift"]
input_ns  = [0.1, 20.0]
output_ns = [0.0, 20.0]

# The scan enable is free in shift and keeps the scan ports' budget on the
# west edge, so that its tree and the capture cycle are timed at 50 ns.
[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.1, 20.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout was made with run-time copies of the kit's LEF that add an
# antenna gate area to every input pin, so that antenna checks see the nets
# into the SRAMs. Size, pins and obstructions are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The kit's Liberty limits the slew at the address and mask pins to 0.04 ns,
# which no cell of the library meets at any load. These pins are held to the
# SDC's design-wide 0.75 ns instead.
[[timing.macro_pin]]
name   = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns slew limit on address and mask pins is below what any sky130_fd_sc_hd driver gives"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_apb_bridge.ack", "u_registers.irq"]
reason = "four-phase request and acknowledge of the APB bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "held in the apb_clk domain while req is high, and taken by the core only after its synchronized req"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "held in the clk domain while ack is high, and taken by the APB side only after its synchronized ack"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n", "u_core_reset.released"]
modes  = ["func"]
reason = "resets asserted asynchronously and released through two-flop reset synchronizers; the core reset is synchronized again on apb_clk so that the bridge sees a short core reset"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata"]
reason = "no register has writable bits above bit 6, so write data bits 7 to 31 are not read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The IR check feeds each supply net only at the west and east ends of its
# met5 straps, where the parent joins them. Those points are generated into
# the included lismoren_l1p_ir_sources.toml.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Faults of the ECO's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "kit_mux4_family"
patch   = "tests/faults/kit_mux4_family.patch"
command = "make kit"
says    = "no mux4 cell"

[[fault]]
name    = "eco_banned_cell"
build   = "bash tests/faults/eco_banned_cell.sh"
command = "python3 scripts/check_eco.py build/eco/lismoren_l1p.def --frozen build/finish/lismoren_l1p.def --dont-use build/kit/dont_use.txt"
says    = "banned cell sky130_fd_sc_hd__a22oi_1"
needs   = ["build/eco/lismoren_l1p.def", "build/finish/lismoren_l1p.def"]

[[fault]]
name    = "eco_moved_macro"
build   = "bash tests/faults/eco_moved_macro.sh"
command = "python3 scripts/check_eco.py build/eco/lismoren_l1p.def --frozen build/finish/lismoren_l1p.def --dont-use build/kit/dont_use.txt"
says    = "macro u_plp_map.u_sram.macro is sky130_sram_1kbyte_1rw1r_32x256_8 FIXED 4154260"
needs   = ["build/eco/lismoren_l1p.def", "build/finish/lismoren_l1p.def"]

[[fault]]
name    = "eco_broken_scan_link"
build   = "python3 tests/faults/break_scan_link.py build/eco/lismoren_l1p.v"
command = "python3 scripts/scan_shift.py --netlist build/eco/lismoren_l1p.v --def build/eco/lismoren_l1p.def --work build/dft/scan_shift_eco --simulator tools/simulate.sh"
says    = "never repeats the pattern of scan_in"
needs   = ["build/eco/lismoren_l1p.v", "build/eco/lismoren_l1p.def"]
