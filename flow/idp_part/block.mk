idp_part_TOP := idp_part
idp_part_RTL := $(call rtl_list,rtl/part.f,rtl/part)
idp_part_SDC := constraints/idp_part/func.sdc
idp_part_MODE_SDC := constraints/idp_part/func.sdc constraints/idp_part/shift.sdc
idp_part_CLOCKS := clk
idp_part_SCAN_ENABLE := scan_en
idp_part_SCAN_OUTPUTS := scan_out
idp_part_MACROS := fakeram_256x64 fakeregfile_128x64
idp_part_MACRO_LEF := $(foreach macro,$(idp_part_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
idp_part_MACRO_LIB := $(foreach macro,$(idp_part_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
idp_part_STAGES := floorplan grid scan global_place detail_place
idp_part_ROUTE_STAGES := clock_tree repair route eco finish
idp_part_TREE_STAGES := repair route eco finish
idp_part_CI_STAGE := global_place

# The kit ships no layout of either macro.
idp_part_GDS_ALLOW_EMPTY := fake.*

# The router may take eight threads, also in the ECO's route.
$(BUILD)/idp_part/route.odb $(BUILD)/idp_part/eco.odb: private THREADS := 8
