# EQUIVALENCE
# Included after flow/flow.mk, whose build folder, sources and stamps it uses.
ifndef BUILD_DIR
$(error tools/equiv.mk must be included after flow/flow.mk)
endif

EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_THREADS := 8
EQUIV_WALL_S := 600
EQUIV_NETLIST ?= $(BUILD_DIR)/4_place.v
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_STAGES := $(BUILD_DIR)/1_synth_stages
EQUIV_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
EQUIV_CLOCKS := $(shell python3 -c "import json; print(' '.join(clock['port'] for clock in json.load(open('design.json'))['clocks']))")

# The RTL ties scan_out low and leaves scan_en unread, because the chains are stitched in layout. Scan is
# held off on both sides and scan_out is taken off both, so the scan paths are left to the shift simulation.
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out

# An undriven net, x or z in the RTL becomes a free value of the reference that the netlist cannot match, and
# the search then runs to its budget without an answer. Such findings stop the check before the proof.
EQUIV_REFUSED_FINDINGS := x z undriven full_case parallel_case

EQUIV_INPUTS := design.json $(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.mk tools/equiv.yaml tools/equiv_netlist.tcl
EQUIV_SETTINGS := $(SYNTH_VERSION) $(EQUIV_VERSION) $(RTL_INCLUDES) $(EQUIV_LIBS) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) \
  $(EQUIV_REMOVED_PORTS) $(EQUIV_REFUSED_FINDINGS) $(EQUIV_WALL_S)

EQUIV_COMMA := ,
EQUIV_SPACE := $() $()
equiv_list = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(1)))

# $(call equivalence,netlist,folder[,rtl files,stages]) writes the reference, a copy of the netlist and the job
# into the folder and runs the proof there, leaving the exit code in exit_code. The RTL and the synthesis
# stages are the design's own unless given. The checker refuses paths through a
# symbolic link (build/ may be one) and inputs in its own folder, so it runs in the real folder with
# every input in in/.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(or $(3),$(RTL_FILES)) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	@test -s $(2)/in/ref.findings || { echo "equivalence: the reference has no findings file"; exit 1; }
	@! grep -E "^($(subst $(EQUIV_SPACE),|,$(strip $(EQUIV_REFUSED_FINDINGS)))) " $(2)/in/ref.findings \
	  || { echo "equivalence: the RTL has the findings above (see $(2)/in/ref.findings)"; exit 1; }
	tclsh tools/equiv_netlist.tcl $(1) $(2)/in/net.v $(TOP) $(EQUIV_REMOVED_PORTS)
	@test -d $(or $(4),$(EQUIV_STAGES)) || { echo "equivalence: $(or $(4),$(EQUIV_STAGES)) is missing, so synthesis must be run again"; exit 1; }
	cp -r $(or $(4),$(EQUIV_STAGES)) $(2)/in/stages
	sed -e "s|@TOP@|$(TOP)|" \
	  -e "s|@LIBS@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_CLOCKS)))|" \
	  -e "s|@CONSTANTS@|$(subst :,: ,$(call equiv_list,$(subst =,:,$(EQUIV_CONSTANTS))))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/equiv.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && start=$$(date +%s) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } \
	  && echo "equivalence: exit $$(cat exit_code) after $$(( $$(date +%s) - start )) s, log in $(2)/run.log"
	@grep -q "Verdict:" $(2)/run.log || { tail -n 20 $(2)/run.log; echo "equivalence: no verdict in $(2)/run.log"; exit 1; }
endef

.PHONY: FORCE equiv equiv-selftest equiv-eco

# PROOF
# The proof is redone when the hash of its inputs or settings changes. Only exit 0 passes, because exit 2
# (no answer within the budget) can hide a real difference.
$(STAMPS)/equiv.sha: $(BUILD_DIR)/4_place.odb FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(EQUIV_SETTINGS)"; sha256sum $(EQUIV_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR))
	@test "$$(cat $(EQUIV_DIR)/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_DIR)/run.log \
	  || { grep -h "Verdict:\|diagnosis:" $(EQUIV_DIR)/run.log | head -n 20; exit 1; }
	@touch $@

equiv: $(EQUIV_DIR)/passed
	@grep -h "Verdict:" $(EQUIV_DIR)/run.log

# SELF TEST
# One gate of a copy of the placed netlist is changed, and the proof must end with exit 1 and name it.
EQUIV_FAULT_DIR := $(BUILD_DIR)/equiv_fault
EQUIV_FAULT_NETLIST := $(BUILD_DIR)/equiv_fault.v

equiv-selftest: $(EQUIV_DIR)/passed
	tclsh tests/cases/equiv_fault.tcl $(EQUIV_NETLIST) $(EQUIV_FAULT_NETLIST) > $(BUILD_DIR)/equiv_fault.txt
	@cat $(BUILD_DIR)/equiv_fault.txt
	$(call equivalence,$(EQUIV_FAULT_NETLIST),$(EQUIV_FAULT_DIR))
	@grep -h "Verdict:\|suspect:" $(EQUIV_FAULT_DIR)/run.log
	@instance=$$(awk '{print $$2}' $(BUILD_DIR)/equiv_fault.txt); \
	if [ "$$(cat $(EQUIV_FAULT_DIR)/exit_code)" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_FAULT_DIR)/run.log \
	    && grep -q "suspect: $$instance " $(EQUIV_FAULT_DIR)/run.log; then \
	  echo "equiv selftest: 1 passed, 0 failed (the changed gate $$instance is named)"; \
	else \
	  echo "equiv selftest: 0 passed, 1 failed (exit $$(cat $(EQUIV_FAULT_DIR)/exit_code), expected 1 naming $$instance)"; \
	  exit 1; \
	fi

# ECO
# The ECO's netlist against the patched RTL, with the stages of the patched RTL's synthesis. The caller
# names all four (eco/layout.mk does).
equiv-eco:
	@test -n "$(EQUIV_ECO_NETLIST)" && test -n "$(EQUIV_ECO_RTL)" && test -n "$(EQUIV_ECO_STAGES)" && test -n "$(EQUIV_ECO_DIR)" \
	  || { echo "equivalence: EQUIV_ECO_NETLIST, EQUIV_ECO_RTL, EQUIV_ECO_STAGES and EQUIV_ECO_DIR must be set"; exit 1; }
	$(call equivalence,$(EQUIV_ECO_NETLIST),$(EQUIV_ECO_DIR),$(EQUIV_ECO_RTL),$(EQUIV_ECO_STAGES))
	@test "$$(cat $(EQUIV_ECO_DIR)/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_ECO_DIR)/run.log \
	  || { grep -h "Verdict:\|diagnosis:\|suspect:" $(EQUIV_ECO_DIR)/run.log | head -n 20; exit 1; }
	@grep -h "Verdict:" $(EQUIV_ECO_DIR)/run.log
