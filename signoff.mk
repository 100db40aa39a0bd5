# SIGN-OFF
# The whole run rebuilds the block to GDS, runs the sign-off command once, then the project's own
# scripts on the final layout. Only SIGNOFF PASS and a pass of every script sign the block off.
SIGNOFF_OUT := build/signoff/ifu
SIGNOFF_LOG := build/signoff.log

.PHONY: signoff signoff-scripts

signoff: gds views picture
	set -o pipefail; signoff run signoff/ifu.toml 2>&1 | tee $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory signoff-scripts
	@tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS ' || { echo "signoff: $$(tail -n 1 $(SIGNOFF_LOG))"; exit 1; }

signoff-scripts:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_DIR)/6_final.v
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD_DIR)/6_final.def CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory reset-xcheck
