# ============================================================================
# tapcell.tcl  Row cutting around the SRAMs and well taps
# ============================================================================

# Rows stop 10 um short of every macro, which is the macros' halo: pin access
# and the macro grid's vias stay clear of cells. A row piece under 14 um would
# get no tap, so none is kept.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 10 \
    -halo_width_y 10 \
    -row_min_width 14
