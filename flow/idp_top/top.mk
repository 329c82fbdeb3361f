idp_top_TOP := idp_top
idp_top_RTL := $(call rtl_list,rtl/top.f,rtl/top)
idp_top_SDC := constraints/idp_top/func.sdc
idp_top_MODE_SDC := constraints/idp_top/func.sdc constraints/idp_top/shift.sdc
idp_top_MACROS := fakeram7_256x256 fakeregfile_64x64
idp_top_STAGES := floorplan grid pins scan global_place detail_place
idp_top_ROUTE_STAGES := clock_tree repair route eco finish
idp_top_TREE_STAGES := repair route eco finish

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
$(BUILD)/idp_top/idp_top.spef: $(BUILD)/idp_top/finish.odb flow/lib/parasitics.tcl
	@echo "idp_top: parasitics"
	@$(call logged,idp_top,parasitics,$(top_env) STAGE_INPUT=$< SPEF_FILE=$@ $(RUN_ROUTER) flow/lib/parasitics.tcl)

timing-idp_top: $(BUILD)/idp_top/idp_top.spef flow/idp_top/timing.tcl
	@echo "idp_top: timing of the final layout"
	@$(call logged,idp_top,timing,$(top_env) LIBERTY_FAST="$(LIB_FAST)" CLOCK_TREE_BUILT=1 STAGE=timing \
	  STAGE_INPUT=$(BUILD)/idp_top/finish.odb STAGE_SCRIPT=flow/idp_top/timing.tcl SPEF_FILE=$< SAVE_STAGE=0 \
	  $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h -E '^(TIMING|CLOCKS)' $(BUILD)/idp_top/logs/timing.log

# The top's abstract and timing models, for a chip that places it as a block. The chip
# feeds it through bumps on its M9 straps, which the abstract gives as its supply pins.
idp_top_ABSTRACT_SUPPLY_LAYER := M9
$(eval $(call abstract_rules,idp_top))

# KLayout reads relative LEF paths from the DEF's folder.
gds-idp_top: $(BUILD)/idp_top/finish.gds

$(BUILD)/idp_top/finish.gds: $(BUILD)/idp_top/finish.odb $(BUILD)/idp_part/finish.gds flow/lib/stream.py
	@echo "idp_top: GDS"
	@$(call logged,idp_top,gds,LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(idp_top_MACRO_LEF))" \
	  GDS_FILES="$(CELL_GDS)" BLOCK_GDS_FILES=$(BUILD)/idp_part/finish.gds GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -rd layer_tech=$(KLAYOUT_TECH) -rd design=idp_top \
	  -rd def_file=$(BUILD)/idp_top/finish.def -rd gds_file=$@ -r flow/lib/stream.py)

routed-image-idp_top: $(BUILD)/idp_top/routed.png

$(BUILD)/idp_top/routed.png: $(BUILD)/idp_top/finish.odb
	@echo "idp_top: picture of the routed top"
	@$(call logged,idp_top,routed_image,$(call block_env,idp_top) IMAGE_DEF=$(BUILD)/idp_top/finish.def \
	  IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl)

# The floorplan check again on the routed top, whose wires must also keep out
# of the notch and below M8.
routed-targets-idp_top: $(BUILD)/idp_top/finish.odb
	@echo "idp_top: floorplan targets of the routed top"
	@$(call logged,idp_top,routed_targets,$(top_env) STAGE=routed_targets STAGE_INPUT=$< \
	  STAGE_SCRIPT=flow/idp_top/check.tcl SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^\(TARGETS: \(met\|fault\)\|UTILIZATION\)' $(BUILD)/idp_top/logs/routed_targets.log

views-idp_top: timing-idp_top gds-idp_top routed-image-idp_top routed-targets-idp_top

# SIGN-OFF
# A whole run of the top takes about half an hour: run one at a time.
signoff-idp_top: views-idp_top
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

.PHONY: place-idp_top early-idp_top bumps-idp_top targets-idp_top image-idp_top top-cases \
  timing-idp_top gds-idp_top routed-image-idp_top routed-targets-idp_top views-idp_top signoff-idp_top \
  $(addprefix case-,$(TOP_CASES))
