# ECO 1: PATCHED COPY
# The frozen release stays as it is, so that make rebuilds its database. The
# patches of eco/ apply in name order to a copy of the sources that they touch
# and that the bench and sign-off read, and the patched generator writes the
# copy's cases.
ECO_COPY_DIR  := build/eco
ECO_SRC       := $(ECO_COPY_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := $(sort $(wildcard rtl/* tb/* model/*.py) $(shell find tests/cases -type f)) \
                 doc/interface.rst doc/plan.rst design.json
ECO_BENCH_DIR := $(GRADE_BUILD)/signoff-eco-bench

.PHONY: eco-copy eco-model-test eco-bench

# The copy is the same for every variant; a variant other than the 120 MHz
# grade gets its own description of it, with its clocks and constraints.
ifeq ($(GRADE),120)
ECO_DESIGN := $(ECO_SRC)/design.json
else
ECO_DESIGN := $(GRADE_BUILD)/eco/design.json
$(ECO_DESIGN): $(ECO_SRC)/design.json $(GRADE_LIMITS) scripts/grade.py
	mkdir -p $(@D)
	python3 scripts/grade.py design --limits $(GRADE_LIMITS) --sdc $(FUNC_SDC) --design $< --out $@
endif

eco-copy: $(ECO_DESIGN)

$(ECO_COPY_DIR)/key: FORCE
	@python3 flow/stage_key.py $@ $(ECO_SOURCES) $(ECO_PATCHES) eco/copy_design.py eco/eco.mk

# A patch applies exactly where it was made. Fuzz is off, rejects are not
# kept, and a hunk that lands at an offset fails too, since it would mean
# that the frozen sources moved under the patch.
$(ECO_SRC)/design.json: $(ECO_COPY_DIR)/key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp -R rtl tb model $(ECO_SRC)/
	cp -R tests/cases $(ECO_SRC)/tests/
	cp doc/interface.rst doc/plan.rst $(ECO_SRC)/doc/
	for file in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$file > $(ECO_COPY_DIR)/patch.log 2>&1; \
	  status=$$?; \
	  sed "s|^|$$file: |" $(ECO_COPY_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -i -E 'offset|fuzz|failed|reject' $(ECO_COPY_DIR)/patch.log; then \
	    echo "$$file does not apply cleanly"; exit 1; \
	  fi; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases
	python3 eco/copy_design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco-model-test: $(ECO_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/

eco-bench: $(ECO_DESIGN) $(FUNC_SDC)
	mkdir -p $(ECO_BENCH_DIR)
	signoff run $(GRADE_ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO_BENCH_DIR)
