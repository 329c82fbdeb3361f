# Two cells in five of the placed partition take their SLVT twins.
read_lef -library [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_SL_1x_220121a.lef]
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
  if {[incr index] % 5 >= 2} continue
  # Spare cells are dont_touch, which refuses a new master.
  if {[$inst isDoNotTouch]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
source scripts/check_vt.tcl
