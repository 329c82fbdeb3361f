# PORT BUFFERS
buffer_ports

# SOUTHEAST SPINE
# Nothing turns over a partition, where M7 is the only signal layer. The send
# buffers of the southeast pair therefore stand in its spine, below their
# ports over u_part2.
set block [ord::get_db_block]
set part2 [[$block findInst u_part2] getBBox]
set part3 [[$block findInst u_part3] getBBox]
set spine [odb::dbRegion_create $block southeast_spine]
odb::dbBox_create $spine [$part2 xMin] [$part3 yMax] [$part2 xMax] [$part2 yMin]
foreach bterm [$block getBTerms] {
  if {![string match {snd[23]_*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $spine addInst [$iterm getInst]
    }
  }
}

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

# SOUTHEAST LAUNCH
# The southeast spine's mouth has room for the signals of each partition but
# not for the shared lane bus too. That copy of the bus is launched from the
# feed channel under u_part3: each register, with its input mux and output
# inverter, stands right below the u_part3 pin that it drives, and its wire
# rises straight over the partition on M7. The cells are held there through
# the stitching and the second placement, and legalized with the rest.
# The cells from a register's output to a pin of the partition, through the
# inverters and buffers on the way, and the pin's x. Timing repair may use a clock
# inverter (CKINV) on these nets too.
proc path_to_partition {flop partition} {
  set cells {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $partition} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
      }
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF|CKINV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "PLACEMENT: [$flop getName] reaches no pin of [$partition getName]"
}

set feed_y [expr {([[$block getDieArea] yMin] + [$part3 yMin]) / 2}]
set held {}
foreach flop [$block getInsts] {
  if {![string match {u_scatter.se_*} [$flop getName]] || ![is_scan_flop [[$flop getMaster] getName]]} continue
  lassign [path_to_partition $flop [$block findInst u_part3]] x cells
  lappend cells $flop
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $feed_y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "PLACEMENT: [llength $held] launch cells of the southeast bus under their pins"

# SCAN CHAINS
# Chains 0 to 7 are the top's own. The partitions' chains run straight from
# their ports to the partition pins.
stitch_scan_chains $scan_chains $scan_in $scan_out $sync_first_stage $scan_out_buffer
buffer_scan_out_gates $scan_out $scan_out_buffer

# PLACEMENT WITH CHAINS
global_placement -timing_driven -density $placement_density -incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# The tree builder keeps its buffers out of a region, so the spine is freed
# once the buffers have their places.
odb::dbRegion_destroy $spine

# SPARES
place_spare_groups $spare_pitch $spare_aim $macro_halo_x $spare_mix $spare_dense $spare_clock

# BARE INPUTS
# Timing-driven placement can take an input's buffer out again, so the inputs are
# checked once it is done.
buffer_bare_inputs $port_buffer
buffer_scan_out_gates $scan_out $scan_out_buffer

# CHECKS
check_constraints
check_macros
check_supply

# REPORTS
write_chain_report [report_file chains] [trace_scan_chains $scan_chains $scan_in $scan_out]
estimate_parasitics -placement
report_timing_summary

# EVERY MODE
foreach sdc [env_list MODE_SDC] {
  read_constraints $sdc
  check_constraints
}
