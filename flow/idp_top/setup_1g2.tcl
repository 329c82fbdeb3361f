# CLOCK TREE
# LVT buffers cut the insertion delay, and with it the part of each path's clock that
# the 5% derates charge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# GRID
# The inverse banks' current reaches the bumps of the checkerboard, up to 50 um away,
# sideways along M8. Below y = 150 um the M8 straps are 1.5 um wide, not 1.4, which
# leaves the 1.0 um spacing of wide M8 at the 5.0 um pitch of a pair. The straps keep
# their places, so the M9 straps and their vias stay as they are.
set south_m8 {1.5 150.0}

# REPAIR
# The scan enable tree reached 442 ps of slew at SS in sign-off, over the 320 ps limit,
# on nets that both modes hold constant.
set repair_scan_ports {scan_en test_mode}

# SPARES
# At an aim of 18.5 um a repair inverter in the feed channel stood 20.7 um from its
# nearest group, since free rows count only at sample points 4 um apart. The aim is
# the partition's.
set spare_aim 17.0
