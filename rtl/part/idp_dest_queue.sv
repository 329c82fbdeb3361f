// Destination queue that takes up to four lanes a cycle in lane order and pops one entry.
module idp_dest_queue
  import idp_pkg::*;
#(
  parameter logic [1:0] ENGINE = 2'd0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        cg_force,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES*2-1:0]          lane_dest,
  input  logic [LANES*SEQ_BITS-1:0]   lane_seq,
  input  logic [LANES*ID_BITS-1:0]    lane_hash,

  input  logic                        pop,
  output logic                        not_empty,
  output logic [ID_BITS-1:2]          head_hash,
  output logic [SEQ_BITS-1:0]         head_seq,
  output logic [1:0]                  head_lane
);

  // An entry holds the hash without its two engine bits, the beat sequence
  // number and the lane. The ID itself is recovered from the hash at the drain.
  localparam int ENTRY_BITS   = ID_BITS - 2 + SEQ_BITS + 2;
  localparam int COUNT_WIDTH = 4;   // QUEUE_DEPTH is at most 10
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0]  write_select;  // one-hot
  logic [QUEUE_DEPTH-1:0]  read_select;   // one-hot
  logic [COUNT_WIDTH-1:0] count;

  logic [LANES-1:0]        mine;
  logic [QUEUE_DEPTH-1:0]  position [LANES];
  logic [2:0]              write_count;
  logic [ENTRY_BITS-1:0]   lane_entry [LANES];
  logic [ENTRY_BITS-1:0]   entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]   head;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] select, input logic [2:0] amount);
    return (select << amount) | (select >> (QUEUE_DEPTH - int'(amount)));
  endfunction

  // LANE SELECTION
  // Lanes for this engine take consecutive entries from the write pointer on.
  always_comb begin
    logic [2:0] offset;
    offset = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      mine[lane]       = lane_valid[lane] && lane_dest[2*lane +: 2] == ENGINE;
      position[lane]   = rotate(write_select, offset);
      lane_entry[lane] = {lane_hash[ID_BITS*lane+2 +: ID_BITS-2], lane_seq[SEQ_BITS*lane +: SEQ_BITS], 2'(lane)};
      offset           = offset + 3'(mine[lane]);
    end
    write_count = offset;
  end

  // ENTRIES
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic                  load;
    logic [ENTRY_BITS-1:0] data;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    always_comb begin
      load = 1'b0;
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mine[lane] && position[lane][slot]) begin
          load = 1'b1;
          data = lane_entry[lane];
        end
      end
    end

    idp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | cg_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load)
        value <= data;
    end

    assign entry[slot] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      count        <= '0;
    end else begin
      write_select <= rotate(write_select, write_count);
      count        <= count + COUNT_WIDTH'(write_count) - COUNT_WIDTH'(pop);
      if (pop)
        read_select <= rotate(read_select, 3'd1);
    end
  end

  assign not_empty = count != '0;

  // HEAD
  always_comb begin
    head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      head = head | (entry[slot] & {ENTRY_BITS{read_select[slot]}});
    end
  end

  assign head_hash = head[ENTRY_BITS-1 -: ID_BITS-2];
  assign head_seq  = head[2 +: SEQ_BITS];
  assign head_lane = head[1:0];

  // CHECKS
  // The checks are armed by the first reset, so that a random power-up state
  // ahead of it is not judged. The flag drives nothing and synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checks_armed <= 1'b1;

  // The top holds a credit for every lane it sends, so the queue never overflows.
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    count + COUNT_WIDTH'(write_count) - COUNT_WIDTH'(pop) <= DEPTH);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) pop |-> not_empty);
  assert property (@(posedge clk) disable iff (reset || !checks_armed) $onehot(write_select) && $onehot(read_select));

endmodule
