proc fail {message} {
  puts "SHIFT: FAIL, $message"
  exit 1
}

proc read_lines {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Chain report rows as {length inverted}, checked for order and against the scan flops
# that the netlist holds.
proc read_chains {report netlist} {
  set lines [read_lines $report]
  if {[lindex $lines 0] ne "chain length inverted first last"} {
    fail "$report does not start with the chain report's header"
  }
  set chains {}
  set total 0
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+) (\d+) ([01]) \S+ \S+$} $line -> chain length inverted]} {
      fail "cannot read '$line' in $report"
    }
    if {$chain != [llength $chains]} {
      fail "$report lists chain $chain out of order"
    }
    if {$length == 0} {
      fail "$report gives chain $chain no flops"
    }
    lappend chains [list $length $inverted]
    incr total $length
  }
  if {![llength $chains]} {
    fail "$report lists no chains"
  }

  if {![file readable $netlist]} {
    fail "$netlist is missing"
  }
  set channel [open $netlist]
  # Spare flops are on no chain.
  set flops [regexp -all -line {^ SDFH\S+ (?!spare_)} [read $channel]]
  close $channel
  if {$flops != $total} {
    fail "$netlist holds $flops scan flops, but the chains of $report hold $total"
  }
  return $chains
}

# Bits of one chain's pattern: runs of 0 and 1, alternations, then a sequence of its own
# from a xorshift generator, so that no two chains and no two shifts of one look alike.
proc pattern_bits {chain count} {
  set bits [string repeat 0 8][string repeat 1 8][string repeat 01 8][string repeat 0011 4]
  set state [expr {(0x9E3779B9 ^ (($chain + 1) * 0x85EBCA6B)) & 0xFFFFFFFF}]
  while {[string length $bits] < $count} {
    set state [expr {($state ^ ($state << 13)) & 0xFFFFFFFF}]
    set state [expr {$state ^ ($state >> 17)}]
    set state [expr {($state ^ ($state << 5)) & 0xFFFFFFFF}]
    append bits [expr {$state & 1}]
  }
  return [string range $bits 0 [expr {$count - 1}]]
}

proc write_expected {directory netlist report {part_netlist ""} {part_report ""} {instances ""}} {
  # EXPECTED CHAINS
  # Chains of the level come first, then each partition's in the order of its instances.
  set expected {}
  foreach entry [read_chains $report $netlist] {
    lassign $entry length inverted
    lappend expected [list $length $inverted "[file rootname [file tail $netlist]] chain [llength $expected]"]
  }
  if {$part_report ne ""} {
    set part_chains [read_chains $part_report $part_netlist]
    foreach instance $instances {
      set index 0
      foreach entry $part_chains {
        lassign $entry length inverted
        lappend expected [list $length $inverted "$instance chain $index"]
        incr index
      }
    }
  }

  # PATTERNS
  # Each pattern is longer than the longest chain, and the run goes on with zeros until
  # the last pattern bit has left the longest chain.
  set longest [tcl::mathfunc::max {*}[lmap entry $expected { lindex $entry 0 }]]
  set pattern_length [expr {$longest + 64}]
  set cycles [expr {$pattern_length + $longest + 8}]
  set patterns {}
  for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    lappend patterns [pattern_bits $chain $pattern_length][string repeat 0 [expr {$cycles - $pattern_length}]]
  }

  file mkdir $directory
  set channel [open [file join $directory expected.txt] w]
  puts $channel "pattern $pattern_length"
  set chain 0
  foreach entry $expected {
    lassign $entry length inverted source
    puts $channel "$chain $length $inverted $source"
    incr chain
  }
  close $channel

  # Rows hold the highest chain first, as a binary literal of scan_in does.
  set channel [open [file join $directory patterns.txt] w]
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set row ""
    for {set chain [expr {[llength $patterns] - 1}]} {$chain >= 0} {incr chain -1} {
      append row [string index [lindex $patterns $chain] $cycle]
    }
    puts $channel $row
  }
  close $channel
  puts "SHIFT: [llength $expected] chains, patterns of $pattern_length bits over $cycles cycles"
}

proc invert {bits} {
  return [string map {0 1 1 0} $bits]
}

proc check_shift {directory level} {
  set expected_lines [read_lines [file join $directory expected.txt]]
  set pattern_rows [read_lines [file join $directory patterns.txt]]
  set observed_rows [read_lines [file join $directory observed.txt]]
  if {![regexp {^pattern (\d+)$} [lindex $expected_lines 0] -> pattern_length]} {
    fail "[file join $directory expected.txt] has no pattern length"
  }
  set expected [lrange $expected_lines 1 end]
  set chains [llength $expected]

  # RECORD
  set cycles [llength $pattern_rows]
  if {[llength $observed_rows] != $cycles} {
    fail "the simulation recorded [llength $observed_rows] of $cycles cycles"
  }
  foreach row $observed_rows {
    if {![regexp "^\[01xz\]{$chains}\$" $row]} {
      fail "cannot read '$row' as the scan outputs of $chains chains"
    }
  }
  set column [expr {$chains - 1}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set applied($chain) ""
    set seen($chain) ""
  }
  foreach pattern_row $pattern_rows observed_row $observed_rows {
    for {set chain 0} {$chain < $chains} {incr chain} {
      append applied($chain) [string index $pattern_row [expr {$column - $chain}]]
      append seen($chain) [string index $observed_row [expr {$column - $chain}]]
    }
  }

  # CHAINS
  # A chain of length L must give pattern bit n back in cycle n + L, complemented if the
  # chain inverts. Where it does not, the first shift that gives the pattern back is named.
  set failed 0
  foreach line $expected {
    if {![regexp {^(\d+) (\d+) ([01]) (.+)$} $line -> chain length inverted source]} {
      fail "cannot read '$line' in [file join $directory expected.txt]"
    }
    set pattern [string range $applied($chain) 0 [expr {$pattern_length - 1}]]
    set wanted $pattern
    set polarity "not inverted"
    if {$inverted} {
      set wanted [invert $pattern]
      set polarity inverted
    }
    set window [string range $seen($chain) $length [expr {$length + $pattern_length - 1}]]
    if {$window eq $wanted} {
      puts "SHIFT: chain $chain ($source), $length flops, $polarity: pass"
      continue
    }

    incr failed
    set found ""
    for {set shift 0} {$shift + $pattern_length <= $cycles} {incr shift} {
      set window [string range $seen($chain) $shift [expr {$shift + $pattern_length - 1}]]
      if {$window eq $pattern} {
        set found "the pattern comes back after $shift cycles, not inverted"
      } elseif {$window eq [invert $pattern]} {
        set found "the pattern comes back after $shift cycles, inverted"
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      set found "the pattern never comes back"
    }
    puts "SHIFT: chain $chain ($source), $length flops, $polarity: FAIL, $found"
  }

  if {$failed} {
    puts "SHIFT: $level FAIL, $failed of $chains chains"
    exit 1
  }
  puts "SHIFT: $level pass, $chains chains"
}

switch -- [lindex $argv 0] {
  expect {
    if {[llength $argv] ni {4 7}} {
      fail "usage: scan_shift.tcl expect DIR NETLIST REPORT ?PART_NETLIST PART_REPORT INSTANCES?"
    }
    write_expected {*}[lrange $argv 1 end]
  }
  check {
    if {[llength $argv] != 3} {
      fail "usage: scan_shift.tcl check DIR LEVEL"
    }
    check_shift {*}[lrange $argv 1 end]
  }
  default {
    fail "usage: scan_shift.tcl expect|check ..."
  }
}
