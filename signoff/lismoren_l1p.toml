# ============================================================================
# lismoren_l1p.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/lismoren_l1p.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lismoren_l1p.v"
def   = "build/finish/lismoren_l1p.def"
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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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

[power]
workload = "test=workload"
