# SLVT SHARE
# Logic cells by threshold flavour. Fill, taps, macros and hardened blocks are left out.
set block [ord::get_db_block]
set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  error "VT: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "VT: $::env(BLOCK) has no logic cells"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT: %s %d logic cells, RVT %d, LVT %d, SLVT %d (%.1f%%), limit %s%%" $::env(BLOCK) $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $::env(SLVT_LIMIT_PCT)]
if {$share > $::env(SLVT_LIMIT_PCT)} {
  error [format "VT: SLVT share %.1f%% is over the limit" $share]
}
puts "VT: met"
