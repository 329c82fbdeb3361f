# CHANGE DATA
# One record a line: take SPARE SERVED, net NAME, break INSTANCE PIN, make INSTANCE PIN NET.
# A # starts a comment.
proc metal_eco_read {file} {
  if {![file readable $file]} {
    error "ECO: $file is missing"
  }
  set channel [open $file]
  set records {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set arity [dict create take 3 net 2 break 3 make 4]
    set kind [lindex $words 0]
    if {![dict exists $arity $kind] || [llength $words] != [dict get $arity $kind]} {
      close $channel
      error "ECO: $file line $number is no record: $line"
    }
    lappend records [list $number {*}$words]
  }
  close $channel
  return $records
}

# A spare is free while every input is on its group's tie nets (a flop's clock on the clock
# net) and no output drives anything.
proc metal_eco_spare_free {inst clock_net} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set name [$net getName]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      if {$name ne $clock_net} {
        return 0
      }
    } elseif {$name ni [list spare_${group}_tiehi spare_${group}_tielo]} {
      return 0
    }
  }
  return 1
}

proc metal_eco_inst {name number} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: line $number names no instance $name"
  }
  return $inst
}

proc metal_eco_iterm {inst pin number} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: line $number names no pin $pin on [$inst getName]"
  }
  return $iterm
}

# CHECKS
# Spares taken must be free spares within reach of the cells they serve, and only taken
# spares may be rewired. Every pin made must first be broken or be open.
proc metal_eco_check {records reach clock_net} {
  set block [ord::get_db_block]
  set taken [dict create]
  set new_nets [dict create]
  foreach record $records {
    lassign $record number kind name served
    switch $kind {
      take {
        set inst [metal_eco_inst $name $number]
        if {![is_spare $inst]} {
          error "ECO: line $number takes $name, which is not a spare cell"
        }
        if {[dict exists $taken $name] || ![metal_eco_spare_free $inst $clock_net]} {
          error "ECO: line $number takes $name, which is already taken"
        }
        set served_inst [metal_eco_inst $served $number]
        if {[is_spare $served_inst]} {
          error "ECO: line $number has $name serve another spare, $served"
        }
        lassign [spare_center $inst] x y
        lassign [spare_center $served_inst] served_x served_y
        set distance [microns [expr {round(hypot($x - $served_x, $y - $served_y))}]]
        if {$distance > $reach} {
          error [format "ECO: line %d takes %s, %.1f um from %s, farther than %.1f um" \
            $number $name $distance $served $reach]
        }
        dict set taken $name $served
      }
      net {
        if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
          error "ECO: line $number makes net $name, which exists"
        }
        dict set new_nets $name 1
      }
    }
  }

  set open [dict create]
  foreach record $records {
    lassign $record number kind name pin net
    if {$kind ni {break make}} continue
    set inst [metal_eco_inst $name $number]
    if {[is_spare $inst] && ![dict exists $taken $name]} {
      error "ECO: line $number rewires $name, a spare that no line takes"
    }
    set iterm [metal_eco_iterm $inst $pin $number]
    set key "$name/$pin"
    if {$kind eq "break"} {
      if {[$iterm getNet] eq "NULL" || [dict exists $open $key]} {
        error "ECO: line $number breaks $key, which is open"
      }
      dict set open $key 1
      continue
    }
    if {[$iterm getNet] ne "NULL" && ![dict exists $open $key]} {
      error "ECO: line $number makes $key, which is still on [[$iterm getNet] getName]"
    }
    if {[$block findNet $net] eq "NULL" && ![dict exists $new_nets $net]} {
      error "ECO: line $number joins $key to net $net, which does not exist"
    }
    dict unset open $key
  }
  if {[dict size $open]} {
    error "ECO: pins broken and never made again: [join [dict keys $open] {, }]"
  }
  return $taken
}

# APPLY
# Taken spares and the nets that a change touches lose dont_touch. The group's tie nets
# get it back, for the spares still free on them.
proc metal_eco_apply {records} {
  set block [ord::get_db_block]
  set changed [dict create]
  set ties {}
  foreach record $records {
    lassign $record number kind name pin net
    switch $kind {
      take {
        [$block findInst $name] setDoNotTouch 0
      }
      net {
        odb::dbNet_create $block $name
        dict set changed $name 1
      }
      break {
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        if {[$old isDoNotTouch]} {
          $old setDoNotTouch 0
          lappend ties $old
        }
        dict set changed [$old getName] 1
        $iterm disconnect
      }
      make {
        set target [$block findNet $net]
        if {[$target isDoNotTouch]} {
          error "ECO: line $number joins $name/$pin to $net, which is dont_touch"
        }
        [[$block findInst $name] findITerm $pin] connect $target
        dict set changed $net 1
      }
    }
  }
  foreach net [lsort -unique $ties] {
    $net setDoNotTouch 1
  }
  return [lmap name [dict keys $changed] { $block findNet $name }]
}

# TIMING OF THE CHANGE
# Registers and output ports that the change reaches: the data fanout of every cell that
# it rewires, and every register of the pclk domain, whose clock mux it rewires, with
# the fanout of their outputs. Names lose the database's backslashes.
proc metal_eco_reached {nets reached} {
  set queue $nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set reached port:[$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} continue
        dict set reached [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

proc metal_eco_endpoints {records} {
  set block [ord::get_db_block]
  set nets {}
  foreach record $records {
    lassign $record number kind name pin net
    if {$kind ne "make"} continue
    foreach output [[$block findInst $name] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  set reached [metal_eco_reached $nets [dict create]]
  set data [metal_eco_register_pins $reached]
  foreach pin [all_registers -clock pclk -output_pins] {
    dict set reached [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      set reached [metal_eco_reached [list $net] $reached]
    }
  }

  return [list data $data pclk [metal_eco_register_pins $reached]]
}

# Data pins of the registers and the output ports among what is reached.
proc metal_eco_register_pins {reached} {
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    if {[dict exists $reached [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend endpoints $pin
    }
  }
  foreach key [dict keys $reached port:*] {
    lappend endpoints {*}[get_ports [string range $key 5 end]]
  }
  return $endpoints
}

proc metal_eco_report_timing {label sets} {
  dict for {set pins} $sets {
    metal_eco_report_set $label $set $pins
  }
}

proc metal_eco_report_set {label set pins} {
  foreach scene [sta::scenes] {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -to $pins -path_delay $delay -scenes [$scene name] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend slacks NaN
        continue
      }
      lappend slacks [expr {1e12 * [[lindex $paths 0] slack]}]
    }
    lassign $slacks setup hold
    set worst_setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set worst_hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "ECO: %s, %s, %s endpoints (%d), setup %.1f ps, hold %.1f ps; level setup %.1f ps, hold %.1f ps" \
      $label [$scene name] $set [llength $pins] $setup $hold $worst_setup $worst_hold]
  }
}
