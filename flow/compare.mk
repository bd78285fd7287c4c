# ============================================================================
# compare.mk : final layouts of two builds compared
# ============================================================================

.PHONY: base-compare base-compare-faults

# ----------------------------------------------------------------------------
# Rebuilt base layout
# ----------------------------------------------------------------------------

# Two builds of one commit, each made in its own empty build folder, must
# give the same final DEF and GDS. GDS library and structure dates are left
# out of the comparison.
COMPARE_A      ?=
COMPARE_B      ?=
COMPARE_STAGE  ?= 6_final
COMPARE_FAULTS ?= $(BUILD)/faults/builds

base-compare:
	@test -n "$(COMPARE_A)" -a -n "$(COMPARE_B)" \
	  || { echo "base-compare: give COMPARE_A=dir and COMPARE_B=dir"; exit 1; }
	$(PYTHON) scripts/compare_builds.py $(COMPARE_A) $(COMPARE_B) --stage $(COMPARE_STAGE)

# The comparison seen to fail on copies of this build's final layout with a
# component moved, a boundary changed, a file cut short or left out, and to
# pass copies that differ only in their dates
base-compare-faults:
	$(PYTHON) tests/cases/builds/plant_builds.py $(BUILD) $(COMPARE_FAULTS)
