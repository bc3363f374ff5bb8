# ============================================================================
# synth.tcl  gatesyn synthesis of lismoren_l1p to sky130hd
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR VIEWS_DIR SDC SOURCES..
lassign $argv out_dir views_dir sdc_file
set sources [lrange $argv 3 end]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# The first Liberty sets the units, so the macros come last.
read_liberty $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $views_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Wire loads come from the technology LEF rather than the library's model.
read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep the RTL's names and polarity, and constant or equal ones
# stay, so that the equivalence check and signoff pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top lismoren_l1p {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

write_netlist $out_dir/lismoren_l1p.v
