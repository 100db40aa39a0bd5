kind = "block"
kit = "sky130hd"
# planned size 36,000 cells; this is the ceiling
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.375]

# PORT BUDGETS
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rdr_*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# THROUGHPUT
# packets issued per 1,000 cycles in the workload's straight-line window
[[goal]]
figure = "bench_packets_per_kcycle"
min = 990

# OUTLINE
# 46% starting utilization on the frozen netlist gives a die of about 2.97 mm2 (2.5:1)
[[goal]]
figure = "die_area_um2"
min = 2955000
max = 2985000
