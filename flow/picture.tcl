# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal routing; supply nets hidden
gui::set_display_controls "Layers/*" visible false
foreach layer {met1 met2 met3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area [ord::get_die_area] -width 1600 $::env(PICTURE_PNG)
