# CONTINUOUS INTEGRATION
CI_DIR := build/ci
CI_CONFIG := signoff/ifu.toml
# Coverage and mutants run on every landing since the bench passes.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff reset-xcheck place check-floorplan check-floorplan-selftest equiv ci-early

.PHONY: ci ci-signoff ci-early

# The steps run in this order and the first failure ends the run. The summary line is kept in the CI
# folder, so that the CI script can print it last.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; skipped=0; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -gt 0 ]; then \
	    echo "ci: $$step skipped"; \
	    skipped=$$((skipped + 1)); \
	    continue; \
	  fi; \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; \
	    passed=$$((passed + 1)); \
	  else \
	    result=FAILED; \
	    failed=$$((failed + 1)); \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# SIGN-OFF STEPS
# A verdict of SIGNOFF OPEN (every failure has a pending row) or PARTIAL exits 0 and passes.
# SIGNOFF FAIL and ERROR exit non-zero, and a log that ends without a verdict fails too.
define ci_signoff
	@mkdir -p $(CI_DIR)
	set -o pipefail; signoff run $(CI_CONFIG) $(1) 2>&1 | tee $(2)
	@tail -n 1 $(2) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "ci: $(2) ends without a passing verdict"; exit 1; }
endef

ci-signoff:
	$(call ci_signoff,--only $(CI_CHECKS),$(CI_DIR)/signoff.log)

ci-early: $(BUILD_DIR)/4_place.odb
	$(call ci_signoff,--early $(BUILD_DIR)/4_place.def,$(CI_DIR)/early.log)
