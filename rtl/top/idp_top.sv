// Top level of Bormio-IDP around its four partitions.
module idp_top
  import idp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,     // chains 0 to 7 are used once scan is stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out,

  input  logic [255:0] ids_tdata,
  input  logic         ids_tvalid,
  output logic         ids_tready,

  output logic [127:0] snd0_tdata,
  output logic [15:0]  snd0_tkeep,
  output logic [3:0]   snd0_tdest,
  output logic         snd0_tlast,
  output logic         snd0_tvalid,
  input  logic         snd0_tready,

  output logic [127:0] snd1_tdata,
  output logic [15:0]  snd1_tkeep,
  output logic [3:0]   snd1_tdest,
  output logic         snd1_tlast,
  output logic         snd1_tvalid,
  input  logic         snd1_tready,

  output logic [127:0] snd2_tdata,
  output logic [15:0]  snd2_tkeep,
  output logic [3:0]   snd2_tdest,
  output logic         snd2_tlast,
  output logic         snd2_tvalid,
  input  logic         snd2_tready,

  output logic [127:0] snd3_tdata,
  output logic [15:0]  snd3_tkeep,
  output logic [3:0]   snd3_tdest,
  output logic         snd3_tlast,
  output logic         snd3_tvalid,
  input  logic         snd3_tready,

  output logic [255:0] inv_tdata,
  output logic [31:0]  inv_tkeep,
  output logic         inv_tlast,
  output logic         inv_tvalid,
  input  logic         inv_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int WORD_BITS = LANES * ID_BITS;
  localparam int BANK_BITS = LANES * RESULT_BITS;

  logic                                core_rst_n;      // clears the arms' and the logic's reset synchronizers
  // verilator lint_off SYNCASYNCNET
  logic                                logic_rst_n;     // the top's own logic
  // verilator lint_on SYNCASYNCNET
  logic                                apb_clk;
  logic                                apb_rst_n;
  logic                                nw_rst_n;
  logic                                se_rst_n;
  logic                                nw_cg_force;
  logic                                se_cg_force;

  logic                                req;
  logic [9:0]                          req_addr;
  logic                                req_write;
  logic [31:0]                         req_wdata;
  logic                                ack;
  logic [31:0]                         ack_rdata;
  logic                                ack_error;
  logic                                cfg_cg_force;
  logic [7:0]                          cfg_batch_beats;
  logic [DESTS*4-1:0]                  cfg_owner;

  logic [1:0]                          staging_write;
  logic [7:0]                          staging_write_addr;
  logic [WORD_BITS-1:0]                staging_write_data;
  logic [1:0]                          staging_read;
  logic [7:0]                          staging_read_addr;
  logic [WORD_BITS-1:0]                staging_data0;
  logic [WORD_BITS-1:0]                staging_data1;
  logic [1:0]                          staging_release;

  logic                                beat_valid;
  logic                                beat_first;
  logic                                beat_last;
  logic                                beat_sel;
  logic [7:0]                          batch_last_beat;
  logic [DESTS-1:0][COUNT_BITS-1:0]    batch_counts;
  logic                                ingest_open;
  logic                                ingest_idle;

  logic                                scatter_sel;
  logic                                pass_start;
  logic [1:0]                          set_ready;
  logic [DESTS-1:0][SLOT_BITS-1:0]     set_base;
  logic [DESTS-1:0][COUNT_BITS-1:0]    set_count;
  logic [DESTS*4-1:0]                  set_owner;
  logic [7:0]                          set_last_beat;
  logic                                scatter_idle;

  logic                                claim_valid;
  logic [SEQ_BITS-1:0]                 claim_seq;
  logic [7:0]                          claim_beat;
  logic                                claim_last;
  logic [WINDOW-1:0]                   window_busy;

  logic [WORD_BITS-1:0]                nw_id;
  logic [SEQ_BITS-1:0]                 nw_seq;
  logic [LANES*2-1:0]                  nw_dest;
  logic [WORD_BITS-1:0]                se_id;
  logic [SEQ_BITS-1:0]                 se_seq;
  logic [LANES*2-1:0]                  se_dest;
  logic [PARTS-1:0][LANES-1:0]         bc_valid;
  logic [PARTS-1:0]                    bc_batch_valid;
  logic [DESTS-1:0][SLOT_BITS-1:0]     bc_base;
  logic [DESTS-1:0][COUNT_BITS-1:0]    bc_count;
  logic [DESTS*4-1:0]                  bc_tdest;
  logic [DESTS-1:0]                    cr_credit;
  logic [DESTS-1:0]                    cr_done;
  logic [PARTS*LANES-1:0]              vd_valid;
  logic [PARTS*LANES*SEQ_BITS-1:0]     vd_seq;
  logic [PARTS*LANES*PRESULT_BITS-1:0] vd_result;
  logic [PARTS*LANES-1:0]              vd_ready;

  logic [3:0]                          bank_write;
  logic [5:0]                          bank_write_addr;
  logic [BANK_BITS-1:0]                bank_write_data;
  logic                                bank_last;
  logic                                bank_read;
  logic [5:0]                          stream_entry;
  logic [4*BANK_BITS-1:0]              bank_read_data;
  logic                                stream_done;
  logic [8:0]                          closed_beats;
  logic                                collect_idle;
  logic                                stream_idle;
  logic                                count_batch;
  logic [2:0]                          count_duplicates;
  logic [2:0]                          count_collisions;

  logic                                bist_start;
  logic                                bist_quiesce;
  logic                                bist_busy;
  logic                                bist_done;
  logic                                bist_fail;
  logic [5:0]                          bist_fail_top;
  logic [31:0]                         bist_fail_part;
  logic                                bist_active;
  logic                                bist_sram_enable;
  logic                                bist_sram_write;
  logic                                bist_rf_read;
  logic                                bist_rf_write;
  logic [7:0]                          bist_addr;
  logic                                bist_data;
  logic [PARTS-1:0]                    part_bist_start;
  logic [PARTS-1:0]                    part_bist_done;
  logic [PARTS*8-1:0]                  part_bist_fail;

  // CLOCKS AND RESETS
  idp_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  idp_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  idp_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // The partitions' reset is asserted with the core reset and released two
  // edges after it, from a synchronizer at each arm's entry. The top's own
  // logic is released three edges after it, in the cycle in which the
  // partitions' port register releases their logic, so that nothing the top
  // sends reaches a partition still in reset.
  idp_reset_sync u_nw_reset (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (nw_rst_n)
  );

  idp_reset_sync u_se_reset (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (se_rst_n)
  );

  idp_logic_reset u_logic_reset (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (logic_rst_n)
  );

  always_ff @(posedge clk) begin
    nw_cg_force <= cfg_cg_force;
    se_cg_force <= cfg_cg_force;
  end

  // REGISTERS
  idp_apb_slave u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  idp_regs u_regs (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .cfg_cg_force     (cfg_cg_force),
    .cfg_batch_beats  (cfg_batch_beats),
    .cfg_owner        (cfg_owner),
    .unit_idle        (ingest_idle && scatter_idle && collect_idle && stream_idle),
    .ingest_open      (ingest_open),
    .count_beat       (beat_valid),
    .count_batch      (count_batch),
    .count_duplicates (count_duplicates),
    .count_collisions (count_collisions),
    .bist_start       (bist_start),
    .bist_quiesce     (bist_quiesce),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_top    (bist_fail_top),
    .bist_fail_part   (bist_fail_part)
  );

  // INGEST
  idp_ingest u_ingest (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .cg_force        (cfg_cg_force),
    .ids_tdata       (ids_tdata),
    .ids_tvalid      (ids_tvalid),
    .ids_tready      (ids_tready),
    .cfg_batch_beats (cfg_batch_beats),
    .hold_off        (bist_busy || bist_quiesce),
    .staging_release (staging_release),
    .staging_write   (staging_write),
    .staging_addr    (staging_write_addr),
    .staging_data    (staging_write_data),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_sel        (beat_sel),
    .batch_last_beat (batch_last_beat),
    .batch_counts    (batch_counts),
    .ingest_open     (ingest_open),
    .ingest_idle     (ingest_idle)
  );

  // OFFSETS
  idp_offsets u_offsets (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .cg_force        (cfg_cg_force),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_sel        (beat_sel),
    .batch_last_beat (batch_last_beat),
    .batch_counts    (batch_counts),
    .cfg_owner       (cfg_owner),
    .scatter_sel     (scatter_sel),
    .pass_start      (pass_start),
    .set_ready       (set_ready),
    .set_base        (set_base),
    .set_count       (set_count),
    .set_owner       (set_owner),
    .set_last_beat   (set_last_beat)
  );

  // STAGING SRAMS
  idp_sram_staging u_staging0 (
    .clk          (clk),
    .write_enable (staging_write[0]),
    .write_addr   (staging_write_addr),
    .write_data   (staging_write_data),
    .read_enable  (staging_read[0]),
    .read_addr    (staging_read_addr),
    .read_data    (staging_data0),
    .bist_active  (bist_active),
    .bist_enable  (bist_sram_enable),
    .bist_write   (bist_sram_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  idp_sram_staging u_staging1 (
    .clk          (clk),
    .write_enable (staging_write[1]),
    .write_addr   (staging_write_addr),
    .write_data   (staging_write_data),
    .read_enable  (staging_read[1]),
    .read_addr    (staging_read_addr),
    .read_data    (staging_data1),
    .bist_active  (bist_active),
    .bist_enable  (bist_sram_enable),
    .bist_write   (bist_sram_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  // SCATTER
  idp_scatter u_scatter (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .cg_force        (cfg_cg_force),
    .set_ready       (set_ready),
    .set_base        (set_base),
    .set_count       (set_count),
    .set_owner       (set_owner),
    .set_last_beat   (set_last_beat),
    .scatter_sel     (scatter_sel),
    .pass_start      (pass_start),
    .staging_read    (staging_read),
    .staging_addr    (staging_read_addr),
    .staging_data0   (staging_data0),
    .staging_data1   (staging_data1),
    .staging_release (staging_release),
    .window_busy     (window_busy),
    .claim_valid     (claim_valid),
    .claim_seq       (claim_seq),
    .claim_beat      (claim_beat),
    .claim_last      (claim_last),
    .cr_credit       (cr_credit),
    .cr_done         (cr_done),
    .nw_id           (nw_id),
    .nw_seq          (nw_seq),
    .nw_dest         (nw_dest),
    .se_id           (se_id),
    .se_seq          (se_seq),
    .se_dest         (se_dest),
    .bc_valid        (bc_valid),
    .bc_batch_valid  (bc_batch_valid),
    .bc_base         (bc_base),
    .bc_count        (bc_count),
    .bc_tdest        (bc_tdest),
    .scatter_idle    (scatter_idle)
  );

  // PARTITIONS
  logic [3:0]  part_snd_tvalid;
  logic [39:0] scan_chain;       // last flip-flop of each chain

  // A partition sees its reset only after its port register, and its send
  // stream's valid flop has no reset pin. The arm's reset, which falls with
  // rst_n, masks the valid so that no send beat is offered once reset starts.
  assign snd0_tvalid = part_snd_tvalid[0] && nw_rst_n;
  assign snd1_tvalid = part_snd_tvalid[1] && nw_rst_n;
  assign snd2_tvalid = part_snd_tvalid[2] && se_rst_n;
  assign snd3_tvalid = part_snd_tvalid[3] && se_rst_n;

  idp_part u_part0 (
    .clk            (clk),
    .rst_n          (nw_rst_n),
    .bc_valid       (bc_valid[0]),
    .bc_id          (nw_id),
    .bc_seq         ({LANES{nw_seq}}),
    .bc_dest        (nw_dest),
    .bc_batch_valid (bc_batch_valid[0]),
    .bc_base        (bc_base[ENGINES*0 +: ENGINES]),
    .bc_count       (bc_count[ENGINES*0 +: ENGINES]),
    .bc_tdest       (bc_tdest[16*0 +: 16]),
    .cr_credit      (cr_credit[ENGINES*0 +: ENGINES]),
    .cr_done        (cr_done[ENGINES*0 +: ENGINES]),
    .vd_valid       (vd_valid[LANES*0 +: LANES]),
    .vd_seq         (vd_seq[LANES*SEQ_BITS*0 +: LANES*SEQ_BITS]),
    .vd_result      (vd_result[LANES*PRESULT_BITS*0 +: LANES*PRESULT_BITS]),
    .vd_ready       (vd_ready[LANES*0 +: LANES]),
    .snd_tdata      (snd0_tdata),
    .snd_tkeep      (snd0_tkeep),
    .snd_tdest      (snd0_tdest),
    .snd_tlast      (snd0_tlast),
    .snd_tvalid     (part_snd_tvalid[0]),
    .snd_tready     (snd0_tready),
    .cfg_cg_force   (nw_cg_force),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[8*0 +: 8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8+8*0 +: 8]),
    .scan_out       (scan_chain[8+8*0 +: 8])
  );

  idp_part u_part1 (
    .clk            (clk),
    .rst_n          (nw_rst_n),
    .bc_valid       (bc_valid[1]),
    .bc_id          (nw_id),
    .bc_seq         ({LANES{nw_seq}}),
    .bc_dest        (nw_dest),
    .bc_batch_valid (bc_batch_valid[1]),
    .bc_base        (bc_base[ENGINES*1 +: ENGINES]),
    .bc_count       (bc_count[ENGINES*1 +: ENGINES]),
    .bc_tdest       (bc_tdest[16*1 +: 16]),
    .cr_credit      (cr_credit[ENGINES*1 +: ENGINES]),
    .cr_done        (cr_done[ENGINES*1 +: ENGINES]),
    .vd_valid       (vd_valid[LANES*1 +: LANES]),
    .vd_seq         (vd_seq[LANES*SEQ_BITS*1 +: LANES*SEQ_BITS]),
    .vd_result      (vd_result[LANES*PRESULT_BITS*1 +: LANES*PRESULT_BITS]),
    .vd_ready       (vd_ready[LANES*1 +: LANES]),
    .snd_tdata      (snd1_tdata),
    .snd_tkeep      (snd1_tkeep),
    .snd_tdest      (snd1_tdest),
    .snd_tlast      (snd1_tlast),
    .snd_tvalid     (part_snd_tvalid[1]),
    .snd_tready     (snd1_tready),
    .cfg_cg_force   (nw_cg_force),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[8*1 +: 8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8+8*1 +: 8]),
    .scan_out       (scan_chain[8+8*1 +: 8])
  );

  idp_part u_part2 (
    .clk            (clk),
    .rst_n          (se_rst_n),
    .bc_valid       (bc_valid[2]),
    .bc_id          (se_id),
    .bc_seq         ({LANES{se_seq}}),
    .bc_dest        (se_dest),
    .bc_batch_valid (bc_batch_valid[2]),
    .bc_base        (bc_base[ENGINES*2 +: ENGINES]),
    .bc_count       (bc_count[ENGINES*2 +: ENGINES]),
    .bc_tdest       (bc_tdest[16*2 +: 16]),
    .cr_credit      (cr_credit[ENGINES*2 +: ENGINES]),
    .cr_done        (cr_done[ENGINES*2 +: ENGINES]),
    .vd_valid       (vd_valid[LANES*2 +: LANES]),
    .vd_seq         (vd_seq[LANES*SEQ_BITS*2 +: LANES*SEQ_BITS]),
    .vd_result      (vd_result[LANES*PRESULT_BITS*2 +: LANES*PRESULT_BITS]),
    .vd_ready       (vd_ready[LANES*2 +: LANES]),
    .snd_tdata      (snd2_tdata),
    .snd_tkeep      (snd2_tkeep),
    .snd_tdest      (snd2_tdest),
    .snd_tlast      (snd2_tlast),
    .snd_tvalid     (part_snd_tvalid[2]),
    .snd_tready     (snd2_tready),
    .cfg_cg_force   (se_cg_force),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[8*2 +: 8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8+8*2 +: 8]),
    .scan_out       (scan_chain[8+8*2 +: 8])
  );

  idp_part u_part3 (
    .clk            (clk),
    .rst_n          (se_rst_n),
    .bc_valid       (bc_valid[3]),
    .bc_id          (se_id),
    .bc_seq         ({LANES{se_seq}}),
    .bc_dest        (se_dest),
    .bc_batch_valid (bc_batch_valid[3]),
    .bc_base        (bc_base[ENGINES*3 +: ENGINES]),
    .bc_count       (bc_count[ENGINES*3 +: ENGINES]),
    .bc_tdest       (bc_tdest[16*3 +: 16]),
    .cr_credit      (cr_credit[ENGINES*3 +: ENGINES]),
    .cr_done        (cr_done[ENGINES*3 +: ENGINES]),
    .vd_valid       (vd_valid[LANES*3 +: LANES]),
    .vd_seq         (vd_seq[LANES*SEQ_BITS*3 +: LANES*SEQ_BITS]),
    .vd_result      (vd_result[LANES*PRESULT_BITS*3 +: LANES*PRESULT_BITS]),
    .vd_ready       (vd_ready[LANES*3 +: LANES]),
    .snd_tdata      (snd3_tdata),
    .snd_tkeep      (snd3_tkeep),
    .snd_tdest      (snd3_tdest),
    .snd_tlast      (snd3_tlast),
    .snd_tvalid     (part_snd_tvalid[3]),
    .snd_tready     (snd3_tready),
    .cfg_cg_force   (se_cg_force),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[8*3 +: 8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8+8*3 +: 8]),
    .scan_out       (scan_chain[8+8*3 +: 8])
  );

  // SCAN OUTPUTS
  // Chains 0 to 7 belong to the top. Their tie-low is replaced by the chain tails
  // when scan is stitched after synthesis.
  assign scan_chain[7:0] = '0;

  for (genvar chain = 0; chain < 40; chain++) begin : g_scan_out
    idp_scan_out_gate u_scan_out_gate (
      .chain     (scan_chain[chain]),
      .test_mode (test_mode),
      .scan_out  (scan_out[chain])
    );
  end

  // COLLECT
  idp_collect u_collect (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .cg_force         (cfg_cg_force),
    .vd_valid         (vd_valid),
    .vd_seq           (vd_seq),
    .vd_result        (vd_result),
    .vd_ready         (vd_ready),
    .claim_valid      (claim_valid),
    .claim_seq        (claim_seq),
    .claim_beat       (claim_beat),
    .claim_last       (claim_last),
    .window_busy      (window_busy),
    .bank_write       (bank_write),
    .bank_addr        (bank_write_addr),
    .bank_data        (bank_write_data),
    .bank_last        (bank_last),
    .stream_entry     (stream_entry),
    .stream_done      (stream_done),
    .closed_beats     (closed_beats),
    .count_duplicates (count_duplicates),
    .count_collisions (count_collisions),
    .collect_idle     (collect_idle)
  );

  // INVERSE BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    idp_rf_inverse u_bank (
      .clk          (clk),
      .write_enable (bank_write[b]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .read_enable  (bank_read),
      .read_addr    (stream_entry),
      .read_data    (bank_read_data[b*BANK_BITS +: BANK_BITS]),
      .bist_active  (bist_active),
      .bist_write   (bist_rf_write),
      .bist_read    (bist_rf_read),
      .bist_addr    (bist_addr[5:0]),
      .bist_data    (bist_data)
    );
  end

  // INVERSE STREAM
  idp_inverse_stream u_inverse (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .cg_force     (cfg_cg_force),
    .bank_write   (bank_write),
    .bank_last    (bank_last),
    .closed_beats (closed_beats),
    .bank_read    (bank_read),
    .stream_entry (stream_entry),
    .bank_data    (bank_read_data),
    .stream_done  (stream_done),
    .inv_tdata    (inv_tdata),
    .inv_tkeep    (inv_tkeep),
    .inv_tlast    (inv_tlast),
    .inv_tvalid   (inv_tvalid),
    .inv_tready   (inv_tready),
    .count_batch  (count_batch),
    .stream_idle  (stream_idle)
  );

  // BIST
  idp_bist u_bist (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_top    (bist_fail_top),
    .fail_part   (bist_fail_part),
    .bist_active (bist_active),
    .sram_enable (bist_sram_enable),
    .sram_write  (bist_sram_write),
    .rf_read     (bist_rf_read),
    .rf_write    (bist_rf_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .sram_data0  (staging_data0),
    .sram_data1  (staging_data1),
    .rf_data     (bank_read_data),
    .part_start  (part_bist_start),
    .part_done   (part_bist_done),
    .part_fail   (part_bist_fail)
  );

  // CHECKS
  // A beat read from staging while the collector is idle meets no contention,
  // and must be written to its inverse bank within 18 cycles of the read,
  // both cycles counted.
  logic       lone_timed;
  logic [4:0] lone_cycles;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      lone_timed  <= 1'b0;
      lone_cycles <= '0;
    end else if (!lone_timed) begin
      lone_timed  <= staging_read != '0 && collect_idle;
      lone_cycles <= 5'd2;
    end else if (bank_write != '0) begin
      lone_timed <= 1'b0;
    end else if (lone_cycles != '1) begin
      lone_cycles <= lone_cycles + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!logic_rst_n) lone_timed && bank_write != '0 |-> lone_cycles <= 5'd18);

endmodule
