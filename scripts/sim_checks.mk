include tools/sim.mk

SIM_CHECKS = $(BUILD)/checks$(if $(GRADE),_$(GRADE))
SIM_WALL := 300
CHAIN_REPORT := reports/detail_place.chains
SCAN_PARTITIONS := u_part0 u_part1 u_part2 u_part3

# MODELS
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
RTL_CELL_MODELS = $(sort $(wildcard tb/cells/*.v))

# $(call require,files) stops at the first file that is missing. The final netlists are
# checked here rather than made prerequisites, so that a check never starts a layout run.
require = for file in $(1); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done

# Fill and tap cells have no function and make up most instances, so they are left out.
# The kit models the R cells only, and every L and SL cell behaves as its R twin.
# $(call sim_netlist,final netlist,copy)
sim_netlist = mkdir -p $(dir $(2)) && \
  sed -e '/^ \(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9]*_ASAP7_75t_S\?[RL] [^ ]* ();$$/d' \
    -e 's/^\( [A-Za-z0-9]*_ASAP7_75t_\)S\?L /\1R /' $(1) > $(2)

# $(call level_netlists,folder,level) copies the level's netlist and, under the top, the
# partition's.
level_netlists = $(call sim_netlist,$(PART_FINAL).v,$(1)/idp_part.v) \
  $(if $(filter $(TOP),$(2)),&& $(call sim_netlist,$(TOP_FINAL).v,$(1)/idp_top.v))
level_inputs = $(PART_FINAL).v $(if $(filter $(TOP),$(2)),$(TOP_FINAL).v)

# SCAN SHIFT
# Every chain of the final netlist shifts a pattern of its own at 10 ns in shift mode.
# Under the top, chains 8 to 39 are the partitions' own and run through u_part0 to
# u_part3 in that order.
SCAN_SHIFT = $(SIM_CHECKS)/scan_shift

scan_shift_inputs = $(call level_inputs,$(1)) $(BUILD)/$(PART)/$(CHAIN_REPORT) \
  $(if $(filter $(TOP),$(1)),$(BUILD)/$(TOP)/$(CHAIN_REPORT)) $(CELL_MODELS) $(MACRO_MODELS)

# $(call scan_shift_expect,folder,level)
scan_shift_expect = tclsh scripts/scan_shift.tcl expect $(1) $(1)/$($(2)_TOP).v $(BUILD)/$(2)/$(CHAIN_REPORT) \
  $(if $(filter $(TOP),$(2)),$(1)/idp_part.v $(BUILD)/$(PART)/$(CHAIN_REPORT) "$(SCAN_PARTITIONS)")

# $(call scan_shift_run,folder,level)
scan_shift_run = printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1)/idp_part.v \
    $(if $(filter $(TOP),$(2)),$(1)/idp_top.v) scripts/scan_shift.sv > $(1)/files.f && \
  { timeout $(SIM_WALL) $(call simulate,$(1)/files.f,scan_shift_$($(2)_TOP),+patterns=$(1)/patterns.txt \
    +observed=$(1)/observed.txt) > $(1)/sim.log 2>&1 || \
  { tail -n 20 $(1)/sim.log; echo "$(2): the scan shift simulation failed, log in $(1)/sim.log"; exit 1; }; }

SCAN_SHIFT_LEVELS := $(PART) $(TOP)

scan-shift: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	@echo "$*: scan shift through every chain"
	@$(call require,$(call scan_shift_inputs,$*))
	@$(call level_netlists,$(SCAN_SHIFT)/$*,$*)
	@$(call scan_shift_expect,$(SCAN_SHIFT)/$*,$*)
	@$(call scan_shift_run,$(SCAN_SHIFT)/$*,$*)
	@tclsh scripts/scan_shift.tcl check $(SCAN_SHIFT)/$* $*

# FOUR-STATE RESET AND TEST MODE
# The top starts from X, both resets are asserted with the clocks running, and every
# control output must then be 0 or 1. The chains are then filled in shift mode, and
# scan_out must follow them while test_mode is 1 and be 0 while it is 0. The RTL runs
# in the same harness, where every chain is still tied low.
FOUR_STATE = $(SIM_CHECKS)/four_state
FOUR_STATE_RTL = $($(TOP)_RTL) $(filter-out $($(TOP)_RTL),$($(PART)_RTL)) $(MACRO_MODELS) $(RTL_CELL_MODELS)
four_state_inputs = $(call level_inputs,$(TOP)) $(BUILD)/$(PART)/$(CHAIN_REPORT) $(BUILD)/$(TOP)/$(CHAIN_REPORT) \
  $(CELL_MODELS) $(MACRO_MODELS)

# $(call four_state_netlists,folder) copies both levels' netlists and lists the chains of
# the top with their lengths and inversions, as the scan shift does.
four_state_netlists = $(call level_netlists,$(1),$(TOP)) && $(call scan_shift_expect,$(1),$(TOP)) > /dev/null

# $(call four_state_run,folder,label,file list,chain file)
# A run that stops before its verdict shows the end of its log.
four_state_run = printf '%s\n' $(3) scripts/four_state.sv > $(1)/files.f && \
  { timeout $(SIM_WALL) $(call simulate,$(1)/files.f,four_state_idp_top,+label=$(2) +scan_chains=$(4)) > $(1)/sim.log 2>&1; \
    status=$$?; grep -h -o 'FOUR STATE: .*' $(1)/sim.log; \
    [ $$status -eq 0 ] && grep -q '^FOUR STATE: $(2) pass' $(1)/sim.log && exit 0; \
    grep -q '^FOUR STATE: $(2) FAIL' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
    echo "$(2): the four-state run failed (exit $$status), log in $(1)/sim.log"; exit 1; }

four-state: four-state-rtl four-state-$(TOP)

four-state-rtl:
	@echo "idp_top RTL: four-state reset and test mode"
	@$(call require,$(FOUR_STATE_RTL))
	@mkdir -p $(FOUR_STATE)/rtl
	@$(call four_state_run,$(FOUR_STATE)/rtl,rtl,$(FOUR_STATE_RTL),none)

four-state-$(TOP):
	@echo "$(TOP): four-state reset and test mode of the final netlists"
	@$(call require,$(four_state_inputs))
	@$(call four_state_netlists,$(FOUR_STATE)/$(TOP))
	@$(call four_state_run,$(FOUR_STATE)/$(TOP),$(TOP),$(CELL_MODELS) $(MACRO_MODELS) \
	  $(FOUR_STATE)/$(TOP)/idp_part.v $(FOUR_STATE)/$(TOP)/idp_top.v,$(FOUR_STATE)/$(TOP)/expected.txt)

# TESTBENCH ON RTL
# Every run that design.json lists for the bench, in the simulator. Sign-off runs the
# same list in Verilator.
BENCH_SIM = $(SIM_CHECKS)/bench

bench-sim:
	@echo "idp_top RTL: every bench run in the simulator"
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	  status=0; \
	  while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ',' | cut -c1-40); \
	    scripts/check_bench_log.sh "RTL, $$name" $(BENCH_SIM)/$$name.log '^BENCH PASS$$' 1 \
	      timeout $(SIM_WALL) $(call simulate,tb/idp_tb.f,idp_tb,$$run) | grep -E ': (pass|FAIL|time-out)' || status=1; \
	  done; \
	  exit $$status; }

# BIST ON THE FINAL NETLISTS
# The testbench's bist run, which starts BIST over APB and expects no fail, and its
# bist_fault run, with the fault list that design.json gives the bench. Under idp_part
# the partition's netlist stands in all four instances of the top's RTL, and under
# idp_top both levels' netlists run.
BIST_NETLIST = $(SIM_CHECKS)/bist_netlist
BIST_NETLIST_LEVELS := $(PART) $(TOP)
BIST_WALL := 900
BIST_BENCH := model/idp_model_pkg.sv tb/idp_tb.sv
BIST_FAULT_RUN = $(shell python3 -c 'import json; print(" ".join(run for run in \
  json.load(open("design.json"))["bench"]["plusargs"] if run.startswith("+test=bist_fault ")))')
BIST_PASS_LINE := ^BIST RESULT (first|second) BIST: BIST_STATUS 00000001 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 00000000$$
BIST_FAULT_LINE := ^BIST FAULT: [0-9]+ runs, 38 of 38 fail bits raised, 38 told apart$$

# $(call bist_netlist_files,folder,level)
bist_netlist_files = printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) \
  $(if $(filter $(TOP),$(2)),$(1)/idp_part.v $(1)/idp_top.v,$($(TOP)_RTL) $(1)/idp_part.v) \
  $(BIST_BENCH) > $(1)/files.f

# $(call bist_netlist_run,folder,level,run,plusargs,expected line,count)
bist_netlist_run = scripts/check_bench_log.sh "$(2) netlist, $(3)" $(1)/$(3).log '$(5)' $(6) \
  timeout $(BIST_WALL) $(call simulate,$(1)/files.f,idp_tb,$(4))

bist-netlist: $(addprefix bist-netlist-,$(BIST_NETLIST_LEVELS))

$(addprefix bist-netlist-,$(BIST_NETLIST_LEVELS)): bist-netlist-%:
	@echo "$*: BIST of every macro on the final netlists"
	@$(call require,$(call level_inputs,$*) $(CELL_MODELS) $(MACRO_MODELS) $(BIST_BENCH))
	@[ -n '$(BIST_FAULT_RUN)' ] || { echo "design.json lists no bist_fault run"; exit 1; }
	@$(call level_netlists,$(BIST_NETLIST)/$*,$*)
	@$(call bist_netlist_files,$(BIST_NETLIST)/$*,$*)
	@$(call bist_netlist_run,$(BIST_NETLIST)/$*,$*,bist,+test=bist,$(BIST_PASS_LINE),2)
	@$(call bist_netlist_run,$(BIST_NETLIST)/$*,$*,bist_fault,$(BIST_FAULT_RUN),$(BIST_FAULT_LINE),1)

# CHECK CASES
# Each case plants one fault in a copy of a final netlist. Its plant.tcl takes the
# copy of the named level's own netlist and rewrites it in place.
SCAN_SHIFT_CASES := scan_shift_skipped_flop scan_shift_crossed_chains
scan_shift_skipped_flop_LEVEL := $(PART)
scan_shift_crossed_chains_LEVEL := $(TOP)

$(addprefix case-,$(SCAN_SHIFT_CASES)): case-%:
	@$(call require,$(call scan_shift_inputs,$($*_LEVEL)))
	@$(call level_netlists,$(SCAN_SHIFT)/cases/$*,$($*_LEVEL))
	@tclsh tests/cases/$*/plant.tcl $(SCAN_SHIFT)/cases/$*/$($($*_LEVEL)_TOP).v
	@$(call scan_shift_expect,$(SCAN_SHIFT)/cases/$*,$($*_LEVEL)) > /dev/null
	@$(call scan_shift_run,$(SCAN_SHIFT)/cases/$*,$($*_LEVEL))
	@tests/cases/expect_failure.sh tests/cases/$* $(SCAN_SHIFT)/cases/$*/log \
	  tclsh scripts/scan_shift.tcl check $(SCAN_SHIFT)/cases/$* $($*_LEVEL)

FOUR_STATE_CASES := four_state_unreset_valid four_state_scan_out_ungated four_state_scan_out_closed

$(addprefix case-,$(FOUR_STATE_CASES)): case-%:
	@$(call require,$(four_state_inputs))
	@$(call four_state_netlists,$(FOUR_STATE)/cases/$*)
	@tclsh tests/cases/$*/plant.tcl $(FOUR_STATE)/cases/$*/idp_top.v
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE)/cases/$*/idp_part.v \
	  $(FOUR_STATE)/cases/$*/idp_top.v scripts/four_state.sv > $(FOUR_STATE)/cases/$*/files.f
	@tests/cases/expect_failure.sh tests/cases/$* $(FOUR_STATE)/cases/$*/log \
	  timeout $(SIM_WALL) $(call simulate,$(FOUR_STATE)/cases/$*/files.f,four_state_idp_top,+label=$* \
	  +scan_chains=$(FOUR_STATE)/cases/$*/expected.txt)

BIST_NETLIST_CASES := bist_netlist_stuck_read

$(addprefix case-,$(BIST_NETLIST_CASES)): case-%:
	@$(call require,$(call level_inputs,$(PART)) $(CELL_MODELS) $(MACRO_MODELS) $(BIST_BENCH))
	@$(call level_netlists,$(BIST_NETLIST)/cases/$*,$(PART))
	@tclsh tests/cases/$*/plant.tcl $(BIST_NETLIST)/cases/$*/idp_part.v
	@$(call bist_netlist_files,$(BIST_NETLIST)/cases/$*,$(PART))
	@tests/cases/expect_failure.sh tests/cases/$* $(BIST_NETLIST)/cases/$*/log \
	  $(call bist_netlist_run,$(BIST_NETLIST)/cases/$*,$(PART),bist,+test=bist,$(BIST_PASS_LINE),2)

SIM_CASES := $(SCAN_SHIFT_CASES) $(FOUR_STATE_CASES) $(BIST_NETLIST_CASES)

sim-cases: $(addprefix case-,$(SIM_CASES))

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)) four-state four-state-rtl four-state-$(TOP) \
  bench-sim bist-netlist $(addprefix bist-netlist-,$(BIST_NETLIST_LEVELS)) sim-cases $(addprefix case-,$(SIM_CASES))

# BENCH ON THE NETLISTS
# The bench's dedup run, which holds the checks of COUNT_CLEAR and ID, on a netlist of
# the top with the partition's final netlist in all four instances. On the final
# netlists it must pass.
BENCH_NETLIST = $(SIM_CHECKS)/bench_netlist
BENCH_NETLIST_RUN := +test=dedup
BENCH_PASS_LINE := ^BENCH PASS$$

bench-netlist-$(TOP): BENCH_NETLIST_TOP = $(TOP_FINAL)
bench-netlist-$(TOP): BENCH_NETLIST_DIR = $(BENCH_NETLIST)/$(TOP)

bench-netlist-$(TOP):
	@echo "$(TOP): the bench's dedup run on $(BENCH_NETLIST_TOP).v and $(PART_FINAL).v"
	@$(call require,$(PART_FINAL).v $(BENCH_NETLIST_TOP).v $(CELL_MODELS) $(MACRO_MODELS) $(BIST_BENCH))
	@$(call sim_netlist,$(PART_FINAL).v,$(BENCH_NETLIST_DIR)/idp_part.v)
	@$(call sim_netlist,$(BENCH_NETLIST_TOP).v,$(BENCH_NETLIST_DIR)/idp_top.v)
	@$(call bist_netlist_files,$(BENCH_NETLIST_DIR),$(TOP))
	@$(call bist_netlist_run,$(BENCH_NETLIST_DIR),$(TOP),dedup,$(BENCH_NETLIST_RUN),$(BENCH_PASS_LINE),1)

.PHONY: bench-netlist-$(TOP)
