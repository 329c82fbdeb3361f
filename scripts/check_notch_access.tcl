read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
set top $::env(DESIGN_TOP)
set master [[ord::get_db] findMaster $top]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# PINS INSIDE THE OUTLINE
# Every signal pin that touches no side of the block's box stands on a notch edge. A pin
# drawn along x faces the notch to its east, one drawn along y the notch to its north.
set inner {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x1 <= 0 || $y1 <= 0 || $x2 >= $width || $y2 >= $height} continue
  lappend inner [list [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]
}
if {![llength $inner]} {
  error "NOTCH: no pin of $top stands inside its outline"
}

# CHIP
# The block sits 9.6 um from the chip's origin, a whole number of every track pitch, and
# each pin gets a chip port straight across the notch on its own layer and track.
set offset [expr {round(9.6 * $units)}]
set chip_width [expr {$width + 2 * $offset}]
set chip_height [expr {$height + 2 * $offset}]
set buses [dict create]
set ports {}
set index 0
foreach pin $inner {
  lassign $pin name direction layer x1 y1 x2 y2
  set port p$index
  incr index
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit $port
  } else {
    dict set buses $name {} $port
  }
  if {$x2 - $x1 >= $y2 - $y1} {
    set location [list [expr {$chip_width - 100}] [expr {($y1 + $y2) / 2 + $offset}]]
    set size [list 200 [expr {$y2 - $y1}]]
  } else {
    set location [list [expr {($x1 + $x2) / 2 + $offset}] [expr {$chip_height - 100}]]
    set size [list [expr {$x2 - $x1}] 200]
  }
  lappend ports [list $port [expr {$direction eq "OUTPUT" ? "output" : "input"}] $layer $location $size]
}

set connections {}
dict for {name bits} $buses {
  if {[dict exists $bits {}]} {
    lappend connections ".$name\([dict get $bits {}]\)"
    continue
  }
  set width_bits [llength [dict keys $bits]]
  set wires {}
  for {set bit [expr {$width_bits - 1}]} {$bit >= 0} {incr bit -1} {
    if {![dict exists $bits $bit]} {
      error "NOTCH: bus $name has bits inside the outline and bit $bit elsewhere"
    }
    lappend wires [dict get $bits $bit]
  }
  lappend connections ".$name\({[join $wires {, }]}\)"
}
file mkdir $::env(CHECK_DIR)
set netlist [file join $::env(CHECK_DIR) chip.v]
set channel [open $netlist w]
puts $channel "module chip ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  puts $channel "  [lindex $port 1] [lindex $port 0];"
}
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design chip
set micron [expr {1.0 / $units}]
initialize_floorplan -die_area [list 0 0 [expr {$chip_width * $micron}] [expr {$chip_height * $micron}]] \
  -core_area [list 0 0 [expr {$chip_width * $micron}] [expr {$chip_height * $micron}]] -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_inst -name u_block -location [list [expr {$offset * $micron}] [expr {$offset * $micron}]] -orientation R0 -status FIRM
foreach port $ports {
  lassign $port name direction layer location size
  place_pin -pin_name $name -layer $layer -location [lmap value $location {expr {$value * $micron}}] \
    -pin_size [lmap value $size {expr {$value * $micron}}]
}

# ROUTING
set drc [file join $::env(CHECK_DIR) drc.rpt]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
if {[catch {
  global_route -allow_congestion
  detailed_route -output_drc $drc
} message]} {
  puts "NOTCH: routing to the [llength $inner] pins inside the outline failed: $message"
  exit 1
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set violations 0
if {[file exists $drc]} {
  set channel [open $drc]
  set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
}
puts "NOTCH: [llength $inner] pins inside the outline, $routed nets routed to them, $violations violations"
if {$routed != [llength $inner] || $violations} {
  puts "NOTCH: FAIL"
  exit 1
}
puts "NOTCH: pass"
