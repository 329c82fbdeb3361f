# CLOCK TREE
# LVT buffers cut the insertion delay, and with it the part of each path's clock that
# the 5% derates charge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# GRID
# The core's VDD strap at x = 184.524 um ends 24 nm short of a 1.0 um halo round slice
# 3's send buffer, and pdngen still stops it above the buffer, so the last 5.4 um of
# those rows hang from the strap to the west. At 0.9 um it runs down past the buffer.
set grid_halo 0.9

# PINS
set frozen_pins flow/idp_part/pins_release_1_3.tcl
