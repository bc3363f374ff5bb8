# Lismoren-L1P: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[timing]
max_delay_ns = 12.5            # crossings and asynchronous inputs: one core period

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Port budgets by interface

[[timing.port]]
name = ["cell_*", "bs_*"]
modes = ["func"]
input_ns = [0.1, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["llr_*", "hb_*"]
modes = ["func"]
input_ns = [0.1, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["plp_*"]
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["func"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# Throughput and latency from the bench's workload run

[[goal]]
figure = "bench_table_cycles"
max = 80000

[[goal]]
figure = "bench_extract_latency"
max = 4

# Outline fixed at RTL freeze: a 4:1 strip at 45% starting utilization
# (die 5,503.44 x 1,392.64 um, core 5,483.20 x 1,370.88 um)

[[goal]]
figure = "die_area_um2"
min = 7600000
max = 7700000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.9
max = 4.1
