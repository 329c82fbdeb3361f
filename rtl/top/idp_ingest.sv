// ID stream slave, destination histogram and staging write.
module idp_ingest
  import idp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               cg_force,

  input  logic [LANES*ID_BITS-1:0]           ids_tdata,
  input  logic                               ids_tvalid,
  output logic                               ids_tready,

  input  logic [7:0]                         cfg_batch_beats,
  input  logic                               hold_off,          // BIST start or run
  input  logic [1:0]                         staging_release,   // the scatter is done with a staging SRAM

  output logic [1:0]                         staging_write,
  output logic [7:0]                         staging_addr,
  output logic [LANES*ID_BITS-1:0]           staging_data,

  output logic                               beat_valid,
  output logic                               beat_first,
  output logic                               beat_last,
  output logic                               beat_sel,
  output logic [7:0]                         batch_last_beat,
  output logic [DESTS-1:0][COUNT_BITS-1:0]   batch_counts,

  output logic                               ingest_open,
  output logic                               ingest_idle
);

  logic                             transfer;
  logic                             port_first;
  logic [7:0]                       port_beat;
  logic                             port_last;
  logic [7:0]                       next_beat;
  logic                             fill_sel;
  logic [1:0]                       staging_free;
  logic                             ready_next;
  logic                             data_clk;
  logic                             histogram_clk;
  logic [7:0]                       beat_index;
  logic [LANES-1:0][3:0]            lane_dest;
  logic [DESTS-1:0][2:0]            dest_hits;
  logic [DESTS-1:0][COUNT_BITS-1:0] histogram;

  // PORT SIDE
  assign transfer   = ids_tvalid && ids_tready;
  assign port_first = !ingest_open;
  assign port_beat  = port_first ? 8'd0 : next_beat;
  assign port_last  = port_beat == (port_first ? cfg_batch_beats : batch_last_beat);

  // The next beat goes to the other staging SRAM after a batch's last beat.
  always_comb begin
    if (hold_off)
      ready_next = 1'b0;
    else if (transfer)
      ready_next = !port_last || staging_free[!fill_sel];
    else
      ready_next = ingest_open || staging_free[fill_sel];
  end

  // The ready flip-flop alone is cleared as soon as the reset is asserted,
  // so that no beat is taken at the next edge while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ids_tready <= 1'b0;
    else
      ids_tready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_open  <= 1'b0;
      next_beat    <= '0;
      fill_sel     <= 1'b0;
      staging_free <= 2'b11;
    end else begin
      if (transfer) begin
        ingest_open <= !port_last;
        next_beat   <= port_beat + 8'd1;
        if (port_last)
          fill_sel <= !fill_sel;
      end
      for (int i = 0; i < 2; i++) begin
        if (staging_release[i])
          staging_free[i] <= 1'b1;
        else if (transfer && port_first && fill_sel == i[0])
          staging_free[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && port_first)
      batch_last_beat <= cfg_batch_beats;
  end

  // CAPTURE
  // The data and beat fields are only read behind beat_valid, so they need
  // no enable of their own when the gates are forced open.
  idp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer || cg_force),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    staging_data <= ids_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    beat_index <= port_beat;
    beat_first <= port_first;
    beat_last  <= port_last;
    beat_sel   <= fill_sel;
  end

  // STAGING WRITE
  assign staging_write = beat_valid ? (beat_sel ? 2'b10 : 2'b01) : 2'b00;
  assign staging_addr  = beat_index;

  // HISTOGRAM
  always_comb begin
    for (int j = 0; j < LANES; j++)
      lane_dest[j] = hash_dest(idp_hash(staging_data[j*ID_BITS +: ID_BITS]));
  end

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      dest_hits[d] = '0;
      for (int j = 0; j < LANES; j++)
        dest_hits[d] = dest_hits[d] + {2'd0, lane_dest[j] == 4'(d)};
      batch_counts[d] = (beat_first ? '0 : histogram[d]) + {8'd0, dest_hits[d]};
    end
  end

  idp_clock_gate u_histogram_gate (
    .clk         (clk),
    .enable      (beat_valid || cg_force),
    .test_enable (scan_en),
    .gated_clk   (histogram_clk)
  );

  always_ff @(posedge histogram_clk) begin
    if (beat_valid)
      histogram <= batch_counts;
  end

  assign ingest_idle = !ingest_open && !beat_valid && staging_free == 2'b11;

endmodule
