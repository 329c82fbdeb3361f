// Verdict window and the writes into the inverse banks.
module idp_collect
  import idp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 cg_force,

  input  logic [PARTS*LANES-1:0]               vd_valid,     // slot j of partition p at 4p + j
  input  logic [PARTS*LANES*SEQ_BITS-1:0]      vd_seq,
  input  logic [PARTS*LANES*PRESULT_BITS-1:0]  vd_result,
  output logic [PARTS*LANES-1:0]               vd_ready,

  input  logic                                 claim_valid,
  input  logic [SEQ_BITS-1:0]                  claim_seq,
  input  logic [7:0]                           claim_beat,
  input  logic                                 claim_last,
  output logic [WINDOW-1:0]                    window_busy,

  output logic [3:0]                           bank_write,
  output logic [5:0]                           bank_addr,
  output logic [LANES*RESULT_BITS-1:0]         bank_data,
  output logic                                 bank_last,

  input  logic [5:0]                           stream_entry,
  input  logic                                 stream_done,
  output logic [8:0]                           closed_beats,  // size of the oldest closed batch

  output logic [2:0]                           count_duplicates,
  output logic [2:0]                           count_collisions,
  output logic                                 collect_idle
);

  localparam int SLOTS = PARTS * LANES;

  logic [SLOTS-1:0]                                return_valid;
  logic [SLOTS-1:0][SEQ_BITS-1:0]                  return_seq;
  logic [SLOTS-1:0][PRESULT_BITS-1:0]              return_result;

  logic [WINDOW-1:0][LANES-1:0]                    lane_hit;
  logic [WINDOW-1:0][LANES-1:0][RESULT_BITS-1:0]   lane_data;
  logic [WINDOW-1:0]                               entry_claim;
  logic [WINDOW-1:0]                               entry_clk;
  logic [WINDOW-1:0][LANES-1:0]                    entry_lane_valid;
  logic [WINDOW-1:0][LANES-1:0][RESULT_BITS-1:0]   entry_result;
  logic [WINDOW-1:0][7:0]                          entry_beat;
  logic [WINDOW-1:0]                               entry_last;

  logic [SEQ_BITS-1:0]                             head;
  logic                                            head_complete;
  logic [7:0]                                      head_beat;
  logic                                            head_last;
  logic [6:0]                                      closed_entries;
  logic                                            writable;
  logic                                            write_go;
  logic [1:0]                                      closed_count;
  logic [8:0]                                      closed_beats_next;  // second entry of the size FIFO
  logic                                            push;
  logic [8:0]                                      push_beats;

  // RETURN CAPTURE
  // The window always has room for a result, so vd_ready only falls in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_ready     <= '0;
      return_valid <= '0;
    end else begin
      vd_ready     <= '1;
      return_valid <= vd_valid & vd_ready;
    end
  end

  always_ff @(posedge clk) begin
    return_seq    <= vd_seq;
    return_result <= vd_result;
  end

  // WINDOW WRITE
  // A lane of a beat goes to exactly one partition, so at most one slot hits
  // an entry's lane in a cycle. The partition number becomes dest[3:2].
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_hit[e][j]  = 1'b0;
        lane_data[e][j] = '0;
        for (int p = 0; p < PARTS; p++) begin
          if (return_valid[LANES*p + j] && return_seq[LANES*p + j] == 4'(e)) begin
            lane_hit[e][j]  = 1'b1;
            lane_data[e][j] = lane_data[e][j] | {2'(p), return_result[LANES*p + j]};
          end
        end
      end
      entry_claim[e] = claim_valid && claim_seq == 4'(e);
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    idp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_claim[e] || lane_hit[e] != '0 || cg_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [7:0]                        beat_q;
    logic                              last_q;
    logic [LANES-1:0][RESULT_BITS-1:0] result_q;

    always_ff @(posedge entry_clk[e]) begin
      if (entry_claim[e]) begin
        beat_q <= claim_beat;
        last_q <= claim_last;
      end
      for (int j = 0; j < LANES; j++) begin
        if (lane_hit[e][j])
          result_q[j] <= lane_data[e][j];
      end
    end

    assign entry_beat[e]   = beat_q;
    assign entry_last[e]   = last_q;
    assign entry_result[e] = result_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_busy      <= '0;
      entry_lane_valid <= '0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (entry_claim[e])
          window_busy[e] <= 1'b1;
        else if (write_go && head == 4'(e))
          window_busy[e] <= 1'b0;
        if (entry_claim[e])
          entry_lane_valid[e] <= '0;
        else
          entry_lane_valid[e] <= entry_lane_valid[e] | lane_hit[e];
      end
    end
  end

  // BANK WRITE
  // Beats leave the window in sequence order. A beat of the batch after the
  // one being streamed waits until the stream has read its entry, unless the
  // streamed batch is too short to use that entry.
  assign head_complete  = window_busy[head] && entry_lane_valid[head] == '1;
  assign head_beat      = entry_beat[head];
  assign head_last      = entry_last[head];
  assign closed_entries = 7'((closed_beats + 9'd3) >> 2);

  always_comb begin
    case (closed_count)
      2'd0:    writable = 1'b1;
      2'd1:    writable = head_beat[7:2] < stream_entry || {1'b0, head_beat[7:2]} >= closed_entries;
      default: writable = 1'b0;
    endcase
  end

  assign write_go = head_complete && writable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      bank_write <= '0;
    end else begin
      if (write_go)
        head <= head + 1'b1;
      for (int b = 0; b < 4; b++)
        bank_write[b] <= write_go && head_beat[1:0] == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= head_beat[7:2];
    bank_data <= entry_result[head];
    bank_last <= head_last;
  end

  // CLOSED BATCHES
  // The sizes of batches whose last beat has gone to the banks and which the
  // stream has not finished. There are at most two.
  assign push       = write_go && head_last;
  assign push_beats = {1'b0, head_beat} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_count <= '0;
    end else begin
      closed_count <= closed_count + {1'b0, push} - {1'b0, stream_done};
      if (stream_done)
        closed_beats <= push && closed_count == 2'd1 ? push_beats : closed_beats_next;
      else if (push && closed_count == 2'd0)
        closed_beats <= push_beats;
      if (push && closed_count != 2'd0)
        closed_beats_next <= push_beats;
    end
  end

  // COUNTERS
  always_comb begin
    count_duplicates = '0;
    count_collisions = '0;
    for (int j = 0; j < LANES; j++) begin
      if (bank_write != '0 && bank_data[RESULT_BITS*j +: 2] == VERDICT_DUPLICATE)
        count_duplicates = count_duplicates + 3'd1;
      if (bank_write != '0 && bank_data[RESULT_BITS*j +: 2] == VERDICT_COLLISION)
        count_collisions = count_collisions + 3'd1;
    end
  end

  assign collect_idle = window_busy == '0 && closed_count == 2'd0 && bank_write == '0;

endmodule
