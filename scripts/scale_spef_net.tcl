proc scale_spef_net {source target instance pin factor} {
  set input [open $source]
  set output [open $target w]
  set index ""
  set block {}
  set scaled 0
  while {[gets $input line] >= 0} {
    # NAME MAP
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key name] && [string map {\\ {}} $name] eq $instance} {
      set index $key
    }

    # NETS
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      continue
    }
    if {![llength $block]} {
      puts $output $line
      continue
    }
    lappend block $line
    if {$line ne "*END"} continue
    if {$index ne "" && [lsearch -exact -index 1 [lsearch -all -inline $block {\*I *}] $index:$pin] >= 0} {
      set section ""
      set block [lmap entry $block {
        if {[regexp {^\*(D_NET|CONN|CAP|RES)} $entry -> section] && $section ne "D_NET"} {
          set entry
        } elseif {$section in {D_NET CAP} && [regexp {^(.* )(\S+)$} $entry -> head value]} {
          set entry $head[expr {$value * $factor}]
        } else {
          set entry
        }
      }]
      incr scaled
    }
    puts $output [join $block \n]
    set block {}
  }
  close $input
  close $output
  if {$scaled != 1} {
    file delete $target
    error "$source: $scaled nets reach $instance:$pin"
  }
}
