# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
variant_pins_default_goal := $(.DEFAULT_GOAL)

# PIN COMPATIBILITY OF A DERIVATIVE
# A derivative in another outline keeps the 120 MHz grade's pins, edges, pin
# order and supply straps, while its signal pins sit at other places along
# the edges. Each core's west edge places the straps, and the derivative's
# outline is held to the die area of its limits.
VARIANT_PINS_REFERENCE_LEF       ?= views/$(DESIGN_TOP).lef
VARIANT_PINS_REFERENCE_ORDER     ?= views/$(DESIGN_TOP)_pins.csv
VARIANT_PINS_REFERENCE_CORE_WEST ?= $(firstword $(shell sed -n 's/^set core_area *{\([^}]*\)}.*/\1/p' flow/settings.tcl))
VARIANT_PINS_LEF                 ?= views/compact/$(DESIGN_TOP).lef
VARIANT_PINS_ORDER               ?= views/compact/$(DESIGN_TOP)_pins.csv
VARIANT_PINS_CORE_WEST           ?= 10.08
VARIANT_PINS_SIZE                ?= 1989.6 1243.62
VARIANT_PINS_LIMITS              ?= signoff/$(DESIGN_TOP)_compact.limits.toml
VARIANT_PINS_DIR                 ?= build/variant_pins
VARIANT_PINS                      = python3 scripts/variant_pins.py
VARIANT_PINS_CORES                = --core-west $(VARIANT_PINS_REFERENCE_CORE_WEST) $(VARIANT_PINS_CORE_WEST) \
                                    --limits $(VARIANT_PINS_LIMITS)
VARIANT_PINS_ARGS                 = --lef $(VARIANT_PINS_REFERENCE_LEF) $(VARIANT_PINS_LEF) \
                                    --order $(VARIANT_PINS_REFERENCE_ORDER) $(VARIANT_PINS_ORDER) \
                                    --size $(VARIANT_PINS_SIZE) $(VARIANT_PINS_CORES)

.PHONY: variant-pins variant-pins-bad variant-pins-views

variant-pins-views:
	@for view in $(VARIANT_PINS_LEF) $(VARIANT_PINS_ORDER); do \
	  test -f $$view || { echo "FAIL $$view is missing: the derivative's views have not been written"; exit 1; }; \
	done

variant-pins: variant-pins-views
	$(VARIANT_PINS) $(VARIANT_PINS_ARGS)

# The check must pass on the derivative's own views, then fail and name the
# fault on each copy made from them: a stream pin mirrored onto the north
# edge, two neighbouring pins that trade places in the LEF, a strap one track
# off its pitch, two neighbouring pins swapped in the pin order, the outline
# turned by 90 degrees, a statement it cannot read and a missing LEF.
VARIANT_PINS_MOVED   := state_out_tvalid
VARIANT_PINS_SWAPPED := pix_in_tdata[3] pix_in_tdata[4]
VARIANT_PINS_STRAP   := VDD 5
VARIANT_PINS_BAD     := python3 scripts/grade_pins_bad.py
VARIANT_PINS_BAD_DIR  = $(VARIANT_PINS_DIR)/bad
VARIANT_PINS_WITH     = $(VARIANT_PINS) --lef $(VARIANT_PINS_REFERENCE_LEF) $(1) \
                        --order $(VARIANT_PINS_REFERENCE_ORDER) $(2) --size $(3) $(VARIANT_PINS_CORES)
VARIANT_PINS_QUOTED   = $(foreach pin,$(VARIANT_PINS_SWAPPED),'$(pin)')

variant-pins-bad: variant-pins-views
	rm -rf $(VARIANT_PINS_BAD_DIR) && mkdir -p $(VARIANT_PINS_BAD_DIR)
	$(VARIANT_PINS) $(VARIANT_PINS_ARGS) > $(VARIANT_PINS_BAD_DIR)/good.log || { cat $(VARIANT_PINS_BAD_DIR)/good.log; exit 1; }

	$(VARIANT_PINS_BAD) other-edge --lef $(VARIANT_PINS_LEF) --pin $(VARIANT_PINS_MOVED) --out $(VARIANT_PINS_BAD_DIR)/edge.lef
	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_BAD_DIR)/edge.lef,$(VARIANT_PINS_ORDER),$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/edge.log
	cat $(VARIANT_PINS_BAD_DIR)/edge.log
	grep -qF "PIN $(VARIANT_PINS_MOVED) on the south edge against the north edge" $(VARIANT_PINS_BAD_DIR)/edge.log

	$(VARIANT_PINS_BAD) swap-places --lef $(VARIANT_PINS_LEF) --pins $(VARIANT_PINS_QUOTED) --out $(VARIANT_PINS_BAD_DIR)/places.lef
	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_BAD_DIR)/places.lef,$(VARIANT_PINS_ORDER),$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/places.log
	cat $(VARIANT_PINS_BAD_DIR)/places.log
	grep -F ": $(word 1,$(VARIANT_PINS_SWAPPED)) against $(word 2,$(VARIANT_PINS_SWAPPED))" $(VARIANT_PINS_BAD_DIR)/places.log | grep -q " edge rank "
	grep -F ": $(word 2,$(VARIANT_PINS_SWAPPED)) against $(word 1,$(VARIANT_PINS_SWAPPED))" $(VARIANT_PINS_BAD_DIR)/places.log | grep -q " edge rank "

	$(VARIANT_PINS_BAD) strap-off-pitch --lef $(VARIANT_PINS_LEF) --tech-lef $(TECH_LEF) \
	  --net $(word 1,$(VARIANT_PINS_STRAP)) --strap $(word 2,$(VARIANT_PINS_STRAP)) --out $(VARIANT_PINS_BAD_DIR)/strap.lef
	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_BAD_DIR)/strap.lef,$(VARIANT_PINS_ORDER),$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/strap.log
	cat $(VARIANT_PINS_BAD_DIR)/strap.log
	grep -q "variant: $(word 1,$(VARIANT_PINS_STRAP)) strap at [0-9.]* um from the core's west edge is off the " \
	  $(VARIANT_PINS_BAD_DIR)/strap.log

	$(VARIANT_PINS_BAD) swap --order $(VARIANT_PINS_ORDER) --pins $(VARIANT_PINS_QUOTED) --out $(VARIANT_PINS_BAD_DIR)/order.csv
	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_LEF),$(VARIANT_PINS_BAD_DIR)/order.csv,$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/order.log
	cat $(VARIANT_PINS_BAD_DIR)/order.log
	grep -F ": $(word 1,$(VARIANT_PINS_SWAPPED)) against $(word 2,$(VARIANT_PINS_SWAPPED)) " $(VARIANT_PINS_BAD_DIR)/order.log | grep -q "^  pin order line "

	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_LEF),$(VARIANT_PINS_ORDER),$(word 2,$(VARIANT_PINS_SIZE)) $(word 1,$(VARIANT_PINS_SIZE))) \
	  > $(VARIANT_PINS_BAD_DIR)/outline.log
	cat $(VARIANT_PINS_BAD_DIR)/outline.log
	grep -qF "against the outline $(word 2,$(VARIANT_PINS_SIZE)) x $(word 1,$(VARIANT_PINS_SIZE)) um" $(VARIANT_PINS_BAD_DIR)/outline.log

	$(VARIANT_PINS_BAD) add-line --lef $(VARIANT_PINS_LEF) --pin $(VARIANT_PINS_MOVED) --text "TAPERRULE wide" \
	  --out $(VARIANT_PINS_BAD_DIR)/unread.lef
	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_BAD_DIR)/unread.lef,$(VARIANT_PINS_ORDER),$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/unread.log
	cat $(VARIANT_PINS_BAD_DIR)/unread.log
	grep -qF "unparsed line in PIN $(VARIANT_PINS_MOVED): TAPERRULE wide" $(VARIANT_PINS_BAD_DIR)/unread.log

	! $(call VARIANT_PINS_WITH,$(VARIANT_PINS_BAD_DIR)/absent.lef,$(VARIANT_PINS_ORDER),$(VARIANT_PINS_SIZE)) \
	  > $(VARIANT_PINS_BAD_DIR)/absent.log
	cat $(VARIANT_PINS_BAD_DIR)/absent.log
	grep -qF "FAIL missing file: $(VARIANT_PINS_BAD_DIR)/absent.lef" $(VARIANT_PINS_BAD_DIR)/absent.log

.DEFAULT_GOAL := $(variant_pins_default_goal)
