# ECO TESTBENCH
# The patched testbench on the patched RTL, both from the copy under $(ECO_SRC). Patches kept
# outside eco/ can be applied too, e.g. make eco-bench ECO_EXTRA_PATCHES=build/rtl.patch
ECO_EXTRA_PATCHES ?=
ECO_PATCHES += $(ECO_EXTRA_PATCHES)

ECO_BENCH_BUILD   := $(ECO_DIR)/tb
ECO_BENCH_THREADS ?= 2
ECO_BENCH_FILES   := $(ECO_SRC)/tb/ifu_model.sv $(ECO_SRC)/tb/ifu_tb.sv
ECO_VERILATOR     := $(VERILATOR) --binary --timing --no-sched-zero-delay -j $(ECO_BENCH_THREADS) -Wno-fatal \
                     -Wno-lint -Wno-style $(BENCH_DEFINES) --top-module ifu_tb

# RUNS
# $(1) is the simulator binary, $(2) the log folder. The runs are those of the patched bench.json,
# and a run passes only when its last BENCH line is BENCH PASS.
define eco_bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/tb/bench.json"))["plusargs"]))' \
	  > $(2)/runs.txt
	@failed=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); \
	  log=$(2)/run$$index.log; \
	  $(1) $$run $(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  last=$$(grep '^BENCH ' $$log | tail -n 1); \
	  echo "$$run: $${last:-no verdict}"; \
	  grep '^FIGURE' $$log | grep -v ' cycles ' || true; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done < $(2)/runs.txt; \
	exit $$failed
endef

.PHONY: eco-bench eco-bench-model eco-bench-selftest

$(ECO_BENCH_BUILD)/rtl/Vifu_tb: $(ECO_SRC)/stamp $(SRAM_MODEL)
	rm -rf $(@D) && mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(CELL_MODELS) $(SRAM_MODEL) $(ECO_SRC)/rtl/*.sv $(ECO_BENCH_FILES)

eco-bench: $(ECO_BENCH_BUILD)/rtl/Vifu_tb
	$(call eco_bench_runs,$<,$(ECO_BENCH_BUILD)/rtl/logs)

# the patched model in place of the design
$(ECO_BENCH_BUILD)/model/Vifu_tb: $(ECO_SRC)/stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(ECO_VERILATOR) -DIFU_TB_MODEL_AS_DUT -GFETCH_BLOCKS=7 -Mdir $(@D) $(ECO_BENCH_FILES)

eco-bench-model: $(ECO_BENCH_BUILD)/model/Vifu_tb
	$(call eco_bench_runs,$<,$(ECO_BENCH_BUILD)/model/logs)

# SELF TEST
# The bench's own checks of the revision must fire on a model that breaks them. Each mutant of the
# patched model stands in for the design and for the model alike, so the ports agree and only those
# checks can fail its run (the credits run unless named), with the text named.
ECO_SELFTEST     := $(ECO_DIR)/selftest
ECO_SELFTEST_RUN := +test=credits +seed=4
ECO_MUTANTS      := four_credits early_return no_rule hidden_hold three_in_hand

ECO_MUTANT_four_credits := s/credit_count = 3;/credit_count = 4;/
ECO_EXPECT_four_credits := packets in the three-entry skid buffer
ECO_MUTANT_early_return := s/int'(send) + int'(credit_returned)/int'(send) + int'(dsp_credit)/
ECO_EXPECT_early_return := packets in the three-entry skid buffer
ECO_MUTANT_no_rule      := s/queue_count_at_start < 2)/queue_count_at_start < -6)/
ECO_EXPECT_no_rule      := RULE two_credits

# These two need the workload run, whose credits all come back at once. A hold that the probe does
# not show makes a loop-end target late against the redirect bound, and a rule of three credits in
# hand holds a packet a third cycle.
ECO_MUTANT_hidden_hold   := s/loop_end_held = 1;/loop_end_held = 0;/
ECO_EXPECT_hidden_hold   := RULE redirect_bound
ECO_RUN_hidden_hold      := +test=workload
ECO_MUTANT_three_in_hand := s/queue_count_at_start < 2)/queue_count_at_start < 3)/
ECO_EXPECT_three_in_hand := RULE rule_cost
ECO_RUN_three_in_hand    := +test=workload

$(ECO_SELFTEST)/%/Vifu_tb: $(ECO_SRC)/stamp
	rm -rf $(@D) && mkdir -p $(@D)
	sed "$(ECO_MUTANT_$*)" $(ECO_SRC)/tb/ifu_model.sv > $(@D)/ifu_model.sv
	! cmp -s $(@D)/ifu_model.sv $(ECO_SRC)/tb/ifu_model.sv
	$(ECO_VERILATOR) -DIFU_TB_MODEL_AS_DUT -GFETCH_BLOCKS=7 -Mdir $(@D) $(@D)/ifu_model.sv $(ECO_SRC)/tb/ifu_tb.sv

eco-bench-selftest: $(ECO_MUTANTS:%=$(ECO_SELFTEST)/%/Vifu_tb)
	@passed=0; failed=0; \
	check_mutant() { \
	  name=$$1; check=$$2; log=$(ECO_SELFTEST)/$$name.log; \
	  $(ECO_SELFTEST)/$$name/Vifu_tb $$3 $(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "eco bench selftest: $$name passed the bench"; failed=$$((failed + 1)); \
	  elif grep -q "$$check" $$log; then \
	    echo "eco bench selftest: $$name fails: $$(grep -m1 "$$check" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "eco bench selftest: $$name failed without '$$check'"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	$(foreach mutant,$(ECO_MUTANTS),check_mutant $(mutant) "$(ECO_EXPECT_$(mutant))" \
	  "$(or $(ECO_RUN_$(mutant)),$(ECO_SELFTEST_RUN))"; ) \
	echo "eco bench selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
