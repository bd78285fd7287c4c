# ============================================================================
# fill.mk : metal fill timing and clock spacing markers
# ============================================================================

.PHONY: fill-timing fill-density fill-timing-faults clock-spacing clock-spacing-faults

# ----------------------------------------------------------------------------
# Metal fill and its timing
# ----------------------------------------------------------------------------

# The final layout filled by the rules of flow/fill.toml below TopMetal2, and each
# of the bare, filled and grounded-fill layouts extracted and timed by
# sign-off under the grade's configuration. With the fill grounded, the slack
# and electrical checks must pass and every setup end keep FILL_SETUP_MIN.
# FILL_SOURCE takes another layout folder, for example a release's.
FILL_SOURCE    ?= $(BUILD)
FILL_CONFIG    ?= signoff/$(GRADE_NAME).toml
FILL_WORK      ?= $(BUILD)/fill/$(GRADE_NAME)
FILL_SIGNOFF   ?= build/signoff/$(GRADE_NAME)-fill
FILL_RULES     ?= flow/fill.toml
FILL_SETUP_MIN ?= 0.050

fill-timing:
	FILL_SOURCE=$(FILL_SOURCE) FILL_WORK=$(FILL_WORK) FILL_SIGNOFF=$(FILL_SIGNOFF) FILL_RULES=$(FILL_RULES) \
	  FILL_CONFIG=$(FILL_CONFIG) FILL_SETUP_MIN=$(FILL_SETUP_MIN) PYTHON=$(PYTHON) bash scripts/fill_timing.sh

# The kit's density deck on the filled copy, through sign-off's drc check
# with a scratch configuration, since the release's own leaves density to
# the chip. Its verdict is printed, not judged here: the TopMetal2, Activ
# and GatPoly rules fail by design, as those layers are the chip's.
FILL_DENSITY_CONFIG = $(FILL_WORK)/density.toml

fill-density:
	@test -f $(FILL_WORK)/filled/6_final.gds || { echo "fill-density: run make fill-timing first"; exit 1; }
	@printf '%s\n' 'include = ["$(FILL_CONFIG)"]' 'name = "$(GRADE_NAME)-density"' '[decks]' \
	  'density = true' 'extra_rules = false' > $(FILL_DENSITY_CONFIG)
	signoff run $(FILL_DENSITY_CONFIG) --only drc -j $(THREADS) -D layout=$(FILL_WORK)/filled \
	  --out $(FILL_SIGNOFF)-density > $(FILL_WORK)/logs/signoff_density.log 2>&1 || true
	@grep -E '^(PASS|FAIL|N/A) +drc|^SIGNOFF' $(FILL_WORK)/logs/signoff_density.log \
	  || { tail -20 $(FILL_WORK)/logs/signoff_density.log; echo "fill-density: no drc verdict"; exit 1; }
	$(PYTHON) scripts/fill_timing.py deck $(FILL_SIGNOFF)-density/report.json

# The report seen to fail on each bad copy of its inputs
fill-timing-faults:
	$(PYTHON) tests/cases/fill/cases.py $(FILL_WORK) $(FILL_SIGNOFF) $(BUILD)/faults/fill

# ----------------------------------------------------------------------------
# Router markers on the clock nets
# ----------------------------------------------------------------------------

# The router's own check of the final layout in two passes, its tiles
# moved between them, and each marker classified and judged against the
# kit's DRC rules on the GDS. SPACING_SOURCE takes another layout folder.
SPACING_SOURCE ?= $(BUILD)
SPACING_WORK   ?= $(BUILD)/clock_spacing
SPACING_SHIFT  ?= 3

clock-spacing:
	@test -f $(SPACING_SOURCE)/6_final.odb -a -f $(SPACING_SOURCE)/6_final.gds \
	  || { echo "clock-spacing: no 6_final.odb and 6_final.gds in $(SPACING_SOURCE)"; exit 1; }
	@rm -rf $(SPACING_WORK); mkdir -p $(SPACING_WORK)
	@for pass in 0 1; do \
	  SPACING_LAYOUT=$(SPACING_SOURCE)/6_final.odb SPACING_WORK=$(SPACING_WORK) SPACING_PASS=pass$$pass \
	    SPACING_SHIFT=$$(( pass * $(SPACING_SHIFT) )) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_spacing.tcl > $(SPACING_WORK)/pass$$pass.log 2>&1 \
	    || { tail -20 $(SPACING_WORK)/pass$$pass.log; echo "clock-spacing: router check pass $$pass failed"; exit 1; }; \
	  grep '^clock spacing:' $(SPACING_WORK)/pass$$pass.log; \
	done
	SPACING_SHIFT=$(SPACING_SHIFT) $(PYTHON) scripts/clock_spacing.py $(SPACING_WORK) $(SPACING_SOURCE)/6_final.gds \
	  $(SPACING_WORK)/clock_spacing.rpt

# The reader seen to fail on a planted same-net gap under the kit's space
# and on cut reports, from the results of make clock-spacing
clock-spacing-faults:
	$(PYTHON) tests/cases/clock_spacing/cases.py $(SPACING_SOURCE) $(SPACING_WORK) $(BUILD)/faults/clock_spacing
