// Destination engine with its queue, bitmap, dedup table access, slot claim and send bookkeeping.
module idp_dest_engine
  import idp_pkg::*;
#(
  parameter logic [1:0] ENGINE = 2'd0
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         cg_force,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES*2-1:0]           lane_dest,
  input  logic [LANES*SEQ_BITS-1:0]    lane_seq,
  input  logic [LANES*ID_BITS-1:0]     lane_hash,

  input  logic                         batch_valid,
  input  logic [SLOT_BITS-1:0]         batch_base,
  input  logic [COUNT_BITS-1:0]        batch_count,
  input  logic [3:0]                   batch_tdest,

  output logic                         pop_request,
  output logic [1:0]                   pop_lane,
  input  logic                         pop_grant,
  output logic                         credit,

  output logic                         table_ce,
  output logic                         table_we,
  output logic [INDEX_BITS-1:0]        table_addr,
  output logic [63:0]                  table_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                  table_rdata,     // [63:62] are spare
  // verilator lint_on UNUSEDSIGNAL

  output logic                         send_wen,
  output logic [6:0]                   send_waddr,
  output logic [63:0]                  send_wdata,
  output logic                         send_ren,
  output logic [6:0]                   send_raddr,

  output logic                         beat_ready,
  output logic                         beat_pair,
  output logic                         beat_last,
  output logic [3:0]                   beat_tdest,
  input  logic                         beat_grant,
  input  logic                         tlast_sent,
  output logic                         done,

  output logic                         result_valid,
  output logic [1:0]                   result_lane,
  output logic [SEQ_BITS-1:0]          result_seq,
  output logic [PRESULT_BITS-1:0]      result
);

  localparam int BUFFER_ENTRIES = 128;

  // QUEUE
  logic                   queue_not_empty;
  logic [ID_BITS-1:2]     head_hash;
  logic [SEQ_BITS-1:0]    head_seq;
  logic [1:0]             head_lane;
  logic                   pop;

  idp_dest_queue #(
    .ENGINE (ENGINE)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .cg_force   (cg_force),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_dest  (lane_dest),
    .lane_seq   (lane_seq),
    .lane_hash  (lane_hash),
    .pop        (pop),
    .not_empty  (queue_not_empty),
    .head_hash  (head_hash),
    .head_seq   (head_seq),
    .head_lane  (head_lane)
  );

  // BATCH RECORDS
  // Two records hold a batch from its descriptor until cr_done. The pop side
  // closes it, the compare stage notes its last send-buffer entry, and the
  // drain and the done logic follow with their own pointers.
  logic [1:0]             record_valid;
  logic [1:0]             record_popped;    // every ID popped
  logic [1:0]             record_closed;    // last ID through the compare stage
  logic [1:0]             record_drained;   // every entry read from the send buffer
  logic                   record_zero   [2];
  logic [SLOT_BITS-1:0]   record_base   [2];
  logic [COUNT_BITS-1:0]  record_final  [2];   // pop count of the last ID, count - 1
  logic [3:0]             record_tdest  [2];
  logic [6:0]             record_last   [2];   // send-buffer address of the last entry
  logic                   alloc_ptr;
  logic                   pop_ptr;
  logic                   drain_ptr;
  logic                   done_ptr;

  // POP CONTROL
  logic [COUNT_BITS-1:0]  pops_done;
  logic                   batch_open;
  logic                   zero_close;
  logic                   first6;
  logic                   last6;
  logic                   close6;
  logic [6:0]             write_ptr;
  logic [6:0]             read_ptr;
  logic [6:0]             read_ptr_ahead;   // read_ptr + 1
  logic [7:0]             buffer_used;
  logic                   buffer_room;

  // TEST-AND-SET STAGE
  logic [255:0]           bitmap;
  logic [INDEX_BITS-1:0]  index6;
  logic [TAG_BITS-1:0]    tag6;
  logic                   new6;
  logic [SLOT_BITS-1:0]   claim6;

  // COMPARE STAGE
  logic                   valid7;
  logic                   close7;
  logic                   batch7;
  logic [ID_BITS-1:2]     hash7;
  logic [SEQ_BITS-1:0]    seq7;
  logic [1:0]             lane7;
  logic                   new7;
  logic [SLOT_BITS-1:0]   claim7;
  logic                   match7;
  logic                   claims7;
  logic [SLOT_BITS-1:0]   claim_after7;
  logic [SLOT_BITS-1:0]   slot_count;
  logic [1:0]             verdict7;
  logic [SLOT_BITS-1:0]   slot7;

  // DRAIN AND DONE
  logic                   second_pending;
  logic                   drain_open;
  logic                   drain_closed;
  logic                   drain_skip;
  logic                   at_last;
  logic                   before_last;
  logic                   drain_advance;
  logic                   done_now;

  // POP
  assign batch_open  = record_valid[pop_ptr] && !record_popped[pop_ptr];
  assign zero_close  = batch_open && record_zero[pop_ptr];

  // Room for the ID at the compare stage and this one.
  assign buffer_room = !buffer_used[7] && !(buffer_used == 8'(BUFFER_ENTRIES - 1) && valid7);

  assign pop_request = queue_not_empty && batch_open && !record_zero[pop_ptr] && buffer_room;
  assign pop_lane    = head_lane;
  assign pop         = pop_grant;

  assign first6 = pops_done == '0;
  assign last6  = pops_done == record_final[pop_ptr];
  assign close6 = (pop && last6) || zero_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      pops_done <= '0;
    end else if (close6) begin
      pops_done <= '0;
    end else if (pop) begin
      pops_done <= pops_done + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b0;
    else
      credit <= pop;
  end

  // TEST AND SET
  // The first pop of a batch sees a clear bitmap and leaves only its own bit.
  assign index6 = head_hash[11:4];
  assign tag6   = head_hash[63:12];
  assign new6   = first6 || !bitmap[index6];

  logic bitmap_clk;

  idp_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (pop | cg_force),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (pop)
      bitmap <= (256'(1) << index6) | (first6 ? '0 : bitmap);
  end

  // SLOT FORWARDING
  // A new ID writes the slot it will claim one cycle later, which depends on
  // whether the ID now at the compare stage claims one. This path runs from
  // the table's read data through the tag compare to its write data.
  assign claim_after7 = claims7 ? claim7 + 1'b1 : claim7;

  always_comb begin
    if (first6)
      claim6 = record_base[pop_ptr];
    else if (valid7)
      claim6 = claim_after7;
    else
      claim6 = slot_count;
  end

  // TABLE ACCESS
  assign table_ce    = pop;
  assign table_we    = pop && new6;
  assign table_addr  = index6;
  assign table_wdata = {2'b00, tag6, claim6};

  // COMPARE STAGE REGISTERS
  logic stage_clk;

  idp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop | cg_force),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid7 <= 1'b0;
      close7 <= 1'b0;
    end else begin
      valid7 <= pop;
      close7 <= close6;
    end
  end

  always_ff @(posedge clk) begin
    batch7 <= pop_ptr;
  end

  always_ff @(posedge stage_clk) begin
    if (pop) begin
      hash7  <= head_hash;
      seq7   <= head_seq;
      lane7  <= head_lane;
      new7   <= new6;
      claim7 <= claim6;
    end
  end

  // TAG COMPARE AND VERDICT
  // The table's read data is only looked at in the cycle after a read, when
  // new7 is low.
  assign match7  = table_rdata[61:10] == hash7[63:12];
  assign claims7 = new7 || !match7;

  always_comb begin
    if (new7) begin
      verdict7 = VERDICT_UNIQUE;
      slot7    = claim7;
    end else if (match7) begin
      verdict7 = VERDICT_DUPLICATE;
      slot7    = table_rdata[SLOT_BITS-1:0];
    end else begin
      verdict7 = VERDICT_COLLISION;
      slot7    = claim7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid7)
      slot_count <= claim_after7;
  end

  assign result_valid = valid7;
  assign result_lane  = lane7;
  assign result_seq   = seq7;
  assign result       = {ENGINE, slot7, verdict7};

  // SEND BUFFER WRITE
  assign send_wen   = valid7 && claims7;
  assign send_waddr = write_ptr;
  assign send_wdata = {hash7, ENGINE};

  always_ff @(posedge clk) begin
    if (reset)
      write_ptr <= '0;
    else if (send_wen)
      write_ptr <= write_ptr + 1'b1;
  end

  // RECORD DATA
  for (genvar record = 0; record < 2; record++) begin : g_record
    logic                  allocate;
    logic                  note_last;
    logic                  record_clk;
    logic                  zero;
    logic [SLOT_BITS-1:0]  base;
    logic [COUNT_BITS-1:0] final_pop;
    logic [3:0]            tdest;
    logic [6:0]            last;

    assign allocate  = batch_valid && alloc_ptr == 1'(record);
    assign note_last = close7 && batch7 == 1'(record);

    idp_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate | note_last | cg_force),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (allocate) begin
        zero      <= batch_count == '0;
        base      <= batch_base;
        final_pop <= batch_count - 1'b1;
        tdest     <= batch_tdest;
      end
      if (note_last)
        last <= send_wen ? write_ptr : write_ptr - 1'b1;
    end

    assign record_zero[record]  = zero;
    assign record_base[record]  = base;
    assign record_final[record] = final_pop;
    assign record_tdest[record] = tdest;
    assign record_last[record]  = last;
  end

  // RECORD STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid   <= '0;
      record_popped  <= '0;
      record_closed  <= '0;
      record_drained <= '0;
      alloc_ptr      <= 1'b0;
      pop_ptr        <= 1'b0;
      drain_ptr      <= 1'b0;
      done_ptr       <= 1'b0;
    end else begin
      if (close6) begin
        record_popped[pop_ptr] <= 1'b1;
        pop_ptr                <= !pop_ptr;
      end
      if (close7)
        record_closed[batch7] <= 1'b1;
      if (drain_advance) begin
        record_drained[drain_ptr] <= 1'b1;
        drain_ptr                 <= !drain_ptr;
      end
      if (done_now) begin
        record_valid[done_ptr] <= 1'b0;
        done_ptr               <= !done_ptr;
      end
      if (batch_valid) begin
        record_valid[alloc_ptr]   <= 1'b1;
        record_popped[alloc_ptr]  <= 1'b0;
        record_closed[alloc_ptr]  <= 1'b0;
        record_drained[alloc_ptr] <= 1'b0;
        alloc_ptr                 <= !alloc_ptr;
      end
    end
  end

  // DRAIN
  // While a batch is open its newest entry stays in the buffer, because only
  // the close tells whether it carries TLAST. A pair is sent while open only
  // when a third entry stands behind it.
  assign drain_open   = record_valid[drain_ptr] && !record_drained[drain_ptr] && !record_closed[drain_ptr];
  assign drain_closed = record_valid[drain_ptr] && !record_drained[drain_ptr] && record_closed[drain_ptr];
  assign drain_skip   = drain_closed && record_zero[drain_ptr];
  assign at_last      = record_last[drain_ptr] == read_ptr;
  assign before_last  = record_last[drain_ptr] == read_ptr_ahead;

  always_comb begin
    beat_ready = 1'b0;
    beat_pair  = 1'b1;
    beat_last  = 1'b0;
    if (!second_pending) begin
      if (drain_closed && !record_zero[drain_ptr]) begin
        beat_ready = 1'b1;
        beat_pair  = !at_last;
        beat_last  = at_last || before_last;
      end else if (drain_open && (buffer_used[7:2] != '0 || buffer_used[1:0] == 2'd3)) begin
        beat_ready = 1'b1;
      end
    end
  end

  assign beat_tdest    = record_tdest[drain_ptr];
  assign drain_advance = drain_skip || (beat_grant && beat_last);

  assign send_ren   = beat_grant || second_pending;
  assign send_raddr = read_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr       <= '0;
      read_ptr_ahead <= 7'd1;
      second_pending <= 1'b0;
    end else begin
      if (send_ren) begin
        read_ptr       <= read_ptr_ahead;
        read_ptr_ahead <= read_ptr_ahead + 1'b1;
      end
      second_pending <= beat_grant && beat_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      buffer_used <= '0;
    else if (send_wen && !send_ren)
      buffer_used <= buffer_used + 1'b1;
    else if (send_ren && !send_wen)
      buffer_used <= buffer_used - 1'b1;
  end

  // DONE
  // Batches finish in order. A batch without IDs finishes once the drain has
  // stepped past it, so that the drain pointer never waits on a freed record.
  always_comb begin
    done_now = 1'b0;
    if (record_valid[done_ptr] && record_closed[done_ptr]) begin
      if (record_zero[done_ptr])
        done_now = record_drained[done_ptr];
      else
        done_now = tlast_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= done_now;
  end

  // CHECKS
  // The checks are armed by the first reset, so that a random power-up state
  // ahead of it is not judged. The flag drives nothing and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  assert property (@(posedge clk) disable iff (reset || !checks_armed) batch_valid |-> !record_valid[alloc_ptr]);
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    tlast_sent |-> record_valid[done_ptr] && record_closed[done_ptr] && !record_zero[done_ptr]);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) buffer_used <= 8'(BUFFER_ENTRIES));
  assert property (@(posedge clk) disable iff (reset || !checks_armed) buffer_used[6:0] == write_ptr - read_ptr);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) beat_grant |-> beat_ready);

endmodule
