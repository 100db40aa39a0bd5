# DFT AND FLOORPLAN CHECKS
DFT_DIR ?= build/dft
DFT_LAYOUT_DIR ?= $(or $(BUILD_DIR),build/ifu)
DFT_OPENROAD ?= openroad -no_init -threads 4 -exit
DFT_KIT = $(PDK_ROOT)/sky130A/libs.ref
DFT_LEF_FILES ?= $(DFT_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(DFT_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(DFT_KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The utilization is taken from the cells that enter placement, before
# repair adds any, and everything else from the placed design.
FLOORPLAN_DEF ?= $(DFT_LAYOUT_DIR)/4_place.def
UTILIZATION_DEF ?= $(DFT_LAYOUT_DIR)/3_pdn.def
SCAN_NETLIST ?= $(DFT_LAYOUT_DIR)/4_place.v
SCAN_CHAIN_LIST ?= $(DFT_LAYOUT_DIR)/scan_chains.txt
CLOCK_DEF ?= $(DFT_LAYOUT_DIR)/5_cts.def
CLOCK_SDC ?= constraints/ifu_func.sdc
CLOCK_SPEF_DIR ?=

DFT_FIXTURE = $(DFT_DIR)/fixture/scan_fixture_cts.def
DFT_FIXTURE_SOURCES = $(wildcard tests/cases/fixture_*.tcl) tests/cases/fixture.sdc \
  flow/scan_swap.tcl flow/scan_stitch.tcl

.PHONY: issue-ends check-floorplan check-floorplan-selftest scan-shift scan-shift-selftest clock-report clock-report-selftest \
  channel-demand loop-slack

check-floorplan:
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) UTILIZATION_DEF=$(UTILIZATION_DEF) LEF_FILES="$(DFT_LEF_FILES)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(DFT_OPENROAD) scripts/check_floorplan.tcl

scan-shift:
	SCAN_SIM="$(SCAN_SIM)" SCAN_SHIFT_DIR=$(DFT_DIR)/scan_shift \
	  scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)

# Nets across each macro column's edge against the channel's horizontal tracks, by unit.
DEMAND_DEF ?= $(DFT_LAYOUT_DIR)/4_place.def
DEMAND_REPORT ?= $(DFT_LAYOUT_DIR)/reports/channel_demand.txt

channel-demand:
	DEMAND_DEF=$(DEMAND_DEF) DEMAND_REPORT=$(DEMAND_REPORT) LEF_FILES="$(DFT_LEF_FILES)" \
	  $(DFT_OPENROAD) scripts/cut_demand.tcl
	@cat $(DEMAND_REPORT)

clock-report:
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) LEF_FILES="$(DFT_LEF_FILES)" \
	  $(DFT_OPENROAD) scripts/clock_report.tcl

# Setup slack of the aligner's loop on a routed layout, on the sign-off's extraction where LOOP_SPEF
# names it.
LOOP_LAYOUT ?= $(DFT_LAYOUT_DIR)
LOOP_SPEF ?=

loop-slack:
	@mkdir -p $(LOOP_LAYOUT)/logs
	LOOP_DB=$(LOOP_LAYOUT)/6_final.def $(if $(LOOP_SPEF),LOOP_SPEF=$(LOOP_SPEF)) BUILD_DIR=$(LOOP_LAYOUT) \
	  $(DFT_OPENROAD) scripts/loop_slack.tcl > $(LOOP_LAYOUT)/logs/loop_slack.log 2>&1 || { tail -n 20 $(LOOP_LAYOUT)/logs/loop_slack.log; exit 1; }
	@grep "^loop_slack:" $(LOOP_LAYOUT)/logs/loop_slack.log

# Failing setup ends behind one pin of a routed layout (the issue's join in an ECO revision), by unit and
# by the gates between the pin and the end, on the flow's extraction at ss.
ENDS_LAYOUT ?= $(ECO_LAYOUT)
ENDS_PIN ?=

issue-ends:
	@test -n "$(ENDS_PIN)" || { echo "issue-ends: name the pin, ENDS_PIN=cell/pin"; exit 1; }
	@mkdir -p $(ENDS_LAYOUT)/logs
	LAYOUT=$(ENDS_LAYOUT) JOIN_PIN=$(ENDS_PIN) BUILD_DIR=$(ENDS_LAYOUT) \
	  $(DFT_OPENROAD) scripts/issue_ends.tcl > $(ENDS_LAYOUT)/logs/issue_ends.log 2>&1 \
	  || { tail -n 20 $(ENDS_LAYOUT)/logs/issue_ends.log; exit 1; }
	@grep "^issue_ends:" $(ENDS_LAYOUT)/logs/issue_ends.log

# SELF TESTS ON THE FIXTURE
$(DFT_FIXTURE): $(DFT_FIXTURE_SOURCES)
	DFT_DIR=$(DFT_DIR) tests/dft_selftest.sh fixture

check-floorplan-selftest: $(DFT_FIXTURE)
	DFT_DIR=$(DFT_DIR) tests/dft_selftest.sh floorplan

scan-shift-selftest: $(DFT_FIXTURE)
	SCAN_SIM="$(SCAN_SIM)" DFT_DIR=$(DFT_DIR) tests/dft_selftest.sh scan

clock-report-selftest: $(DFT_FIXTURE)
	DFT_DIR=$(DFT_DIR) tests/dft_selftest.sh clock
