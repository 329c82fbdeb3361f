// Send drain, round-robin per beat from the four send buffers onto one registered stream.
module idp_send_drain
  import idp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     cg_force,
  input  logic                     scan_en,

  input  logic [ENGINES-1:0]       beat_ready,
  input  logic [ENGINES-1:0]       beat_pair,
  input  logic [ENGINES-1:0]       beat_last,
  input  logic [ENGINES*4-1:0]     beat_tdest,
  output logic [ENGINES-1:0]       beat_grant,
  input  logic [ENGINES*64-1:0]    send_rdata,
  output logic [ENGINES-1:0]       tlast_sent,

  output logic [127:0]             snd_tdata,
  output logic [15:0]              snd_tkeep,
  output logic [3:0]               snd_tdest,
  output logic                     snd_tlast,
  output logic                     snd_tvalid,
  input  logic                     snd_tready
);

  // A beat is read over two cycles from one buffer and lands two cycles
  // after its grant. The output register and two holding entries take
  // three beats, which allows three beats in four cycles.
  localparam int CAPACITY   = 3;
  localparam int BEAT_BITS  = 2 + 1 + 1 + 4 + 128;   // engine, pair, last, tdest, data

  logic [1:0]    last_grant;
  logic          room;

  logic          valid_b;
  logic [1:0]    engine_b;
  logic          pair_b;
  logic          last_b;
  logic [3:0]    tdest_b;

  logic          valid_c;
  logic [1:0]    engine_c;
  logic          pair_c;
  logic          last_c;
  logic [3:0]    tdest_c;

  logic [63:0]   first_hash;
  logic [63:0]   first_id;
  logic [63:0]   half;
  logic [63:0]   second_hash;
  logic [63:0]   second_id;
  logic          half_clk;

  logic [BEAT_BITS-1:0] arrival;
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 out_last;
  logic                 out_load;
  logic                 bypass;
  logic [BEAT_BITS-1:0] hold [2];
  logic                 hold_write_ptr;
  logic                 hold_read_ptr;
  logic [1:0]           hold_count;
  logic                 hold_push;
  logic                 hold_clk;

  // GRANT
  assign room = 3'(out_valid) + 3'(hold_count) + 3'(valid_b) + 3'(valid_c) < 3'(CAPACITY);

  always_comb begin
    beat_grant = '0;
    for (int step = 1; step <= ENGINES; step++) begin
      logic [1:0] engine;
      engine = last_grant + 2'(step);
      if (room && beat_ready[engine] && beat_grant == '0)
        beat_grant[engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
      valid_b    <= 1'b0;
      valid_c    <= 1'b0;
    end else begin
      valid_b <= beat_grant != '0;
      valid_c <= valid_b;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (beat_grant[engine])
          last_grant <= 2'(engine);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (beat_grant[engine]) begin
        engine_b <= 2'(engine);
        pair_b   <= beat_pair[engine];
        last_b   <= beat_last[engine];
        tdest_b  <= beat_tdest[4*engine +: 4];
      end
    end
    engine_c <= engine_b;
    pair_c   <= pair_b;
    last_c   <= last_b;
    tdest_c  <= tdest_b;
  end

  // FIRST ID
  // Each buffer's read data is taken only in the cycle after its read.
  assign first_hash = send_rdata[64*engine_b +: 64];

  idp_hash_inverse u_first_inverse (
    .hash (first_hash),
    .id   (first_id)
  );

  idp_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (valid_b | cg_force),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (valid_b)
      half <= first_id;
  end

  // SECOND ID
  // A single last ID leaves the upper half zero.
  assign second_hash = pair_c ? send_rdata[64*engine_c +: 64] : 64'd0;

  idp_hash_inverse u_second_inverse (
    .hash (second_hash),
    .id   (second_id)
  );

  assign arrival = {engine_c, pair_c, last_c, tdest_c, second_id, half};

  // OUTPUT REGISTER AND HOLDING ENTRIES
  // A beat goes straight to the output register only when both are empty,
  // so the holding entries never depend on snd_tready.
  assign bypass    = valid_c && !out_valid && hold_count == 2'd0;
  assign hold_push = valid_c && !bypass;
  assign out_load  = !out_valid || snd_tready;

  idp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_push | cg_force),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_push)
      hold[hold_write_ptr] <= arrival;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write_ptr <= 1'b0;
      hold_read_ptr  <= 1'b0;
      hold_count     <= '0;
      out_valid      <= 1'b0;
    end else begin
      hold_write_ptr <= hold_write_ptr ^ hold_push;
      if (out_load && hold_count != 2'd0) begin
        hold_read_ptr <= !hold_read_ptr;
        hold_count    <= hold_count + 2'(hold_push) - 1'b1;
        out_valid     <= 1'b1;
      end else begin
        hold_count <= hold_count + 2'(hold_push);
        if (out_load)
          out_valid <= bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      out_beat <= (hold_count != 2'd0) ? hold[hold_read_ptr] : arrival;
  end

  // TLAST is reset and loaded only with a beat, so it is never unknown while
  // the output register is empty.
  always_ff @(posedge clk) begin
    if (reset)
      out_last <= 1'b0;
    else if (out_load)
      out_last <= (hold_count != 2'd0) ? hold[hold_read_ptr][132] : bypass && arrival[132];
  end

  assign snd_tdata  = out_beat[127:0];
  assign snd_tdest  = out_beat[131:128];
  assign snd_tlast  = out_last;
  // The first ID of a beat is always present, so its bytes follow tvalid.
  assign snd_tkeep  = {{8{out_beat[133]}}, {8{out_valid}}};
  assign snd_tvalid = out_valid;

  // TLAST TRANSFERS
  always_ff @(posedge clk) begin
    if (reset) begin
      tlast_sent <= '0;
    end else if (snd_tready) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        tlast_sent[engine] <= out_valid && snd_tlast && out_beat[135:134] == 2'(engine);
      end
    end else begin
      tlast_sent <= '0;
    end
  end

  // CHECKS
  // The checks are armed by the first reset, so that a random power-up state
  // ahead of it is not judged. The flag drives nothing and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  assert property (@(posedge clk) disable iff (reset || !checks_armed) hold_push |-> hold_count < 2'd2 || out_load);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) $onehot0(beat_grant));

endmodule
