# ASAP7 scan twins: DFFHQNx1..3 become SDFHx1..3, which keep D, CLK and QN and add SE and SI.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} $master_name {SDFHx\1_ASAP7_75t_\2} twin]} {
    return $twin
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [string match SDFHx*_ASAP7_75t_* $master_name]
}

# Replaces every flop that has a scan twin, keeps its connections and ties SE to the
# scan enable. The database's swapMaster refuses a master with more pins, so each flop is
# rebuilt.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set plain {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend plain [$inst getName]
      continue
    }

    set name [$inst getName]
    set placement [list [$inst getPlacementStatus] [$inst getOrient] [$inst getLocation]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    lassign $placement status orient location
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  global_connect
  puts "SCAN: $swapped flops swapped to scan flops, [llength $plain] left plain"
  if {[llength $plain]} {
    puts "SCAN: left plain: [join $plain {, }]"
  }
  return $swapped
}

# SCAN OUTPUT GATES
# A level whose scan outputs are held at 0 outside test mode sets scan_out_gate in its
# setup to the gates' instance pattern and scan_out_gate_enable to the input port on
# their other pin. Levels without gates set neither.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether a net carries the input port's value, through buffers and pairs of inverters.
# Repair may share an inverter of other logic, such as a clock mux's, to rebuffer the port.
proc driven_by_port {net port} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# The chain input of a scan output gate: the gate's one input whose net does not come
# from the enable port. Empty for a cell that is no such gate.
proc scan_out_gate_chain_pin {inst} {
  if {![info exists ::scan_out_gate] || ![string match $::scan_out_gate [$inst getName]]} {
    return ""
  }
  set chain_pins {}
  set enabled 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [driven_by_port $net $::scan_out_gate_enable]} {
      incr enabled
    } else {
      lappend chain_pins $iterm
    }
  }
  if {$enabled != 1 || [llength $chain_pins] != 1} {
    error "SCAN: [$inst getName] matches $::scan_out_gate but has no single input on $::scan_out_gate_enable and one other"
  }
  return [lindex $chain_pins 0]
}

# The chain input of the gate that drives a scan output port's net, directly or through
# buffers. Empty where no gate stands there.
proc scan_out_gate_input {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set pin [scan_out_gate_chain_pin $inst]
    if {$pin ne ""} {
      return $pin
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Every port that switches needs a buffer of its own. The port buffering skips a scan output
# whose gate is held at 0 by the functional mode's case analysis, so the buffer is added here
# between the gate and the port.
proc buffer_scan_out_gates {scan_out buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match "$scan_out\\\[*" [$bterm getName]]} continue
    set out_net [$bterm getNet]
    set driver [net_driver $out_net]
    if {$driver eq "" || [scan_out_gate_chain_pin [$driver getInst]] eq ""} continue
    set gate [$driver getInst]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "output_$name"]
    set gate_net [odb::dbNet_create $block "${name}_gated"]
    $driver disconnect
    $driver connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "SCAN: $added scan outputs buffered after their gates"
  return $added
}

# Stitches the scan flops into chains by location. The core is cut into one vertical strip
# a chain, with equal counts; a chain runs down the west half of its strip and back up the
# east half, so that it starts and ends near the port edge. A synchronizer's first stage is
# always followed by its second, so that no chain ends on it or takes its output elsewhere.
proc stitch_scan_chains {chains scan_in scan_out first_stage_pattern buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # units of one flop, or of a synchronizer's two stages
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set units {}
  set seconds {}
  foreach name [lsort -dictionary [dict keys $flops]] {
    if {[string match $first_stage_pattern $name]} {
      set second [string map {stage1 stage2} $name]
      if {![dict exists $flops $second]} {
        error "SCAN: $name has no second stage $second among the scan flops"
      }
      lappend seconds $second
      lappend units [list [dict get $flops $name] [dict get $flops $second]]
    }
  }
  foreach name [lsort -dictionary [dict keys $flops]] {
    if {$name in $seconds || [string match $first_stage_pattern $name]} continue
    lappend units [list [dict get $flops $name]]
  }

  # strips of equal count, by x
  set placed [lmap unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y $unit
  }]
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $placed $first $last]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $middle end]]
    set members {}
    foreach entry [concat $down $up] {
      lappend members {*}[lindex $entry 2]
    }
    lappend ordered $members
  }

  # nets from scan_in through the chain to scan_out
  set gated 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $ordered $chain]
    # Each port gets a buffer of its own, as every port that switches must.
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $net
      }
    }

    # The RTL ties the chain's end low. Where a scan output gate stands before the port,
    # its chain input takes the last flop, and otherwise the port buffer does.
    set out_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
    set input [scan_out_gate_input $out_net]
    if {$input eq ""} {
      set driver [net_driver $out_net]
      set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        if {$driver ne ""} {
          $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
      }
      set input [$buffer findITerm A]
    } else {
      incr gated
    }
    $input disconnect
    $input connect $net
  }

  # Buffers and tie cells left without a load, such as those that held the scan outputs
  # low, are removed.
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }

  global_connect
  puts "SCAN: $total units stitched into $chains chains, lengths [lmap members $ordered { llength $members }]"
  if {$gated} {
    puts "SCAN: $gated chains end on a scan output gate"
  }
}

# Follows one link of a chain from a net, through buffers, inverters and scan output gates,
# to the scan inputs and scan outputs that it reaches, each with the inversions on the way.
proc next_scan_links {net scan_out} {
  set pending [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match BUF* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(CK)?INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } elseif {[scan_out_gate_chain_pin $inst] eq $iterm} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      }
    }
  }
  return $found
}

# Traces every chain from its scan input to its scan output. Each result holds the chain's
# flops, its inversion parity (1 when scan_out shows the complement of what entered) and any
# break. A scan flop inverts from SI to QN. Timing-driven placement may buffer a chain link
# with a clock inverter (CKINVDC), which counts as an inverter.
proc trace_scan_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set traces {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set members {}
    set inversions 0
    set fault ""
    while 1 {
      set links [next_scan_links $net $scan_out]
      set from [expr {[llength $members] ? [[lindex $members end] getName] : "$scan_in\[$chain\]"}]
      if {[llength $links] != 1} {
        set fault [expr {[llength $links] ? "forks after $from" : "breaks after $from"}]
        break
      }
      lassign [lindex $links 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {$object ne "$scan_out\[$chain\]"} {
          set fault "ends at $object"
        }
        break
      }
      if {$object in $members} {
        set fault "passes [$object getName] twice"
        break
      }
      lappend members $object
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    lappend traces [dict create chain $chain members $members parity [expr {$inversions % 2}] fault $fault]
  }
  return $traces
}

proc write_chain_report {file traces} {
  set channel [open $file w]
  puts $channel "chain length inverted first last"
  foreach trace $traces {
    set members [dict get $trace members]
    set ends [expr {[llength $members] ? "[[lindex $members 0] getName] [[lindex $members end] getName]" : "- -"}]
    puts $channel "[dict get $trace chain] [llength $members] [dict get $trace parity] $ends"
    if {[dict get $trace fault] ne ""} {
      error "SCAN: chain [dict get $trace chain] [dict get $trace fault]"
    }
  }
  close $channel
}
