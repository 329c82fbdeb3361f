# SIMULATION
# $(call simulate,file list,top modules,plusargs) runs in four states from X. Gate
# netlists run on the kit's cell models with their specify blocks off, at zero delay.
simulate = $(SIMULATOR) sim -nospecify --threads $(THREADS) -f $(1) $(addprefix --top ,$(2)) $(3)

# $(call simulate_window,file list,top modules,plusargs,SAIF file,scope,from ps,to ps)
# records the nets of every module under the scope (a.b.c) over the window. Library cells
# are left out of the record, and scripts/saif_pins.py gives their pins the activity of
# their nets. The simulator stops at the window's end and exits 1 there, so the run is
# judged by $(call window_ended,SAIF file,to ps,clock period ps), which passes only if the
# status file says that it was stopped within one clock period before that time: a clock
# that is no whole number of ps leaves its last event short of it.
simulate_window = $(call simulate,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
  --activity-from $(6) -timeout $(7) --status $(4).status --status-ended
window_ended = awk -v end=$(2) -v period=$(3) '$$1 == "timeout" && $$2 <= end && $$2 > end - period { found = 1 } \
  END { exit !found }' $(1).status
