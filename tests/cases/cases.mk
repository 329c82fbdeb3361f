CASE_BLOCK := idp_part
CASE_BUILD := $(BUILD)/cases
CASE_STAGE := $(BUILD)/$(CASE_BLOCK)/$($(CASE_BLOCK)_CI_STAGE).odb
PLACED_STAGE := $(BUILD)/$(CASE_BLOCK)/$(lastword $($(CASE_BLOCK)_STAGES)).odb
FLOW_CASES := constraint_unmatched unconstrained_endpoint macro_overlap macro_off_track macro_outside_core supply_unconnected

# A case's own func.sdc, where it has one, replaces the block's constraints.
case_env = $(call block_env,$(CASE_BLOCK)) LIBERTY="$(LIB_SLOW)" DONT_USE="$(DONT_USE)" \
  BUILD_DIR=$(CASE_BUILD)/$(1) STAGE=$(1) STAGE_SCRIPT=tests/cases/$(1)/plant.tcl SAVE_STAGE=0 \
  SDC_FILE=$(or $(wildcard tests/cases/$(1)/func.sdc),$($(CASE_BLOCK)_SDC))

$(addprefix case-,$(FLOW_CASES)): case-%: $(CASE_STAGE)
	@tests/cases/expect_failure.sh tests/cases/$* $(CASE_BUILD)/$*/log \
	  env $(call case_env,$*) STAGE_INPUT=$< $(RUN_ROUTER) flow/lib/stage.tcl

case-floorplan_targets: $(PLACED_STAGE)
	@tests/cases/expect_failure.sh tests/cases/floorplan_targets $(CASE_BUILD)/floorplan_targets/log \
	  env $(call case_env,floorplan_targets) STAGE_INPUT=$< $(RUN_ROUTER) flow/lib/stage.tcl

case-equivalence: $(CASE_STAGE)
	@mkdir -p $(CASE_BUILD)/equivalence
	@env $(call case_env,equivalence) STAGE_INPUT=$< $(RUN_ROUTER) flow/lib/stage.tcl > $(CASE_BUILD)/equivalence/plant.log 2>&1
	@tests/cases/expect_failure.sh tests/cases/equivalence $(CASE_BUILD)/equivalence/log \
	  env $(call block_env,$(CASE_BLOCK)) LIBERTY="$(LIB_SLOW)" RTL_FILES="$($(CASE_BLOCK)_RTL)" \
	  NETLIST=$(CASE_BUILD)/equivalence/planted.v STAGES=$(BUILD)/$(CASE_BLOCK)/synth_stages \
	  EQUIV_DIR=$(CASE_BUILD)/equivalence/equiv CLOCKS="$($(CASE_BLOCK)_CLOCKS)" \
	  SCAN_OUTPUTS="$($(CASE_BLOCK)_SCAN_OUTPUTS)" SCAN_ENABLE=$($(CASE_BLOCK)_SCAN_ENABLE) $(RUN_EQUIVALENCE)

cases: $(addprefix case-,$(FLOW_CASES) floorplan_targets equivalence)

.PHONY: cases $(addprefix case-,$(FLOW_CASES) floorplan_targets equivalence)

# ECO CASES
# Each plants violations in a copy of the routed partition and runs the ECO stage on it,
# which must fix them all (eco_repair) or name what it leaves (eco_unfixable).
ECO_CASES := eco_repair eco_unfixable
ROUTED_STAGE := $(BUILD)/$(CASE_BLOCK)/route.odb

$(addprefix case-,$(ECO_CASES)): private THREADS := 8

$(addprefix case-,$(ECO_CASES)): case-%: $(ROUTED_STAGE)
	@tests/cases/expect_lines.sh tests/cases/$* $(CASE_BUILD)/$*/log \
	  env $(call case_env,$*) $(call tree_env,$(CASE_BLOCK),eco) STAGE_INPUT=$< $(RUN_ROUTER) flow/lib/stage.tcl

eco-cases: $(addprefix case-,$(ECO_CASES))

.PHONY: eco-cases $(addprefix case-,$(ECO_CASES))

# SPARE CELLS
# A copy of the routed partition's DEF without the NAND2 spares of the groups in its
# western half must fail the spare table.
case-spare_table_missing_kind: $(BUILD)/$(CASE_BLOCK)/finish.odb
	@mkdir -p $(CASE_BUILD)/spare_table_missing_kind
	@tclsh tests/cases/spare_table_missing_kind/plant.tcl $(BUILD)/$(CASE_BLOCK)/finish.def \
	  $(CASE_BUILD)/spare_table_missing_kind/finish.def
	@tests/cases/expect_failure.sh tests/cases/spare_table_missing_kind $(CASE_BUILD)/spare_table_missing_kind/log \
	  tclsh scripts/spare_table.tcl $(CASE_BLOCK) $(CASE_BUILD)/spare_table_missing_kind/finish.def \
	  flow/$(CASE_BLOCK)/setup.tcl $(CELL_LEF)

# A copy of the routed top's DEF with one spare inverter wired into a functional net,
# and ECO data that has no take of it, must fail the table.
TAKEN_CASE := $(CASE_BUILD)/spare_table_taken_free

case-spare_table_taken_free: $(TOP_FINAL).odb
	@mkdir -p $(TAKEN_CASE)
	@tclsh tests/cases/spare_table_taken_free/plant.tcl $(TOP_FINAL).def \
	  $(TAKEN_CASE)/finish.def $(TAKEN_CASE)/changes.txt
	@tests/cases/expect_failure.sh tests/cases/spare_table_taken_free $(TAKEN_CASE)/log \
	  tclsh scripts/spare_table.tcl -taken $(TAKEN_CASE)/changes.txt idp_top $(TAKEN_CASE)/finish.def \
	  flow/idp_top/setup.tcl $(CELL_LEF)

.PHONY: case-spare_table_missing_kind case-spare_table_taken_free
