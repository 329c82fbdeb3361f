idp_top_TOP := idp_top
idp_top_RTL := $(call rtl_list,rtl/top.f,rtl/top)
idp_top_SDC := constraints/idp_top/func.sdc
idp_top_MODE_SDC := constraints/idp_top/func.sdc constraints/idp_top/shift.sdc
idp_top_MACROS := fakeram7_256x256 fakeregfile_64x64
idp_top_STAGES := floorplan grid pins scan global_place detail_place
idp_top_ROUTE_STAGES := clock_tree repair route eco finish metal_eco
idp_top_TREE_STAGES := repair route eco finish metal_eco

# REVISIONS
# The layout up to finish is release 1.2's, rebuilt byte for byte, and metal_eco changes
# it in metal only for revision 0x1D90_0002 of the register block. The base synthesizes
# release 1.2's register block, which is the current one with the ECO's RTL patch taken
# out again, checked against the file of release 1.2.
TOP_BASE_REGS := $(BUILD)/idp_top/base_rtl/idp_regs.sv
TOP_BASE_REGS_SHA256 := 5d6f80ea87e7e49aa8b7dd0f904d4a3d49872b199aa257af9ca77ca5dfe12bc0
idp_top_SYNTH_RTL := $(patsubst rtl/top/idp_regs.sv,$(TOP_BASE_REGS),$(idp_top_RTL))

$(TOP_BASE_REGS): rtl/top/idp_regs.sv eco/idp_top/count_clear.patch
	@mkdir -p $(dir $@)
	@patch -R -s -o - rtl/top/idp_regs.sv eco/idp_top/count_clear.patch > $@.new
	@echo "$(TOP_BASE_REGS_SHA256)  $@.new" | sha256sum -c --quiet --status || \
	  { echo "idp_top: the base register block is not release 1.2's"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(BUILD)/idp_top/synth.stamp: $(TOP_BASE_REGS)

# The ECO's netlist is proved against the current RTL, synthesized afresh.
TOP_RESYNTH := $(BUILD)/idp_top/resynth

$(TOP_RESYNTH)/synth.stamp: FORCE $(idp_top_PART_VIEWS)
	@$(call content_stamp,$@,$(idp_top_RTL) $(idp_top_SDC) $(idp_top_MACRO_LIB) $(idp_top_PART_VIEWS) tools/synth.tcl,$(LIB_SLOW) $(SYNTH_DONT_USE))

$(TOP_RESYNTH)/synth.v: $(TOP_RESYNTH)/synth.stamp
	@echo "idp_top: synthesis of the current RTL"
	@$(call logged,idp_top,resynth,$(call block_env,idp_top) BUILD_DIR=$(TOP_RESYNTH) LIBERTY="$(LIB_SLOW)" \
	  DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(idp_top_RTL)" $(RUN_SYNTHESIS))

resynth-idp_top: $(TOP_RESYNTH)/synth.v

# The metal ECO reads its changes, and times its endpoints on the base's extraction.
idp_top_metal_eco_INPUTS := flow/lib/eco.tcl flow/lib/metal_eco.tcl eco/idp_top/changes.txt

# The partitions are hardened blocks: the top reads their abstract and the timing models
# written from the hand-off extraction, which times the vias as sign-off does.
idp_top_PART_VIEWS := $(BUILD)/idp_part/abstract/idp_part.lef \
  $(foreach corner,ss tt ff,$(BUILD)/idp_part/views/idp_part_$(corner).lib)
idp_top_MACRO_LEF := $(foreach macro,$(idp_top_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(BUILD)/idp_part/abstract/idp_part.lef
idp_top_MACRO_LIB := $(foreach macro,$(idp_top_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(BUILD)/idp_part/views/idp_part_ss.lib

$(BUILD)/idp_top/synth.stamp: $(idp_top_PART_VIEWS)

$(call stage_chain,idp_top,$(idp_top_STAGES) $(idp_top_ROUTE_STAGES),$(BUILD)/idp_top/synth.v)

# The router may take eight threads, also in the ECO's route.
$(BUILD)/idp_top/route.odb $(BUILD)/idp_top/eco.odb: private THREADS := 8

top_env = $(call block_env,idp_top) LIBERTY="$(LIB_SLOW)" DONT_USE="$(DONT_USE)"

# TARGETS
place-idp_top: detail_place-idp_top

# Sign-off's early run holds the constraints to the limits on the synthesized netlist, at
# every corner of the partition's views.
early-idp_top: $(BUILD)/idp_top/synth.v $(BUILD)/idp_part/views/idp_part_tt.lib
	signoff run signoff/idp_top.toml --early $<

# The bump list for sign-off comes from the grid that the flow built.
bumps-idp_top: $(BUILD)/idp_top/grid.odb
	@echo "idp_top: bump sources"
	@$(call logged,idp_top,bumps,$(top_env) STAGE=bumps STAGE_INPUT=$< STAGE_SCRIPT=flow/idp_top/bumps.tcl \
	  SAVE_STAGE=0 BUMPS_TOML=signoff/idp_top.bumps.toml $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^bumps:' $(BUILD)/idp_top/logs/bumps.log

targets-idp_top: $(BUILD)/idp_top/detail_place.odb
	@echo "idp_top: floorplan targets"
	@$(call logged,idp_top,targets,$(top_env) STAGE=targets STAGE_INPUT=$< STAGE_SCRIPT=flow/idp_top/check.tcl \
	  SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^TARGETS' $(BUILD)/idp_top/logs/targets.log

image-idp_top: $(BUILD)/idp_top/placed.png

$(BUILD)/idp_top/placed.png: $(BUILD)/idp_top/detail_place.odb
	@echo "idp_top: picture of the placed top"
	@$(call logged,idp_top,image,$(call block_env,idp_top) IMAGE_DEF=$(BUILD)/idp_top/detail_place.def \
	  IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/idp_top/image.tcl)

# VIEWS
# Parasitics, timing of both modes at both corners, the GDS with the partition's
# own merged in, and a picture of the routed top.
$(BUILD)/idp_top/idp_top.spef: $(TOP_FINAL).odb flow/lib/parasitics.tcl
	@echo "idp_top: parasitics"
	@$(call logged,idp_top,parasitics,$(top_env) STAGE_INPUT=$< SPEF_FILE=$@ $(RUN_ROUTER) flow/lib/parasitics.tcl)

timing-idp_top: $(BUILD)/idp_top/idp_top.spef flow/idp_top/timing.tcl
	@echo "idp_top: timing of the final layout"
	@$(call logged,idp_top,timing,$(top_env) LIBERTY_FAST="$(LIB_FAST)" CLOCK_TREE_BUILT=1 STAGE=timing \
	  STAGE_INPUT=$(TOP_FINAL).odb STAGE_SCRIPT=flow/idp_top/timing.tcl SPEF_FILE=$< SAVE_STAGE=0 \
	  $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h -E '^(TIMING|CLOCKS)' $(BUILD)/idp_top/logs/timing.log

# The top's abstract and timing models, for a chip that places it as a block. The chip
# feeds it through bumps on its M9 straps, which the abstract gives as its supply pins.
idp_top_ABSTRACT_SUPPLY_LAYER := M9
$(eval $(call abstract_rules,idp_top))

# KLayout reads relative LEF paths from the DEF's folder.
gds-idp_top: $(TOP_FINAL).gds

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(BUILD)/idp_part/finish.gds flow/lib/stream.py
	@echo "idp_top: GDS"
	@$(call logged,idp_top,gds,LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(idp_top_MACRO_LEF))" \
	  GDS_FILES="$(CELL_GDS)" BLOCK_GDS_FILES=$(BUILD)/idp_part/finish.gds GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -rd layer_tech=$(KLAYOUT_TECH) -rd design=idp_top \
	  -rd def_file=$(TOP_FINAL).def -rd gds_file=$@ -r flow/lib/stream.py)

routed-image-idp_top: $(BUILD)/idp_top/routed.png

$(BUILD)/idp_top/routed.png: $(TOP_FINAL).odb
	@echo "idp_top: picture of the routed top"
	@$(call logged,idp_top,routed_image,$(call block_env,idp_top) IMAGE_DEF=$(TOP_FINAL).def \
	  IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl)

# The floorplan check again on the routed top, whose wires must also keep out
# of the notch and below M8.
routed-targets-idp_top: $(TOP_FINAL).odb
	@echo "idp_top: floorplan targets of the routed top"
	@$(call logged,idp_top,routed_targets,$(top_env) STAGE=routed_targets STAGE_INPUT=$< \
	  STAGE_SCRIPT=flow/idp_top/check.tcl SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^\(TARGETS: \(met\|fault\)\|UTILIZATION\)' $(BUILD)/idp_top/logs/routed_targets.log

views-idp_top: timing-idp_top gds-idp_top routed-image-idp_top routed-targets-idp_top

# SIGN-OFF
# A whole run of the top takes about half an hour: run one at a time. Its record check
# compares the figures with runs/signoff.csv, which record-idp_top rewrites.
signoff-idp_top: views-idp_top $(TOP_RESYNTH)/synth.v
	signoff run signoff/idp_top.toml

record-idp_top: views-idp_top $(TOP_RESYNTH)/synth.v
	signoff run signoff/idp_top.toml --record

# CHECK CASES
# Each plants one fault in a copy of the placed top, or of its grid, and must be
# caught by the floorplan check or the bump generator.
TOP_CASES := top_notch top_orientation top_channel top_partition_grid top_pins top_layers top_bumps top_bump_file

$(addprefix case-,$(TOP_CASES)): case-%: $(BUILD)/idp_top/detail_place.odb $(BUILD)/idp_top/grid.odb
	@tests/cases/expect_failure.sh tests/cases/$* $(BUILD)/cases/$*/log \
	  env $(top_env) BUILD_DIR=$(BUILD)/cases/$* STAGE=$* SAVE_STAGE=0 \
	  STAGE_INPUT=$(if $(filter top_bumps,$*),$(BUILD)/idp_top/grid.odb,$<) \
	  STAGE_SCRIPT=tests/cases/$*/plant.tcl $(RUN_ROUTER) flow/lib/stage.tcl

top-cases: $(addprefix case-,$(TOP_CASES))

# The metal ECO refuses a cell that is no spare, a spare that is already taken (in the ECO'd
# top) and one out of reach of the cell that it serves. Each case's data names that one
# spare, and the stage stops at its checks.
METAL_ECO_CASES := metal_eco_not_spare metal_eco_taken metal_eco_far

$(addprefix case-,$(METAL_ECO_CASES)): case-%: $(BUILD)/idp_top/finish.odb $(TOP_FINAL).odb
	@tests/cases/expect_failure.sh tests/cases/$* $(BUILD)/cases/$*/log \
	  env $(top_env) $(call tree_env,idp_top,metal_eco) BUILD_DIR=$(BUILD)/cases/$* STAGE=metal_eco SAVE_STAGE=0 \
	  ECO_CHECK_ONLY=1 ECO_CHANGES=tests/cases/$*/changes.txt \
	  STAGE_INPUT=$(if $(filter metal_eco_taken,$*),$(TOP_FINAL).odb,$<) \
	  STAGE_SCRIPT=flow/idp_top/metal_eco.tcl $(RUN_ROUTER) flow/lib/stage.tcl

metal-eco-cases: $(addprefix case-,$(METAL_ECO_CASES))

.PHONY: place-idp_top early-idp_top bumps-idp_top targets-idp_top image-idp_top top-cases \
  timing-idp_top gds-idp_top routed-image-idp_top routed-targets-idp_top views-idp_top signoff-idp_top record-idp_top \
  $(addprefix case-,$(TOP_CASES)) metal-eco-cases $(addprefix case-,$(METAL_ECO_CASES)) resynth-idp_top
