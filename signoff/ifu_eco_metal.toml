include = "signoff/ifu.limits.toml"
design = "$design_file"
patience = 3

# The metal revision is judged against the ECO revision's final database that it started from. Either
# folder can be pointed at a copy (-D layout=... -D base=...).
[vars]
layout = "build/eco_metal/layout"
base = "build/eco/layout"
design_file = "eco/metal/eco_design.json"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN
# A metal-only change: the clock tree, pins, outline, met5 and via4, and the place of every cell, fill
# and tie cells and spares among them, stay as in the start database. Spare cells take the new logic
# where they stand.
[frozen]
start = "$base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["met5", "via4"]
reason = "the change is made in the metal layers below met5 alone, with spare cells that the base placed for it"

# METAL CHANGE SIZE
[[goal]]
figure = "metal_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

# LOOP RATE
# The revision's five-packet loop in the workload, 714 packets per 1,000 cycles by the block alignment
# and the two-credit rule
[[goal]]
figure = "bench_short_loop_packets_per_kcycle"
min = 704
max = 724

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ifu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_shift.sdc"]

# MACROS
# The run-time copy of the SRAM abstract carries antenna gate areas on its inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM view sets a 0.04 ns transition limit on its address and mask pins that no cell of the kit can drive; they are held to the SDC's 0.75 ns (port 1's address is tied off)"

# TEST PORTS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# FUNCTIONAL PORTS IN SHIFT MODE
[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rdr_*"
modes = ["shift"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floor plan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read is one aligned 16-byte line, so the low four address bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is a single beat, so RLAST carries nothing; RRESP[1] alone tells OKAY and EXOKAY from SLVERR and DECERR"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.ready", "u_apb.request"]
reason = "request, acknowledge and the clk-side ready flag of the register-port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_clk.stage1", "u_rst_sync_clk.stage2"]
reason = "asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["preset_n"]
to = ["u_rst_sync_pclk.stage1", "u_rst_sync_pclk.stage2"]
reason = "asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "held stable while the request is high; the clk side reads them only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_rdata", "u_apb.hold_error"]
reason = "captured when the access is made and held while the acknowledge is high; the pclk side takes them only when the synchronized acknowledge is seen"
