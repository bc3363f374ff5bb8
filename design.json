{
 "top": "lismoren_l1p",
 "files": [
  "rtl/l1p_gf_pkg.sv",
  "rtl/l1p_apb_bridge.sv",
  "rtl/l1p_bch_byte_reader.sv",
  "rtl/l1p_bch_chien_search.sv",
  "rtl/l1p_bch_decoder.sv",
  "rtl/l1p_bch_key_equation.sv",
  "rtl/l1p_bch_syndromes.sv",
  "rtl/l1p_beat_builder.sv",
  "rtl/l1p_cell_input.sv",
  "rtl/l1p_cell_store.sv",
  "rtl/l1p_clock_gate.sv",
  "rtl/l1p_column_map.sv",
  "rtl/l1p_demapper.sv",
  "rtl/l1p_divider.sv",
  "rtl/l1p_extract_slot.sv",
  "rtl/l1p_extractor.sv",
  "rtl/l1p_fec_params.sv",
  "rtl/l1p_field_buffer.sv",
  "rtl/l1p_fill_beats.sv",
  "rtl/l1p_formatter.sv",
  "rtl/l1p_gf_mac.sv",
  "rtl/l1p_group_tables.sv",
  "rtl/l1p_hardbit_buffer.sv",
  "rtl/l1p_l1_checker.sv",
  "rtl/l1p_l1_parser.sv",
  "rtl/l1p_plp_map.sv",
  "rtl/l1p_registers.sv",
  "rtl/l1p_reset_sync.sv",
  "rtl/l1p_sequencer.sv",
  "rtl/l1p_skid_buffer.sv",
  "rtl/l1p_sram_256x32.sv",
  "rtl/l1p_sram_512x32.sv",
  "rtl/l1p_sync.sv",
  "rtl/lismoren_l1p.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "apb_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lismoren_l1p_tb",
  "files": [
   "tb/l1p_tb_decoder.sv",
   "tb/l1p_tb_cell_source.sv",
   "tb/l1p_tb_plp_sink.sv",
   "tb/l1p_tb_apb_master.sv",
   "tb/l1p_tb_output_check.sv",
   "tb/lismoren_l1p_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=modes",
   "+test=large",
   "+test=subframes",
   "+test=stalls",
   "+test=errors",
   "+test=overflow",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=registers",
   "+test=workload",
   "+test=spread",
   "+test=aborts"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/block.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}