// Send buffer register file with the BIST multiplexer in front of it.
module idp_rf_send (
  input  logic        clk,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr
);

  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_ren;
  logic [6:0]  rf_raddr;

  // BIST MULTIPLEXER
  assign rf_wen   = bist_active ? bist_wen   : wen;
  assign rf_waddr = bist_active ? bist_waddr : waddr;
  assign rf_wdata = bist_active ? bist_wdata : wdata;
  assign rf_ren   = bist_active ? bist_ren   : ren;
  assign rf_raddr = bist_active ? bist_raddr : raddr;

  // MACRO
  fakeregfile_128x64 u_rf (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (rf_waddr),
    .wen_in    (rf_wen),
    .wdata_in  (rf_wdata),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (rf_raddr),
    .ren_in    (rf_ren),
    .rdata_out (rdata)
  );

endmodule
