// Inverse stream master: reads the four inverse banks an entry at a time.
module idp_inverse_stream
  import idp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cg_force,

  input  logic [3:0]                    bank_write,    // the bank writes of this cycle
  input  logic                          bank_last,
  input  logic [8:0]                    closed_beats,
  output logic                          bank_read,
  output logic [5:0]                    stream_entry,
  input  logic [4*LANES*RESULT_BITS-1:0] bank_data,
  output logic                          stream_done,

  output logic [4*LANES*RESULT_BITS-1:0] inv_tdata,
  output logic [4*LANES*2-1:0]          inv_tkeep,
  output logic                          inv_tlast,
  output logic                          inv_tvalid,
  input  logic                          inv_tready,

  output logic                          count_batch,
  output logic                          stream_idle
);

  localparam int DATA_BITS = 4 * LANES * RESULT_BITS;
  localparam int BANK_BITS = LANES * RESULT_BITS;

  logic [1:0]           written_closed;   // batches written to the last beat, not yet streamed
  logic [7:0]           written_beats;    // beats written of the batch after those
  logic                 entry_ready;
  logic                 entry_last;
  logic [6:0]           closed_entries;
  logic [3:0]           entry_keep;
  logic                 room;

  logic                 flight_valid;
  logic                 flight_last;
  logic [3:0]           flight_keep;
  logic [DATA_BITS-1:0] flight_data;

  logic                 output_take;
  logic                 output_clk;
  logic                 skid_clk;
  logic                 skid_valid;
  logic                 skid_last;
  logic [DATA_BITS/8-1:0] skid_keep;
  logic [DATA_BITS-1:0] skid_data;

  // WRITTEN ENTRIES
  // Counted at the bank write itself, so a read never meets the write of its
  // own entry in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_closed <= '0;
      written_beats  <= '0;
    end else begin
      written_closed <= written_closed + {1'b0, bank_write != '0 && bank_last} - {1'b0, stream_done};
      if (bank_write != '0)
        written_beats <= bank_last ? 8'd0 : written_beats + 8'd1;
    end
  end

  // ENTRY READ
  // At most one read is in flight, and a read is issued only when the output
  // and skid registers can take it without looking at inv_tready.
  assign closed_entries = 7'((closed_beats + 9'd3) >> 2);
  assign entry_ready    = written_closed != '0 || written_beats[7:2] > stream_entry;
  assign entry_last     = written_closed != '0 && {1'b0, stream_entry} == closed_entries - 7'd1;
  assign room           = 2'({1'b0, inv_tvalid} + {1'b0, skid_valid} + {1'b0, flight_valid}) <= 2'd1;
  assign bank_read      = entry_ready && room;
  assign stream_done    = bank_read && entry_last;

  always_comb begin
    if (!entry_last || closed_beats[1:0] == 2'd0)
      entry_keep = 4'b1111;
    else if (closed_beats[1:0] == 2'd1)
      entry_keep = 4'b0001;
    else if (closed_beats[1:0] == 2'd2)
      entry_keep = 4'b0011;
    else
      entry_keep = 4'b0111;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_entry <= '0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= bank_read;
      if (bank_read)
        stream_entry <= entry_last ? 6'd0 : stream_entry + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= entry_last;
    flight_keep <= entry_keep;
  end

  // Results beyond the batch are sent as zero.
  always_comb begin
    for (int b = 0; b < 4; b++)
      flight_data[b*BANK_BITS +: BANK_BITS] = flight_keep[b] ? bank_data[b*BANK_BITS +: BANK_BITS] : '0;
  end

  // OUTPUT AND SKID REGISTERS
  assign output_take = !inv_tvalid || inv_tready;

  idp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_take || cg_force),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  idp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (flight_valid || cg_force),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The valid flip-flop alone is cleared as soon as the reset is asserted,
  // so that no beat leaves at the next edge while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inv_tvalid <= 1'b0;
    else if (output_take)
      inv_tvalid <= skid_valid || flight_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_tlast  <= 1'b0;
      inv_tkeep  <= '0;
      skid_valid <= 1'b0;
    end else if (output_take) begin
      skid_valid <= skid_valid && flight_valid;
      if (skid_valid) begin
        inv_tlast <= skid_last;
        inv_tkeep <= skid_keep;
      end else begin
        inv_tlast <= flight_last;
        for (int b = 0; b < 4; b++)
          inv_tkeep[8*b +: 8] <= {8{flight_keep[b]}};
      end
    end else begin
      skid_valid <= skid_valid || flight_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_take)
      inv_tdata <= skid_valid ? skid_data : flight_data;
  end

  // The skid copy is only read behind skid_valid, so it takes every read.
  always_ff @(posedge skid_clk) begin
    if (flight_valid) begin
      skid_data <= flight_data;
      skid_last <= flight_last;
      for (int b = 0; b < 4; b++)
        skid_keep[8*b +: 8] <= {8{flight_keep[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_batch <= 1'b0;
    else
      count_batch <= inv_tvalid && inv_tready && inv_tlast;
  end

  assign stream_idle = !inv_tvalid && !skid_valid && !flight_valid && written_closed == '0;

endmodule
