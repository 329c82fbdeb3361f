rtl/common/idp_pkg.sv
rtl/common/idp_clock_gate.sv
rtl/common/idp_clock_mux.sv
rtl/common/idp_reset_sync.sv
rtl/common/idp_scan_out_gate.sv
rtl/common/idp_sync.sv
rtl/top/idp_apb_slave.sv
rtl/top/idp_bist.sv
rtl/top/idp_collect.sv
rtl/top/idp_ingest.sv
rtl/top/idp_inverse_stream.sv
rtl/top/idp_logic_reset.sv
rtl/top/idp_offsets.sv
rtl/top/idp_regs.sv
rtl/top/idp_rf_inverse.sv
rtl/top/idp_scatter.sv
rtl/top/idp_sram_staging.sv
rtl/top/idp_top.sv
