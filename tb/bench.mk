# RUNS
BENCH_LIST     := tb/bench.json
BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_LIST)"))["top"])')
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_LIST)"))["files"]))')
BENCH_RUNS     := $(shell python3 -c 'import json; print(" ".join(chr(34) + run + chr(34) for run in json.load(open("$(BENCH_LIST)"))["plusargs"]))')
BENCH_PERIOD   := +period_ns=12.5
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))

# BUILDS
BENCH_BUILD    := build/tb
BENCH_THREADS  := 4
VERILATOR      ?= verilator

KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref
CELL_MODELS    := $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL     := $(BENCH_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
DESIGN_FILES   := $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES)

BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -j $(BENCH_THREADS) -Wno-fatal -Wno-lint \
                   -Wno-style $(BENCH_DEFINES) --top-module $(BENCH_TOP)

# Runs every entry of BENCH_RUNS with $(1) and keeps the logs in $(2). The
# verdict is the last BENCH line, since simulators may print after it.
define bench_runs
	@mkdir -p $(2)
	@failed=0; index=0; \
	for run in $(BENCH_RUNS); do \
	  index=$$((index + 1)); \
	  log=$(2)/run$$index.log; \
	  $(1) $$run $(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep '^BENCH ' $$log | tail -n 1); \
	  echo "$$run: $${last:-no verdict}"; \
	  grep '^FIGURE' $$log | grep -v ' cycles ' || true; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-depth6 bench-depth8 bench-model bench-four-state reset-xcheck reset-xcheck-selftest

# The kit's SRAM model reports every access, so the bench uses a copy with
# the reports turned off. The copy stays in the build folder.
$(SRAM_MODEL): $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# RTL at the default depth, as the sign-off runs it
$(BENCH_BUILD)/rtl/V$(BENCH_TOP): $(BENCH_FILES) $(DESIGN_FILES) $(BENCH_LIST)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(DESIGN_FILES) $(BENCH_FILES)

bench: $(BENCH_BUILD)/rtl/V$(BENCH_TOP)
	$(call bench_runs,$<,$(BENCH_BUILD)/rtl/logs)

# RTL and model at the other legal depths, for our own runs only
define depth_build
$(BENCH_BUILD)/rtl$(1)/V$(BENCH_TOP): $(BENCH_FILES) $(DESIGN_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) -DIFU_TB_SET_DEPTH -GFETCH_BLOCKS=$(1) -Mdir $$(@D) \
	  $(DESIGN_FILES) $(BENCH_FILES)

bench-depth$(1): $(BENCH_BUILD)/rtl$(1)/V$(BENCH_TOP)
	$$(call bench_runs,$$<,$(BENCH_BUILD)/rtl$(1)/logs)
endef
$(foreach depth,6 8,$(eval $(call depth_build,$(depth))))

# the model in place of the design, at MODEL_DEPTH
MODEL_DEPTH ?= 7

$(BENCH_BUILD)/model$(MODEL_DEPTH)/V$(BENCH_TOP): $(BENCH_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) -DIFU_TB_MODEL_AS_DUT -GFETCH_BLOCKS=$(MODEL_DEPTH) -Mdir $(@D) \
	  $(BENCH_FILES)

bench-model: $(BENCH_BUILD)/model$(MODEL_DEPTH)/V$(BENCH_TOP)
	$(call bench_runs,$<,$(BENCH_BUILD)/model$(MODEL_DEPTH)/logs)

# the same runs in four states
bench-four-state: $(SRAM_MODEL)
	$(call bench_runs,$(call four_state_sim,$(BENCH_TOP),$(BENCH_DEFINES) $(DESIGN_FILES) $(BENCH_FILES)),$(BENCH_BUILD)/four_state/logs)

# RESETS FROM AN UNKNOWN STATE
# Both resets at minimum length in the three power-up orders that the specification allows, with every
# register unknown at the start. A power-up with rst_n alone first (order apart) leaves the pclk side's
# request unknown in four states, so that case is proved instead, over the register port from any start
# state. The self test ties one reset port high in a copy of the RTL, for the refill unit and for the pclk
# side of the register port, and expects the output behind it to be reported unknown. It also expects
# order apart to be reported, and the proof to fail on a copy whose pclk side keeps its request.
RESET_XCHECK_DIR   := $(BENCH_BUILD)/reset_xcheck
RESET_XCHECK_FAULT := $(BENCH_BUILD)/reset_fault
RESET_FAULTS       := u_refill:rst_n:axi_arvalid u_apb:rst_pclk_n:apb_pready
POWERUP_PROOF_DIR  := $(BENCH_BUILD)/powerup_proof
reset_xcheck_sim = $(call four_state_sim,reset_xcheck_tb,$(BENCH_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) $(1) \
  tb/reset_xcheck_tb.sv)

reset-xcheck: $(SRAM_MODEL)
	RESET_SIM="$(call reset_xcheck_sim,$(RTL_FILES))" tb/reset_xcheck.sh $(RESET_XCHECK_DIR)/logs
	tb/powerup_proof.sh rtl $(POWERUP_PROOF_DIR)

reset-xcheck-selftest: $(SRAM_MODEL)
	@passed=0; failed=0; \
	for fault in $(RESET_FAULTS); do \
	  IFS=: read -r instance port output <<< "$$fault"; \
	  folder=$(RESET_XCHECK_FAULT)/$$instance; \
	  tests/cases/drop_reset.sh rtl $$folder/rtl $$instance $$port || exit 1; \
	  if RESET_SIM="$(call reset_xcheck_sim,$(patsubst rtl/%,$$folder/rtl/%,$(RTL_FILES)))" RESET_ORDERS=together \
	      tb/reset_xcheck.sh $$folder/logs > $$folder/result.txt; then \
	    echo "reset xcheck selftest: $$instance.$$port tied high passed the check"; failed=$$((failed + 1)); \
	  elif grep -q "^XCHECK $$output unknown" $$folder/logs/together.log; then \
	    echo "reset xcheck selftest: $$instance.$$port tied high, $$output reported unknown"; passed=$$((passed + 1)); \
	  else \
	    echo "reset xcheck selftest: $$instance.$$port tied high failed without naming $$output"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	folder=$(RESET_XCHECK_FAULT)/apart; mkdir -p $$folder; \
	if RESET_SIM="$(call reset_xcheck_sim,$(RTL_FILES))" RESET_ORDERS=apart \
	    tb/reset_xcheck.sh $$folder/logs > $$folder/result.txt; then \
	  echo "reset xcheck selftest: order apart passed the check"; failed=$$((failed + 1)); \
	elif grep -q "^XCHECK u_apb.request_seen unknown" $$folder/logs/apart.log; then \
	  echo "reset xcheck selftest: order apart, u_apb.request_seen reported unknown"; passed=$$((passed + 1)); \
	else \
	  echo "reset xcheck selftest: order apart failed without naming u_apb.request_seen"; failed=$$((failed + 1)); \
	fi; \
	folder=$(RESET_XCHECK_FAULT)/keep_request; \
	tests/cases/keep_request.sh rtl $$folder/rtl || exit 1; \
	if tb/powerup_proof.sh $$folder/rtl $$folder/proof > $$folder/result.txt; then \
	  echo "reset xcheck selftest: power-up proof passed with the request kept"; failed=$$((failed + 1)); \
	elif grep -q "returned FAIL for basecase" $$folder/result.txt; then \
	  echo "reset xcheck selftest: power-up proof fails with the request kept, with a trace"; passed=$$((passed + 1)); \
	else \
	  echo "reset xcheck selftest: power-up proof ended without a trace with the request kept"; failed=$$((failed + 1)); \
	fi; \
	echo "reset xcheck selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
