# ============================================================================
# lismoren_l1p.toml  Sign-off configuration of the block
# ============================================================================

include = ["signoff/lismoren_l1p.limits.toml", "signoff/lismoren_l1p_ir_sources.toml"]
design  = "design.json"
patience = 3

# The layout under judgement; -D layout=build/place/lismoren_l1p.def lets a
# check that needs no routing run on the placed design
[vars]
layout = "build/finish/lismoren_l1p.def"

[files]
synth = "build/synth/lismoren_l1p.v"
def   = "$layout"
gds   = "build/finish/lismoren_l1p.gds"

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
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The layout checks run their scripts on the stage files directly, because
# make would compare the copy's stamps and could start a stage again.
[[fault]]
name    = "turned_bank"
build   = "python3 tests/faults/turn_macro.py"
command = "python3 scripts/check_floorplan.py build/place/lismoren_l1p.def flow/config.mk flow/pins --floorplan build/floorplan/lismoren_l1p.def"
says    = 'south-row macro u_cell_store.g_bank\[4\].sram.macro is S, not R0 (N)'
needs   = ["build/place/lismoren_l1p.def", "build/floorplan/lismoren_l1p.def"]

[[fault]]
name    = "broken_scan_link"
build   = "python3 tests/faults/break_scan_link.py"
command = "python3 scripts/scan_shift.py --netlist build/finish/lismoren_l1p.v --def build/finish/lismoren_l1p.def --work build/dft/scan_shift --simulator tools/simulate.sh"
says    = "never repeats the pattern of scan_in"
needs   = ["build/finish/lismoren_l1p.v", "build/finish/lismoren_l1p.def"]

[[fault]]
name    = "unreset_pslverr"
patch   = "tests/faults/apb_pslverr_reset.patch"
command = "make reset-check"
says    = "apb_pslverr is unknown"

[[fault]]
name    = "changed_map_word"
patch   = "tests/faults/modes_map_word.patch"
command = "make bench-sim"
says    = "frame 0 MAP word 0 (0x400) reads 80000009, expected 80000008"

[[fault]]
name    = "last_error_equal_mutant"
patch   = "tests/faults/last_error_equal_mutant.patch"
command = "python3 scripts/last_error_mutants.py --work build/mutants_last_error_fault --only in_flight_inverted --jobs 4"
says    = "1 survived"
