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
