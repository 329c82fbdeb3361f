# PATCH FILES
# Each line names a port, the gate's master and instance, its data, enable and output
# pins and the input port on its enable. A line that does not parse stops the stage.
proc patch_read {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set gates {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 7} {
      error "PATCH: $file line $number has [llength $line] fields, not 7: $line"
    }
    lappend gates $line
  }
  if {![llength $gates]} {
    error "PATCH: $file lists no gate"
  }
  return $gates
}

# GATE AHEAD OF A PORT DRIVER
# The cell that drives the port keeps its place. Its input net moves to the gate's data
# pin, and the gate's output drives the cell's input. The gate is put on the driver's
# place, and legalization then finds it the nearest free site.
proc patch_gate_port_driver {port master_name name data enable output enable_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "PATCH: $port is not an output port"
  }
  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL" || [$enable_bterm getIoType] ne "INPUT"} {
    error "PATCH: $enable_port is not an input port"
  }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "PATCH: $port has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "PATCH: the driver [$driver getName] of $port has [llength $inputs] inputs, not one"
  }
  set driver_input [lindex $inputs 0]
  set chain_net [$driver_input getNet]

  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "PATCH: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "PATCH: an instance $name is already in the design"
  }
  set gate [odb::dbInst_create $block $master $name]
  set gate_net [odb::dbNet_create $block ${name}_out]
  $driver_input disconnect
  [$gate findITerm $data] connect $chain_net
  [$gate findITerm $enable] connect [$enable_bterm getNet]
  [$gate findITerm $output] connect $gate_net
  $driver_input connect $gate_net

  $gate setOrient [$driver getOrient]
  $gate setLocation {*}[$driver getLocation]
  $gate setPlacementStatus PLACED
  return [list $gate $driver]
}

# FIGURES AGAINST THE START
# Cells of the start that moved or were removed, and cells added since, over all
# instances, fill included.
proc patch_report_start {label snapshot} {
  set cells [dict get $snapshot cells]
  set added 0
  set moved 0
  set resized 0
  set present 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    incr present
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed [expr {[dict size $cells] - $present}]
  puts "PATCH: $label, $added cells added, $removed removed, $moved moved, $resized resized since the start"
  return [list $added $removed $moved $resized]
}
