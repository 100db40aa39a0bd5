# DESIGN
TOP := ifu
BUILD_DIR ?= build/ifu
export BUILD_DIR
export SCAN_CHAIN_LIST := $(BUILD_DIR)/scan_chains.txt
# Signals stay on met1 to met4, because met5 carries the chip's supply.
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4
# The source list is design.json's, or every file in rtl/ until that exists.
RTL_FILES ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(wildcard rtl/*.sv))
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))" 2>/dev/null)
FLOW_SDC := constraints/ifu_func.sdc
ALL_SDC := $(wildcard constraints/*.sdc)
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp is rewritten only
# when the hash of the listed files, the tool versions or the settings changes, and the stage depends on
# the stamp alone.
VIEWS_INPUTS := flow/setup.tcl
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(ALL_SDC) $(SRAM_LIB)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl $(ALL_SDC) $(wildcard flow/scan_swap.tcl)
TAPCELL_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/tapcell.tcl
PDN_INPUTS := $(BUILD_DIR)/3_tapcell.odb flow/setup.tcl flow/pdn.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/spares.tcl $(ALL_SDC) \
  $(wildcard flow/scan_stitch.tcl)
SHIFT_INPUTS := $(BUILD_DIR)/4_place.odb flow/setup.tcl flow/check_shift.tcl $(ALL_SDC)

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION) $(RTL_INCLUDES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,views,$(VIEWS_INPUTS)))
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,tapcell,$(TAPCELL_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,shift,$(SHIFT_INPUTS)))

.PHONY: FORCE synth floorplan place
FORCE:

# STAGES
# Placement passes on legal cells, a connected grid and every register clocked and every end timed.
PLACE_CHECKS := placement power_grid clocked timed

$(SRAM_LIB): $(STAMPS)/views.sha
	$(call layout,flow/setup.tcl,$(LOGS)/0_views.log)
	@touch $@

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD_DIR)/reports
	$(call synthesize,$@,$(FLOW_SDC),$(SRAM_LIB),$(BUILD_DIR)/reports,$(TOP),$(RTL_FILES),$(RTL_INCLUDES),$(LOGS)/1_synth.log)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD_DIR)/3_tapcell.odb: $(STAMPS)/tapcell.sha
	$(call layout,flow/tapcell.tcl,$(LOGS)/3_1_tapcell.log)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout,flow/pdn.tcl,$(LOGS)/3_2_pdn.log)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha
	$(call layout,flow/place.tcl,$(LOGS)/4_place.log,$(PLACE_CHECKS))

$(BUILD_DIR)/reports/place_timing_shift.txt: $(STAMPS)/shift.sha
	$(call layout,flow/check_shift.tcl,$(LOGS)/4_check_shift.log,clocked timed)

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/reports/place_timing_shift.txt
