# SCAN FLOPS
swap_scan_flops $scan_enable
report_cell_count
check_supply
