// Staging SRAM of 256 words of 256 bits, with the BIST multiplexer.
module idp_sram_staging (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wd;

  // PORT SELECT
  // The ingest writes one SRAM while the scatter reads the other, so a
  // write and a read never meet on one macro.
  always_comb begin
    if (bist_active) begin
      ce   = bist_enable;
      we   = bist_write;
      addr = bist_addr;
      wd   = {256{bist_data}};
    end else begin
      ce   = write_enable | read_enable;
      we   = write_enable;
      addr = write_enable ? write_addr : read_addr;
      wd   = write_data;
    end
  end

  // MACRO
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (read_data)
  );

endmodule
