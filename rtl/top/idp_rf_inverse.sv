// Inverse bank of 64 words of 64 bits, with the BIST multiplexer.
module idp_rf_inverse (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data
);

  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [5:0]  raddr;

  // PORT SELECT
  always_comb begin
    if (bist_active) begin
      wen   = bist_write;
      waddr = bist_addr;
      wdata = {64{bist_data}};
      ren   = bist_read;
      raddr = bist_addr;
    end else begin
      wen   = write_enable;
      waddr = write_addr;
      wdata = write_data;
      ren   = read_enable;
      raddr = read_addr;
    end
  end

  // MACRO
  // Every write covers the whole word, so the mask is tied high.
  fakeregfile_64x64 u_rf (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (read_data)
  );

endmodule
