# SIMULATION
# $(call simulate,file list,top modules,plusargs) runs in four states from X. Gate
# netlists run on the kit's cell models with their specify blocks off, at zero delay.
simulate = $(SIMULATOR) sim -nospecify --threads $(THREADS) -f $(1) $(addprefix --top ,$(2)) $(3)

# $(call simulate_window,file list,top modules,plusargs,SAIF file,scope,from ps,to ps)
# records the nets of every module under the scope (a.b.c) over the window. Library cells
# are left out of the record, and scripts/saif_pins.py gives their pins the activity of
# their nets. The simulator stops at the window's end and exits 1 there, so the run is
# judged by $(call window_ended,SAIF file,to ps), which passes only if the status file
# says that it was stopped at that time.
simulate_window = $(call simulate,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
  --activity-from $(6) -timeout $(7) --status $(4).status --status-ended
window_ended = grep -q -x "timeout $(2)" $(1).status
