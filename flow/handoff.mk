# HAND-OFF VIEWS
# make handoff gathers the views that the chip takes of each level into build/handoff/,
# with MANIFEST.rst and FIGURES.rst beside them. A view that is missing or empty fails it.
HANDOFF := $(BUILD)/handoff$(if $(GRADE),_$(GRADE))
HANDOFF_LEVELS := $(PART) $(TOP)

# EXTRACTION CORNERS
# One SPEF for each model of the kit's extraction rules, extracted as sign-off does it.
# The rules hold one model, which sign-off takes for SS, TT and FF alike.
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACTION_MODELS := $(shell sed -n 's/^DensityModel \([0-9][0-9]*\)$$/\1/p' $(EXTRACTION_RULES))

# VIRUS ACTIVITY
# The workload's virus window is recorded once, on the top with its partitions, so the
# partition's activity is the same file, under u_part0 to u_part3.
VIRUS_ACTIVITY_TARGET := activity
VIRUS_ACTIVITY_$(PART) := $(ACTIVITY_SAIF)
VIRUS_ACTIVITY_$(TOP) := $(ACTIVITY_SAIF)

# CORNERS
# Sign-off names the corners SS, TT and FF.
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBERTY_ss := $(LIB_SLOW)
HANDOFF_LIBERTY_tt := $(LIB_TYPICAL)
HANDOFF_LIBERTY_ff := $(LIB_FAST)
SIGNOFF_CORNER_ss := SS
SIGNOFF_CORNER_tt := TT
SIGNOFF_CORNER_ff := FF
HANDOFF_SPEF = $(BUILD)/$(1)/views/$(1)_rc$(firstword $(EXTRACTION_MODELS)).spef
handoff_netlist = $(BUILD)/$(1)/$(call final_stage,$(1)).v

# CLOCK GATE VIEWS
# The falling clock arc (CLK to GCLK) of the kit's clock gates has a when condition, under
# which OpenSTA stops the clock at every gate once scan_en and test_mode are held high,
# so that shift mode loses the registers behind them. Sign-off reads the gates without
# that condition. The hand-off constraints are written and checked on copies of the
# sequential libraries without it.
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
gate_views = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(BUILD)/liberty/$(notdir $(lib)),$(lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval SIGNOFF_LIBERTY_$(corner) := $(call gate_views,$(HANDOFF_LIBERTY_$(corner)))))

$(BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;s/$(GATE_CONDITION)$$//}' $< > $@
	@echo "$*: the condition taken off $$(diff $< $@ | grep -c '^<') clock gate arcs"

# HAND-OFF CONSTRAINTS
# The committed SDC files source sign-off's budget script, which the chip does not have.
# The hand-off's are written in a session that loads the final layout with the hand-off
# SPEF and the macros' views of sign-off at every corner. The script's reference is
# resolved there, and each mode gets one file a corner with the budgets as figures.
handoff_sdc_env = MACRO_LEF="$($(1)_MACRO_LEF)" DEF_FILE=$(BUILD)/$(1)/$(call final_stage,$(1)).def \
  SPEF_FILE=$(call HANDOFF_SPEF,$(1)) CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(SIGNOFF_LIBERTY_$(corner))" \
  MACRO_LIB_$(corner)="$(call corner_macro_lib,$(1),$(corner))")
handoff_modes = $(foreach sdc,$($(1)_MODE_SDC),$(basename $(notdir $(sdc))))
handoff_sdc = $(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(mode)_$(corner).sdc))

# The check reads each hand-off SDC in a timer of its own with the hand-off netlist and
# SPEF and nothing else, and holds every path that starts or ends at a port to sign-off's
# slack on the same layout, at every corner. Sign-off's timing group runs in a folder of
# its own for this.
SIGNOFF_TIMING := $(BUILD)/signoff_timing
SDC_CHECK_LIMIT_PS := 1.0
signoff_timing_inputs = signoff/$(1).toml $(BUILD)/$(1)/$(call final_stage,$(1)).odb $($(1)_MODE_SDC) \
  $(filter $(BUILD)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call corner_macro_lib,$(1),$(corner))))

# HAND-OFF TIMING MODELS
# Written from the hand-off SPEF and the main mode's hand-off SDC of the same corner, one
# session a corner. A level with a hardened block inside reads that block's hand-off
# model of the corner, also where it names the block's slow model or the abstract's.
handoff_macro_lib = $(foreach lib,$(call corner_macro_lib,$(1),$(2)),$(if $(filter $(BUILD)/%/abstract/$(notdir $(lib)),$(lib)),$(patsubst \
  %/abstract/,%/views/,$(dir $(lib)))$(notdir $(lib)),$(lib)))
HANDOFF_MODEL_SDC = $(BUILD)/$(1)/views/$(1)_$(firstword $(call handoff_modes,$(1)))_$(2).sdc

# The check times every port arc of the hand-off netlist with the hand-off SPEF at each
# corner and fails on a model arc that is optimistic by more than the limit. The
# abstract's model is set beside it.
MODEL_CHECK_LIMIT_PS := 2.0
MODEL_CHECK_LOAD_FF := 5

# $(call handoff_views,level) lists LEVEL|VIEW|TARGET|SOURCE|NAME for each view.
handoff_views = \
  $(1)|gds|gds-$(1)|$(BUILD)/$(1)/$(call final_stage,$(1)).gds|$(1).gds \
  $(1)|lef|abstract-$(1)|$(BUILD)/$(1)/abstract/$(1).lef|$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)|lib_$(corner)|handoff-models-$(1)|$(BUILD)/$(1)/views/$(1)_$(corner).lib|$(1)_$(corner).lib) \
  $(1)|netlist|$(call final_stage,$(1))-$(1)|$(BUILD)/$(1)/$(call final_stage,$(1)).v|$(1).v \
  $(1)|scan_chains|place-$(1)|$(BUILD)/$(1)/reports/detail_place.chains|$(1)_scan_chains.txt \
  $(foreach model,$(EXTRACTION_MODELS),$(1)|spef_rc$(model)|extract-$(1)|$(BUILD)/$(1)/views/$(1)_rc$(model).spef|$(1)_rc$(model).spef) \
  $(foreach sdc,$(call handoff_sdc,$(1)),$(1)|sdc_$(patsubst $(1)_%.sdc,%,$(notdir $(sdc)))|handoff-sdc-$(1)|$(sdc)|$(notdir $(sdc))) \
  $(foreach net,vdd vss,$(1)|ir_$(net)|ir-maps-$(1)|$(BUILD)/$(1)/views/$(1)_$(net).png|$(1)_ir_$(net).png) \
  $(1)|activity|$(or $(VIRUS_ACTIVITY_TARGET),none)|$(VIRUS_ACTIVITY_$(1))|$(1)_virus.saif

IR_MAP_PITCH_$(PART) := 0.5
IR_MAP_PITCH_$(TOP) := 1.0

handoff_goals = gds-$(1) abstract-$(1) $(call final_stage,$(1))-$(1) place-$(1) extract-$(1) ir-maps-$(1) \
  handoff-sdc-$(1) handoff-models-$(1) check-handoff-sdc-$(1) check-handoff-models-$(1)

define handoff_rules
extract-$(1): $(foreach model,$(EXTRACTION_MODELS),$(BUILD)/$(1)/views/$(1)_rc$(model).spef)

$(BUILD)/$(1)/views/$(1)_rc%.spef: $(BUILD)/$(1)/$(call final_stage,$(1)).odb flow/lib/extract.tcl $(EXTRACTION_RULES)
	@echo "$(1): SPEF of extraction model $$*"
	@mkdir -p $$(@D)
	@$$(call logged,$(1),extract_rc$$*,$$(call block_env,$(1)) DEF_FILE=$(BUILD)/$(1)/$(call final_stage,$(1)).def \
	  SPEF_FILE=$$@ EXTRACTION_RULES=$(EXTRACTION_RULES) EXTRACTION_MODEL=$$* \
	  openroad -exit -no_splash -threads $$(THREADS) flow/lib/extract.tcl)
	@grep -h '^EXTRACTION:' $(BUILD)/$(1)/logs/extract_rc$$*.log

handoff-sdc-$(1): $(call handoff_sdc,$(1))

# A whole sign-off run empties its folder, so this one has a folder of its own.
$(SIGNOFF_TIMING)/$(1)/report.json: $(call signoff_timing_inputs,$(1))
	@echo "$(1): sign-off timing"
	@$$(call logged,$(1),signoff_timing,signoff run signoff/$(1).toml --only timing -j $$(THREADS) --out $(SIGNOFF_TIMING)/$(1))
	@tail -1 $(BUILD)/$(1)/logs/signoff_timing.log

check-handoff-sdc-$(1): $(patsubst %.sdc,%.check,$(call handoff_sdc,$(1)))

handoff-models-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

check-handoff-models-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).check)

# The maps are drawn from the voltages of the level's last sign-off run, at the scale of
# the maps under doc/images/ir.
ir-maps-$(1): $(BUILD)/$(1)/views/$(1)_vdd.png $(BUILD)/$(1)/views/$(1)_vss.png

$(BUILD)/$(1)/views/$(1)_vdd.png: $(BUILD)/signoff/$(1)/ir/VDD.voltage.csv scripts/ir_map.py flow/handoff.mk
	@mkdir -p $$(@D)
	@$$(call logged,$(1),ir_map_vdd,python3 scripts/ir_map.py $$< VDD $$@ --pitch $$(IR_MAP_PITCH_$(1)))
	@head -1 $(BUILD)/$(1)/logs/ir_map_vdd.log

$(BUILD)/$(1)/views/$(1)_vss.png: $(BUILD)/signoff/$(1)/ir/VSS.voltage.csv scripts/ir_map.py flow/handoff.mk
	@mkdir -p $$(@D)
	@$$(call logged,$(1),ir_map_vss,python3 scripts/ir_map.py $$< VSS $$@ --pitch $$(IR_MAP_PITCH_$(1)))
	@head -1 $(BUILD)/$(1)/logs/ir_map_vss.log

.PHONY: extract-$(1) ir-maps-$(1) handoff-sdc-$(1) handoff-models-$(1) check-handoff-sdc-$(1) check-handoff-models-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# TIMING MODELS AND THEIR CHECK
# $(call handoff_corner_rules,level,corner)
define handoff_corner_rules
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/$(call final_stage,$(1)).odb $(call HANDOFF_MODEL_SDC,$(1),$(2)) \
  $(call HANDOFF_SPEF,$(1)) flow/lib/handoff_model.tcl $(filter $(BUILD)/%,$(call handoff_macro_lib,$(1),$(2)))
	@echo "$(1): hand-off timing model $(2)"
	@$$(call logged,$(1),handoff_model_$(2),$$(call block_env,$(1)) MACRO_LIB="$(call handoff_macro_lib,$(1),$(2))" \
	  LIBERTY="$$(HANDOFF_LIBERTY_$(2))" CORNER=$(2) STAGE_INPUT=$(BUILD)/$(1)/$(call final_stage,$(1)).odb \
	  SDC_FILE=$(call HANDOFF_MODEL_SDC,$(1),$(2)) SPEF_FILE=$(call HANDOFF_SPEF,$(1)) MODEL_FILE=$$@ \
	  $$(RUN_ROUTER) flow/lib/handoff_model.tcl)
	@grep -h '^MODEL:' $(BUILD)/$(1)/logs/handoff_model_$(2).log

$(BUILD)/$(1)/views/$(1)_$(2).arcs: $(call handoff_netlist,$(1)) $(call HANDOFF_MODEL_SDC,$(1),$(2)) $(call HANDOFF_SPEF,$(1)) \
  scripts/check_handoff_models.tcl $(filter $(BUILD)/%,$(call handoff_macro_lib,$(1),$(2)))
	@echo "$(1): port arcs of the netlist at $(2)"
	@$$(call logged,$(1),model_arcs_$(2),LIBERTY="$$(HANDOFF_LIBERTY_$(2))" MACRO_LIB="$(call handoff_macro_lib,$(1),$(2))" \
	  NETLIST=$(call handoff_netlist,$(1)) DESIGN_TOP=$($(1)_TOP) SPEF_FILE=$(call HANDOFF_SPEF,$(1)) \
	  SDC_FILE=$(call HANDOFF_MODEL_SDC,$(1),$(2)) ARC_FILE=$$@ sta -no_splash -exit -threads $$(THREADS) scripts/check_handoff_models.tcl)
	@grep -h '^MODELS:' $(BUILD)/$(1)/logs/model_arcs_$(2).log

$(BUILD)/$(1)/views/$(1)_$(2).check: $(BUILD)/$(1)/views/$(1)_$(2).arcs $(BUILD)/$(1)/views/$(1)_$(2).lib \
  $(BUILD)/$(1)/abstract/$(1)_$(2).lib scripts/compare_models.py
	@python3 scripts/compare_models.py --arcs $$< --model $(BUILD)/$(1)/views/$(1)_$(2).lib \
	  --old-model $(BUILD)/$(1)/abstract/$(1)_$(2).lib --load $$(MODEL_CHECK_LOAD_FF) --limit-ps $$(MODEL_CHECK_LIMIT_PS) \
	  --label "$(1) $(2)" > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))

# CONSTRAINTS AND THEIR CHECK
# $(call handoff_sdc_rules,level,mode)
define handoff_sdc_rules
$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(2)_$(corner).sdc) &: \
  $(dir $(firstword $($(1)_MODE_SDC)))$(2).sdc $(BUILD)/$(1)/$(call final_stage,$(1)).odb $(call HANDOFF_SPEF,$(1)) \
  flow/lib/handoff_sdc.tcl $(filter $(BUILD)/%,$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_LIBERTY_$(corner)) \
  $(call corner_macro_lib,$(1),$(corner))))
	@echo "$(1): hand-off constraints of mode $(2)"
	@$$(call logged,$(1),handoff_sdc_$(2),$$(call handoff_sdc_env,$(1)) SDC_FILE=$(dir $(firstword $($(1)_MODE_SDC)))$(2).sdc \
	  HANDOFF_SDC=$(BUILD)/$(1)/views/$(1)_$(2)_@CORNER@.sdc openroad -exit -no_splash -threads $$(THREADS) flow/lib/handoff_sdc.tcl)
	@grep -h '^HANDOFF_SDC: [a-z]* ' $(BUILD)/$(1)/logs/handoff_sdc_$(2).log
endef

# $(call handoff_sdc_check_rules,level,mode,corner)
define handoff_sdc_check_rules
$(BUILD)/$(1)/views/$(1)_$(2)_$(3).slacks: $(BUILD)/$(1)/views/$(1)_$(2)_$(3).sdc $(call handoff_netlist,$(1)) \
  $(call HANDOFF_SPEF,$(1)) scripts/check_handoff_sdc.tcl $(filter $(BUILD)/%,$(call corner_macro_lib,$(1),$(3)) $(SIGNOFF_LIBERTY_$(3)))
	@echo "$(1): endpoint slacks of mode $(2) at $(3) with the hand-off SDC alone"
	@$$(call logged,$(1),sdc_slacks_$(2)_$(3),LIBERTY="$$(SIGNOFF_LIBERTY_$(3))" \
	  MACRO_LIB="$(call corner_macro_lib,$(1),$(3))" NETLIST=$(call handoff_netlist,$(1)) DESIGN_TOP=$($(1)_TOP) \
	  SPEF_FILE=$(call HANDOFF_SPEF,$(1)) HANDOFF_SDC=$(BUILD)/$(1)/views/$(1)_$(2)_$(3).sdc SLACK_FILE=$$@ \
	  sta -no_splash -exit -threads $$(THREADS) scripts/check_handoff_sdc.tcl)

$(BUILD)/$(1)/views/$(1)_$(2)_$(3).check: $(BUILD)/$(1)/views/$(1)_$(2)_$(3).slacks $(SIGNOFF_TIMING)/$(1)/report.json \
  scripts/compare_port_slacks.py
	@python3 scripts/compare_port_slacks.py --signoff $(SIGNOFF_TIMING)/$(1) --mode $(2) --corner $(SIGNOFF_CORNER_$(3)) \
	  --slacks $$< --limit-ps $$(SDC_CHECK_LIMIT_PS) --label "$(1) $(2) $(3)" > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),$(eval \
  $(call handoff_sdc_rules,$(level),$(mode)))$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_sdc_check_rules,$(level),$(mode),$(corner))))))

$(BUILD)/signoff/%/ir/VDD.voltage.csv $(BUILD)/signoff/%/ir/VSS.voltage.csv:
	@echo "$*: no sign-off voltages in $(BUILD)/signoff/$*/ir; make signoff-$* writes them"
	@exit 1

# Every view is built that can be, and then all are gathered, so that one missing view
# does not hide another.
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

handoff:
	@status=0; \
	$(if $(EXTRACTION_MODELS),,echo "handoff: no extraction model in $(EXTRACTION_RULES)"; status=1;) \
	$(MAKE) --no-print-directory -k $(foreach level,$(HANDOFF_LEVELS),$(call handoff_goals,$(level))) \
	  notch-access $(VIRUS_ACTIVITY_TARGET) || status=1; \
	python3 scripts/handoff.py --out $(HANDOFF) --build $(BUILD) --commit "$$(git describe --always --dirty)" \
	  --layout $(TOP)=$(TOP_FINAL).def --layout $(PART)=$(PART_FINAL).def \
	  $(foreach view,$(HANDOFF_VIEWS),'$(view)') || status=1; \
	exit $$status

.PHONY: handoff

# NOTCH ACCESS
# A chip of its own around the top's abstract takes a wire from across the notch to every
# pin that stands inside the outline, and must route them clean.
NOTCH_SITE := asap7sc7p5t
NOTCH_LAYERS := M2-M7

notch-access: $(BUILD)/$(TOP)/abstract/$(TOP).lef scripts/check_notch_access.tcl
	@echo "$(TOP): chip wires to the pins on the notch"
	@$(call logged,$(TOP),notch_access,BLOCK_LEF=$< DESIGN_TOP=idp_top CHECK_DIR=$(BUILD)/$(TOP)/notch_access \
	  SITE=$(NOTCH_SITE) SIGNAL_LAYERS=$(NOTCH_LAYERS) $(RUN_ROUTER) scripts/check_notch_access.tcl)
	@grep -h '^NOTCH:' $(BUILD)/$(TOP)/logs/notch_access.log

case-notch_access_covered: $(BUILD)/idp_top/abstract/idp_top.lef
	@tclsh tests/cases/notch_access_covered/plant.tcl $< $(CASE_BUILD)/notch_access_covered/idp_top.lef
	@tests/cases/expect_failure.sh tests/cases/notch_access_covered $(CASE_BUILD)/notch_access_covered/log \
	  env BLOCK_LEF=$(CASE_BUILD)/notch_access_covered/idp_top.lef DESIGN_TOP=idp_top \
	  CHECK_DIR=$(CASE_BUILD)/notch_access_covered/check SITE=$(NOTCH_SITE) SIGNAL_LAYERS=$(NOTCH_LAYERS) \
	  $(RUN_ROUTER) scripts/check_notch_access.tcl

.PHONY: notch-access case-notch_access_covered

# CHECK CASE
# An empty view must stop the hand-off.
case-handoff_empty_view:
	@tests/cases/handoff_empty_view/plant.sh $(CASE_BUILD)/handoff_empty_view
	@tests/cases/expect_failure.sh tests/cases/handoff_empty_view $(CASE_BUILD)/handoff_empty_view/log \
	  python3 scripts/handoff.py --out $(CASE_BUILD)/handoff_empty_view/handoff --build $(BUILD) --commit case \
	  'idp_part|sdc_func|source|constraints/idp_part/func.sdc|idp_part_func.sdc' \
	  'idp_part|lib_ss|abstract-idp_part|$(CASE_BUILD)/handoff_empty_view/idp_part_ss.lib|idp_part_ss.lib'

.PHONY: case-handoff_empty_view

# A hand-off SDC that sources a file must fail its check, here one that is missing.
case-handoff_sdc_sourced: $(BUILD)/idp_part/views/idp_part_func_ss.sdc $(call handoff_netlist,idp_part) $(call HANDOFF_SPEF,idp_part)
	@tclsh tests/cases/handoff_sdc_sourced/plant.tcl $< $(CASE_BUILD)/handoff_sdc_sourced/idp_part_func.sdc
	@tests/cases/expect_failure.sh tests/cases/handoff_sdc_sourced $(CASE_BUILD)/handoff_sdc_sourced/log \
	  env LIBERTY="$(SIGNOFF_LIBERTY_ss)" MACRO_LIB="$(idp_part_MACRO_LIB)" NETLIST=$(call handoff_netlist,idp_part) \
	  DESIGN_TOP=idp_part SPEF_FILE=$(call HANDOFF_SPEF,idp_part) HANDOFF_SDC=$(CASE_BUILD)/handoff_sdc_sourced/idp_part_func.sdc \
	  SLACK_FILE=$(CASE_BUILD)/handoff_sdc_sourced/slacks sta -no_splash -exit -threads $(THREADS) scripts/check_handoff_sdc.tcl

# A model arc 3.5 ps optimistic must fail the model check.
case-handoff_model_optimistic: $(BUILD)/idp_part/views/idp_part_ss.lib $(BUILD)/idp_part/views/idp_part_ss.arcs
	@tclsh tests/cases/handoff_model_optimistic/plant.tcl $< $(CASE_BUILD)/handoff_model_optimistic/idp_part_ss.lib
	@tests/cases/expect_failure.sh tests/cases/handoff_model_optimistic $(CASE_BUILD)/handoff_model_optimistic/log \
	  python3 scripts/compare_models.py --arcs $(BUILD)/idp_part/views/idp_part_ss.arcs \
	  --model $(CASE_BUILD)/handoff_model_optimistic/idp_part_ss.lib --load $(MODEL_CHECK_LOAD_FF) \
	  --limit-ps $(MODEL_CHECK_LIMIT_PS) --label "idp_part ss"

.PHONY: case-handoff_sdc_sourced case-handoff_model_optimistic
