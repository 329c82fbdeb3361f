# CLOCK TREE
# LVT buffers cut the insertion delay, and with it the part of each path's clock that
# the 5% derates charge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# GRID
# The inverse banks' and south rows' current reaches the bumps of the checkerboard, up
# to 50 um away, along M8. M8 straps of 2.0 um at a 6.0 um pitch for a VDD and VSS pair
# carry 19% more metal than 1.4 um at 5.0 um, and keep the 1.0 um spacing of wide M8.
# M9, whose straps are the abstract's supply pins under the bumps, stays as it is.
set grid_straps {
  M5 0.12  5.4 0.300
  M6 0.288 5.4 0.513
  M7 0.544 5.4 2.000
  M8 2.0   6.0 3.750
  M9 1.4   5.0 3.750
}

# REPAIR
# The scan enable tree reached 442 ps of slew at SS in sign-off, over the 320 ps limit,
# on nets that both modes hold constant.
set repair_scan_ports {scan_en test_mode}
