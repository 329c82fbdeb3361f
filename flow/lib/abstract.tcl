source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)

# The models leave out the port drivers, which the top times itself.
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${top}_$corner -cell_name $top [file join $::env(ABSTRACT_DIR) ${top}_$corner.lib]
# The slow corner's session also writes the abstract.
if {$corner ne "ss"} {
  exit
}
set lef [file join $::env(ABSTRACT_DIR) $top.lef]
write_abstract_lef -bloat_occupied_layers $lef

# SUPPLY PIN SEGMENTS
# The drop analysis feeds a block's current into the middle of each of its supply pin
# rectangles. Each supply strap is therefore given as segments of at most one top strap
# pitch, so that the current enters the top's grid along the whole strap, as it leaves
# it in the block's own analysis. The metal is the same.
set segment 5.4
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set pin ""
set rewritten {}
set segments 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set count [expr {int(ceil(($x2 - $x1) / $segment))}]
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {$x1 + $index * ($x2 - $x1) / $count}]
      set right [expr {$index == $count - 1 ? $x2 : $x1 + ($index + 1) * ($x2 - $x1) / $count}]
      lappend rewritten [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
      incr segments
    }
    continue
  }
  lappend rewritten $line
}
if {!$segments} {
  error "ABSTRACT: no supply pin rectangle in $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $rewritten \n]
close $channel
puts "ABSTRACT: supply pins written as $segments segments"

