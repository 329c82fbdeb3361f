# FLAT TIMING
# Each mode is timed at each corner in a session of its own, so that no corner takes
# another's parasitics or clock latency. The final files are read as they stand, and a
# missing one stops the check rather than starting a layout step.
FLAT_DIR := $(SIM_CHECKS)/flat_timing
FLAT_TOP_NETLIST := $(TOP_FINAL).v
FLAT_TOP_SPEF := $(BUILD)/$(TOP)/$(TOP).spef
FLAT_PART_NETLIST := $(PART_FINAL).v
FLAT_PART_SPEF := $(BUILD)/$(PART)/$(PART).spef
FLAT_PARTITIONS := u_part0 u_part1 u_part2 u_part3
FLAT_MODES := func shift
FLAT_WALL := 600

# Skew limits in ps, at each corner's delays without derates, and the number of loaded nets that may lack parasitics.
FLAT_SPREAD_LIMIT := 100
FLAT_PARTITION_SPREAD_LIMIT := 80
FLAT_UNANNOTATED_LIMIT := 0

# The partition's netlist replaces its abstract and timing model.
flat_macro_lef = $(filter-out $($(TOP)_PART_VIEWS),$($(TOP)_MACRO_LEF)) $($(PART)_MACRO_LEF)
flat_macro_lib = $(filter-out $($(TOP)_PART_VIEWS),$($(TOP)_MACRO_LIB)) $($(PART)_MACRO_LIB)
flat_liberty = $(if $(filter slow,$(1)),$(LIB_SLOW),$(LIB_FAST))

# The clock spread is taken in func alone. In shift the APB registers join clk through
# the clock mux at 10 ns, where hold is the only concern and is timed directly.
flat_spread = $(if $(filter func,$(1)),SPREAD_CLOCK=clk SPREAD_LIMIT=$(FLAT_SPREAD_LIMIT) \
  PARTITION_SPREAD_LIMIT=$(FLAT_PARTITION_SPREAD_LIMIT))

flat_log = $(FLAT_DIR)/$(1)_$(2).log

# $(call flat_session,mode,corner)
flat_session = timeout $(FLAT_WALL) env MODE=$(1) CORNER=$(2) DESIGN_TOP=$($(TOP)_TOP) \
  LIBERTY="$(call flat_liberty,$(2))" MACRO_LEF="$(flat_macro_lef)" MACRO_LIB="$(flat_macro_lib)" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PART_NETLIST=$(FLAT_PART_NETLIST) \
  PART_SPEF=$(FLAT_PART_SPEF) PARTITIONS="$(FLAT_PARTITIONS)" SDC_FILE=$(filter %/$(1).sdc,$($(TOP)_MODE_SDC)) \
  UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(call flat_spread,$(1)) BUILD_DIR=$(FLAT_DIR) STAGE=$(1)_$(2) \
  $(RUN_ROUTER) scripts/flat_timing.tcl > $(call flat_log,$(1),$(2)) 2>&1

flat-timing:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF); do \
	  test -s $$file || { echo "FLAT: $$file is missing, so the final layouts must be built first"; echo "FLAT FAIL"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast, \
	  $(call flat_session,$(mode),$(corner)); status=$$?; \
	  grep -h -E '^(FLAT|SPREAD):' $(call flat_log,$(mode),$(corner)); \
	  if [ $$status = 124 ]; then echo "FLAT: $(mode) $(corner) timed out after $(FLAT_WALL) s"; \
	  elif ! grep -q -E '^FLAT: $(mode) $(corner) (passed|failed)' $(call flat_log,$(mode),$(corner)); then \
	    echo "FLAT: $(mode) $(corner) stopped, log in $(call flat_log,$(mode),$(corner))"; \
	    tail -n 3 $(call flat_log,$(mode),$(corner)); fi; \
	  [ $$status = 0 ] && grep -q '^FLAT: $(mode) $(corner) passed$$' $(call flat_log,$(mode),$(corner)) || failed=1;)) \
	if [ $$failed = 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL (logs in $(FLAT_DIR))"; exit 1; fi

# CHECK CASES
# Each case scales the capacitance of one partition net in a copy of its parasitics, and
# the check must fail on it in func.
FLAT_CASES := flat_timing_setup flat_timing_spread
FLAT_CASE_DIR := $(BUILD)/cases

$(addprefix case-,$(FLAT_CASES)): case-%:
	@test -s $(FLAT_PART_SPEF) || { echo "$*: $(FLAT_PART_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLAT_CASE_DIR)/$*
	@tclsh tests/cases/$*/plant.tcl $(FLAT_PART_SPEF) $(FLAT_CASE_DIR)/$*/idp_part.spef
	@tests/cases/expect_failure.sh tests/cases/$* $(FLAT_CASE_DIR)/$*/log \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_MODES=func \
	  FLAT_DIR=$(FLAT_CASE_DIR)/$* FLAT_PART_SPEF=$(FLAT_CASE_DIR)/$*/idp_part.spef

flat-timing-cases: $(addprefix case-,$(FLAT_CASES))

.PHONY: flat-timing flat-timing-cases $(addprefix case-,$(FLAT_CASES))
