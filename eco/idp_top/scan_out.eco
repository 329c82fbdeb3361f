# SCAN OUTPUT GATES
# Outside test mode every scan output is held at 0. The cell that drives each
# scan_out port gets an AND gate ahead of it, with the chain's last bit on the
# data pin and the test_mode port on the enable pin.
#
# port        gate                 instance              data  enable  output  enable port
scan_out[0]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_0   A     B       Y       test_mode
scan_out[1]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_1   A     B       Y       test_mode
scan_out[2]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_2   A     B       Y       test_mode
scan_out[3]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_3   A     B       Y       test_mode
scan_out[4]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_4   A     B       Y       test_mode
scan_out[5]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_5   A     B       Y       test_mode
scan_out[6]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_6   A     B       Y       test_mode
scan_out[7]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_7   A     B       Y       test_mode
scan_out[8]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_8   A     B       Y       test_mode
scan_out[9]   AND2x2_ASAP7_75t_R   eco_scan_out_gate_9   A     B       Y       test_mode
scan_out[10]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_10  A     B       Y       test_mode
scan_out[11]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_11  A     B       Y       test_mode
scan_out[12]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_12  A     B       Y       test_mode
scan_out[13]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_13  A     B       Y       test_mode
scan_out[14]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_14  A     B       Y       test_mode
scan_out[15]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_15  A     B       Y       test_mode
scan_out[16]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_16  A     B       Y       test_mode
scan_out[17]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_17  A     B       Y       test_mode
scan_out[18]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_18  A     B       Y       test_mode
scan_out[19]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_19  A     B       Y       test_mode
scan_out[20]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_20  A     B       Y       test_mode
scan_out[21]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_21  A     B       Y       test_mode
scan_out[22]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_22  A     B       Y       test_mode
scan_out[23]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_23  A     B       Y       test_mode
scan_out[24]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_24  A     B       Y       test_mode
scan_out[25]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_25  A     B       Y       test_mode
scan_out[26]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_26  A     B       Y       test_mode
scan_out[27]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_27  A     B       Y       test_mode
scan_out[28]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_28  A     B       Y       test_mode
scan_out[29]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_29  A     B       Y       test_mode
scan_out[30]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_30  A     B       Y       test_mode
scan_out[31]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_31  A     B       Y       test_mode
scan_out[32]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_32  A     B       Y       test_mode
scan_out[33]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_33  A     B       Y       test_mode
scan_out[34]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_34  A     B       Y       test_mode
scan_out[35]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_35  A     B       Y       test_mode
scan_out[36]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_36  A     B       Y       test_mode
scan_out[37]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_37  A     B       Y       test_mode
scan_out[38]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_38  A     B       Y       test_mode
scan_out[39]  AND2x2_ASAP7_75t_R   eco_scan_out_gate_39  A     B       Y       test_mode
