# ECO SOURCES
# The revision's RTL, model and testbench are the frozen files with the patches in eco/ applied to a copy,
# so that the base still rebuilds from the files as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.json models/*.m constraints/*.sdc)) design.json

$(ECO_DIR)/source.sha: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/stamp: $(ECO_DIR)/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch_file || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/stamp
