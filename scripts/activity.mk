# POWER-VIRUS ACTIVITY
# The workload run of the final netlists prints its virus window, and a second run of
# the same workload records every net over that window. Both runs start from the same
# seed, so they are cycle for cycle the same up to the window's end.
ACTIVITY_DIR = $(BUILD)/activity$(if $(GRADE),_$(GRADE))
# A speed grade's workload runs at its own clock period.
ACTIVITY_TEST := +test=workload$(if $(GRADE), +period_ns=$(CORE_PERIOD_NS))
ACTIVITY_TOPS := idp_tb idp_virus_probe
ACTIVITY_SCOPE := idp_tb/dut
ACTIVITY_WALL := 600
ACTIVITY_BENCH := model/idp_model_pkg.sv tb/idp_tb.sv tb/idp_virus_probe.sv
ACTIVITY_SAIF = $(ACTIVITY_DIR)/idp_top.saif
ACTIVITY_X_SAIF = $(ACTIVITY_DIR)/idp_top_x.saif
ACTIVITY_OUTPUTS := window workload.log trace.txt window.log nets.saif nets.saif.status idp_top.saif idp_top_x.saif

# Unknown time of a net is taken as random data, 0.5 toggles a cycle, in the bound.
X_TOGGLES := 0.5

# $(call activity_window,folder) holds the window's first and last ns.
activity_window = $(1)/window

# $(call activity_run,folder,plusargs,log)
activity_run = { timeout $(ACTIVITY_WALL) $(call simulate,$(1)/files.f,$(ACTIVITY_TOPS),$(ACTIVITY_TEST) $(2)) \
  > $(3) 2>&1 && grep -q '^BENCH PASS' $(3); } || \
  { tail -n 20 $(3); echo "the workload run failed, log in $(3)"; exit 1; }

activity:
	@echo "$(TOP): activity of the workload's virus window on the final netlists"
	@$(call require,$(call level_inputs,$(TOP)) $(CELL_MODELS) $(MACRO_MODELS))
	@mkdir -p $(ACTIVITY_DIR) && rm -f $(addprefix $(ACTIVITY_DIR)/,$(ACTIVITY_OUTPUTS))
	@$(call level_netlists,$(ACTIVITY_DIR),$(TOP))
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(ACTIVITY_DIR)/idp_part.v $(ACTIVITY_DIR)/idp_top.v \
	  $(ACTIVITY_BENCH) > $(ACTIVITY_DIR)/files.f
	@$(call activity_run,$(ACTIVITY_DIR),+virus_trace=$(ACTIVITY_DIR)/trace.txt,$(ACTIVITY_DIR)/workload.log)
	@start=$$(sed -n 's/^FIGURE virus_start_ns \([0-9]*\)$$/\1/p' $(ACTIVITY_DIR)/workload.log); \
	end=$$(sed -n 's/^FIGURE virus_end_ns \([0-9]*\)$$/\1/p' $(ACTIVITY_DIR)/workload.log); \
	[ -n "$$start" ] && [ -n "$$end" ] && [ "$$end" -gt "$$start" ] || \
	  { echo "no virus window in $(ACTIVITY_DIR)/workload.log"; exit 1; }; \
	echo "$$start $$end" > $(call activity_window,$(ACTIVITY_DIR))
	@read start end < $(call activity_window,$(ACTIVITY_DIR)); \
	timeout $(ACTIVITY_WALL) $(call simulate_window,$(ACTIVITY_DIR)/files.f,$(ACTIVITY_TOPS),$(ACTIVITY_TEST),$(ACTIVITY_DIR)/nets.saif,$(subst /,.,$(ACTIVITY_SCOPE)),$$((start * 1000)),$$((end * 1000))) \
	  > $(ACTIVITY_DIR)/window.log 2>&1; \
	$(call window_ended,$(ACTIVITY_DIR)/nets.saif,$$((end * 1000)),$(CORE_PERIOD)) || \
	  { tail -n 20 $(ACTIVITY_DIR)/window.log; echo "the window run did not stop at the window's end, log in $(ACTIVITY_DIR)/window.log"; exit 1; }
	@python3 scripts/saif_pins.py $(ACTIVITY_DIR)/nets.saif $(ACTIVITY_SAIF) --scope $(ACTIVITY_SCOPE) --top idp_top \
	  --netlist $(ACTIVITY_DIR)/idp_top.v --netlist $(ACTIVITY_DIR)/idp_part.v \
	  --x-bound $(ACTIVITY_X_SAIF) --x-toggles $(X_TOGGLES)
	@read start end < $(call activity_window,$(ACTIVITY_DIR)); \
	echo "ACTIVITY: virus window $$start to $$end ns of the workload run, in $(ACTIVITY_SAIF)"

# VIRUS CHECK
# Idle stretches of a stream are held to the 44 cycles that the 300-cycle batch interval
# leaves over a 256-cycle scatter pass.
VIRUS_IDLE_LIMIT := 44
VIRUS_OWNER_SPREAD_PCT := 10
VIRUS_BATCH_IDS := 1024
VIRUS_BATCH_CYCLES := 300
CLOCK_GATE_CELLS := ICG*

# $(call virus_check,folder,trace,SAIF file)
virus_check = python3 scripts/virus_check.py --log $(1)/workload.log --trace $(2) --saif $(3) \
  --scope $(ACTIVITY_SCOPE) --top idp_top --netlist $(1)/idp_top.v --netlist $(1)/idp_part.v \
  --clock-gate '$(CLOCK_GATE_CELLS)' --idle-limit $(VIRUS_IDLE_LIMIT) \
  --owner-spread-pct $(VIRUS_OWNER_SPREAD_PCT) --batch-ids $(VIRUS_BATCH_IDS) --batch-cycles $(VIRUS_BATCH_CYCLES)

virus-check: activity
	@$(call virus_check,$(ACTIVITY_DIR),$(ACTIVITY_DIR)/trace.txt,$(ACTIVITY_DIR)/nets.saif)

# VIRUS POWER
# Each level and partition instance at the typical corner, the only one of the macros.
# The macros' access power of the limits is added to each instance, as sign-off does.
POWER_DIR = $(ACTIVITY_DIR)/power
POWER_WALL := 900
POWER_UNANNOTATED_LIMIT := 0
POWER_SIGNOFF = $(BUILD)/signoff
MACRO_ACCESS_MW := $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1=\2/p' \
  signoff/$(TOP).limits.toml signoff/$(PART).limits.toml)

power_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF)

power-virus: activity
	@echo "$(TOP): power of the virus window"
	@$(call require,$(power_inputs))
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/power.tsv
	@timeout $(POWER_WALL) env DESIGN_TOP=$($(TOP)_TOP) LIBERTY="$(LIB_TYPICAL)" MACRO_LEF="$(flat_macro_lef)" \
	  MACRO_LIB="$(flat_macro_lib)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) PARTITIONS="$(FLAT_PARTITIONS)" \
	  SDC_FILE=$($(TOP)_SDC) SAIF_FILE=$(ACTIVITY_SAIF) SAIF_X_FILE=$(ACTIVITY_X_SAIF) SAIF_SCOPE=$(ACTIVITY_SCOPE) \
	  MACRO_ACCESS_MW="$(MACRO_ACCESS_MW)" UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) \
	  POWER_TABLE=$(POWER_DIR)/power.tsv BUILD_DIR=$(POWER_DIR) STAGE=power \
	  $(RUN_ROUTER) scripts/power_virus.tcl > $(POWER_DIR)/power.log 2>&1 && grep -q '^POWER: done' $(POWER_DIR)/power.log || \
	  { grep '^POWER' $(POWER_DIR)/power.log; tail -n 5 $(POWER_DIR)/power.log; \
	    echo "the power run failed, log in $(POWER_DIR)/power.log"; exit 1; }
	@grep -h '^POWER: .* activity from' $(POWER_DIR)/power.log
	@python3 scripts/power_table.py $(POWER_DIR)/power.tsv --scale $(IR_SCALE) \
	  --window $(call activity_window,$(ACTIVITY_DIR)) --top-layout $(TOP_FINAL).def \
	  --part-layout $(PART_FINAL).def --signoff-top $(POWER_SIGNOFF)/$(TOP)/report.json \
	  --signoff-part $(POWER_SIGNOFF)/$(PART)/report.json

# CHECK CASES
# Each case plants one fault in a copy of the activity run's own records.
VIRUS_CASES := virus_gate_closed virus_drain_idle
VIRUS_CASE_DIR = $(BUILD)/cases

$(addprefix case-,$(VIRUS_CASES)): case-%: activity
	@rm -rf $(VIRUS_CASE_DIR)/$* && mkdir -p $(VIRUS_CASE_DIR)/$*
	@cp $(ACTIVITY_DIR)/trace.txt $(ACTIVITY_DIR)/nets.saif $(VIRUS_CASE_DIR)/$*
	@python3 tests/cases/$*/plant.py $(VIRUS_CASE_DIR)/$* $(ACTIVITY_DIR)
	@tests/cases/expect_failure.sh tests/cases/$* $(VIRUS_CASE_DIR)/$*/log \
	  $(call virus_check,$(ACTIVITY_DIR),$(VIRUS_CASE_DIR)/$*/trace.txt,$(VIRUS_CASE_DIR)/$*/nets.saif)

virus-cases: $(addprefix case-,$(VIRUS_CASES))

.PHONY: activity virus-check power-virus virus-cases $(addprefix case-,$(VIRUS_CASES))
