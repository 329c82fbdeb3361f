# TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# COMMAND LINES
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl
RUN_ROUTER = $(ROUTER) -exit -no_splash -threads $(THREADS)
RUN_EQUIVALENCE = EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh
EQUIV_WALL := 900

# VERSIONS
tool-versions:
	@$(SYNTHESIS) --version | head -1
	@$(ROUTER) --version | head -1
	@$(SIMULATOR) --version | head -1
	@$(EQUIVALENCE) --version | head -1

.PHONY: tool-versions
