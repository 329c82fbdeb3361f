// Port registers of the broadcast bus and the four hash lanes behind them.
module idp_lane_capture
  import idp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic [LANES-1:0]                 bc_valid,
  input  logic [LANES*ID_BITS-1:0]         bc_id,
  input  logic [LANES*SEQ_BITS-1:0]        bc_seq,
  input  logic [LANES*2-1:0]               bc_dest,
  input  logic                             bc_batch_valid,
  input  logic [ENGINES*SLOT_BITS-1:0]     bc_base,
  input  logic [ENGINES*COUNT_BITS-1:0]    bc_count,
  input  logic [ENGINES*4-1:0]             bc_tdest,

  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES*2-1:0]               lane_dest,
  output logic [LANES*SEQ_BITS-1:0]        lane_seq,
  output logic [LANES*ID_BITS-1:0]         lane_hash,

  output logic                             batch_valid,
  output logic [ENGINES*SLOT_BITS-1:0]     batch_base,
  output logic [ENGINES*COUNT_BITS-1:0]    batch_count,
  output logic [ENGINES*4-1:0]             batch_tdest
);

  logic [LANES*ID_BITS-1:0] lane_id;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid  <= '0;
      batch_valid <= 1'b0;
    end else begin
      lane_valid  <= bc_valid;
      batch_valid <= bc_batch_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_id     <= bc_id;
    lane_seq    <= bc_seq;
    lane_dest   <= bc_dest;
    batch_base  <= bc_base;
    batch_count <= bc_count;
    batch_tdest <= bc_tdest;
  end

  // HASH LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    assign lane_hash[ID_BITS*lane +: ID_BITS] = idp_hash(lane_id[ID_BITS*lane +: ID_BITS]);
  end

endmodule
