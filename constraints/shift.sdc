# ============================================================================
# shift.sdc  Scan shift mode constraints of lismoren_l1p
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 50.0 [get_ports clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers. scan_en stays free, so that
# both inputs of every scan multiplexer, the capture cycle at the test clock
# and the enable's own tree are timed.
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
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

# Scan chains (west)
# Chains 0 to 6 shift on clk and chain 7 on apb_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 20.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.1  $core_scan_inputs
set_output_delay {*}$core_edge -max 20.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0  $core_scan_outputs
set_input_delay  {*}$apb_edge  -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.1  [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0  [get_ports {scan_out[7]}]

# Scan enable (west)
# The enable reaches the chains of both clocks, so it is timed from each.
set_input_delay  {*}$core_edge -max 20.0 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.1  [get_ports scan_en]
set_input_delay  {*}$apb_edge  -max 20.0 [get_ports scan_en] -add_delay
set_input_delay  {*}$apb_edge  -min 0.1  [get_ports scan_en] -add_delay

# Functional ports
# Every functional output is driven by a register of the chains, so it keeps
# the scan budget while the chains shift; inputs reach only held registers.
set core_inputs  [get_ports {cell_valid cell_data[*] cell_frame_start cell_preamble cell_subframe_start bs_valid bs_l1b_mode[*] llr_ready hb_valid hb_data[*] hb_last plp_ready}]
set core_outputs [get_ports {cell_ready llr_valid llr_data[*] llr_addr[*] llr_mask[*] llr_add llr_first llr_last llr_code llr_abort hb_ready plp_valid plp_data[*] plp_slot[*] plp_first plp_last}]
set apb_inputs   [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$core_edge -max 20.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.1  $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs
set_input_delay  {*}$apb_edge  -max 20.0 $apb_inputs
set_input_delay  {*}$apb_edge  -min 0.1  $apb_inputs
set_output_delay {*}$apb_edge  -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge  -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Clock crossing
# ----------------------------------------------------------------------------

# Both clock pins take the tester's 50 ns scan clock in phase, so paths
# between the domains, scan_en's included, are timed for setup at 50 ns like
# any other. Hold between them is not checked, as in func: the functional
# crossings are synchronized, no chain mixes the clocks, and a pattern
# captures each domain in a cycle of its own.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
