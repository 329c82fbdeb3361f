source [file join [file dirname [info script]] .. flow lib design.tcl]

set partitions $::env(PARTITIONS)

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF SDC_FILE SAIF_FILE SAIF_X_FILE} {
  if {![file isfile $::env($name)] || ![file size $::env($name)]} {
    puts "POWER: missing input $::env($name)"
    exit 1
  }
}

# DESIGN
# Both levels are linked as one hierarchy at the typical corner, which is the only one the
# macros have, and every partition instance takes its own copy of the partition's parasitics.
set_thread_count $::env(THREADS)
read_libraries
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN_TOP)
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set macro_masters {}
foreach library [get_libs *] {
  if {[get_property $library filename] ni [env_list MACRO_LIB]} continue
  foreach cell [get_lib_cells [get_name $library]/*] {
    lappend macro_masters [get_name $cell]
  }
}
set access_mw [dict create {*}[string map {= " "} $::env(MACRO_ACCESS_MW)]]

# POWER BY BLOCK
# Each leaf instance is charged to the partition instance it lies in, or else to the top.
proc block_of {name partitions} {
  set first [lindex [split $name /] 0]
  if {$first in $partitions && [string first / $name] > 0} {
    return $first
  }
  return $::env(DESIGN_TOP)
}

proc block_power {partitions macro_masters access_mw} {
  set blocks [concat [list $::env(DESIGN_TOP)] $partitions]
  foreach block $blocks {
    dict set sums $block [dict create cells 0.0 macros 0.0 access 0.0 macro_count 0]
  }
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set block [block_of [get_full_name $inst] $partitions]
    set master [get_property $inst ref_name]
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {$master in $macro_masters} {
      dict with sums $block {
        set macros [expr {$macros + $total}]
        incr macro_count
        if {[dict exists $access_mw $master]} {
          set access [expr {$access + [dict get $access_mw $master] * 1e-3}]
        }
      }
    } else {
      dict with sums $block {
        set cells [expr {$cells + $total}]
      }
    }
  }
  return $sums
}

# ACTIVITY
# The first file is the virus window as simulated. The second takes every net's unknown
# time as random data, which bounds what the simulation's X leaves out.
set table [open $::env(POWER_TABLE) w]
puts $table "activity\tblock\tcells_mw\tmacros_mw\taccess_mw\tmacros"
foreach {label file} [list simulated $::env(SAIF_FILE) x_as_data $::env(SAIF_X_FILE)] {
  read_saif -scope $::env(SAIF_SCOPE) $file

  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "POWER: the activity annotation report could not be read"
    exit 1
  }
  puts "POWER: $label activity from [file tail $file], $unannotated pins without it"
  if {$unannotated > $::env(UNANNOTATED_LIMIT)} {
    puts "POWER: more pins without activity than the limit of $::env(UNANNOTATED_LIMIT)"
    exit 1
  }

  set ::env(STAGE) power_$label
  report_power > [report_file groups]
  report_power -highest_power_instances 40 > [report_file instances]

  dict for {block sums} [block_power $partitions $macro_masters $access_mw] {
    dict with sums {
      puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%d" $label $block \
        [expr {$cells * 1e3}] [expr {$macros * 1e3}] [expr {$access * 1e3}] $macro_count]
    }
  }
}
close $table
puts "POWER: done"
