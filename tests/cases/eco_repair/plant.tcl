source [file join $lib_dir eco.tcl]

proc swap_flavour {inst from to} {
  set master [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" twin]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $twin]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

proc swap_paths {paths from to} {
  set swapped 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        incr swapped [swap_flavour $inst $from $to]
      }
    }
  }
  return $swapped
}

# TIMING
unset_case_analysis [get_ports $scan_mode_ports]
eco_read_extracted [stage_file .spef] {slow fast}

# PLANTED VIOLATIONS
# The cells of the twenty slowest paths take their RVT twins and those of the ten fastest
# their LVT twins. Both keep the footprint and pins, so the wires still fit. A fanout limit
# of 60 catches the widest nets.
set slow_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
set fast_paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1]
puts "PLANT: [swap_paths $slow_paths L R] cells to RVT, [swap_paths $fast_paths R L] cells to LVT"
set_max_fanout 60 [current_design]

source flow/idp_part/eco.tcl
