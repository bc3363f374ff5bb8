# ============================================================================
# pdn.tcl  Power grid on met4 and met5 with SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Signals route on met1 to met4, so met4 carries only narrow straps at a wide
# pitch, and met5 the wide straps that take the supply from outside.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6  -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2  -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM has its vccd1 and vssd1 rings on met4 along its west and east
# edges. The core's met5 straps cross the macro, and vias join them to those
# rings; the core's met4 straps stop at the halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
