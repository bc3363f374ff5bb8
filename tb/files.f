// ============================================================================
// files.f  Testbench sources in compile order
// ============================================================================
tb/l1p_tb_apb_master.sv
tb/l1p_tb_cell_source.sv
tb/l1p_tb_decoder.sv
tb/l1p_tb_plp_sink.sv
tb/l1p_tb_output_check.sv
tb/lismoren_l1p_tb.sv
