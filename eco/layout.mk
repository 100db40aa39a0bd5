# ECO LAYOUT
# The revision's RTL is carried into the routed database of a base layout. ECO_BASE may name any layout
# folder that holds 5_route.odb, 6_final.v, scan_chains.txt and views/, such as a copy of a later base.
ECO_BASE ?= build/ifu
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_STAMPS := $(ECO_LAYOUT)/stamps
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_THREADS := 4
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC = $(ECO_SRC)/$(FLOW_SDC)

# The flow's own stages run on the ECO folder in a second make, which must not see the rules below for
# the same targets.
ifneq ($(BUILD_DIR),$(ECO_LAYOUT))

# STAGE INPUTS
ECO_SYNTH_INPUTS = $(ECO_SRC)/stamp $(ECO_RTL) tools/synth.tcl $(ECO_SDC) $(ECO_BASE)/views/$(SRAM)_TT_1p8V_25C.lib

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/stamp FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@{ echo "$(SYNTH_VERSION) $(RTL_INCLUDES)"; sha256sum $(ECO_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# The patched RTL goes through the project's own synthesis with the base's settings.
$(ECO_LAYOUT)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LAYOUT)/reports
	$(call synthesize,$@,$(ECO_SDC),$(ECO_BASE)/views/$(SRAM)_TT_1p8V_25C.lib,$(ECO_LAYOUT)/reports,$(TOP),$(ECO_RTL),$(RTL_INCLUDES),$(ECO_LOGS)/1_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_LAYOUT)/1_synth.v

# BASE TIMING
# Arrival and slack of each net of the base, by which the patch prefers logic that fits the slack.
$(ECO_STAMPS)/base_timing.sha: FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@{ echo "$(PNR_VERSION)"; sha256sum $(ECO_BASE)/6_final.odb $(ECO_BASE)/spef/ss_100C_1v60.spef eco/base_timing.tcl \
	  flow/setup.tcl $(ALL_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/base_timing.txt: PNR_THREADS := $(ECO_THREADS)
$(ECO_LAYOUT)/base_timing.txt: $(ECO_STAMPS)/base_timing.sha
	ECO_BASE=$(ECO_BASE) ECO_TIMING=$@ BUILD_DIR=$(ECO_LAYOUT) $(call layout,eco/base_timing.tcl,$(ECO_LOGS)/2_base_timing.log)

# LOGIC PATCH
# The base's netlist is the one written from its routed database before fill. By default the repair
# takes the base's own loop-end net into the two-credit rule. ECO_RULE=cone builds the loop-end bit as a
# fresh cone beside the issue decision (runs e04 to e06); ECO_RULE=split also splits the rule's credit and
# error part by the reach and joins the loop-end bit last; ECO_RULE=frontier joins that rule at the
# issue's fan-out; ECO_RULE=root swaps the issue's root gate for its inverting twin and forms the rule in
# one AND-OR-invert gate beside it.
# The base's kept issue net is there for the root form, which is the revision's rule.
ECO_RULE ?= root
ECO_PATCH_OPTIONS := $(if $(filter-out repair,$(ECO_RULE)),--loop-end $(ECO_LAYOUT)/reports/loop_end.txt --loop-end-form $(ECO_RULE))
ECO_PATCH_INPUTS = $(ECO_LAYOUT)/1_synth.v $(ECO_BASE)/6_final.v $(ECO_BASE)/5_route.def $(ECO_LAYOUT)/base_timing.txt \
  eco/eco_patch.py eco/loop_end.py
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_STAMPS)/patch.sha: $(ECO_LAYOUT)/1_synth.v $(ECO_LAYOUT)/base_timing.txt FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ echo "$(ECO_RULE)"; sha256sum $(ECO_PATCH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/edits.txt: $(ECO_STAMPS)/patch.sha
	python3 eco/eco_patch.py --base $(ECO_BASE)/6_final.v --positions $(ECO_BASE)/5_route.def \
	  --timing $(ECO_LAYOUT)/base_timing.txt --new $(ECO_LAYOUT)/1_synth.v --liberty $(ECO_LIBERTY) --edits $@.new \
	  $(ECO_PATCH_OPTIONS) > $(ECO_LOGS)/2_patch.log 2>&1 || { tail -n 20 $(ECO_LOGS)/2_patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 2 $(ECO_LOGS)/2_patch.log

# TRIAL AT PLACEMENT
# The same patch of the split rule on the base's placed database, timed on the placement's wire estimate
# with ideal clocks, so that the rule's arrival can be judged before the base is routed. It writes no
# layout.
ECO_TRIAL := $(ECO_DIR)/trial

.PHONY: eco-trial
eco-trial: PNR_THREADS := $(ECO_THREADS)
eco-trial: $(ECO_LAYOUT)/1_synth.v
	@mkdir -p $(ECO_TRIAL)/reports
	ECO_BASE=$(ECO_BASE) ECO_BASE_DB=$(ECO_BASE)/4_place.odb ECO_TIMING=$(ECO_TRIAL)/base_timing.txt BUILD_DIR=$(ECO_TRIAL) \
	  $(call layout,eco/base_timing.tcl,$(ECO_TRIAL)/base_timing.log)
	python3 eco/eco_patch.py --base $(ECO_BASE)/4_place.v --positions $(ECO_BASE)/4_place.def \
	  --timing $(ECO_TRIAL)/base_timing.txt --new $(ECO_LAYOUT)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --edits $(ECO_TRIAL)/edits.txt --loop-end $(ECO_TRIAL)/reports/loop_end.txt --loop-end-form split \
	  > $(ECO_TRIAL)/patch.log 2>&1 || { tail -n 20 $(ECO_TRIAL)/patch.log; exit 1; }
	@grep -E "^loop_end: (issue at|loop-end|reach_|rule enters|issue root|join at)|^eco_patch: [0-9]+ repairs" $(ECO_TRIAL)/patch.log

# LAYOUT EDITS
# Placement of the new cells, the touched nets' routes, antenna repair and the detailed route, on the
# base's routed database. The finish, GDS and views are the flow's own stages run on the ECO folder.
# The rule's forms load long wires from the aligner's far copies, whose slews the estimate reads short,
# so their repair keeps a third of the slew limit in hand.
ECO_SLEW_MARGIN := $(if $(filter repair,$(ECO_RULE)),20,35)
ECO_ROUTE_INPUTS = $(ECO_LAYOUT)/edits.txt $(ECO_BASE)/5_route.odb $(ECO_BASE)/scan_chains.txt eco/eco.tcl \
  flow/setup.tcl flow/corners.tcl $(ALL_SDC) $(ECO_BASE)/npc_padding.tcl

$(ECO_STAMPS)/route.sha: $(ECO_LAYOUT)/edits.txt FORCE
	@{ echo "$(PNR_VERSION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_THREADS) $(ECO_SLEW_MARGIN)"; sha256sum $(ECO_ROUTE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/5_route.odb: PNR_THREADS := $(ECO_THREADS)
$(ECO_LAYOUT)/5_route.odb: $(ECO_STAMPS)/route.sha
	@mkdir -p $(ECO_LAYOUT)/reports
	ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_LAYOUT)/edits.txt BUILD_DIR=$(ECO_LAYOUT) SCAN_CHAIN_LIST=$(ECO_LAYOUT)/scan_chains.txt \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  $(call layout,eco/eco.tcl,$(ECO_LOGS)/3_eco.log,$(ROUTE_CHECKS))
	@grep "^eco:" $(ECO_LOGS)/3_eco.log

endif

# FINISH, GDS AND VIEWS
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_LAYOUT) PNR_THREADS=$(ECO_THREADS) -o $(ECO_LAYOUT)/5_route.odb

.PHONY: eco eco-views eco-edits
eco-edits: $(ECO_LAYOUT)/edits.txt

eco: $(ECO_LAYOUT)/5_route.odb
	$(ECO_MAKE) final gds

eco-views: eco
	$(ECO_MAKE) views

# EQUIVALENCE
EQUIV_ECO_NETLIST = $(ECO_LAYOUT)/6_final.v
EQUIV_ECO_RTL = $(ECO_RTL)
EQUIV_ECO_STAGES = $(ECO_LAYOUT)/1_synth_stages
EQUIV_ECO_DIR = $(ECO_LAYOUT)/equiv

.PHONY: eco-equiv
eco-equiv: eco
	$(MAKE) --no-print-directory equiv-eco
