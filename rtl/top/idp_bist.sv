// March C- test of the top's six macros, and the partitions' tests started and collected.
module idp_bist
  import idp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic [5:0]                   fail_top,     // [1:0] staging SRAMs, [5:2] inverse banks
  output logic [31:0]                  fail_part,

  output logic                         bist_active,
  output logic                         sram_enable,
  output logic                         sram_write,
  output logic                         rf_read,
  output logic                         rf_write,
  output logic [7:0]                   bist_addr,
  output logic                         bist_data,
  input  logic [LANES*ID_BITS-1:0]     sram_data0,
  input  logic [LANES*ID_BITS-1:0]     sram_data1,
  input  logic [4*LANES*RESULT_BITS-1:0] rf_data,

  output logic [PARTS-1:0]             part_start,
  input  logic [PARTS-1:0]             part_done,
  input  logic [PARTS*8-1:0]           part_fail
);

  localparam int RF_BITS = LANES * RESULT_BITS;

  logic                  running;
  logic                  waiting;
  logic [2:0]            element;
  logic                  phase;
  logic                  two_ops;
  logic                  down;
  logic                  op_read;
  logic                  read_expect;
  logic                  write_value;
  logic                  rf_active;
  logic                  addr_done;
  logic                  check_sram;
  logic                  check_rf;
  logic                  check_expect;
  logic [1:0]            sram_fail;
  logic [3:0]            rf_fail;
  logic [PARTS-1:0]      part_done_q;
  logic [PARTS*8-1:0]    part_fail_q;

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // The register files take the first 64 addresses of each element.
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign down        = element == 3'd3 || element == 3'd4;
  assign op_read     = element == 3'd5 || (two_ops && !phase);
  assign read_expect = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign rf_active   = bist_addr[7:6] == 2'd0;
  assign addr_done   = down ? bist_addr == 8'h00 : bist_addr == 8'hFF;

  assign bist_active = running;
  assign sram_enable = running;
  assign sram_write  = running && !op_read;
  assign rf_read     = running && op_read && rf_active;
  assign rf_write    = running && !op_read && rf_active;
  assign bist_data   = op_read ? read_expect : write_value;
  assign busy        = running || waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      waiting    <= 1'b0;
      check_sram <= 1'b0;
      check_rf   <= 1'b0;
      part_start <= '0;
    end else begin
      part_start <= {PARTS{start}};
      check_sram <= running && op_read;
      check_rf   <= running && op_read && rf_active;
      if (start) begin
        running   <= 1'b1;
        element   <= 3'd0;
        phase     <= 1'b0;
        bist_addr <= 8'h00;
      end else if (running) begin
        if (two_ops && !phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (!addr_done) begin
            bist_addr <= down ? bist_addr - 8'd1 : bist_addr + 8'd1;
          end else if (element == 3'd5) begin
            running <= 1'b0;
            waiting <= 1'b1;
          end else begin
            element   <= element + 3'd1;
            bist_addr <= element == 3'd2 || element == 3'd3 ? 8'hFF : 8'h00;
          end
        end
      end else if (waiting && !check_sram && part_done_q == '1) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= read_expect;
  end

  // COMPARE
  // Read data is compared in the cycle after the read, the only cycle in
  // which the macro output holds it.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sram_fail <= '0;
      rf_fail   <= '0;
    end else begin
      if (check_sram && sram_data0 != {LANES*ID_BITS{check_expect}})
        sram_fail[0] <= 1'b1;
      if (check_sram && sram_data1 != {LANES*ID_BITS{check_expect}})
        sram_fail[1] <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (check_rf && rf_data[b*RF_BITS +: RF_BITS] != {RF_BITS{check_expect}})
          rf_fail[b] <= 1'b1;
      end
    end
  end

  // PARTITIONS
  // The top's own test runs for over 2,500 cycles, long after a partition
  // has cleared the done bit of its previous run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done_q <= '0;
      part_fail_q <= '0;
    end else begin
      part_done_q <= part_done;
      part_fail_q <= part_fail;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done      <= 1'b0;
      fail      <= 1'b0;
      fail_part <= '0;
    end else if (waiting && !check_sram && part_done_q == '1) begin
      done      <= 1'b1;
      fail      <= sram_fail != '0 || rf_fail != '0 || part_fail_q != '0;
      fail_part <= part_fail_q;
    end
  end

  assign fail_top = {rf_fail, sram_fail};

endmodule
