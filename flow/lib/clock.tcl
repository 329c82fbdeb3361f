# MACRO CLOCK LEAD
# The clock at a macro's clock pin against that at the register which ends its worst
# read path, both as capture arrivals at the slow corner, so that the derates treat them
# alike. Positive when the macro is clocked first. A table's read data also returns to
# its own write data, and those paths are passed over. Gives the lead and the register's
# pin, or nothing where only ports remain. Further arguments go to the path search.
proc macro_clock_lead {inst_name clock_pin data_pins args} {
  set plain_name [string map {\\ {}} $inst_name]
  set ends [find_timing_paths -from [get_pins $inst_name/$clock_pin] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "CLOCKS: no timed path leaves $inst_name/$clock_pin"
  }
  set capture ""
  foreach end $ends {
    set end_pin [get_full_name [[$end vertex] pin]]
    if {[regexp {^(.*)/[^/]+$} $end_pin -> end_inst] && $end_inst ne $plain_name} {
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      break
    }
  }
  if {$capture eq ""} {
    return ""
  }
  set checks [find_timing_paths -to [get_pins $inst_name/$data_pins] -path_delay max -group_path_count 1 {*}$args]
  if {![llength $checks]} {
    error "CLOCKS: no timed path reaches $inst_name/$data_pins"
  }
  set macro [sta::time_sta_ui [[lindex $checks 0] target_clk_delay]]
  return [list [expr {$capture - $macro}] $end_pin]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A macro clocked after the registers that its read data feeds gets a buffer of its own,
# hung on a net one to three buffers up the tree and placed at its leaf buffer, so that the
# upper net gains one buffer's input and no long wire. Every such net and size is timed,
# and the one that clocks the macro ahead by the aim, or by the least above it, is kept,
# since each ps of lead comes off the paths into the macro. The walk stops at any cell
# that is not a buffer, so that no macro leaves its clock gate.
proc lead_macro_clocks {masters aim buffers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pins {clk addr_in* rclk raddr_in*}
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set name [$inst getName]
    foreach {clock_pin data_pins} $pins {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL"} continue
      estimate_parasitics -placement
      set lead [lindex [macro_clock_lead $name $clock_pin $data_pins] 0]
      if {$lead eq ""} {
        puts "CLOCKS: $name/$clock_pin feeds only itself or a port"
        continue
      }
      if {$lead >= $aim} {
        puts [format "CLOCKS: %s/%s leads by %.1f ps" $name $clock_pin $lead]
        continue
      }

      set leaf_net [$iterm getNet]
      set leaf [net_driver $leaf_net]
      if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        error "CLOCKS: $name/$clock_pin is not driven by a clock buffer"
      }
      lassign [[$leaf getInst] getLocation] x y
      set sources {}
      set driver $leaf
      foreach level {1 2 3} {
        set above [[[$driver getInst] findITerm A] getNet]
        lappend sources $above
        set driver [net_driver $above]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      }

      # CANDIDATES
      set best {}
      foreach source $sources {
        foreach buffer $buffers {
          set cell [odb::dbInst_create $block [$db findMaster $buffer] macro_clock_lead_$added]
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          set net [odb::dbNet_create $block ${clock_pin}_lead_$added]
          $net setSigType CLOCK
          [$cell findITerm A] connect $source
          [$cell findITerm Y] connect $net
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics -placement
          set trial [lindex [macro_clock_lead $name $clock_pin $data_pins] 0]
          $iterm disconnect
          $iterm connect $leaf_net
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
          set trial_row [list $trial [$source getName] $buffer]
          if {![llength $best]} {
            set best $trial_row
          } elseif {[lindex $best 0] < $aim} {
            if {$trial > [lindex $best 0]} {
              set best $trial_row
            }
          } elseif {$trial >= $aim && $trial < [lindex $best 0]} {
            set best $trial_row
          }
        }
      }

      lassign $best trial source_name buffer
      set cell [odb::dbInst_create $block [$db findMaster $buffer] macro_clock_lead_$added]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${clock_pin}_lead_$added]
      $net setSigType CLOCK
      [$cell findITerm A] connect [$block findNet $source_name]
      [$cell findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      incr added
      puts [format "CLOCKS: %s/%s led by %.1f ps, now by %.1f ps on %s from %s" $name $clock_pin \
        $lead $trial $buffer $source_name]
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "CLOCKS: $added macro clock pins given buffers of their own"
}
