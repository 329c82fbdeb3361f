# NETS
net    eco_wdata_low_zero
net    eco_wdata_high_zero
net    eco_clear_enable
net    eco_keep_ids_in
net    eco_clear_ids_in
net    eco_keep_batches_out
net    eco_clear_batches_out
net    eco_select_duplicates
net    eco_clear_duplicates
net    eco_select_collisions
net    eco_clear_collisions
net    eco_id_bit1
net    eco_pclk_select

# [1:0] zero
take   spare_20_nor2_0    _25418_
break  spare_20_nor2_0    A
break  spare_20_nor2_0    B
make   spare_20_nor2_0    A   _09130_
make   spare_20_nor2_0    B   _09133_
make   spare_20_nor2_0    Y   eco_wdata_low_zero

# [3:2] zero
take   spare_83_nor2_0    _25421_
break  spare_83_nor2_0    A
break  spare_83_nor2_0    B
make   spare_83_nor2_0    A   _09136_
make   spare_83_nor2_0    B   _09139_
make   spare_83_nor2_0    Y   eco_wdata_high_zero

# clear enable
take   spare_20_ao22_0    _25293_
break  spare_20_ao22_0    A1
break  spare_20_ao22_0    A2
break  spare_20_ao22_0    B1
break  spare_20_ao22_0    B2
make   spare_20_ao22_0    A1  eco_wdata_low_zero
make   spare_20_ao22_0    A2  eco_wdata_high_zero
make   spare_20_ao22_0    B1  net10990
make   spare_20_ao22_0    B2  net10990
make   spare_20_ao22_0    Y   eco_clear_enable

# IDS_IN, bit 0: both polarities of its clear

# IDS_IN keep
take   spare_51_oai21_0   _25294_
break  spare_51_oai21_0   A1
break  spare_51_oai21_0   A2
break  spare_51_oai21_0   B
make   spare_51_oai21_0   A1  eco_clear_enable
make   spare_51_oai21_0   A2  _09130_
make   spare_51_oai21_0   B   _09008_
make   spare_51_oai21_0   Y   eco_keep_ids_in

# IDS_IN clear
take   spare_51_inv_0     _25294_
break  spare_51_inv_0     A
make   spare_51_inv_0     A   eco_keep_ids_in
make   spare_51_inv_0     Y   eco_clear_ids_in

# BATCHES_OUT, bit 1

# BATCHES_OUT keep
take   spare_20_oai21_0   _25794_
break  spare_20_oai21_0   A1
break  spare_20_oai21_0   A2
break  spare_20_oai21_0   B
make   spare_20_oai21_0   A1  eco_clear_enable
make   spare_20_oai21_0   A2  _09133_
make   spare_20_oai21_0   B   _09008_
make   spare_20_oai21_0   Y   eco_keep_batches_out

# BATCHES_OUT clear
take   spare_20_inv_0     _25794_
break  spare_20_inv_0     A
make   spare_20_inv_0     A   eco_keep_batches_out
make   spare_20_inv_0     Y   eco_clear_batches_out

# DUPLICATES, bit 2: its clear drives the old clear's INVx5, which keeps the
# counter's own loads of the inverted clear.

# DUPLICATES selected
take   spare_83_or2_0     _25421_
break  spare_83_or2_0     A
break  spare_83_or2_0     B
make   spare_83_or2_0     A   eco_clear_enable
make   spare_83_or2_0     B   _09136_
make   spare_83_or2_0     Y   eco_select_duplicates

# DUPLICATES clear
take   spare_51_and2_0    _25306_
break  spare_51_and2_0    A
break  spare_51_and2_0    B
make   spare_51_and2_0    A   eco_select_duplicates
make   spare_51_and2_0    B   _09008_
make   spare_51_and2_0    Y   eco_clear_duplicates

break  _25306_            A
make   _25306_            A   eco_clear_duplicates

# COLLISIONS, bit 3: its clear drives the old clear's INVx3 and BUFx2, which keep
# the counter's own loads.

# COLLISIONS selected
take   spare_20_or2_0     _25424_
break  spare_20_or2_0     A
break  spare_20_or2_0     B
make   spare_20_or2_0     A   eco_clear_enable
make   spare_20_or2_0     B   _09139_
make   spare_20_or2_0     Y   eco_select_collisions

# COLLISIONS clear
take   spare_20_and2_0    rebuffer4497
break  spare_20_and2_0    A
break  spare_20_and2_0    B
make   spare_20_and2_0    A   eco_select_collisions
make   spare_20_and2_0    B   _09008_
make   spare_20_and2_0    Y   eco_clear_collisions

break  rebuffer4497       A
make   rebuffer4497       A   eco_clear_collisions
break  rebuffer4498       A
make   rebuffer4498       A   eco_clear_collisions

# CLEAR LOADS
# Each load of the old clear nets joins its own counter's net. Written by
# eco/idp_top/clear_loads.py from the base netlist.

break  _25294_        B   # ids_in, from _09008_
make   _25294_        B   eco_clear_ids_in
break  _25295_        B   # ids_in, from _09008_
make   _25295_        B   eco_clear_ids_in
break  _25296_        B   # ids_in, from _09008_
make   _25296_        B   eco_clear_ids_in
break  _25298_        A   # ids_in, from _09008_
make   _25298_        A   eco_clear_ids_in
break  _25794_        A   # batches_out, from _09008_
make   _25794_        A   eco_clear_batches_out
break  _25307_        B   # ids_in, from _09021_
make   _25307_        B   eco_keep_ids_in
break  _25309_        B   # ids_in, from _09021_
make   _25309_        B   eco_keep_ids_in
break  _25312_        A   # ids_in, from _09021_
make   _25312_        A   eco_keep_ids_in
break  _25314_        B   # ids_in, from _09021_
make   _25314_        B   eco_keep_ids_in
break  _25343_        A   # ids_in, from _09021_
make   _25343_        A   eco_keep_ids_in
break  _25646_        C   # collisions, from _09021_
make   _25646_        C   net4497
break  _25649_        A   # collisions, from _09021_
make   _25649_        A   net4497
break  _25652_        A   # collisions, from _09021_
make   _25652_        A   net4497
break  _25655_        A   # collisions, from _09021_
make   _25655_        A   net4497
break  _25659_        A   # collisions, from _09021_
make   _25659_        A   net4497
break  _25662_        A   # collisions, from _09021_
make   _25662_        A   net4497
break  _25665_        B   # collisions, from _09021_
make   _25665_        B   net4497
break  _25670_        C1  # collisions, from _09021_
make   _25670_        C1  net4497
break  _25674_        A   # collisions, from _09021_
make   _25674_        A   net4497
break  _25677_        A   # collisions, from _09021_
make   _25677_        A   net4497
break  _25680_        A   # collisions, from _09021_
make   _25680_        A   net4497
break  _25682_        B   # collisions, from _09021_
make   _25682_        B   net4497
break  _25685_        B   # collisions, from _09021_
make   _25685_        B   net4497
break  _25689_        C   # collisions, from _09021_
make   _25689_        C   net4497
break  _25695_        C   # collisions, from _09021_
make   _25695_        C   net4497
break  _25802_        A   # batches_out, from _09021_
make   _25802_        A   eco_keep_batches_out
break  _25805_        A   # batches_out, from _09021_
make   _25805_        A   eco_keep_batches_out
break  _25808_        A   # batches_out, from _09021_
make   _25808_        A   eco_keep_batches_out
break  _25810_        B   # batches_out, from _09021_
make   _25810_        B   eco_keep_batches_out
break  _25444_        A   # duplicates, from net4497
make   _25444_        A   _09021_
break  _25513_        B   # duplicates, from net4497
make   _25513_        B   _09021_
break  _25517_        A   # duplicates, from net4497
make   _25517_        A   _09021_
break  _25520_        A   # duplicates, from net4497
make   _25520_        A   _09021_
break  _25525_        B   # duplicates, from net4497
make   _25525_        B   _09021_
break  _25528_        A   # duplicates, from net4497
make   _25528_        A   _09021_
break  _25531_        A   # duplicates, from net4497
make   _25531_        A   _09021_
break  _25534_        A   # duplicates, from net4497
make   _25534_        A   _09021_
break  _25539_        C   # duplicates, from net4497
make   _25539_        C   _09021_
break  _25541_        B   # duplicates, from net4497
make   _25541_        B   _09021_
break  _25796_        A   # batches_out, from net4497
make   _25796_        A   eco_keep_batches_out
break  _25466_        B   # duplicates, from net4498
make   _25466_        B   eco_clear_duplicates
break  _25492_        C   # duplicates, from net4498
make   _25492_        C   eco_clear_duplicates
break  _25501_        C   # duplicates, from net4498
make   _25501_        C   eco_clear_duplicates
break  _25507_        C   # duplicates, from net4498
make   _25507_        C   eco_clear_duplicates
break  _25522_        C   # duplicates, from net4498
make   _25522_        C   eco_clear_duplicates
break  _25536_        C   # duplicates, from net4498
make   _25536_        C   eco_clear_duplicates

# ID 0x1D90_0002
# Bit 0 loses the ID decode (_08838_ is its inverse), whose AND5 input then repeats
# another, and bit 1's read value gains it (_08837_ is addr == ID).

break  _25124_            E
make   _25124_            E   _08836_

# ID bit 1
take   spare_51_or2_0     _25145_
break  spare_51_or2_0     A
break  spare_51_or2_0     B
make   spare_51_or2_0     A   _08859_
make   spare_51_or2_0     B   _08837_
make   spare_51_or2_0     Y   eco_id_bit1

break  _25145_            A2
make   _25145_            A2  eco_id_bit1

# PCLK MUX SELECT
# The functional AND's select gets a net of its own from test_mode, so that its slew
# stays far below the clock's.

# select
take   spare_83_inv_0     u_apb_clock_mux.u_func
break  spare_83_inv_0     A
make   spare_83_inv_0     A   net5964
make   spare_83_inv_0     Y   eco_pclk_select

break  u_apb_clock_mux.u_func B
make   u_apb_clock_mux.u_func B  eco_pclk_select
