# DROP-IN CHECK
# A second speed grade of the top must take the place of the first in the chip without
# a change there. Its abstract is held to the reference abstract, and its DIEAREA and
# DEF pins to the reference layout's. Only the DIEAREA and PINS of each DEF are read.
# The reference is the 1.0 GHz grade's top, which a speed grade's run builds first where
# it is missing.
DROPIN_REFERENCE_LEF := $(BUILD)/idp_top/abstract/idp_top.lef
DROPIN_CANDIDATE_LEF := $(BUILD)/$(TOP)/abstract/$(TOP).lef
DROPIN_REFERENCE_DEF := $(BUILD)/idp_top/finish.def
DROPIN_CANDIDATE_DEF := $(TOP_FINAL).def

# The DEFs are compared where either is named, and the script stops if one is left empty.
dropin_def_args = $(if $(DROPIN_REFERENCE_DEF)$(DROPIN_CANDIDATE_DEF),--reference-def '$(DROPIN_REFERENCE_DEF)' \
  --candidate-def '$(DROPIN_CANDIDATE_DEF)')

# The inputs are read as they stand, and a missing one stops the check rather than
# starting a layout step.
dropin:
	@$(if $(GRADE),$(MAKE) --no-print-directory GRADE= abstract-idp_top finish-idp_top)
	@for file in $(DROPIN_REFERENCE_LEF) $(DROPIN_CANDIDATE_LEF) $(DROPIN_REFERENCE_DEF) $(DROPIN_CANDIDATE_DEF); do \
	  test -s $$file || { echo "DROPIN: $$file is missing or empty, so both layouts and abstracts must be built first"; \
	  echo "DROPIN: fail, an input is missing"; exit 1; }; \
	done
	@python3 scripts/compare_abstract.py --reference '$(DROPIN_REFERENCE_LEF)' --candidate '$(DROPIN_CANDIDATE_LEF)' \
	  $(dropin_def_args)

# CHECK CASE
# One signal pin of the abstract is moved one track along the west edge.
DROPIN_CASE_DIR := $(BUILD)/cases/dropin_pin_moved

case-dropin_pin_moved:
	@test -s $(DROPIN_REFERENCE_LEF) || { echo "dropin_pin_moved: $(DROPIN_REFERENCE_LEF) is missing"; exit 1; }
	@mkdir -p $(DROPIN_CASE_DIR)
	@python3 tests/cases/dropin_pin_moved/plant.py $(DROPIN_REFERENCE_LEF) $(TECH_LEF) $(DROPIN_CASE_DIR)/idp_top.lef
	@tests/cases/expect_failure.sh tests/cases/dropin_pin_moved $(DROPIN_CASE_DIR)/log \
	  python3 scripts/compare_abstract.py --reference $(DROPIN_REFERENCE_LEF) --candidate $(DROPIN_CASE_DIR)/idp_top.lef

.PHONY: dropin case-dropin_pin_moved
