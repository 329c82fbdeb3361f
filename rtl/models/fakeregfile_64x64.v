// Simulation model of the kit's 64x64 two-port register-file macro.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // Unknown in every cycle that does not follow a read, and when the read
  // meets a write of the same address. Both clocks are tied together in
  // this project, so the write port is looked at from the read clock.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
