# OUTLINE
set target_utilization 0.52
set aspect_ratio 2.0
set macro_halo 1.08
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
