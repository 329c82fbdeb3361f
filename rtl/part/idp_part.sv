// Hardened partition of Bormio-IDP with four destination engines and their macros.
module idp_part
  import idp_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     bc_valid,
  input  logic [255:0]   bc_id,
  input  logic [15:0]    bc_seq,
  input  logic [7:0]     bc_dest,
  input  logic           bc_batch_valid,
  input  logic [39:0]    bc_base,
  input  logic [43:0]    bc_count,
  input  logic [15:0]    bc_tdest,

  output logic [3:0]     cr_credit,
  output logic [3:0]     cr_done,

  output logic [3:0]     vd_valid,
  output logic [15:0]    vd_seq,
  output logic [55:0]    vd_result,
  input  logic [3:0]     vd_ready,

  output logic [127:0]   snd_tdata,
  output logic [15:0]    snd_tkeep,
  output logic [3:0]     snd_tdest,
  output logic           snd_tlast,
  output logic           snd_tvalid,
  input  logic           snd_tready,

  input  logic           cfg_cg_force,

  input  logic           bist_start,
  output logic           bist_done,
  output logic [7:0]     bist_fail,

  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic           test_mode,     // used once scan is stitched
  input  logic [7:0]     scan_in,       // used once scan is stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]     scan_out
);

  logic reset_n_port;
  logic reset;
  logic cg_force;
  logic bist_start_port;

  // PORT CONTROL REGISTERS
  always_ff @(posedge clk) begin
    reset_n_port <= rst_n;
  end

  assign reset = !reset_n_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      cg_force        <= 1'b0;
      bist_start_port <= 1'b0;
    end else begin
      cg_force        <= cfg_cg_force;
      bist_start_port <= bist_start;
    end
  end

  // LANE CAPTURE
  logic [LANES-1:0]              lane_valid;
  logic [LANES*2-1:0]            lane_dest;
  logic [LANES*SEQ_BITS-1:0]     lane_seq;
  logic [LANES*ID_BITS-1:0]      lane_hash;
  logic                          batch_valid;
  logic [ENGINES*SLOT_BITS-1:0]  batch_base;
  logic [ENGINES*COUNT_BITS-1:0] batch_count;
  logic [ENGINES*4-1:0]          batch_tdest;

  idp_lane_capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .bc_valid       (bc_valid),
    .bc_id          (bc_id),
    .bc_seq         (bc_seq),
    .bc_dest        (bc_dest),
    .bc_batch_valid (bc_batch_valid),
    .bc_base        (bc_base),
    .bc_count       (bc_count),
    .bc_tdest       (bc_tdest),
    .lane_valid     (lane_valid),
    .lane_dest      (lane_dest),
    .lane_seq       (lane_seq),
    .lane_hash      (lane_hash),
    .batch_valid    (batch_valid),
    .batch_base     (batch_base),
    .batch_count    (batch_count),
    .batch_tdest    (batch_tdest)
  );

  // ENGINE CONNECTIONS
  logic [ENGINES-1:0]              pop_request;
  logic [ENGINES*2-1:0]            pop_lane;
  logic [ENGINES-1:0]              pop_grant;

  logic [ENGINES-1:0]              table_ce;
  logic [ENGINES-1:0]              table_we;
  logic [ENGINES*8-1:0]            table_addr;
  logic [ENGINES*64-1:0]           table_wdata;
  logic [ENGINES*64-1:0]           table_rdata;

  logic [ENGINES-1:0]              send_wen;
  logic [ENGINES*7-1:0]            send_waddr;
  logic [ENGINES*64-1:0]           send_wdata;
  logic [ENGINES-1:0]              send_ren;
  logic [ENGINES*7-1:0]            send_raddr;
  logic [ENGINES*64-1:0]           send_rdata;

  logic [ENGINES-1:0]              beat_ready;
  logic [ENGINES-1:0]              beat_pair;
  logic [ENGINES-1:0]              beat_last;
  logic [ENGINES*4-1:0]            beat_tdest;
  logic [ENGINES-1:0]              beat_grant;
  logic [ENGINES-1:0]              tlast_sent;

  logic [ENGINES-1:0]              result_valid;
  logic [ENGINES*2-1:0]            result_lane;
  logic [ENGINES*SEQ_BITS-1:0]     result_seq;
  logic [ENGINES*PRESULT_BITS-1:0] result;

  // BIST CONNECTIONS
  logic                            bist_active;
  logic                            bist_table_ce;
  logic                            bist_table_we;
  logic [7:0]                      bist_table_addr;
  logic [63:0]                     bist_table_wdata;
  logic                            bist_send_wen;
  logic [6:0]                      bist_send_waddr;
  logic [63:0]                     bist_send_wdata;
  logic                            bist_send_ren;
  logic [6:0]                      bist_send_raddr;

  // DESTINATION ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    idp_dest_engine #(
      .ENGINE (2'(engine))
    ) u_engine (
      .clk          (clk),
      .reset        (reset),
      .cg_force     (cg_force),
      .scan_en      (scan_en),
      .lane_valid   (lane_valid),
      .lane_dest    (lane_dest),
      .lane_seq     (lane_seq),
      .lane_hash    (lane_hash),
      .batch_valid  (batch_valid),
      .batch_base   (batch_base[SLOT_BITS*engine +: SLOT_BITS]),
      .batch_count  (batch_count[COUNT_BITS*engine +: COUNT_BITS]),
      .batch_tdest  (batch_tdest[4*engine +: 4]),
      .pop_request  (pop_request[engine]),
      .pop_lane     (pop_lane[2*engine +: 2]),
      .pop_grant    (pop_grant[engine]),
      .credit       (cr_credit[engine]),
      .table_ce     (table_ce[engine]),
      .table_we     (table_we[engine]),
      .table_addr   (table_addr[8*engine +: 8]),
      .table_wdata  (table_wdata[64*engine +: 64]),
      .table_rdata  (table_rdata[64*engine +: 64]),
      .send_wen     (send_wen[engine]),
      .send_waddr   (send_waddr[7*engine +: 7]),
      .send_wdata   (send_wdata[64*engine +: 64]),
      .send_ren     (send_ren[engine]),
      .send_raddr   (send_raddr[7*engine +: 7]),
      .beat_ready   (beat_ready[engine]),
      .beat_pair    (beat_pair[engine]),
      .beat_last    (beat_last[engine]),
      .beat_tdest   (beat_tdest[4*engine +: 4]),
      .beat_grant   (beat_grant[engine]),
      .tlast_sent   (tlast_sent[engine]),
      .done         (cr_done[engine]),
      .result_valid (result_valid[engine]),
      .result_lane  (result_lane[2*engine +: 2]),
      .result_seq   (result_seq[SEQ_BITS*engine +: SEQ_BITS]),
      .result       (result[PRESULT_BITS*engine +: PRESULT_BITS])
    );

    idp_sram_dedup u_table (
      .clk         (clk),
      .ce          (table_ce[engine]),
      .we          (table_we[engine]),
      .addr        (table_addr[8*engine +: 8]),
      .wdata       (table_wdata[64*engine +: 64]),
      .rdata       (table_rdata[64*engine +: 64]),
      .bist_active (bist_active),
      .bist_ce     (bist_table_ce),
      .bist_we     (bist_table_we),
      .bist_addr   (bist_table_addr),
      .bist_wdata  (bist_table_wdata)
    );

    idp_rf_send u_send (
      .clk         (clk),
      .wen         (send_wen[engine]),
      .waddr       (send_waddr[7*engine +: 7]),
      .wdata       (send_wdata[64*engine +: 64]),
      .ren         (send_ren[engine]),
      .raddr       (send_raddr[7*engine +: 7]),
      .rdata       (send_rdata[64*engine +: 64]),
      .bist_active (bist_active),
      .bist_wen    (bist_send_wen),
      .bist_waddr  (bist_send_waddr),
      .bist_wdata  (bist_send_wdata),
      .bist_ren    (bist_send_ren),
      .bist_raddr  (bist_send_raddr)
    );
  end

  // VERDICT RETURN
  idp_verdict_return u_verdict (
    .clk          (clk),
    .reset        (reset),
    .cg_force     (cg_force),
    .scan_en      (scan_en),
    .pop_request  (pop_request),
    .pop_lane     (pop_lane),
    .pop_grant    (pop_grant),
    .result_valid (result_valid),
    .result_lane  (result_lane),
    .result_seq   (result_seq),
    .result       (result),
    .vd_valid     (vd_valid),
    .vd_seq       (vd_seq),
    .vd_result    (vd_result),
    .vd_ready     (vd_ready)
  );

  // SEND DRAIN
  idp_send_drain u_drain (
    .clk        (clk),
    .reset      (reset),
    .cg_force   (cg_force),
    .scan_en    (scan_en),
    .beat_ready (beat_ready),
    .beat_pair  (beat_pair),
    .beat_last  (beat_last),
    .beat_tdest (beat_tdest),
    .beat_grant (beat_grant),
    .send_rdata (send_rdata),
    .tlast_sent (tlast_sent),
    .snd_tdata  (snd_tdata),
    .snd_tkeep  (snd_tkeep),
    .snd_tdest  (snd_tdest),
    .snd_tlast  (snd_tlast),
    .snd_tvalid (snd_tvalid),
    .snd_tready (snd_tready)
  );

  // MEMORY BIST
  idp_part_bist u_bist (
    .clk         (clk),
    .reset       (reset),
    .start       (bist_start_port),
    .active      (bist_active),
    .done        (bist_done),
    .fail        (bist_fail),
    .table_ce    (bist_table_ce),
    .table_we    (bist_table_we),
    .table_addr  (bist_table_addr),
    .table_wdata (bist_table_wdata),
    .table_rdata (table_rdata),
    .send_wen    (bist_send_wen),
    .send_waddr  (bist_send_waddr),
    .send_wdata  (bist_send_wdata),
    .send_ren    (bist_send_ren),
    .send_raddr  (bist_send_raddr),
    .send_rdata  (send_rdata)
  );

  // SCAN
  assign scan_out = '0;

endmodule
