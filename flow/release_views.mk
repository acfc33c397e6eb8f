# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
release_default_goal := $(.DEFAULT_GOAL)

# RELEASE VIEWS
# The text views of the hand-off are committed with each release, in views/
# for the 120 MHz grade and in views/g140/ for the 140 MHz grade,
# each under a generated line in place of the layout tool's stamp. The GDS
# holds the kit's SRAM layouts, and the project commits no netlist or
# parasitics, so those stay out. The manifest gives the size and SHA-256 of
# every hand-off view.
RELEASE_VIEWS_DIR := $(GRADE_VIEWS)
RELEASE_BUILT_DIR := $(FLOW_DIR)/release_views
RELEASE_EXTRA     ?=
RELEASE_TEXT      := $(DESIGN_TOP).lef $(DESIGN_TOP)_pins.csv $(HANDOFF_MODES:%=$(DESIGN_TOP)_%.sdc) \
                     $(HANDOFF_CORNERS:%=$(DESIGN_TOP)_%.lib)

.PHONY: release-views

$(RELEASE_BUILT_DIR)/MANIFEST.tsv: $(HANDOFF_WORK_DIR)/views.done flow/release_views.py
	rm -rf $(RELEASE_BUILT_DIR) && mkdir -p $(RELEASE_BUILT_DIR)
	python3 flow/release_views.py --handoff $(HANDOFF_DIR) --views $(notdir $(HANDOFF_FILES)) \
	  --text $(RELEASE_TEXT) --stamp '$(VIEW_STAMP)' --out $(RELEASE_BUILT_DIR) \
	  $(if $(RELEASE_EXTRA),--extra $(RELEASE_EXTRA))

# Only views that passed the hand-off check are committed.
release-views: $(RELEASE_BUILT_DIR)/MANIFEST.tsv $(HANDOFF_CHECK_DIR)/passed
	rm -f $(RELEASE_VIEWS_DIR)/$(DESIGN_TOP)* $(RELEASE_VIEWS_DIR)/MANIFEST.tsv
	mkdir -p $(RELEASE_VIEWS_DIR)
	cp $(addprefix $(RELEASE_BUILT_DIR)/,$(RELEASE_TEXT) MANIFEST.tsv) $(RELEASE_VIEWS_DIR)/

.DEFAULT_GOAL := $(release_default_goal)
