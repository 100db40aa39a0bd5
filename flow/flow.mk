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
FLOW_SDC := constraints/ifu_layout.sdc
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
NPC_PADDING := $(BUILD_DIR)/npc_padding.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/spares.tcl $(ALL_SDC) \
  $(wildcard flow/scan_stitch.tcl)
SHIFT_INPUTS := $(BUILD_DIR)/4_place.odb flow/setup.tcl flow/check_shift.tcl $(ALL_SDC)
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/signal_trees.tcl $(ALL_SDC) \
  $(NPC_PADDING)
ROUTE_INPUTS := $(BUILD_DIR)/5_cts.odb flow/setup.tcl flow/corners.tcl flow/route.tcl $(ALL_SDC) \
  $(POST_DETAIL_ROUTE_TCL) $(NPC_PADDING)
BALANCE_INPUTS := $(BUILD_DIR)/5_3_repaired.odb flow/setup.tcl flow/corners.tcl flow/balance.tcl flow/extract.tcl flow/signoff_parasitics.tcl $(ALL_SDC) \
  $(POST_DETAIL_ROUTE_TCL) $(NPC_PADDING)
ANTENNA_INPUTS := $(BUILD_DIR)/5_4_balanced.odb flow/setup.tcl flow/corners.tcl flow/antenna.tcl flow/extract.tcl flow/signoff_parasitics.tcl $(ALL_SDC) \
  $(FINAL_REPAIR_TCL) $(NPC_PADDING)
FINAL_INPUTS := $(BUILD_DIR)/5_route.odb flow/setup.tcl flow/corners.tcl flow/finish.tcl $(ALL_SDC)
GDS_INPUTS := $(BUILD_DIR)/6_final.def flow/stream_gds.py
HANDOFF_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds flow/setup.tcl flow/views.tcl $(ALL_SDC)

# The balance and the antenna stage read the sign-off's extractor, so its version is part of their stamps.
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "$(SYNTH_VERSION) $(PNR_VERSION) $(RTL_INCLUDES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)"; $(if $(3),echo "$(3)";) sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,views,$(VIEWS_INPUTS)))
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,tapcell,$(TAPCELL_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,shift,$(SHIFT_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(CTS_ARGS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,balance,$(BALANCE_INPUTS),$(EXTRACT_VERSION)))
$(eval $(call content_stamp,antenna,$(ANTENNA_INPUTS),$(EXTRACT_VERSION)))
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))
$(eval $(call content_stamp,gds,$(GDS_INPUTS)))
$(eval $(call content_stamp,handoff,$(HANDOFF_INPUTS)))

.PHONY: FORCE synth floorplan place cts route final gds views picture
FORCE:

# STAGES
# Placement passes on legal cells, a connected grid and every register clocked and every end timed.
# Behind the tree the two unread AXI inputs (axi_rlast, axi_rresp[0]) count as untimed ends once their
# delays name a reference pin, which OpenSTA's check_setup does not count, so the later stages leave out
# the timed check.
PLACE_CHECKS := placement power_grid clocked timed
CTS_CHECKS := placement clocked
ROUTE_CHECKS := placement routed route_violations
BALANCE_CHECKS := placement routed route_violations
ANTENNA_CHECKS := placement routed route_violations antennas
FINAL_CHECKS := placement power_grid routed route_violations antennas

# Cells kept apart for npc.2, from the cell library's layout.
$(NPC_PADDING): flow/npc_padding.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) flow/npc_padding.py gds=$(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds out=$@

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
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.def
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	$(call layout,flow/cts.tcl,$(LOGS)/5_1_cts.log,$(CTS_CHECKS))

$(BUILD_DIR)/5_3_repaired.odb: $(STAMPS)/route.sha
	$(call layout,flow/route.tcl,$(LOGS)/5_2_route.log,$(ROUTE_CHECKS))

$(BUILD_DIR)/5_4_balanced.odb: $(STAMPS)/balance.sha
	$(call layout,flow/balance.tcl,$(LOGS)/5_3_balance.log,$(BALANCE_CHECKS))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/antenna.sha
	$(call layout,flow/antenna.tcl,$(LOGS)/5_4_antenna.log,$(ANTENNA_CHECKS))

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.odb &: $(STAMPS)/final.sha
	$(call layout,flow/finish.tcl,$(LOGS)/6_1_finish.log,$(FINAL_CHECKS))

# GDS MERGE
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEF_FILES := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(BUILD_DIR)/views/$(SRAM).lef
GDS_CELL_FILES := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM).gds

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/stream_gds.py def=$(BUILD_DIR)/6_final.def out=$@ \
	  lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt lef="$(GDS_LEF_FILES)" gds="$(GDS_CELL_FILES)" \
	  > $(LOGS)/6_2_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_2_gds.log; exit 1; }

# HAND-OFF VIEWS
# Every Liberty and SDC view is written in a session of its own.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

$(HANDOFF_DIR)/stamp: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD_DIR)/spef/$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef;)
	VIEW=lef $(call layout,flow/views.tcl,$(LOGS)/7_lef.log)
	$(foreach mode,$(HANDOFF_MODES),VIEW=sdc_$(mode) $(call layout,flow/views.tcl,$(LOGS)/7_sdc_$(mode).log);)
	$(foreach corner,$(HANDOFF_CORNERS),VIEW=lib_$(corner) $(call layout,flow/views.tcl,$(LOGS)/7_lib_$(corner).log);)
	@touch $@

views: $(HANDOFF_DIR)/stamp

# LAYOUT PICTURE
doc/layout.png: $(BUILD_DIR)/6_final.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py gds=$< lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp png=$@ \
	  > $(LOGS)/7_picture.log 2>&1 || { tail -n 20 $(LOGS)/7_picture.log; exit 1; }

picture: doc/layout.png
