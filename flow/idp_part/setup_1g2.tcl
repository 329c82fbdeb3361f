# CLOCK TREE
# LVT buffers cut the insertion delay, and with it the part of each path's clock that
# the 5% derates charge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# GRID
# At 1.0 um the VDD strap nearest each send buffer's pin edge runs past the buffer's
# halo, so that the rows there are fed from both ends. At 1.08 um it stopped above
# the buffer, and the row ends beside it hung 5.4 um from the next strap.
set grid_halo 1.0

# PINS
set frozen_pins flow/idp_part/pins_release_1_3.tcl
