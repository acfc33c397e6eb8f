# ECO 1: PATCHED COPY
# The frozen release stays as it is, so that make rebuilds its database. The
# patches of eco/ apply in name order to a copy of the sources that they touch
# and that the bench and sign-off read, and the patched generator writes the
# copy's cases.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := $(sort $(wildcard rtl/* tb/* model/*.py) $(shell find tests/cases -type f)) \
                 doc/interface.rst doc/plan.rst design.json
ECO_BENCH_DIR := build/signoff-eco-bench

.PHONY: eco-copy eco-model-test eco-bench

eco-copy: $(ECO_SRC)/design.json

$(ECO_DIR)/key: FORCE
	@python3 flow/stage_key.py $@ $(ECO_SOURCES) $(ECO_PATCHES) eco/copy_design.py eco/eco.mk

# A patch applies exactly where it was made. Fuzz is off, rejects are not
# kept, and a hunk that lands at an offset fails too, since it would mean
# that the frozen sources moved under the patch.
$(ECO_SRC)/design.json: $(ECO_DIR)/key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp -R rtl tb model $(ECO_SRC)/
	cp -R tests/cases $(ECO_SRC)/tests/
	cp doc/interface.rst doc/plan.rst $(ECO_SRC)/doc/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$file > $(ECO_DIR)/patch.log 2>&1; \
	  status=$$?; \
	  sed "s|^|$$file: |" $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -i -E 'offset|fuzz|failed|reject' $(ECO_DIR)/patch.log; then \
	    echo "$$file does not apply cleanly"; exit 1; \
	  fi; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases
	python3 eco/copy_design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco-model-test: $(ECO_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/

eco-bench: $(ECO_SRC)/design.json
	mkdir -p $(ECO_BENCH_DIR)
	signoff run signoff/parrotlet_hdr_eco.toml -j $(THREADS) --only lock,design,bench --out $(ECO_BENCH_DIR)
