# TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# HOOKS
# Options of the router's own, which the flow's stage scripts call by proc.
ROUTER_HOOKS := tools/router_hooks.tcl

# COMMAND LINES
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl
RUN_ROUTER = ROUTER_HOOKS=$(ROUTER_HOOKS) $(ROUTER) -exit -no_splash -threads $(THREADS)
RUN_EQUIVALENCE = EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh
EQUIV_WALL := 900

# VERSIONS
tool-versions:
	@$(SYNTHESIS) --version | head -1
	@$(ROUTER) --version | head -1
	@$(SIMULATOR) --version | head -1
	@$(EQUIVALENCE) --version | head -1

.PHONY: tool-versions
