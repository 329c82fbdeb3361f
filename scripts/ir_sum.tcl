# Static IR at each partition instance: the top's worst drop at the instance's supply
# pins plus the partition's own worst drop, per rail, scaled to 1.25 times virus power.
#   tclsh scripts/ir_sum.tcl TOP_IR_DIR PARTITION_IR_DIR "INSTANCES" SCALE LIMIT_PCT SUPPLY_V

lassign $argv top_dir part_dir instances scale limit supply
if {[llength $argv] != 6 || ![string is double -strict $supply] || $supply <= 0} {
  puts "IR: usage: ir_sum.tcl TOP_IR_DIR PARTITION_IR_DIR INSTANCES SCALE LIMIT_PCT SUPPLY_V"
  exit 2
}

# VOLTAGE FILES
# Each row is instance, terminal, layer, x, y and voltage. Drops are taken from the
# analysis' supply voltage, not from the highest voltage in a file, since no instance
# pin of the top sits exactly at its sources.
proc read_voltages {file} {
  if {![file readable $file]} {
    puts "IR: $file is missing"
    exit 1
  }
  set channel [open $file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    puts "IR: $file has an unknown header: $header"
    exit 1
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "IR: $file: unreadable line: $line"
      exit 1
    }
    lappend rows [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  if {![llength $rows]} {
    puts "IR: $file holds no voltages"
    exit 1
  }
  return $rows
}

set top VDD
foreach {instance volts} [read_voltages [file join $top_dir VDD.voltage.csv]] {
  if {$volts > $supply} {
    puts "IR: the top's VDD file holds $volts V, above the supply of $supply V"
    exit 1
  }
}
puts [format "IR: supply %.3f V, scale %s, limit %s%%" $supply $scale $limit]

# Drop in volts of a row: below the supply on VDD, above zero on VSS.
proc drop {net volts} {
  global supply
  return [expr {$net eq "VDD" ? $supply - $volts : $volts}]
}

set failed 0
foreach net {VDD VSS} {
  set own 0.0
  foreach {instance volts} [read_voltages [file join $part_dir $net.voltage.csv]] {
    set own [expr {max($own, [drop $net $volts])}]
  }
  set at_pins [dict create]
  set top_worst 0.0
  foreach {instance volts} [read_voltages [file join $top_dir $net.voltage.csv]] {
    set value [drop $net $volts]
    set top_worst [expr {max($top_worst, $value)}]
    if {$instance in $instances} {
      dict set at_pins $instance [expr {max([expr {[dict exists $at_pins $instance] ? [dict get $at_pins $instance] : 0.0}], $value)}]
    }
  }

  set percent [expr {100.0 * $top_worst * $scale / $supply}]
  puts [format "IR: %s top %.2f%% at virus power, %.2f%% scaled" $net [expr {100.0 * $top_worst / $supply}] $percent]
  if {$percent > $limit} {
    set failed 1
  }
  foreach instance $instances {
    if {![dict exists $at_pins $instance]} {
      puts "IR: $net has no voltage at the pins of $instance"
      set failed 1
      continue
    }
    set total [expr {[dict get $at_pins $instance] + $own}]
    set percent [expr {100.0 * $total * $scale / $supply}]
    puts [format "IR: %s %s top %.2f%% + own %.2f%% = %.2f%% at virus power, %.2f%% scaled" $net $instance \
      [expr {100.0 * [dict get $at_pins $instance] / $supply}] [expr {100.0 * $own / $supply}] \
      [expr {100.0 * $total / $supply}] $percent]
    if {$percent > $limit} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "IR FAIL"
  exit 1
}
puts "IR PASS"
