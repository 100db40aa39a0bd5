# SIGN-OFF
# The whole run rebuilds the base to GDS and its views, runs the sign-off command on it, applies the ECO to
# its routed database, runs the command on the ECO revision, then the project's own scripts on both
# layouts. Every step runs even when one before it fails, so that one run gives every figure. Only
# SIGNOFF PASS on both and a pass of every script sign the two revisions off.
SIGNOFF_OUT := build/signoff/ifu
SIGNOFF_ECO_OUT := build/signoff/ifu_eco
SIGNOFF_LOG := build/signoff.log
SIGNOFF_ECO_LOG := build/signoff_eco.log
SIGNOFF_SCRIPTS_LOG := build/signoff_scripts.log

.PHONY: signoff signoff-base signoff-eco signoff-scripts signoff-eco-scripts

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-scripts 2>&1 | tee $(SIGNOFF_SCRIPTS_LOG); [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory signoff-eco-scripts 2>&1 | tee -a $(SIGNOFF_SCRIPTS_LOG); [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "signoff: ifu $$(tail -n 1 $(SIGNOFF_LOG))"; \
	echo "signoff: ifu_eco $$(tail -n 1 $(SIGNOFF_ECO_LOG))"; \
	exit $$status

signoff-base: gds views picture
	set -o pipefail; signoff run signoff/ifu.toml -D layout=$(BUILD_DIR) 2>&1 | tee $(SIGNOFF_LOG)
	@tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS '

signoff-eco:
	$(MAKE) --no-print-directory eco-views ECO_BASE=$(BUILD_DIR)
	set -o pipefail; signoff run signoff/ifu_eco.toml -D base=$(BUILD_DIR) -D layout=$(ECO_LAYOUT) \
	  --out $(SIGNOFF_ECO_OUT) 2>&1 | tee $(SIGNOFF_ECO_LOG)
	@tail -n 1 $(SIGNOFF_ECO_LOG) | grep -q '^SIGNOFF PASS '

signoff-scripts:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD_DIR)/6_final.def CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	exit $$status

# The ECO keeps the base's floorplan, so its final layout is held to the same targets, with the
# utilization of the base's cells before placement.
signoff-eco-scripts: $(ECO_SRC)/stamp
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(ECO_LAYOUT)/6_final.def \
	  UTILIZATION_DEF=$(BUILD_DIR)/3_pdn.def || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  SCAN_CHAIN_LIST=$(ECO_LAYOUT)/scan_chains.txt DFT_DIR=build/dft_eco || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_LAYOUT)/6_final.def \
	  CLOCK_SPEF_DIR=$(SIGNOFF_ECO_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(ECO_RTL)" \
	  RESET_XCHECK_DIR=build/tb/reset_xcheck_eco || status=1; \
	exit $$status

# METAL REVISIONS
# Each metal revision is built on its start layout and judged by its own configuration, then the
# project's scripts run on it. They stand outside make signoff, because neither metal revision closes
# (runs m01 to m04) and the release keeps the two layouts above.
SIGNOFF_METAL_OUT := build/signoff/ifu_metal
SIGNOFF_ECO_METAL_OUT := build/signoff/ifu_eco_metal

.PHONY: signoff-metal signoff-metal-base signoff-metal-eco signoff-metal-scripts

signoff-metal:
	@status=0; \
	$(MAKE) --no-print-directory signoff-metal-base || status=1; \
	$(MAKE) --no-print-directory signoff-metal-eco || status=1; \
	$(MAKE) --no-print-directory signoff-metal-scripts 2>&1 | tee build/signoff_metal_scripts.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "signoff: ifu_metal $$(tail -n 1 build/signoff_metal.log)"; \
	echo "signoff: ifu_eco_metal $$(tail -n 1 build/signoff_eco_metal.log)"; \
	exit $$status

signoff-metal-base: metal-views build/metal/layout/1_synth.v
	set -o pipefail; signoff run signoff/ifu_metal.toml -D base=$(BUILD_DIR) --out $(SIGNOFF_METAL_OUT) 2>&1 | tee build/signoff_metal.log
	@tail -n 1 build/signoff_metal.log | grep -q '^SIGNOFF PASS '

signoff-metal-eco: eco_metal-views build/eco_metal/layout/1_synth.v
	set -o pipefail; signoff run signoff/ifu_eco_metal.toml -D base=$(ECO_LAYOUT) --out $(SIGNOFF_ECO_METAL_OUT) 2>&1 \
	  | tee build/signoff_eco_metal.log
	@tail -n 1 build/signoff_eco_metal.log | grep -q '^SIGNOFF PASS '

# The metal revisions keep their start layouts' floorplan, chains and tree, so they are held to the same
# targets. Their clock figures must equal the start layouts' own.
define metal_scripts
	$(MAKE) --no-print-directory $(1)-checks || status=1; \
	$(MAKE) --no-print-directory $(1)-splice-selftest || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$($(1)_LAYOUT)/6_final.def \
	  UTILIZATION_DEF=$(BUILD_DIR)/3_pdn.def || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$($(1)_LAYOUT)/6_final.v \
	  SCAN_CHAIN_LIST=$($(1)_LAYOUT)/scan_chains.txt DFT_DIR=build/dft_$(1) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$($(1)_LAYOUT)/6_final.def \
	  CLOCK_SPEF_DIR=build/signoff/ifu_$(1)/parasitics || status=1; \
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$($(1)_RTL)" RESET_XCHECK_DIR=build/tb/reset_xcheck_$(1) || status=1;
endef

signoff-metal-scripts: build/metal/src/stamp build/eco_metal/src/stamp
	@status=0; \
	$(call metal_scripts,metal) \
	$(call metal_scripts,eco_metal) \
	exit $$status
