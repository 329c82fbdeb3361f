$(TOP)_TOP := idp_top
$(TOP)_FLOW := flow/idp_top
$(TOP)_RTL := $(call rtl_list,rtl/top.f,rtl/top)
$(TOP)_SDC := constraints/idp_top/func.sdc
$(TOP)_MODE_SDC := constraints/idp_top/func.sdc constraints/idp_top/shift.sdc
$(TOP)_MACROS := fakeram7_256x256 fakeregfile_64x64
$(TOP)_STAGES := floorplan grid pins scan global_place detail_place
$(TOP)_ROUTE_STAGES := clock_tree repair route eco finish
$(TOP)_TREE_STAGES := repair route eco finish

# Both grades synthesize the current RTL, which their netlists are proved against.
TOP_RESYNTH := $(BUILD)/$(TOP)

# Every layout places the released top's pins.
$(TOP)_pins_INPUTS := flow/idp_top/pins_release_1_3.tcl
# A speed grade clocks the macros ahead of their read registers.
$(TOP)_clock_tree_INPUTS := $(if $(GRADE),flow/lib/clock.tcl)

# The partitions are hardened blocks: the top reads their abstract and the timing models
# written from the hand-off extraction, which times the vias as sign-off does.
$(TOP)_PART_VIEWS := $(BUILD)/$(PART)/abstract/$(PART).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(PART)/views/$(PART)_$(corner).lib)
$(TOP)_MACRO_LEF := $(foreach macro,$($(TOP)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(BUILD)/$(PART)/abstract/$(PART).lef
$(TOP)_MACRO_LIB := $(foreach macro,$($(TOP)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(BUILD)/$(PART)/views/$(PART)_ss.lib

$(BUILD)/$(TOP)/synth.stamp: $($(TOP)_PART_VIEWS)

$(call stage_chain,$(TOP),$($(TOP)_STAGES) $($(TOP)_ROUTE_STAGES),$(BUILD)/$(TOP)/synth.v)

# The router may take eight threads, also in the ECO's route.
$(BUILD)/$(TOP)/route.odb $(BUILD)/$(TOP)/eco.odb: private THREADS := 8

top_env = $(call block_env,$(TOP)) LIBERTY="$(LIB_SLOW)" DONT_USE="$(DONT_USE)"

# TARGETS
place-$(TOP): detail_place-$(TOP)

# Sign-off's early run holds the constraints to the limits on the synthesized netlist, at
# every corner of the partition's views.
early-$(TOP): $(BUILD)/$(TOP)/synth.v $(BUILD)/$(PART)/views/$(PART)_tt.lib
	signoff run signoff/$(TOP).toml --early $<

# The bump list for sign-off comes from the grid that the flow built.
bumps-$(TOP): $(BUILD)/$(TOP)/grid.odb
	@echo "$(TOP): bump sources"
	@$(call logged,$(TOP),bumps,$(top_env) STAGE=bumps STAGE_INPUT=$< STAGE_SCRIPT=flow/idp_top/bumps.tcl \
	  SAVE_STAGE=0 BUMPS_TOML=signoff/idp_top.bumps.toml $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^bumps:' $(BUILD)/$(TOP)/logs/bumps.log

targets-$(TOP): $(BUILD)/$(TOP)/detail_place.odb
	@echo "$(TOP): floorplan targets"
	@$(call logged,$(TOP),targets,$(top_env) STAGE=targets STAGE_INPUT=$< STAGE_SCRIPT=flow/idp_top/check.tcl \
	  SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^TARGETS' $(BUILD)/$(TOP)/logs/targets.log

image-$(TOP): $(BUILD)/$(TOP)/placed.png

$(BUILD)/$(TOP)/placed.png: $(BUILD)/$(TOP)/detail_place.odb
	@echo "$(TOP): picture of the placed top"
	@$(call logged,$(TOP),image,$(call block_env,$(TOP)) IMAGE_DEF=$(BUILD)/$(TOP)/detail_place.def \
	  IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/idp_top/image.tcl)

# VIEWS
# Parasitics, timing of both modes at both corners, the GDS with the partition's
# own merged in, and a picture of the routed top.
$(BUILD)/$(TOP)/$(TOP).spef: $(TOP_FINAL).odb flow/lib/parasitics.tcl
	@echo "$(TOP): parasitics"
	@$(call logged,$(TOP),parasitics,$(top_env) STAGE_INPUT=$< SPEF_FILE=$@ $(RUN_ROUTER) flow/lib/parasitics.tcl)

timing-$(TOP): $(BUILD)/$(TOP)/$(TOP).spef flow/idp_top/timing.tcl
	@echo "$(TOP): timing of the final layout"
	@$(call logged,$(TOP),timing,$(top_env) LIBERTY_FAST="$(LIB_FAST)" CLOCK_TREE_BUILT=1 STAGE=timing \
	  STAGE_INPUT=$(TOP_FINAL).odb STAGE_SCRIPT=flow/idp_top/timing.tcl SPEF_FILE=$< SAVE_STAGE=0 \
	  $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h -E '^(TIMING|CLOCKS)' $(BUILD)/$(TOP)/logs/timing.log

# Clock arrival at each macro against that at the register that ends its worst read path.
macro-clocks-$(TOP): $(BUILD)/$(TOP)/$(TOP).spef scripts/macro_clocks.tcl flow/lib/clock.tcl
	@$(call logged,$(TOP),macro_clocks,$(top_env) LIBERTY_FAST="$(LIB_FAST)" CLOCK_TREE_BUILT=1 STAGE=macro_clocks \
	  STAGE_INPUT=$(TOP_FINAL).odb STAGE_SCRIPT=scripts/macro_clocks.tcl SPEF_FILE=$< SAVE_STAGE=0 \
	  MACRO_MASTERS="$($(TOP)_MACROS)" MACRO_LEAD_FLOOR="$(MACRO_LEAD_FLOOR)" $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^MACROS:' $(BUILD)/$(TOP)/logs/macro_clocks.log

# The 1.0 GHz grade's top, whose staging SRAMs are clocked after the credit registers,
# must fail the speed grade's floor.
case-macro_clock_lag:
	@tests/cases/expect_failure.sh tests/cases/macro_clock_lag $(CASE_BUILD)/macro_clock_lag/log \
	  $(MAKE) --no-print-directory GRADE= MACRO_LEAD_FLOOR=0 macro-clocks-idp_top

.PHONY: macro-clocks-$(TOP) case-macro_clock_lag

# The part of the cycle that the top takes at each group of the partitions' ports, against
# which the partition's budgets are set. The insertion delay is the partition's mean clock
# arrival at SS in its sign-off run.
PORT_GROUPS := bc_* cr_* vd_valid* vd_seq* vd_result* vd_ready* snd_tready snd_tdata* snd_tkeep* snd_tdest* \
  snd_tlast snd_tvalid cfg_* bist_* rst_n
port-split-$(TOP): $(BUILD)/$(TOP)/$(TOP).spef scripts/port_split.tcl
	@insertion=$$(python3 -c 'import json,sys; print(round(1000 * json.load(open(sys.argv[1]))["checks"]["clocks"]["figures"]["clock_arrival_clk_func_SS_ns"]["value"], 1))' \
	  $(BUILD)/signoff/$(PART)/report.json) || { echo "$(TOP): no sign-off clock arrival of $(PART)"; exit 1; }; \
	$(call logged,$(TOP),port_split,$(top_env) LIBERTY_FAST="$(LIB_FAST)" CLOCK_TREE_BUILT=1 STAGE=port_split \
	  STAGE_INPUT=$(TOP_FINAL).odb STAGE_SCRIPT=scripts/port_split.tcl SPEF_FILE=$< SAVE_STAGE=0 \
	  PARTITION_INSERTION_PS=$$insertion PARTITIONS="u_part0 u_part1 u_part2 u_part3" PORT_GROUPS="$(PORT_GROUPS)" \
	  $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^SPLIT:' $(BUILD)/$(TOP)/logs/port_split.log

# The top's abstract and timing models, for a chip that places it as a block. The chip
# feeds it through bumps on its M9 straps, which the abstract gives as its supply pins.
$(TOP)_ABSTRACT_SUPPLY_LAYER := M9
$(eval $(call abstract_rules,$(TOP)))

# KLayout reads relative LEF paths from the DEF's folder.
gds-$(TOP): $(TOP_FINAL).gds

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(BUILD)/$(PART)/finish.gds flow/lib/stream.py
	@echo "$(TOP): GDS"
	@$(call logged,$(TOP),gds,LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $($(TOP)_MACRO_LEF))" \
	  GDS_FILES="$(CELL_GDS)" BLOCK_GDS_FILES=$(BUILD)/$(PART)/finish.gds GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -rd layer_tech=$(KLAYOUT_TECH) -rd design=idp_top \
	  -rd def_file=$(TOP_FINAL).def -rd gds_file=$@ -r flow/lib/stream.py)

routed-image-$(TOP): $(BUILD)/$(TOP)/routed.png

$(BUILD)/$(TOP)/routed.png: $(TOP_FINAL).odb
	@echo "$(TOP): picture of the routed top"
	@$(call logged,$(TOP),routed_image,$(call block_env,$(TOP)) IMAGE_DEF=$(TOP_FINAL).def \
	  IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl)

# The floorplan check again on the routed top, whose wires must also keep out
# of the notch and below M8.
routed-targets-$(TOP): $(TOP_FINAL).odb
	@echo "$(TOP): floorplan targets of the routed top"
	@$(call logged,$(TOP),routed_targets,$(top_env) STAGE=routed_targets STAGE_INPUT=$< \
	  STAGE_SCRIPT=flow/idp_top/check.tcl SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^\(TARGETS: \(met\|fault\)\|UTILIZATION\)' $(BUILD)/$(TOP)/logs/routed_targets.log

views-$(TOP): timing-$(TOP) gds-$(TOP) routed-image-$(TOP) routed-targets-$(TOP)

# SIGN-OFF
# A whole run of the top takes about half an hour: run one at a time. Its record check
# compares the figures with runs/signoff.csv, which record-$(TOP) rewrites.
signoff-$(TOP): views-$(TOP) $(TOP_RESYNTH)/synth.v
	signoff run signoff/$(TOP).toml

record-$(TOP): views-$(TOP) $(TOP_RESYNTH)/synth.v
	signoff run signoff/$(TOP).toml --record

# CHECK CASES
# Each plants one fault in a copy of the placed top, or of its grid, and must be
# caught by the floorplan check or the bump generator.
TOP_CASES := top_notch top_orientation top_channel top_partition_grid top_pins top_layers top_bumps top_bump_file

$(addprefix case-,$(TOP_CASES)): case-%: $(BUILD)/$(TOP)/detail_place.odb $(BUILD)/$(TOP)/grid.odb
	@tests/cases/expect_failure.sh tests/cases/$* $(BUILD)/cases/$*/log \
	  env $(top_env) BUILD_DIR=$(BUILD)/cases/$* STAGE=$* SAVE_STAGE=0 \
	  STAGE_INPUT=$(if $(filter top_bumps,$*),$(BUILD)/$(TOP)/grid.odb,$<) \
	  STAGE_SCRIPT=tests/cases/$*/plant.tcl $(RUN_ROUTER) flow/lib/stage.tcl

top-cases: $(addprefix case-,$(TOP_CASES))

.PHONY: place-$(TOP) early-$(TOP) bumps-$(TOP) targets-$(TOP) image-$(TOP) top-cases \
  timing-$(TOP) gds-$(TOP) routed-image-$(TOP) routed-targets-$(TOP) views-$(TOP) signoff-$(TOP) record-$(TOP) \
  $(addprefix case-,$(TOP_CASES))
