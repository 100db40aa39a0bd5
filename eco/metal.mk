# METAL REVISIONS
# A metal-only change on each routed revision: the base gives the base metal revision, and the ECO
# revision gives the ECO metal revision. Each revision's sources are its own copy with the patches in
# eco/metal/ applied last, and its layout is the start layout with spare cells rewired and the touched
# nets routed again, by eco/metal.tcl.
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_REVISIONS := metal eco_metal
METAL_THREADS := 4

metal_DIR := build/metal
metal_START := $(BUILD_DIR)
metal_BASE_PATCHES :=
metal_LEVEL := ifu_metal
eco_metal_DIR := build/eco_metal
eco_metal_START := $(ECO_LAYOUT)
eco_metal_BASE_PATCHES = $(ECO_PATCHES)
eco_metal_LEVEL := ifu_eco_metal

# The spares that the ECO revision has taken stay free in both metal revisions.
METAL_RESERVED := $(ECO_LAYOUT)/reports/eco_changes.txt
METAL_LAYOUTS := $(foreach revision,$(METAL_REVISIONS),$($(revision)_DIR)/layout)

# The flow's own GDS and view stages run on a metal folder in a second make, which must not see the
# rules below for the same targets.
ifeq ($(filter $(BUILD_DIR),$(METAL_LAYOUTS)),)

define metal_revision
# SOURCES
$(1)_SRC := $$($(1)_DIR)/src
$(1)_LAYOUT := $$($(1)_DIR)/layout
$(1)_RTL = $$(addprefix $$($(1)_SRC)/,$$(RTL_FILES))

$$($(1)_DIR)/source.sha: $$($(1)_BASE_PATCHES) $$(METAL_PATCHES) $$(ECO_COPIED) FORCE
	@mkdir -p $$($(1)_DIR)
	@sha256sum $$($(1)_BASE_PATCHES) $$(METAL_PATCHES) $$(ECO_COPIED) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_SRC)/stamp: $$($(1)_DIR)/source.sha
	@rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	@tar cf - $$(ECO_COPIED) | tar xf - -C $$($(1)_SRC)
	@for patch_file in $$($(1)_BASE_PATCHES) $$(METAL_PATCHES); do \
	  echo "$(1): applying $$$$patch_file"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $$($(1)_SRC) -p1 < $$$$patch_file || exit 1; \
	done
	@touch $$@

# SYNTHESIS
# The patched RTL goes through the project's own synthesis with the base's settings. Its netlist is the
# reference of the sign-off's equivalence check and its stages serve the project's own proof.
$$($(1)_LAYOUT)/stamps/synth.sha: $$($(1)_SRC)/stamp FORCE
	@mkdir -p $$($(1)_LAYOUT)/stamps $$($(1)_LAYOUT)/logs
	@{ echo "$$(SYNTH_VERSION) $$(RTL_INCLUDES)"; sha256sum $$($(1)_SRC)/stamp $$($(1)_RTL) tools/synth.tcl \
	  $$($(1)_SRC)/$$(FLOW_SDC) $$(BUILD_DIR)/views/$$(SRAM)_TT_1p8V_25C.lib; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_LAYOUT)/1_synth.v: $$($(1)_LAYOUT)/stamps/synth.sha
	@mkdir -p $$($(1)_LAYOUT)/reports
	$$(call synthesize,$$@,$$($(1)_SRC)/$$(FLOW_SDC),$$(BUILD_DIR)/views/$$(SRAM)_TT_1p8V_25C.lib,$$($(1)_LAYOUT)/reports,$$(TOP),$$($(1)_RTL),$$(RTL_INCLUDES),$$($(1)_LAYOUT)/logs/1_synth.log)

# METAL EDIT AND ROUTE
# The edit and the route of the touched nets, the splice of their wires into the start layout's DEF,
# and the database, netlist and parasitics of the result.
$(1)_INPUTS = $$($(1)_START)/6_final.odb $$($(1)_START)/6_final.def $$(METAL_RESERVED) eco/metal.tcl eco/metal_route.tcl \
  eco/metal_splice.py eco/metal_finish.tcl flow/setup.tcl flow/corners.tcl $$(ALL_SDC)

$$($(1)_LAYOUT)/stamps/metal.sha: FORCE
	@mkdir -p $$($(1)_LAYOUT)/stamps $$($(1)_LAYOUT)/logs
	@{ echo "$$(PNR_VERSION) $$(EXTRACT_VERSION) $$(MIN_ROUTING_LAYER) $$(MAX_ROUTING_LAYER) $$(METAL_THREADS)"; sha256sum $$($(1)_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_LAYOUT)/6_final.def $$($(1)_LAYOUT)/6_final.odb $$($(1)_LAYOUT)/6_final.v &: PNR_THREADS := $$(METAL_THREADS)
$$($(1)_LAYOUT)/6_final.def $$($(1)_LAYOUT)/6_final.odb $$($(1)_LAYOUT)/6_final.v &: $$($(1)_LAYOUT)/stamps/metal.sha
	@mkdir -p $$($(1)_LAYOUT)/reports
	cp $$($(1)_START)/scan_chains.txt $$($(1)_LAYOUT)/scan_chains.txt
	METAL_START=$$($(1)_START) METAL_RESERVED=$$(METAL_RESERVED) BUILD_DIR=$$($(1)_LAYOUT) \
	  $$(call layout,eco/metal.tcl,$$($(1)_LAYOUT)/logs/6_metal.log)
	@grep "^metal:" $$($(1)_LAYOUT)/logs/6_metal.log
	BUILD_DIR=$$($(1)_LAYOUT) $$(call layout,eco/metal_route.tcl,$$($(1)_LAYOUT)/logs/6_metal_route.log,antennas)
	@grep "^metal:" $$($(1)_LAYOUT)/logs/6_metal_route.log
	python3 eco/metal_splice.py start=$$($(1)_START)/6_final.def edit=$$($(1)_LAYOUT)/metal_edit.def \
	  route=$$($(1)_LAYOUT)/metal_route.def nets=$$($(1)_LAYOUT)/metal_nets.txt out=$$($(1)_LAYOUT)/6_final.def \
	  report=$$($(1)_LAYOUT)/reports/metal_changes.txt
	BUILD_DIR=$$($(1)_LAYOUT) $$(call layout,eco/metal_finish.tcl,$$($(1)_LAYOUT)/logs/6_metal_finish.log,$$(FINAL_CHECKS))

# GDS AND VIEWS
# The flow's own stages, on the metal folder.
$(1)_MAKE = $$(MAKE) --no-print-directory BUILD_DIR=$$($(1)_LAYOUT) PNR_THREADS=$$(METAL_THREADS) \
  -o $$($(1)_LAYOUT)/6_final.def -o $$($(1)_LAYOUT)/6_final.odb

.PHONY: $(1) $(1)-views $(1)-bench $(1)-equiv $(1)-checks $(1)-splice-selftest
$(1): $$($(1)_LAYOUT)/6_final.def
	$$($(1)_MAKE) gds

$(1)-views: $(1)
	$$($(1)_MAKE) views

# ELECTRICAL CHECK OF THE TOUCHED NETS
# The finish stage lists every pin over the slew, capacitance or fanout limit. The change passes only
# with none, because nothing but routing may mend it.
$(1)-checks: $$($(1)_LAYOUT)/6_final.def
	@test -s $$($(1)_LAYOUT)/reports/metal_checks.txt || { echo "$(1): no report of the routed nets"; exit 1; }
	@cat $$($(1)_LAYOUT)/reports/metal_checks.txt
	@grep -q "^metal checks: pass" $$($(1)_LAYOUT)/reports/metal_checks.txt

# SELF TEST
# The splice must refuse an edited DEF in which a held net's wire moved, and name that net.
$(1)-splice-selftest: $$($(1)_LAYOUT)/6_final.def
	@net=$$$$(python3 tests/cases/metal_splice_fault.py edit=$$($(1)_LAYOUT)/metal_edit.def \
	  nets=$$($(1)_LAYOUT)/metal_nets.txt out=$$($(1)_LAYOUT)/splice_fault.def) || exit 1; \
	if python3 eco/metal_splice.py start=$$($(1)_START)/6_final.def edit=$$($(1)_LAYOUT)/splice_fault.def \
	    route=$$($(1)_LAYOUT)/metal_route.def nets=$$($(1)_LAYOUT)/metal_nets.txt out=$$($(1)_LAYOUT)/splice_fault_out.def \
	    > $$($(1)_LAYOUT)/splice_fault.log 2>&1; then \
	  echo "$(1) splice selftest: 0 passed, 1 failed (a moved wire of $$$$net was taken)"; exit 1; \
	elif grep -q "net $$$$net differs" $$($(1)_LAYOUT)/splice_fault.log; then \
	  echo "$(1) splice selftest: 1 passed, 0 failed ($$$$(cat $$($(1)_LAYOUT)/splice_fault.log))"; \
	else \
	  echo "$(1) splice selftest: 0 passed, 1 failed ($$$$(cat $$($(1)_LAYOUT)/splice_fault.log))"; exit 1; \
	fi

# TESTBENCH
$$($(1)_DIR)/tb/Vifu_tb: $$($(1)_SRC)/stamp $$(SRAM_MODEL)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(VERILATOR) --binary --timing --no-sched-zero-delay -j $$(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  $$(BENCH_DEFINES) --top-module ifu_tb -Mdir $$(@D) $$(CELL_MODELS) $$(SRAM_MODEL) $$($(1)_SRC)/rtl/*.sv \
	  $$($(1)_SRC)/tb/ifu_model.sv $$($(1)_SRC)/tb/ifu_tb.sv

$(1)-bench: $$($(1)_DIR)/tb/Vifu_tb
	@mkdir -p $$($(1)_DIR)/tb/logs
	@python3 -c 'import json; print("\n".join(json.load(open("$$($(1)_SRC)/tb/bench.json"))["plusargs"]))' \
	  > $$($(1)_DIR)/tb/logs/runs.txt
	@failed=0; index=0; \
	while read -r run; do \
	  index=$$$$((index + 1)); \
	  log=$$($(1)_DIR)/tb/logs/run$$$$index.log; \
	  $$< $$$$run $$(BENCH_PERIOD) > $$$$log 2>&1 < /dev/null; \
	  last=$$$$(grep '^BENCH ' $$$$log | tail -n 1); \
	  echo "$$$$run: $$$${last:-no verdict}"; \
	  if [ "$$$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done < $$($(1)_DIR)/tb/logs/runs.txt; \
	exit $$$$failed

# EQUIVALENCE
# The metal netlist against the patched RTL, with the stages of that RTL's synthesis.
$(1)-equiv: $$($(1)_LAYOUT)/6_final.v $$($(1)_LAYOUT)/1_synth.v
	$$(MAKE) --no-print-directory equiv-eco EQUIV_ECO_NETLIST=$$($(1)_LAYOUT)/6_final.v EQUIV_ECO_RTL="$$($(1)_RTL)" \
	  EQUIV_ECO_STAGES=$$($(1)_LAYOUT)/1_synth_stages EQUIV_ECO_DIR=$$($(1)_LAYOUT)/equiv
endef

$(foreach revision,$(METAL_REVISIONS),$(eval $(call metal_revision,$(revision))))

endif
