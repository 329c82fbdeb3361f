// Offset sets of two batches and the prefix sum that fills them.
module idp_offsets
  import idp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cg_force,

  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_sel,
  input  logic [7:0]                        batch_last_beat,
  input  logic [DESTS-1:0][COUNT_BITS-1:0]  batch_counts,
  input  logic [DESTS*4-1:0]                cfg_owner,

  input  logic                              scatter_sel,
  input  logic                              pass_start,
  output logic [1:0]                        set_ready,
  output logic [DESTS-1:0][SLOT_BITS-1:0]   set_base,
  output logic [DESTS-1:0][COUNT_BITS-1:0]  set_count,
  output logic [DESTS*4-1:0]                set_owner,
  output logic [7:0]                        set_last_beat
);

  logic [1:0][DESTS*4-1:0]               owner_store;
  logic [1:0][7:0]                       last_beat_store;
  logic [1:0][DESTS-1:0][COUNT_BITS-1:0] count_store;
  logic [1:0][DESTS-1:0][SLOT_BITS-1:0]  base_store;
  logic [1:0]                            set_clk;
  logic [1:0]                            header_write;
  logic [1:0]                            count_write;
  logic [1:0]                            base_write;

  logic                                  prefix_busy;
  logic                                  prefix_set;
  logic [2:0]                            prefix_step;
  logic [COUNT_BITS-1:0]                 prefix_total;
  logic [1:0]                            prefix_pending;
  logic                                  work_active;
  logic                                  work_set;
  logic [2:0]                            work_step;
  logic [COUNT_BITS-1:0]                 work_total;
  logic [1:0][COUNT_BITS-1:0]            group_count;
  logic [1:0][COUNT_BITS-1:0]            group_base;
  logic [COUNT_BITS-1:0]                 group_total;

  // PREFIX SUM
  // Two destinations a cycle, so a set is done eight cycles after its last
  // beat is counted. The set that the scatter takes next goes first.
  always_comb begin
    work_active = prefix_busy || prefix_pending != 2'b00;
    if (prefix_busy)
      work_set = prefix_set;
    else if (prefix_pending[scatter_sel])
      work_set = scatter_sel;
    else
      work_set = !scatter_sel;
    work_step  = prefix_busy ? prefix_step : 3'd0;
    work_total = prefix_busy ? prefix_total : '0;
  end

  always_comb begin
    for (int i = 0; i < 2; i++)
      group_count[i] = count_store[work_set][{work_step, 1'(i)}];
    group_base[0] = work_total;
    group_base[1] = work_total + group_count[0];
    group_total   = work_total + group_count[0] + group_count[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_busy    <= 1'b0;
      prefix_pending <= 2'b00;
      set_ready      <= 2'b00;
    end else begin
      if (work_active) begin
        prefix_busy  <= work_step != 3'd7;
        prefix_set   <= work_set;
        prefix_step  <= work_step + 3'd1;
        prefix_total <= group_total;
      end
      for (int i = 0; i < 2; i++) begin
        if (beat_valid && beat_last && beat_sel == i[0])
          prefix_pending[i] <= 1'b1;
        else if (work_active && !prefix_busy && work_set == i[0])
          prefix_pending[i] <= 1'b0;
        if (work_active && work_step == 3'd7 && work_set == i[0])
          set_ready[i] <= 1'b1;
        else if (pass_start && scatter_sel == i[0])
          set_ready[i] <= 1'b0;
      end
    end
  end

  // SETS
  // Set i belongs to staging SRAM i. It is written at the batch's first and
  // last beat and by the prefix sum, and read when the scatter pass starts.
  for (genvar i = 0; i < 2; i++) begin : g_set
    assign header_write[i] = beat_valid && beat_first && beat_sel == 1'(i);
    assign count_write[i]  = beat_valid && beat_last && beat_sel == 1'(i);
    assign base_write[i]   = work_active && work_set == 1'(i);

    idp_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (header_write[i] || count_write[i] || base_write[i] || cg_force),
      .test_enable (scan_en),
      .gated_clk   (set_clk[i])
    );

    logic [DESTS*4-1:0]               owner_q;
    logic [7:0]                       last_beat_q;
    logic [DESTS-1:0][COUNT_BITS-1:0] count_q;
    logic [DESTS-1:0][SLOT_BITS-1:0]  base_q;

    always_ff @(posedge set_clk[i]) begin
      if (header_write[i]) begin
        owner_q     <= cfg_owner;
        last_beat_q <= batch_last_beat;
      end
      if (count_write[i])
        count_q <= batch_counts;
      if (base_write[i]) begin
        for (int k = 0; k < 2; k++)
          base_q[{work_step, 1'(k)}] <= group_base[k][SLOT_BITS-1:0];
      end
    end

    assign owner_store[i]     = owner_q;
    assign last_beat_store[i] = last_beat_q;
    assign count_store[i]     = count_q;
    assign base_store[i]      = base_q;
  end

  // SCATTER SIDE
  assign set_base      = base_store[scatter_sel];
  assign set_count     = count_store[scatter_sel];
  assign set_owner     = owner_store[scatter_sel];
  assign set_last_beat = last_beat_store[scatter_sel];

endmodule
