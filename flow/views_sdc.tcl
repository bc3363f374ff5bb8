# ============================================================================
# views_sdc.tcl  Hand-off constraints of one mode, with ports resolved
# ============================================================================

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_DIR)/lismoren_l1p_$::env(VIEW_MODE).sdc
