// Scatter pass: staging read, lane issue against the credits, and the bus launch registers.
module idp_scatter
  import idp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cg_force,

  input  logic [1:0]                        set_ready,
  input  logic [DESTS-1:0][SLOT_BITS-1:0]   set_base,
  input  logic [DESTS-1:0][COUNT_BITS-1:0]  set_count,
  input  logic [DESTS*4-1:0]                set_owner,
  input  logic [7:0]                        set_last_beat,
  output logic                              scatter_sel,
  output logic                              pass_start,

  output logic [1:0]                        staging_read,
  output logic [7:0]                        staging_addr,
  input  logic [LANES*ID_BITS-1:0]          staging_data0,
  input  logic [LANES*ID_BITS-1:0]          staging_data1,
  output logic [1:0]                        staging_release,

  input  logic [WINDOW-1:0]                 window_busy,
  output logic                              claim_valid,
  output logic [SEQ_BITS-1:0]               claim_seq,
  output logic [7:0]                        claim_beat,
  output logic                              claim_last,

  input  logic [DESTS-1:0]                  cr_credit,
  input  logic [DESTS-1:0]                  cr_done,
  output logic [LANES*ID_BITS-1:0]          nw_id,          // u_part0 and u_part1
  output logic [SEQ_BITS-1:0]               nw_seq,
  output logic [LANES*2-1:0]                nw_dest,
  output logic [LANES*ID_BITS-1:0]          se_id,          // u_part2 and u_part3
  output logic [SEQ_BITS-1:0]               se_seq,
  output logic [LANES*2-1:0]                se_dest,
  output logic [PARTS-1:0][LANES-1:0]       bc_valid,
  output logic [PARTS-1:0]                  bc_batch_valid,
  output logic [DESTS-1:0][SLOT_BITS-1:0]   bc_base,
  output logic [DESTS-1:0][COUNT_BITS-1:0]  bc_count,
  output logic [DESTS*4-1:0]                bc_tdest,

  output logic                              scatter_idle
);

  localparam logic [3:0] CREDIT_START = 4'(QUEUE_DEPTH);

  logic                          pass_active;
  logic [8:0]                    next_word;      // next staging word to read
  logic [7:0]                    last_word;
  logic                          read_now;
  logic [LANES*ID_BITS-1:0]      word;

  logic                          stage_present;
  logic                          stage_fresh;    // the word comes straight from the SRAM
  logic                          stage_claimed;
  logic [7:0]                    stage_word;
  logic [LANES-1:0]              stage_remaining;
  logic [LANES-1:0][3:0]         held_dest;
  logic [SEQ_BITS-1:0]           seq;

  logic [LANES-1:0][3:0]         fresh_dest;
  logic [LANES-1:0][3:0]         lane_dest;
  logic [LANES-1:0]              lane_pending;
  logic [LANES-1:0][1:0]         lane_rank;
  logic [LANES-1:0]              lane_issue;
  logic                          slot_free;
  logic                          word_last;
  logic                          all_issued;
  logic                          advance;
  logic                          pass_end;
  logic                          outstanding_ok;

  logic [DESTS-1:0][3:0]         credit;
  logic [DESTS-1:0][3:0]         credit_at_least;  // bit k: at least k + 1 credits
  logic [DESTS-1:0][3:0]         credit_have;      // bit r: room for r + 1 lanes this cycle
  logic [DESTS-1:0][2:0]         credit_taken;
  logic [DESTS-1:0][3:0]         credit_next;
  logic [DESTS-1:0][3:0]         credit_at_least_next;
  logic [DESTS-1:0]              credit_return;
  logic [DESTS-1:0]              done_return;
  logic [DESTS-1:0][1:0]         outstanding;      // batches sent and not yet done, per engine

  logic                          nw_clk;
  logic                          se_clk;

  // PASS CONTROL
  // A pass starts when its set is ready and no engine still has two batches
  // open, so the scatter of batch n+2 waits for every engine to finish n.
  always_comb begin
    outstanding_ok = 1'b1;
    for (int d = 0; d < DESTS; d++) begin
      if (outstanding[d][1])
        outstanding_ok = 1'b0;
    end
  end

  assign pass_start      = !pass_active && set_ready[scatter_sel] && outstanding_ok;
  assign word_last       = stage_word == last_word;
  assign pass_end        = stage_present && all_issued && word_last;
  assign staging_release = pass_end ? (scatter_sel ? 2'b10 : 2'b01) : 2'b00;
  assign scatter_idle    = !pass_active && outstanding == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      scatter_sel <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_end) begin
      pass_active <= 1'b0;
      scatter_sel <= !scatter_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      last_word <= set_last_beat;
  end

  // STAGING READ
  // The next word is read in every cycle of the pass. When the word in the
  // issue stage does not leave, that read is dropped and the same address is
  // read again, so the issue decision never reaches the SRAM pins.
  assign read_now     = pass_active && next_word <= {1'b0, last_word};
  assign staging_read = read_now ? (scatter_sel ? 2'b10 : 2'b01) : 2'b00;
  assign staging_addr = next_word[7:0];
  assign word         = scatter_sel ? staging_data1 : staging_data0;

  // HASH LANES
  // Both SRAMs are hashed and the four destinations chosen afterwards, which
  // keeps the wide select of the word off the credit check.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      fresh_dest[j]   = scatter_sel ? hash_dest(idp_hash(staging_data1[j*ID_BITS +: ID_BITS]))
                                    : hash_dest(idp_hash(staging_data0[j*ID_BITS +: ID_BITS]));
      lane_dest[j]    = stage_fresh ? fresh_dest[j] : held_dest[j];
      lane_pending[j] = stage_present && (stage_fresh || stage_remaining[j]);
    end
  end

  // LANE ISSUE
  // A lane goes out when its destination has a credit for it after the
  // earlier pending lanes of the word to the same destination. A lane that
  // cannot go holds back every later lane to its destination, which keeps
  // each destination in input order.
  assign slot_free   = stage_claimed || !window_busy[seq];
  assign claim_valid = stage_present && !stage_claimed && !window_busy[seq];
  assign claim_seq   = seq;
  assign claim_beat  = stage_word;
  assign claim_last  = word_last;

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      credit_have[d][0] = credit_return[d] || credit_at_least[d][0];
      for (int r = 1; r < 4; r++)
        credit_have[d][r] = credit_return[d] ? credit_at_least[d][r-1] : credit_at_least[d][r];
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_rank[j] = '0;
      for (int i = 0; i < j; i++)
        lane_rank[j] = lane_rank[j] + {1'b0, lane_pending[i] && lane_dest[i] == lane_dest[j]};
      lane_issue[j] = lane_pending[j] && slot_free && credit_have[lane_dest[j]][lane_rank[j]];
    end
  end

  assign all_issued = (lane_pending & ~lane_issue) == '0;
  assign advance    = !stage_present || all_issued;

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_present <= 1'b0;
      stage_fresh   <= 1'b0;
      stage_claimed <= 1'b0;
      seq           <= '0;
    end else begin
      if (advance) begin
        stage_present <= read_now;
        stage_fresh   <= read_now;
        stage_claimed <= 1'b0;
      end else begin
        stage_fresh   <= 1'b0;
        stage_claimed <= stage_claimed || claim_valid;
      end
      if (stage_present && advance)
        seq <= seq + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      next_word <= '0;
    else if (advance && read_now)
      next_word <= next_word + 9'd1;
    if (advance)
      stage_word <= next_word[7:0];
    stage_remaining <= lane_pending & ~lane_issue;
    if (stage_fresh)
      held_dest <= fresh_dest;
  end

  // CREDITS
  // The captured return counts in the check of the cycle after it arrives,
  // which keeps the credit loop at six cycles.
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      credit_taken[d] = '0;
      for (int j = 0; j < LANES; j++)
        credit_taken[d] = credit_taken[d] + {2'd0, lane_issue[j] && lane_dest[j] == 4'(d)};
      credit_next[d] = credit[d] + {3'd0, credit_return[d]} - {1'b0, credit_taken[d]};
      for (int k = 0; k < 4; k++)
        credit_at_least_next[d][k] = credit_next[d] > 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DESTS; d++) begin
        credit[d]          <= CREDIT_START;
        credit_at_least[d] <= 4'b1111;
      end
      credit_return <= '0;
      done_return   <= '0;
      outstanding   <= '0;
    end else begin
      credit          <= credit_next;
      credit_at_least <= credit_at_least_next;
      for (int d = 0; d < DESTS; d++)
        outstanding[d] <= outstanding[d] + {1'b0, pass_start} - {1'b0, done_return[d]};
      credit_return <= cr_credit;
      done_return   <= cr_done;
    end
  end

  // BUS LAUNCH
  // One copy of the shared lane bus for each arm. The copy also holds the
  // word while its lanes wait for credits.
  idp_clock_gate u_nw_gate (
    .clk         (clk),
    .enable      (stage_fresh || cg_force),
    .test_enable (scan_en),
    .gated_clk   (nw_clk)
  );

  idp_clock_gate u_se_gate (
    .clk         (clk),
    .enable      (stage_fresh || cg_force),
    .test_enable (scan_en),
    .gated_clk   (se_clk)
  );

  always_ff @(posedge nw_clk) begin
    if (stage_fresh) begin
      nw_id   <= word;
      nw_seq  <= seq;
      for (int j = 0; j < LANES; j++)
        nw_dest[2*j +: 2] <= fresh_dest[j][1:0];
    end
  end

  always_ff @(posedge se_clk) begin
    if (stage_fresh) begin
      se_id   <= word;
      se_seq  <= seq;
      for (int j = 0; j < LANES; j++)
        se_dest[2*j +: 2] <= fresh_dest[j][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid       <= '0;
      bc_batch_valid <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 0; j < LANES; j++)
          bc_valid[p][j] <= lane_issue[j] && lane_dest[j][3:2] == 2'(p);
      end
      bc_batch_valid <= {PARTS{pass_start}};
    end
  end

  // BATCH DESCRIPTORS
  // The selected set stays put for the whole pass, so the registers follow it
  // in every cycle and hold the right values when bc_batch_valid is high.
  always_ff @(posedge clk) begin
    bc_base  <= set_base;
    bc_count <= set_count;
    bc_tdest <= set_owner;
  end

endmodule
