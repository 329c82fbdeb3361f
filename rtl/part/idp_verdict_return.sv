// Verdict return over four lane-ordered slots, with the pop grant that keeps them from overflowing.
module idp_verdict_return
  import idp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              cg_force,
  input  logic                              scan_en,

  input  logic [ENGINES-1:0]                pop_request,
  input  logic [ENGINES*2-1:0]              pop_lane,
  output logic [ENGINES-1:0]                pop_grant,

  input  logic [ENGINES-1:0]                result_valid,
  input  logic [ENGINES*2-1:0]              result_lane,
  input  logic [ENGINES*SEQ_BITS-1:0]       result_seq,
  input  logic [ENGINES*PRESULT_BITS-1:0]   result,

  output logic [LANES-1:0]                  vd_valid,
  output logic [LANES*SEQ_BITS-1:0]         vd_seq,
  output logic [LANES*PRESULT_BITS-1:0]     vd_result,
  input  logic [LANES-1:0]                  vd_ready
);

  // Each lane holds up to three results, in the output register and two
  // holding entries. An engine pops only when its ID's lane has room for it,
  // counting the results still at the compare stage.
  localparam int CAPACITY   = 3;
  localparam int ENTRY_BITS = SEQ_BITS + PRESULT_BITS;

  logic [1:0]            occupancy [LANES];
  logic [2:0]            inflight  [LANES];
  logic [2:0]            room      [LANES];
  logic [ENTRY_BITS-1:0] arrival   [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_arrival
    assign arrival[engine] = {result_seq[SEQ_BITS*engine +: SEQ_BITS], result[PRESULT_BITS*engine +: PRESULT_BITS]};
  end

  // ROOM PER LANE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      inflight[lane] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (result_valid[engine] && result_lane[2*engine +: 2] == 2'(lane))
          inflight[lane] = inflight[lane] + 1'b1;
      end
      room[lane] = 3'(CAPACITY) - 3'(occupancy[lane]) - inflight[lane];
    end
  end

  // POP GRANT
  // Engines asking for one lane in the same cycle are granted in engine order.
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [2:0] rank;
      logic [1:0] lane;
      lane = pop_lane[2*engine +: 2];
      rank = '0;
      for (int other = 0; other < engine; other++) begin
        if (pop_request[other] && pop_lane[2*other +: 2] == lane)
          rank = rank + 1'b1;
      end
      pop_grant[engine] = pop_request[engine] && rank < room[lane];
    end
  end

  // LANE SLOTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ENGINES-1:0]    arrive;
    logic [1:0]            arrival_rank [ENGINES];
    logic                  bypass;
    logic                  out_valid;
    logic [ENTRY_BITS-1:0] out_entry;
    logic                  out_load;
    logic                  hold_take;
    logic [ENTRY_BITS-1:0] first_arrival;
    logic [ENTRY_BITS-1:0] hold [2];
    logic                  hold_write_ptr;
    logic                  hold_read_ptr;
    logic [1:0]            hold_count;
    logic [1:0]            hold_writes;
    logic [1:0]            hold_load;
    logic [ENTRY_BITS-1:0] hold_data [2];
    logic                  hold_clk;

    logic [ENGINES-1:0]    to_hold;
    logic [ENGINES-1:0]    hold_entry;

    // Arrivals in engine order
    always_comb begin
      logic [1:0] count;
      count         = '0;
      first_arrival = arrival[0];
      for (int engine = ENGINES - 1; engine >= 0; engine--) begin
        arrive[engine] = result_valid[engine] && result_lane[2*engine +: 2] == 2'(lane);
        if (arrive[engine])
          first_arrival = arrival[engine];
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        arrival_rank[engine] = count;
        count                = count + 2'(arrive[engine]);
      end
    end

    // A result goes straight to the output register only when the lane is
    // empty, so the holding entries never depend on vd_ready.
    assign bypass   = !out_valid && hold_count == 2'd0 && arrive != '0;
    assign out_load = !out_valid || vd_ready[lane];

    // When the top takes the output while the holding entries are empty, the
    // first arrival is loaded from the entry that it is written to in the
    // same cycle, and that entry is skipped. Otherwise the slot would stay
    // empty for a cycle, and vd_ready reaches only the pointers and counts.
    assign hold_take = out_load && (hold_count != 2'd0 || (out_valid && arrive != '0));

    // The others take consecutive holding entries in engine order.
    always_comb begin
      hold_load    = '0;
      hold_data[0] = '0;
      hold_data[1] = '0;
      hold_writes  = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        to_hold[engine]    = arrive[engine] && !(bypass && arrival_rank[engine] == 2'd0);
        hold_entry[engine] = hold_write_ptr ^ arrival_rank[engine][0] ^ bypass;
        hold_writes        = hold_writes + 2'(to_hold[engine]);
        for (int entry = 0; entry < 2; entry++) begin
          if (to_hold[engine] && hold_entry[engine] == 1'(entry)) begin
            hold_load[entry] = 1'b1;
            hold_data[entry] = hold_data[entry] | arrival[engine];
          end
        end
      end
    end

    idp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((|hold_load) | cg_force),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (hold_load[0])
        hold[0] <= hold_data[0];
      if (hold_load[1])
        hold[1] <= hold_data[1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_write_ptr <= 1'b0;
        hold_read_ptr  <= 1'b0;
        hold_count     <= '0;
        out_valid      <= 1'b0;
      end else begin
        hold_write_ptr <= hold_write_ptr ^ hold_writes[0];
        if (hold_take) begin
          hold_read_ptr <= !hold_read_ptr;
          hold_count    <= hold_count + hold_writes - 1'b1;
          out_valid     <= 1'b1;
        end else begin
          hold_count    <= hold_count + hold_writes;
          if (out_load)
            out_valid <= bypass;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (out_load)
        out_entry <= (hold_count != 2'd0) ? hold[hold_read_ptr] : first_arrival;
    end

    assign occupancy[lane] = 2'(out_valid) + hold_count;

    assign vd_valid[lane]                             = out_valid;
    assign vd_seq[SEQ_BITS*lane +: SEQ_BITS]          = out_entry[PRESULT_BITS +: SEQ_BITS];
    assign vd_result[PRESULT_BITS*lane +: PRESULT_BITS] = out_entry[PRESULT_BITS-1:0];

    // CHECKS
    // The checks are armed by the first reset, so that a random power-up state
    // ahead of it is not judged. The flag drives nothing and synthesis drops it.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk)
      if (reset)
        checks_armed <= 1'b1;

    assert property (@(posedge clk) disable iff (reset || !checks_armed) hold_count <= 2'd2);
  end

endmodule
