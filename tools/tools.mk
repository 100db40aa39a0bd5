# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# $(call synthesize,netlist,sdc,sram_lib,report_dir,top,sources,includes,log)
synthesize = $(SYNTH_TOOL) tools/synth.tcl netlist=$(1) sdc=$(2) sram_lib=$(3) report_dir=$(4) top=$(5) \
  $(addprefix include=,$(7)) $(6) > $(8) 2>&1 || { tail -n 40 $(8); exit 1; }

# LAYOUT
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
PNR_THREADS := 8

# A stage stops at any message that tells of something dropped, defaulted or guessed, such as an SDC
# query that matches nothing or an unconstrained endpoint in check_setup. The messages below pass.
#   STA-9790  the SRAM Liberty's default_connection_class, which the timer does not use
#   STA-1556  the tool's own clocked and timed checks name no corner once the slow and fast corners are
#             loaded, and take the first; registers and constraints are the same at both
#   DRT-9890  the technology LEF's current and metal density rules, which no routing step holds; current
#             density is not among the block's limits and metal density is left to fill
#   LPN-0006  the timing model leaves out the exceptions between clk and pclk, so the model is tighter
#             than the block across the crossing
PNR_ALLOW := STA-9790,STA-1556,DRT-9890,LPN-0006

# The tree builder spends skew on timing unless a limit bounds it. The limit leaves the SRAM clock pins
# and the fetch-buffer flops room within their 0.3 ns.
export CTS_ARGS := -max_skew 0.15 -max_sink_slew 0.25
# Repair on routed wires, sourced by flow/route.tcl after the detailed route.
export POST_DETAIL_ROUTE_TCL := tools/route_repair.tcl
# The last repair, after the antenna diodes, sourced by flow/antenna.tcl.
export FINAL_REPAIR_TCL := tools/final_repair.tcl

# $(call layout,script,log,checks) runs one layout stage. The checks are those of check_run by which the
# stage passes (placement, power_grid, clocked, timed and so on), and none leaves the tool's own choice.
layout = PNR_SCRIPT=$(1) PNR_CHECKS="$(3)" $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash --no-guess --allow $(PNR_ALLOW) \
  -exit tools/stage.tcl > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
include tools/sim.mk
