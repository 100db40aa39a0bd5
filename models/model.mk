# Protocol models, checked with rumur. Run from the top of the repository:
#   make -f models/model.mk model
#   make -f models/model.mk model-as-written

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

MODELS := fetch_link fetch_link_eco fetch_link_eco_current fetch_link_eco_keeps_one refill refill_two_sets \
          refill_three_blocks refill_metal refill_metal_two_sets
MODEL_FIXES := fetch_link:STOPPED_KEEPS_DELAY_SLOTS \
               fetch_link_eco:LATE_RETURN \
               fetch_link_eco:LOOP_END_RULE \
               refill:PREFETCH_SKIPS_DEMAND_LINE \
               refill:WAITER_KEEPS_HELD_LINE \
               refill:ONE_INSTALL_PER_CYCLE \
               refill:NEWER_DEMAND_REPLACES \
               refill:MISS_SEES_AR_LOAD
# variants that must give a counterexample: the base on the next stepping, a rule that
# asks for more credits in hand than the ECO revision has, a dispatcher that keeps two, and
# a metal revision that drops an error line that a block waits for
MODEL_FAILING := fetch_link_base_next fetch_link_eco_four_in_hand fetch_link_eco_keeps_two refill_metal_drops_waited

.PHONY: model model-as-written
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

# SIZES
$(MODEL_BUILD)/fetch_link.m: $(MODEL_DIR)/fetch_link.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the ECO revision with each stepping, and the base with the next
$(MODEL_BUILD)/fetch_link_eco.m: $(MODEL_DIR)/fetch_link.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO_UNIT: 0;/  ECO_UNIT: 1;/' -e 's/^  NEXT_DISPATCHER: 0;/  NEXT_DISPATCHER: 1;/' $< > $@

$(MODEL_BUILD)/fetch_link_eco_current.m: $(MODEL_DIR)/fetch_link.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO_UNIT: 0;/  ECO_UNIT: 1;/' $< > $@

$(MODEL_BUILD)/fetch_link_base_next.m: $(MODEL_DIR)/fetch_link.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  NEXT_DISPATCHER: 0;/  NEXT_DISPATCHER: 1;/' $< > $@

$(MODEL_BUILD)/fetch_link_eco_four_in_hand.m: $(MODEL_BUILD)/fetch_link_eco.m
	sed -e 's/^  LOOP_END_CREDITS: 2;/  LOOP_END_CREDITS: 4;/' $< > $@

# a dispatcher that keeps one credit for good must not stop the link, one that keeps two may
$(MODEL_BUILD)/fetch_link_eco_keeps_one.m: $(MODEL_BUILD)/fetch_link_eco.m
	sed -e 's/^  DISPATCHER_KEEPS: 0;/  DISPATCHER_KEEPS: 1;/' $< > $@

$(MODEL_BUILD)/fetch_link_eco_keeps_two.m: $(MODEL_BUILD)/fetch_link_eco.m
	sed -e 's/^  DISPATCHER_KEEPS: 0;/  DISPATCHER_KEEPS: 2;/' $< > $@

$(MODEL_BUILD)/refill.m: $(MODEL_DIR)/refill.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/refill_two_sets.m: $(MODEL_DIR)/refill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SETS: 1;/  SETS: 2;/' -e 's/^  LINES: 3;/  LINES: 4;/' \
	    -e 's/^  NEXT_WRAPS: 1;/  NEXT_WRAPS: 0;/' $< > $@

$(MODEL_BUILD)/refill_three_blocks.m: $(MODEL_DIR)/refill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BLOCKS: 2;/  BLOCKS: 3;/' $< > $@

# the metal revisions, which drop an error prefetch line that no block waits for
$(MODEL_BUILD)/refill_metal.m: $(MODEL_DIR)/refill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  DROP_ERROR_PREFETCH: 0;/  DROP_ERROR_PREFETCH: 1;/' $< > $@

$(MODEL_BUILD)/refill_metal_two_sets.m: $(MODEL_BUILD)/refill_two_sets.m
	sed -e 's/^  DROP_ERROR_PREFETCH: 0;/  DROP_ERROR_PREFETCH: 1;/' $< > $@

$(MODEL_BUILD)/refill_metal_drops_waited.m: $(MODEL_DIR)/refill.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  DROP_ERROR_PREFETCH: 0;/  DROP_ERROR_PREFETCH: 2;/' $< > $@

# CHECK
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f 'time %e s' $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { grep -A3 'error trace' $(MODEL_BUILD)/$*.log; echo "$*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,\|^time' $(MODEL_BUILD)/$*.log
	touch $@

# Each fix turned off alone, and each failing variant, must give a counterexample.
model-as-written: $(MODELS:%=$(MODEL_BUILD)/%.m) $(MODEL_FAILING:%=$(MODEL_BUILD)/%.m)
	status=0; \
	for pair in $(MODEL_FIXES) $(MODEL_FAILING:%=%:); do \
	  model=$${pair%%:*}; fix=$${pair#*:}; name=$$model$${fix:+.no_$$fix}; \
	  [ -z "$$fix" ] || sed "s/^  $$fix: 1;/  $$fix: 0;/" $(MODEL_BUILD)/$$model.m > $(MODEL_BUILD)/$$name.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m && \
	  $(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name.bin $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  if $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; status=1; \
	  else \
	    echo "$$name: $$(grep -m1 -A2 'error trace' $(MODEL_BUILD)/$$name.log | tail -n 1)"; \
	  fi; \
	done; \
	exit $$status
