# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drawn without a window, so the default layer set is used
save_image -width 1200 $::env(PICTURE_PNG)
