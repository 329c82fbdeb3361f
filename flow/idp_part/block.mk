$(PART)_TOP := idp_part
$(PART)_FLOW := flow/idp_part
$(PART)_RTL := $(call rtl_list,rtl/part.f,rtl/part)
$(PART)_SDC := constraints/idp_part/func.sdc
$(PART)_MODE_SDC := constraints/idp_part/func.sdc constraints/idp_part/shift.sdc
$(PART)_CLOCKS := clk
$(PART)_SCAN_ENABLE := scan_en
$(PART)_SCAN_OUTPUTS := scan_out
$(PART)_MACROS := fakeram_256x64 fakeregfile_128x64
$(PART)_MACRO_LEF := $(foreach macro,$($(PART)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(PART)_MACRO_LIB := $(foreach macro,$($(PART)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
$(PART)_STAGES := floorplan grid scan global_place detail_place
$(PART)_ROUTE_STAGES := clock_tree repair route eco finish
$(PART)_TREE_STAGES := repair route eco finish
$(PART)_CI_STAGE := global_place

# The kit ships no layout of either macro.
$(PART)_GDS_ALLOW_EMPTY := fake.*

# The router may take eight threads, also in the ECO's route.
$(BUILD)/$(PART)/route.odb $(BUILD)/$(PART)/eco.odb: private THREADS := 8

# A speed grade places the released partition's pins.
$(PART)_floorplan_INPUTS := $(if $(GRADE),flow/idp_part/pins_release_1_3.tcl)
# A speed grade clocks the macros ahead of their read registers.
$(PART)_clock_tree_INPUTS := $(if $(GRADE),flow/lib/clock.tcl)
