SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build

# SPEED GRADES
# The 1.0 GHz grade has levels idp_part and idp_top. Another grade (GRADE=1g2) lays out
# the same RTL again under levels of its own, idp_part_1g2 and idp_top_1g2, each with its
# build folder, sign-off configuration and settings (the plan, Speed grade 1.2 GHz).
GRADE ?=
GRADES := 1g2
$(if $(filter-out $(GRADES),$(GRADE)),$(error GRADE=$(GRADE) is not one of: $(GRADES)))
PART := idp_part$(if $(GRADE),_$(GRADE))
TOP := idp_top$(if $(GRADE),_$(GRADE))

# The core period in ps, which every constraint file of the core takes from here.
CORE_PERIOD := $(if $(GRADE),833,1000)
CORE_PERIOD_NS := $(if $(GRADE),0.833,1.0)
export CORE_PERIOD GRADE

# FINAL LAYOUTS
PART_FINAL = $(BUILD)/$(PART)/finish
TOP_FINAL = $(BUILD)/$(TOP)/finish
final_of = $(if $(filter $(TOP),$(1)),$(TOP_FINAL),$(PART_FINAL))
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The 1.2 GHz grade may use SLVT cells as well.
VT := R L $(if $(GRADE),SL)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
corner_libs = $(foreach vt,$(VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz))
LIB_SLOW := $(call corner_libs,SS)
LIB_FAST := $(call corner_libs,FF)
LIB_TYPICAL := $(call corner_libs,TT)

# The weak cells that the kit's platform bars to ease congestion, and the flops that have
# no scan twin. Synthesis never maps to scan flops: they replace the plain ones after the
# floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(DONT_USE) SDF*

export PLATFORM_DIR TECH_LEF CELL_LEF THREADS

# BLOCKS
# A block's RTL is its file list, or until that exists the shared package, the common
# modules and the block's own folder.
rtl_list = $(if $(wildcard $(1)),$(shell sed -e 's#//.*##' -e '/^[[:space:]]*$$/d' $(1)), \
  rtl/common/idp_pkg.sv $(filter-out rtl/common/idp_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard $(2)/*.sv))

include $(wildcard flow/*/block.mk)
BLOCKS := $(PART)

block_env = BLOCK=$(1) FLOW_DIR=$($(1)_FLOW) DESIGN_TOP=$($(1)_TOP) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) \
  MODE_SDC="$($(1)_MODE_SDC)" MACRO_LEF="$($(1)_MACRO_LEF)" MACRO_LIB="$($(1)_MACRO_LIB)"

# CONTENT STAMPS
# A stamp holds the checksums of a step's inputs and settings and is rewritten only when
# they change, so steps are redone by content, not by date: build/ outlives checkouts.
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# $(call logged,block,log name,command)
logged = mkdir -p $(BUILD)/$(1)/logs && \
  { $(3); } > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; exit 1; }

# SYNTHESIS
# A block whose layout is an ECO's base synthesizes the base's RTL (BLOCK_SYNTH_RTL).
synth_rtl = $(or $($(1)_SYNTH_RTL),$($(1)_RTL))

$(BUILD)/%/synth.stamp: FORCE
	@$(call content_stamp,$@,$(call synth_rtl,$*) $($*_SDC) $($*_MACRO_LIB) $($*_PART_VIEWS) tools/synth.tcl,$(LIB_SLOW) $(SYNTH_DONT_USE)$(if $(GRADE), $(CORE_PERIOD)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "$*: synthesis"
	@$(call logged,$*,synth,$(call block_env,$*) LIBERTY="$(LIB_SLOW)" DONT_USE="$(SYNTH_DONT_USE)" \
	  RTL_FILES="$(call synth_rtl,$*)" $(RUN_SYNTHESIS))

synth-%: $(BUILD)/%/synth.v
	@grep -h -E '^(cells|registers|area|worst slack)' $(BUILD)/$*/reports/synth.results

# LAYOUT STAGES
# Each stage reads the previous stage's database (the first reads the netlist) and writes
# its own database, DEF and netlist.
# The ECO stage has procs of its own in the library. A list BLOCK_STAGE_INPUTS adds further
# inputs of one stage.
stage_library = $(if $(filter eco,$(1)),flow/lib/eco.tcl)
stage_inputs = $(2) $(addprefix flow/lib/,stage.tcl design.tcl checks.tcl scan.tcl spares.tcl) $(call stage_library,$(3)) $(ROUTER_HOOKS) $($(1)_FLOW)/setup.tcl $(wildcard $($(1)_FLOW)/setup_$(GRADE).tcl) $($(1)_FLOW)/$(3).tcl $($(1)_MODE_SDC) $($(1)_MACRO_LEF) $($(1)_MACRO_LIB) $($(1)_$(3)_INPUTS) $(call grade_script,$(1),$(3))

# A speed grade's own script of a stage, where it has one, runs in place of the block's.
grade_script = $(if $(GRADE),$(wildcard $($(1)_FLOW)/$(2)_$(GRADE).tcl))
stage_script = $(or $(call grade_script,$(1),$(2)),$($(1)_FLOW)/$(2).tcl)

# Stages behind the clock tree read the SDC with the tree built and time both corners.
tree_env = $(if $(filter $(2),$($(1)_TREE_STAGES)),CLOCK_TREE_BUILT=1 LIBERTY_FAST="$(LIB_FAST)")

define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(3) FORCE
	@$$(call content_stamp,$$@,$$(call stage_inputs,$(1),$(3),$(2)),$$(LIB_SLOW) $$(DONT_USE) $$(call tree_env,$(1),$(2))$$(if $$(GRADE), $$(CORE_PERIOD)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "$(1): $(2)"
	@$$(call logged,$(1),$(2),$$(call block_env,$(1)) LIBERTY="$$(LIB_SLOW)" DONT_USE="$$(DONT_USE)" \
	  $$(call tree_env,$(1),$(2)) STAGE=$(2) STAGE_INPUT=$(3) STAGE_SCRIPT=$$(call stage_script,$(1),$(2)) $$(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h -E '^(OUTLINE|CELLS|SCAN|CLOCKS|TIMING|ROUTING|ECO):' $(BUILD)/$(1)/logs/$(2).log || true

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

stage_chain = $(if $(2),$(eval $(call stage_rules,$(1),$(firstword $(2)),$(3))) \
  $(call stage_chain,$(1),$(wordlist 2,$(words $(2)),$(2)),$(BUILD)/$(1)/$(firstword $(2)).odb))

$(foreach block,$(BLOCKS),$(call stage_chain,$(block),$($(block)_STAGES) $($(block)_ROUTE_STAGES),$(BUILD)/$(block)/synth.v))

# BLOCK TARGETS
# ci-BLOCK runs the flow to the stage that CI places to, whose own checks fail the run on
# an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin.
define block_rules
place-$(1): $(lastword $($(1)_STAGES))-$(1)

ci-$(1): $($(1)_CI_STAGE)-$(1)

equiv-$(1): $(BUILD)/$(1)/$($(1)_CI_STAGE).odb
	@echo "$(1): equivalence of the $($(1)_CI_STAGE) netlist with the RTL"
	@$$(call logged,$(1),equiv,$$(call block_env,$(1)) LIBERTY="$$(LIB_SLOW)" RTL_FILES="$$($(1)_RTL)" \
	  NETLIST=$(BUILD)/$(1)/$($(1)_CI_STAGE).v STAGES=$(BUILD)/$(1)/synth_stages EQUIV_DIR=$(BUILD)/$(1)/equiv \
	  CLOCKS="$$($(1)_CLOCKS)" SCAN_OUTPUTS="$$($(1)_SCAN_OUTPUTS)" SCAN_ENABLE=$$($(1)_SCAN_ENABLE) \
	  $$(RUN_EQUIVALENCE))
	@grep -h Verdict $(BUILD)/$(1)/logs/equiv.log | sed 's/.*Verdict/Verdict/'

targets-$(1): $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
	@echo "$(1): floorplan and scan targets"
	@$$(call logged,$(1),targets,$$(call block_env,$(1)) LIBERTY="$$(LIB_SLOW)" DONT_USE="$$(DONT_USE)" \
	  STAGE=targets STAGE_INPUT=$$< STAGE_SCRIPT=scripts/check_targets.tcl SAVE_STAGE=0 $$(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^TARGETS' $(BUILD)/$(1)/logs/targets.log

image-$(1): $(BUILD)/$(1)/placed.png

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/$(lastword $($(1)_STAGES)).odb
	@echo "$(1): picture of the placed block"
	@$$(call logged,$(1),image,$$(call block_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/$(lastword $($(1)_STAGES)).def \
	  IMAGE_FILE=$$@ IMAGE_WIDTH=600 IMAGE_DENSITY=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl)

.PHONY: place-$(1) ci-$(1) equiv-$(1) targets-$(1) image-$(1)
endef

# HAND-OFF VIEWS
# A block with routing stages hands over views of its final database. The extraction runs
# in a session of its own, since it drops the router's patches from the database.
final_stage = $(lastword $($(1)_STAGES) $($(1)_ROUTE_STAGES))

define view_rules
$(BUILD)/$(1)/$(1).spef: $(BUILD)/$(1)/$(call final_stage,$(1)).odb flow/lib/parasitics.tcl
	@echo "$(1): parasitics"
	@$$(call logged,$(1),parasitics,$$(call block_env,$(1)) LIBERTY="$$(LIB_SLOW)" \
	  STAGE_INPUT=$$< SPEF_FILE=$$@ $$(RUN_ROUTER) flow/lib/parasitics.tcl)

# Each mode is timed in a session of its own, with both corners loaded.
timing-$(1): $(BUILD)/$(1)/$(1).spef flow/lib/timing.tcl
	@echo "$(1): timing of the final layout"
	@for sdc in $$($(1)_MODE_SDC); do \
	  mode=$$$$(basename $$$$sdc .sdc); \
	  $$(call logged,$(1),timing_$$$$mode,$$(call block_env,$(1)) SDC_FILE=$$$$sdc MODE=$$$$mode \
	    LIBERTY="$$(LIB_SLOW)" LIBERTY_FAST="$$(LIB_FAST)" CLOCK_TREE_BUILT=1 \
	    STAGE_INPUT=$(BUILD)/$(1)/$(call final_stage,$(1)).odb SPEF_FILE=$$< $$(RUN_ROUTER) flow/lib/timing.tcl) || exit 1; \
	  grep -h -E '^(TIMING|CLOCKS)' $(BUILD)/$(1)/logs/timing_$$$$mode.log; \
	done

# The macros' layouts stay empty where the kit has none.
gds-$(1): $(BUILD)/$(1)/$(call final_stage,$(1)).gds

$(BUILD)/$(1)/$(call final_stage,$(1)).gds: $(BUILD)/$(1)/$(call final_stage,$(1)).odb flow/lib/stream.py
	@echo "$(1): GDS"
	@$$(call logged,$(1),gds,LEF_FILES="$$(TECH_LEF) $$(CELL_LEF) $$($(1)_MACRO_LEF)" \
	  GDS_FILES="$$(CELL_GDS)" GDS_ALLOW_EMPTY='$$($(1)_GDS_ALLOW_EMPTY)' \
	  klayout -zz -rd layer_tech=$$(KLAYOUT_TECH) -rd design=$$($(1)_TOP) \
	  -rd def_file=$(BUILD)/$(1)/$(call final_stage,$(1)).def -rd gds_file=$$@ -r flow/lib/stream.py)

routed-image-$(1): $(BUILD)/$(1)/routed.png

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/$(call final_stage,$(1)).odb
	@echo "$(1): picture of the routed block"
	@$$(call logged,$(1),routed_image,$$(call block_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/$(call final_stage,$(1)).def \
	  IMAGE_FILE=$$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/image.tcl)

views-$(1): abstract-$(1) gds-$(1) routed-image-$(1) $(BUILD)/$(1)/$(1).spef

# SIGN-OFF
# A whole run takes about twenty minutes and up to 30 GB: run one at a time. Its record
# check compares the figures with runs/signoff.csv, which record-BLOCK rewrites after a
# change that moves them.
signoff-$(1): views-$(1) $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml

record-$(1): views-$(1) $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml --record

.PHONY: timing-$(1) gds-$(1) routed-image-$(1) views-$(1) signoff-$(1) record-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

routed_blocks = $(foreach block,$(BLOCKS),$(if $($(block)_ROUTE_STAGES),$(block)))
$(foreach block,$(routed_blocks),$(eval $(call view_rules,$(block))))

# ABSTRACTS
# Each corner's model is written in a session of its own, or the fast model takes the slow
# clock-to-output. A hardened block inside is read with its own model of the same corner,
# and the SRAMs with their one view. ABSTRACT_SUPPLY_LAYER names the strap layer of a level
# that is fed from bumps, whose straps there become its supply pins.
corner_macro_lib = $(patsubst %_ss.lib,%_$(2).lib,$($(1)_MACRO_LIB))

abstract_env = $(call block_env,$(1)) MACRO_LIB="$(call corner_macro_lib,$(1),$(2))" CORNER=$(2) \
  STAGE_INPUT=$(BUILD)/$(1)/$(call final_stage,$(1)).odb SPEF_FILE=$(BUILD)/$(1)/$(1).spef \
  ABSTRACT_DIR=$(BUILD)/$(1)/abstract ABSTRACT_SUPPLY_LAYER=$($(1)_ABSTRACT_SUPPLY_LAYER)

abstract_inputs = $(BUILD)/$(1)/$(1).spef flow/lib/abstract.tcl $(filter $(BUILD)/%,$(call corner_macro_lib,$(1),$(2)))

define abstract_rules
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_ss.lib $(BUILD)/$(1)/abstract/$(1)_ff.lib \
  $(BUILD)/$(1)/abstract/$(1)_tt.lib

$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_ss.lib &: $(call abstract_inputs,$(1),ss)
	@echo "$(1): abstract and slow timing model"
	@$$(call logged,$(1),abstract_ss,$$(call abstract_env,$(1),ss) LIBERTY="$$(LIB_SLOW)" $$(RUN_ROUTER) flow/lib/abstract.tcl)
	@grep -h '^ABSTRACT:' $(BUILD)/$(1)/logs/abstract_ss.log

$(BUILD)/$(1)/abstract/$(1)_ff.lib: $(call abstract_inputs,$(1),ff)
	@echo "$(1): fast timing model"
	@$$(call logged,$(1),abstract_ff,$$(call abstract_env,$(1),ff) LIBERTY="$$(LIB_FAST)" $$(RUN_ROUTER) flow/lib/abstract.tcl)

# Sign-off times the typical corner too, and a block with only a slow view there would be
# taken as typical-only.
$(BUILD)/$(1)/abstract/$(1)_tt.lib: $(call abstract_inputs,$(1),tt)
	@echo "$(1): typical timing model"
	@$$(call logged,$(1),abstract_tt,$$(call abstract_env,$(1),tt) LIBERTY="$$(LIB_TYPICAL)" $$(RUN_ROUTER) flow/lib/abstract.tcl)

.PHONY: abstract-$(1)
endef

$(foreach block,$(routed_blocks),$(eval $(call abstract_rules,$(block))))

# CHECK CASES
# Each case in tests/cases plants one fault in a copy of a block's database or constraints
# and must be stopped by the check it names.
include tests/cases/cases.mk

# OWN SIGN-OFF SCRIPTS
# Scan shift, four-state and BIST simulations of the final netlists, the bench in the
# simulator, and flat timing across the hierarchy with the clock skew through it.
include scripts/sim_checks.mk
include scripts/flat_timing.mk

# Activity of the workload's virus window on the final netlists, the check that the window
# is the virus, and the power of each level and partition instance.
include scripts/activity.mk

# SLVT share of each level's final layout.
SLVT_LIMIT_PCT := 32
VT_LEVELS := $(PART) $(TOP)

vt-share: $(addprefix vt-share-,$(VT_LEVELS))

$(addprefix vt-share-,$(VT_LEVELS)): vt-share-%:
	@test -s $(call final_of,$*).odb || { echo "$*: $(call final_of,$*).odb is missing"; exit 1; }
	@$(call logged,$*,vt_share,$(call block_env,$*) LIBERTY="$(LIB_SLOW)" DONT_USE="$(DONT_USE)" \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) STAGE=vt_share STAGE_INPUT=$(call final_of,$*).odb \
	  STAGE_SCRIPT=scripts/check_vt.tcl SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^VT: ' $(BUILD)/$*/logs/vt_share.log | head -1

case-vt_share_slvt: $(BUILD)/$(PART)/finish.odb
	@tests/cases/expect_failure.sh tests/cases/vt_share_slvt $(CASE_BUILD)/vt_share_slvt/log \
	  env $(call case_env,vt_share_slvt) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) STAGE_INPUT=$< \
	  $(RUN_ROUTER) flow/lib/stage.tcl

# Clock arrival at each of the partition's macros against that at the register that ends
# its worst read path. A speed grade clocks every macro ahead of those registers, and the
# check fails on a lag.
MACRO_LEAD_FLOOR ?= $(if $(GRADE),0)
macro-clocks-$(PART): $(BUILD)/$(PART)/$(PART).spef scripts/macro_clocks.tcl flow/lib/clock.tcl
	@$(call logged,$(PART),macro_clocks,$(call block_env,$(PART)) LIBERTY="$(LIB_SLOW)" LIBERTY_FAST="$(LIB_FAST)" \
	  DONT_USE="$(DONT_USE)" CLOCK_TREE_BUILT=1 STAGE=macro_clocks STAGE_INPUT=$(PART_FINAL).odb \
	  STAGE_SCRIPT=scripts/macro_clocks.tcl SPEF_FILE=$< SAVE_STAGE=0 MACRO_MASTERS="$($(PART)_MACROS)" \
	  MACRO_LEAD_FLOOR="$(MACRO_LEAD_FLOOR)" $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^MACROS:' $(BUILD)/$(PART)/logs/macro_clocks.log

.PHONY: macro-clocks-$(PART)

# The released grade's signal pins, which a speed grade places as they are. The files are
# committed, and this rewrites them from the 1.0 GHz grade's layouts.
freeze-pins: $(BUILD)/idp_part/floorplan.odb $(BUILD)/idp_top/pins.odb
	@python3 scripts/freeze_pins.py $(BUILD)/idp_part/floorplan.def flow/idp_part/pins_release_1_3.tcl \
	  --source "release 1.3's partition (floorplan.def of commit 55d2a8b)"
	@python3 scripts/freeze_pins.py $(BUILD)/idp_top/pins.def flow/idp_top/pins_release_1_3.tcl \
	  --source "release 1.3's top (pins.def of commit 55d2a8b)"

.PHONY: freeze-pins

# Floorplan targets of the routed partition, as the top's are checked on its routed layout.
routed-targets-$(PART): $(BUILD)/$(PART)/finish.odb
	@echo "$(PART): floorplan and scan targets of the routed partition"
	@$(call logged,$(PART),routed_targets,$(call block_env,$(PART)) LIBERTY="$(LIB_SLOW)" DONT_USE="$(DONT_USE)" \
	  STAGE=routed_targets STAGE_INPUT=$< STAGE_SCRIPT=scripts/check_targets.tcl SAVE_STAGE=0 $(RUN_ROUTER) flow/lib/stage.tcl)
	@grep -h '^TARGETS' $(BUILD)/$(PART)/logs/routed_targets.log

.PHONY: vt-share $(addprefix vt-share-,$(VT_LEVELS)) case-vt_share_slvt routed-targets-$(PART)

# Spare cells of each level's final layout, against the mix and reach of the level's
# settings, and a picture of each with its spare groups marked.
SPARE_LEVELS := $(PART) $(TOP)

spare-table: $(addprefix spare-table-,$(SPARE_LEVELS))

$(addprefix spare-table-,$(SPARE_LEVELS)): spare-table-%:
	@test -s $(call final_of,$*).def || { echo "$*: $(call final_of,$*).def is missing"; exit 1; }
	@tclsh scripts/spare_table.tcl $* $(call final_of,$*).def $($*_FLOW)/setup.tcl $(CELL_LEF)

spare-images: $(addprefix spare-image-,$(SPARE_LEVELS))

$(addprefix spare-image-,$(SPARE_LEVELS)): spare-image-%: $(BUILD)/%/spares.png

$(BUILD)/$(PART)/spares.png: $(PART_FINAL).odb
$(BUILD)/$(TOP)/spares.png: $(TOP_FINAL).odb

$(BUILD)/%/spares.png: flow/lib/spare_image.tcl
	@echo "$*: picture of the spare groups"
	@$(call logged,$*,spare_image,$(call block_env,$*) IMAGE_DEF=$(call final_of,$*).def IMAGE_FILE=$@ \
	  IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/spare_image.tcl)

.PHONY: spare-table $(addprefix spare-table-,$(SPARE_LEVELS)) spare-images \
  $(addprefix spare-image-,$(SPARE_LEVELS))

# Static IR at each partition instance, from the voltages of both levels' sign-off runs.
IR_SCALE := 1.25
IR_LIMIT_PCT := 3
IR_INSTANCES := u_part0 u_part1 u_part2 u_part3
# The typical corner's supply, at which sign-off analyses the drop.
IR_SUPPLY_V := 0.7

ir-sum:
	@tclsh scripts/ir_sum.tcl $(BUILD)/signoff/$(TOP)/ir $(BUILD)/signoff/$(PART)/ir "$(IR_INSTANCES)" \
	  $(IR_SCALE) $(IR_LIMIT_PCT) $(IR_SUPPLY_V)

case-ir_sum_drop:
	@tclsh tests/cases/ir_sum_drop/plant.tcl $(BUILD)/signoff/$(PART)/ir $(CASE_BUILD)/ir_sum_drop/partition
	@tests/cases/expect_failure.sh tests/cases/ir_sum_drop $(CASE_BUILD)/ir_sum_drop/log \
	  tclsh scripts/ir_sum.tcl $(BUILD)/signoff/$(TOP)/ir $(CASE_BUILD)/ir_sum_drop/partition "$(IR_INSTANCES)" \
	  $(IR_SCALE) $(IR_LIMIT_PCT) $(IR_SUPPLY_V)

# SIGN-OFF OF EVERY LEVEL
# The partition is rebuilt and signed off first, then the top on its views, then the own
# scripts on the final layouts and sign-off results, and the cases that each must reject.
OWN_CHECKS := routed-targets-$(PART) routed-targets-$(TOP) vt-share scan-shift four-state bist-netlist flat-timing \
  ir-sum virus-check power-virus notch-access spare-table bench-netlist-$(TOP)
OWN_CASES := sim-cases flat-timing-cases case-vt_share_slvt case-ir_sum_drop eco-cases virus-cases \
  case-handoff_empty_view case-notch_access_covered case-handoff_sdc_sourced case-handoff_model_optimistic \
  case-spare_table_missing_kind case-spare_table_taken_free

# A speed grade runs the own scripts on its layouts, with the drop-in check against the
# 1.0 GHz top. The other cases plant their faults in the 1.0 GHz grade's layouts.
include scripts/dropin.mk
GRADE_CHECKS := dropin case-dropin_pin_moved macro-clocks-$(PART) macro-clocks-$(TOP) case-macro_clock_lag

ifeq ($(GRADE),)
signoff:
	@scripts/run_steps.sh signoff-$(PART) signoff-$(TOP) $(OWN_CHECKS) $(OWN_CASES)
else
signoff:
	@scripts/run_steps.sh signoff-$(PART) signoff-$(TOP) $(OWN_CHECKS) $(GRADE_CHECKS)
endif

signoff-1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 signoff

# Any target of a speed grade's levels, such as route-idp_part_1g2, runs under its grade.
ifeq ($(GRADE),)
%_1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 $@
endif

.PHONY: ir-sum case-ir_sum_drop signoff signoff-1g2

# TOP LEVEL
# The top's own rules come after the stage chain that they call.
include flow/idp_top/top.mk

# Views for the chip, of both levels.
include flow/handoff.mk

FORCE:

.PHONY: FORCE

# CONTINUOUS INTEGRATION
# Each step is one target, so that a failing step does not hide the others. The
# function checks run at both levels, since the partition is tested where it stands.
early-$(PART): $(BUILD)/$(PART)/global_place.odb
	signoff run signoff/$(PART).toml --early $(BUILD)/$(PART)/global_place.def

function-$(PART):
	signoff run signoff/$(PART).toml --only lock,design,bench,coverage,mutants

function-$(TOP):
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

CI_STEPS := function-$(TOP) function-$(PART) ci-$(PART) equiv-$(PART) early-$(PART) \
  targets-$(PART) cases early-$(TOP) targets-$(TOP) top-cases case-handoff_empty_view early-idp_part_1g2

ci:
	@scripts/run_steps.sh $(CI_STEPS)

.PHONY: early-$(PART) function-$(PART) function-$(TOP) ci
