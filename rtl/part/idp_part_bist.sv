// March C- test of the partition's eight macros, all in parallel through the wrappers.
module idp_part_bist
  import idp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,

  output logic                   active,
  output logic                   done,
  output logic [7:0]             fail,

  output logic                   table_ce,
  output logic                   table_we,
  output logic [7:0]             table_addr,
  output logic [63:0]            table_wdata,
  input  logic [ENGINES*64-1:0]  table_rdata,

  output logic                   send_wen,
  output logic [6:0]             send_waddr,
  output logic [63:0]            send_wdata,
  output logic                   send_ren,
  output logic [6:0]             send_raddr,
  input  logic [ENGINES*64-1:0]  send_rdata
);

  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
  // and up r0. The register files have 128 words and take part at
  // addresses 0 to 127 of every element.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        finishing;

  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        read_now;
  logic        write_now;
  logic        address_end;
  logic        send_in_range;

  logic        check_table;
  logic        check_send;
  logic        expect_value;

  // ELEMENT DECODE
  assign has_read    = element != 3'd0;
  assign has_write   = element != LAST_ELEMENT;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign read_value  = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;

  assign read_now    = active && !finishing && has_read && !write_phase;
  assign write_now   = active && !finishing && has_write && (write_phase || !has_read);
  assign address_end = descending ? address == 8'd0 : address == 8'd255;
  assign send_in_range = !address[7];

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      finishing   <= 1'b0;
      done        <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (!active) begin
      if (start) begin
        active      <= 1'b1;
        done        <= 1'b0;
        element     <= '0;
        address     <= '0;
        write_phase <= 1'b0;
      end
    end else if (finishing) begin
      active    <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b1;
    end else if (read_now && has_write) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      if (!address_end) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        finishing <= 1'b1;
      end else begin
        element <= element + 1'b1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  // MACRO ACCESS
  assign table_ce    = read_now || write_now;
  assign table_we    = write_now;
  assign table_addr  = address;
  assign table_wdata = {64{write_value}};

  assign send_wen    = write_now && send_in_range;
  assign send_waddr  = address[6:0];
  assign send_wdata  = {64{write_value}};
  assign send_ren    = read_now && send_in_range;
  assign send_raddr  = address[6:0];

  // COMPARE
  always_ff @(posedge clk) begin
    if (reset) begin
      check_table <= 1'b0;
      check_send  <= 1'b0;
    end else begin
      check_table <= read_now;
      check_send  <= read_now && send_in_range;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= read_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= '0;
    end else if (start && !active) begin
      fail <= '0;
    end else begin
      for (int macro = 0; macro < ENGINES; macro++) begin
        if (check_table && table_rdata[64*macro +: 64] != {64{expect_value}})
          fail[macro] <= 1'b1;
        if (check_send && send_rdata[64*macro +: 64] != {64{expect_value}})
          fail[ENGINES + macro] <= 1'b1;
      end
    end
  end

endmodule
