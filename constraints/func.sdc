# ============================================================================
# func.sdc  Functional mode constraints of lismoren_l1p
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 12.5 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds the reset bypass and the scan multiplexers off.
set_case_analysis 0 [get_ports test_mode]

# The flow sets SCAN_EN_FREE, so that shift paths also get hold repair there.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode holds the scan multiplexers on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The block's timing views leave the drivers to the parent, which times
# them in its own netlist.
if {![info exists ::env(BLOCK_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The flow reads it without that limit, and this design-wide limit
# binds the SRAM pins instead.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_clk]

# Cell input and bootstrap (north)
set cell_inputs  [get_ports {cell_valid cell_data[*] cell_frame_start cell_preamble cell_subframe_start bs_valid bs_l1b_mode[*]}]
set cell_outputs [get_ports cell_ready]
set_input_delay  {*}$core_edge -max 5.6 $cell_inputs
set_input_delay  {*}$core_edge -min 0.1 $cell_inputs
set_output_delay {*}$core_edge -max 5.6 $cell_outputs
set_output_delay {*}$core_edge -min 0.0 $cell_outputs

# LLR and hard-bit links (south)
set link_inputs  [get_ports {llr_ready hb_valid hb_data[*] hb_last}]
set link_outputs [get_ports {llr_valid llr_data[*] llr_addr[*] llr_mask[*] llr_add llr_first llr_last llr_code llr_abort hb_ready}]
set_input_delay  {*}$core_edge -max 6.25 $link_inputs
set_input_delay  {*}$core_edge -min 0.1  $link_inputs
set_output_delay {*}$core_edge -max 6.25 $link_outputs
set_output_delay {*}$core_edge -min 0.0  $link_outputs

# PLP cell output (south)
set plp_inputs  [get_ports plp_ready]
set plp_outputs [get_ports {plp_valid plp_data[*] plp_slot[*] plp_first plp_last}]
set_input_delay  {*}$core_edge -max 5.0 $plp_inputs
set_input_delay  {*}$core_edge -min 0.1 $plp_inputs
set_output_delay {*}$core_edge -max 5.0 $plp_outputs
set_output_delay {*}$core_edge -min 0.0 $plp_outputs

# APB (east)
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.1  $apb_inputs
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# Scan (west)
# Chains 0 to 6 shift on clk and chain 7 on apb_clk. The ports carry no
# functional data, and keep 40% of the core period here.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 5.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.1 $core_scan_inputs
set_output_delay {*}$core_edge -max 5.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay  {*}$apb_edge  -max 5.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n apb_rst_n}]
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock apb_clk [get_ports apb_rst_n]

# rst_n and apb_rst_n are asserted asynchronously and released through
# l1p_reset_sync. Their delay is bounded by one core period so that the
# release reaches both stages well inside the synchronizer's two edges.
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
# A reset has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# The bridge's request and acknowledge, apb_irq and the core reset seen by the
# APB side pass two-flop synchronizers (l1p_sync, l1p_reset_sync). Address,
# write data, read data and error are held stable while req or ack is high, so
# each path between the clocks needs only a bound of one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Data crossing the synchronizers and the held words has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
