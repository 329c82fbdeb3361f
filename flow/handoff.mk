# HAND-OFF VIEWS
# make handoff gathers the views that the chip takes of each level into build/handoff/,
# with MANIFEST.rst and FIGURES.rst beside them. A view that is missing or empty fails it.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := idp_part idp_top

# EXTRACTION CORNERS
# One SPEF for each model of the kit's extraction rules, extracted as sign-off does it.
# The rules hold one model, which sign-off takes for SS, TT and FF alike.
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACTION_MODELS := $(shell sed -n 's/^DensityModel \([0-9][0-9]*\)$$/\1/p' $(EXTRACTION_RULES))

# VIRUS ACTIVITY
# The workload's virus window is recorded once, on the top with its partitions, so the
# partition's activity is the same file, under u_part0 to u_part3.
VIRUS_ACTIVITY_TARGET := activity
VIRUS_ACTIVITY_idp_part := $(ACTIVITY_SAIF)
VIRUS_ACTIVITY_idp_top := $(ACTIVITY_SAIF)

# $(call handoff_views,level) lists LEVEL|VIEW|TARGET|SOURCE|NAME for each view.
handoff_views = \
  $(1)|gds|gds-$(1)|$(BUILD)/$(1)/$(call final_stage,$(1)).gds|$(1).gds \
  $(1)|lef|abstract-$(1)|$(BUILD)/$(1)/abstract/$(1).lef|$(1).lef \
  $(foreach corner,ss tt ff,$(1)|lib_$(corner)|abstract-$(1)|$(BUILD)/$(1)/abstract/$(1)_$(corner).lib|$(1)_$(corner).lib) \
  $(1)|netlist|$(call final_stage,$(1))-$(1)|$(BUILD)/$(1)/$(call final_stage,$(1)).v|$(1).v \
  $(1)|scan_chains|place-$(1)|$(BUILD)/$(1)/reports/detail_place.chains|$(1)_scan_chains.txt \
  $(foreach model,$(EXTRACTION_MODELS),$(1)|spef_rc$(model)|extract-$(1)|$(BUILD)/$(1)/views/$(1)_rc$(model).spef|$(1)_rc$(model).spef) \
  $(foreach sdc,$($(1)_MODE_SDC),$(1)|sdc_$(basename $(notdir $(sdc)))|source|$(sdc)|$(1)_$(notdir $(sdc))) \
  $(foreach net,vdd vss,$(1)|ir_$(net)|ir-maps-$(1)|$(BUILD)/$(1)/views/$(1)_$(net).png|$(1)_ir_$(net).png) \
  $(1)|activity|$(or $(VIRUS_ACTIVITY_TARGET),none)|$(VIRUS_ACTIVITY_$(1))|$(1)_virus.saif

IR_MAP_PITCH_idp_part := 0.5
IR_MAP_PITCH_idp_top := 1.0

handoff_goals = gds-$(1) abstract-$(1) $(call final_stage,$(1))-$(1) place-$(1) extract-$(1) ir-maps-$(1)

define handoff_rules
extract-$(1): $(foreach model,$(EXTRACTION_MODELS),$(BUILD)/$(1)/views/$(1)_rc$(model).spef)

$(BUILD)/$(1)/views/$(1)_rc%.spef: $(BUILD)/$(1)/$(call final_stage,$(1)).odb flow/lib/extract.tcl $(EXTRACTION_RULES)
	@echo "$(1): SPEF of extraction model $$*"
	@mkdir -p $$(@D)
	@$$(call logged,$(1),extract_rc$$*,$$(call block_env,$(1)) DEF_FILE=$(BUILD)/$(1)/$(call final_stage,$(1)).def \
	  SPEF_FILE=$$@ EXTRACTION_RULES=$(EXTRACTION_RULES) EXTRACTION_MODEL=$$* \
	  openroad -exit -no_splash -threads $$(THREADS) flow/lib/extract.tcl)
	@grep -h '^EXTRACTION:' $(BUILD)/$(1)/logs/extract_rc$$*.log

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

.PHONY: extract-$(1) ir-maps-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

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
	  $(foreach view,$(HANDOFF_VIEWS),'$(view)') || status=1; \
	exit $$status

.PHONY: handoff

# NOTCH ACCESS
# A chip of its own around the top's abstract takes a wire from across the notch to every
# pin that stands inside the outline, and must route them clean.
NOTCH_SITE := asap7sc7p5t
NOTCH_LAYERS := M2-M7

notch-access: $(BUILD)/idp_top/abstract/idp_top.lef scripts/check_notch_access.tcl
	@echo "idp_top: chip wires to the pins on the notch"
	@$(call logged,idp_top,notch_access,BLOCK_LEF=$< DESIGN_TOP=idp_top CHECK_DIR=$(BUILD)/idp_top/notch_access \
	  SITE=$(NOTCH_SITE) SIGNAL_LAYERS=$(NOTCH_LAYERS) $(RUN_ROUTER) scripts/check_notch_access.tcl)
	@grep -h '^NOTCH:' $(BUILD)/idp_top/logs/notch_access.log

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
