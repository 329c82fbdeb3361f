`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;

  logic [CHAINS-1:0] rows[$];
  logic [CHAINS-1:0] row;
  string pattern_file;
  string observed_file;
  int pattern_fd;
  int observed_fd;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    scan_in = '0;

    // PATTERNS
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan shift: +patterns= and +observed= are both needed");
    pattern_fd = $fopen(pattern_file, "r");
    if (pattern_fd == 0)
      $fatal(1, "scan shift: cannot read %s", pattern_file);
    while ($fscanf(pattern_fd, "%b", row) == 1)
      rows.push_back(row);
    if (!$feof(pattern_fd))
      $fatal(1, "scan shift: %s holds a row that is not %0d binary digits", pattern_file, CHAINS);
    $fclose(pattern_fd);
    if (rows.size() == 0)
      $fatal(1, "scan shift: %s holds no rows", pattern_file);

    // SHIFT
    // Each row goes in at a falling edge, where scan_out still shows what the last rising
    // edge shifted out, so row n of the record holds the output before pattern row n.
    observed_fd = $fopen(observed_file, "w");
    if (observed_fd == 0)
      $fatal(1, "scan shift: cannot write %s", observed_file);
    foreach (rows[cycle]) begin
      @(negedge clk);
      $fdisplay(observed_fd, "%b", scan_out);
      scan_in = rows[cycle];
    end
    $fclose(observed_fd);
    $display("scan shift: %0d cycles of %0d chains at %.1f ns", rows.size(), CHAINS, PERIOD);
    $finish;
  end

endmodule

module scan_shift_idp_part;

  logic clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver #(.CHAINS(8)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  idp_part u_part (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bc_valid       ('0),
    .bc_id          ('0),
    .bc_seq         ('0),
    .bc_dest        ('0),
    .bc_batch_valid (1'b0),
    .bc_base        ('0),
    .bc_count       ('0),
    .bc_tdest       ('0),
    .vd_ready       ('0),
    .snd_tready     (1'b0),
    .cfg_cg_force   (1'b0),
    .bist_start     (1'b0)
  );

endmodule

module scan_shift_idp_top;

  logic clk;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  scan_shift_driver #(.CHAINS(40)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // In test mode the clock mux hands the APB side clk, so pclk is held low.
  idp_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ids_tdata   ('0),
    .ids_tvalid  (1'b0),
    .snd0_tready (1'b0),
    .snd1_tready (1'b0),
    .snd2_tready (1'b0),
    .snd3_tready (1'b0),
    .inv_tready  (1'b0),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0)
  );

endmodule
