# SIMULATION
# $(call simulate,file list,top module,plusargs) runs in four states from X. Gate
# netlists run on the kit's cell models with their specify blocks off, at zero delay.
simulate = $(SIMULATOR) sim -nospecify --threads $(THREADS) -f $(1) --top $(2) $(3)
