# OUTLINE
set target_utilization 0.52
set aspect_ratio 2.0
# The core holds the routed layout's 8,900 um2 of cells and macros at the target
# utilization. Its width is whole 1.728 um steps of the top's grid, and its 328 rows
# give a die 91.8 um high, which puts both long edges clear of the top's M4 and M6
# tracks and brings the top's channels to 11.88 um (doc/plan.rst, Floorplan).
set frozen_core {193.536 88.560}
set macro_halo 1.08
# The core's M5 straps stop at this distance from each macro.
set grid_halo $macro_halo
# Rows narrower than 14 um beside a macro get no taps, so every logic column is kept wider.
set min_logic_column 14.0

# MACROS
set table_master fakeram_256x64
set send_master fakeregfile_128x64

# LAYERS
set signal_layers M2-M6
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set supply_pin_layer M6

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set sync_first_stage *stage1*
set scan_out_buffer BUFx4_ASAP7_75t_R

# SPARES
# A group on a staggered 28 um grid over the free rows, one more at each engine's queue and
# each verdict lane, and more where a cell or row is farther than the aim from every group.
# The aim stays under the 20 um reach for the later hold buffers and cell moves. Each kind
# of the mix gives its cell, its count in a group and the tie on its inputs.
set spare_pitch 28.0
set spare_reach 20.0
set spare_aim 17.0
set spare_clock clk
set spare_dense {
  {g_engine\[0\].u_engine.u_queue.*} {g_engine\[1\].u_engine.u_queue.*}
  {g_engine\[2\].u_engine.u_queue.*} {g_engine\[3\].u_engine.u_queue.*}
  {u_verdict.g_lane\[0\].*} {u_verdict.g_lane\[1\].*} {u_verdict.g_lane\[2\].*} {u_verdict.g_lane\[3\].*}
}
set spare_mix {
  inv   INVx1_ASAP7_75t_R   4 low
  nand2 NAND2x1_ASAP7_75t_R 2 low
  nor2  NOR2x1_ASAP7_75t_R  2 high
  and2  AND2x2_ASAP7_75t_R  1 low
  or2   OR2x2_ASAP7_75t_R   1 high
  aoi21 AOI21x1_ASAP7_75t_R 1 low
  oai21 OAI21x1_ASAP7_75t_R 1 high
  ao22  AO22x1_ASAP7_75t_R  2 high
  buf   BUFx2_ASAP7_75t_R   1 low
  sdfh  SDFHx1_ASAP7_75t_R  1 low
  tiehi TIEHIx1_ASAP7_75t_R 1 -
  tielo TIELOx1_ASAP7_75t_R 1 -
}

# CLOCK TREE
# The kit's estimate for clock wires (51 ohm/um) is about the lower layers'. The tree runs
# on M5 and above, at 19 ohm/um.
set clock_wire_layer M5
set clock_layers M4-M6
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set max_skew 60
set max_sink_slew 60

# REPAIR
# Hold is met with 10 ps in hand, which covers the difference between flat timing and the
# partition's own.
set setup_margin 10
set hold_margin 10
set scan_mode_ports {scan_en test_mode}

# ROUTING
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
