# ============================================================================
# views.tcl  Hand-off views of the routed block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set top lismoren_l1p

# Each corner is written in a session of its own. With several corners
# loaded, a timing model takes the slow corner's clock-to-output at the
# fast corner too, which would hide hold misses in the parent.
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set ::env(BLOCK_TIMING_VIEW) 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The parent times its own drivers and on-chip variation, so the design-wide
# derate returns to 1. The SDC's derate on the SRAM cells still applies.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $out_dir/${top}_$corner.spef

# Timing sees the extracted wires only once they are read back.
read_spef $out_dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    write_verilog $out_dir/$top.v
    write_verilog -include_pwr_gnd $out_dir/${top}_power.v
}
