`timescale 1ns/1ps

module four_state_idp_top;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 100;       // clk cycles with both resets low
  localparam int SETTLE_CYCLES = 20;       // clk cycles from release to the first check
  localparam int CHECK_CYCLES = 300;       // clk cycles checked
  localparam int MODE_CYCLES = 8;          // clk cycles of each test_mode level
  localparam int MODE_CHANGES = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  logic [39:0]  scan_in;
  logic [255:0] ids_tdata;
  logic         ids_tvalid;
  logic         snd0_tready;
  logic         snd1_tready;
  logic         snd2_tready;
  logic         snd3_tready;
  logic         inv_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;

  wire [39:0]  scan_out;
  wire         ids_tready;
  wire [127:0] snd0_tdata, snd1_tdata, snd2_tdata, snd3_tdata;
  wire [15:0]  snd0_tkeep, snd1_tkeep, snd2_tkeep, snd3_tkeep;
  wire [3:0]   snd0_tdest, snd1_tdest, snd2_tdest, snd3_tdest;
  wire         snd0_tlast, snd1_tlast, snd2_tlast, snd3_tlast;
  wire         snd0_tvalid, snd1_tvalid, snd2_tvalid, snd3_tvalid;
  wire [255:0] inv_tdata;
  wire [31:0]  inv_tkeep;
  wire         inv_tlast;
  wire         inv_tvalid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // CLOCKS
  // pclk starts a third of a clk period late, so that its edges never meet clk's.
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  idp_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ids_tdata   (ids_tdata),
    .ids_tvalid  (ids_tvalid),
    .ids_tready  (ids_tready),
    .snd0_tdata  (snd0_tdata),
    .snd0_tkeep  (snd0_tkeep),
    .snd0_tdest  (snd0_tdest),
    .snd0_tlast  (snd0_tlast),
    .snd0_tvalid (snd0_tvalid),
    .snd0_tready (snd0_tready),
    .snd1_tdata  (snd1_tdata),
    .snd1_tkeep  (snd1_tkeep),
    .snd1_tdest  (snd1_tdest),
    .snd1_tlast  (snd1_tlast),
    .snd1_tvalid (snd1_tvalid),
    .snd1_tready (snd1_tready),
    .snd2_tdata  (snd2_tdata),
    .snd2_tkeep  (snd2_tkeep),
    .snd2_tdest  (snd2_tdest),
    .snd2_tlast  (snd2_tlast),
    .snd2_tvalid (snd2_tvalid),
    .snd2_tready (snd2_tready),
    .snd3_tdata  (snd3_tdata),
    .snd3_tkeep  (snd3_tkeep),
    .snd3_tdest  (snd3_tdest),
    .snd3_tlast  (snd3_tlast),
    .snd3_tvalid (snd3_tvalid),
    .snd3_tready (snd3_tready),
    .inv_tdata   (inv_tdata),
    .inv_tkeep   (inv_tkeep),
    .inv_tlast   (inv_tlast),
    .inv_tvalid  (inv_tvalid),
    .inv_tready  (inv_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, inv_tlast, inv_tvalid,
                                  snd3_tlast, snd2_tlast, snd1_tlast, snd0_tlast,
                                  snd3_tvalid, snd2_tvalid, snd1_tvalid, snd0_tvalid, ids_tready};
  string names[CONTROLS] = '{"ids_tready", "snd0_tvalid", "snd1_tvalid", "snd2_tvalid", "snd3_tvalid",
                             "snd0_tlast", "snd1_tlast", "snd2_tlast", "snd3_tlast", "inv_tvalid",
                             "inv_tlast", "apb_pready", "apb_pslverr"};
  int first_unknown[CONTROLS];            // first unknown cycle after the release, or -1
  logic first_value[CONTROLS];

  string label = "idp_top";
  int faults = 0;
  bit watch_scan_out = 1'b0;
  int scan_out_cycle = 0;                 // clk cycles since the reset fell
  int scan_out_first[40];                 // first cycle that a bit is not 0, or -1
  logic scan_out_value[40];
  int reset_wrong = 0;                    // scan outputs that leave 0 from the reset on

  // TEST MODE
  // Once every chain is filled with the complement of its inversion, its last flop holds
  // 1 and shifting leaves it so. scan_out must then show that flop while test_mode is 1
  // and 0 while it is 0, at every clock edge. The RTL has no chains yet: its gates take
  // the tie-low, so the same run expects 0 throughout.
  string chain_file;
  logic [39:0] scan_fill = '0;            // bit shifted into each chain
  logic [39:0] scan_tails = '0;           // scan_out once the chains are filled
  int fill_cycles = 16;
  bit watch_test_mode = 1'b0;
  int mode_edge = 0;                      // clk edges since test_mode first changed
  int mode_first[2][40];                  // first edge that a bit is wrong at each level, or -1
  logic mode_value[2][40];
  int mode_wrong[2] = '{0, 0};            // scan outputs wrong at each level

  task automatic read_chains();
    int channel;
    int chain;
    int length;
    int inverted;
    int longest = 0;
    int count = 0;
    string line;

    if (!$value$plusargs("scan_chains=%s", chain_file))
      $fatal(1, "FOUR STATE: +scan_chains= must name the chain file, or none for the RTL");
    if (chain_file == "none")
      return;
    channel = $fopen(chain_file, "r");
    if (channel == 0)
      $fatal(1, "FOUR STATE: cannot read %s", chain_file);
    if ($fgets(line, channel) == 0 || $sscanf(line, "pattern %d", length) != 1)
      $fatal(1, "FOUR STATE: %s does not start with the pattern length", chain_file);
    while ($fgets(line, channel) != 0) begin
      if ($sscanf(line, "%d %d %d", chain, length, inverted) != 3 || chain != count || chain > 39)
        $fatal(1, "FOUR STATE: cannot read '%s' in %s as chain %0d", line, chain_file, count);
      scan_fill[chain] = !inverted;
      longest = length > longest ? length : longest;
      count++;
    end
    $fclose(channel);
    if (count != 40)
      $fatal(1, "FOUR STATE: %s lists %0d chains, not 40", chain_file, count);
    scan_tails = '1;
    fill_cycles = longest + 8;
  endtask

  always @(clk)
    if (watch_test_mode) begin
      for (int i = 0; i < 40; i++) begin
        logic wanted;
        wanted = test_mode ? scan_tails[i] : 1'b0;
        if (scan_out[i] !== wanted && mode_first[test_mode][i] < 0) begin
          mode_first[test_mode][i] = mode_edge;
          mode_value[test_mode][i] = scan_out[i];
        end
      end
      mode_edge++;
    end

  task automatic expect_low(input logic value, input string name);
    if (value !== 1'b0) begin
      $error("FOUR STATE: %s is %b while the reset is asserted", name, value);
      faults++;
    end
  endtask

  // SCAN OUTPUTS
  // test_mode is 0, so every scan_out bit must be 0 from the first clk edge after the
  // reset falls, during the reset as well as after it.
  initial begin
    foreach (scan_out_first[i])
      scan_out_first[i] = -1;
    foreach (mode_first[level, i])
      mode_first[level][i] = -1;
  end

  always @(negedge clk)
    if (watch_scan_out) begin
      foreach (scan_out_first[i])
        if (scan_out[i] !== 1'b0 && scan_out_first[i] < 0) begin
          scan_out_first[i] = scan_out_cycle;
          scan_out_value[i] = scan_out[i];
        end
      scan_out_cycle++;
    end

  initial begin
    void'($value$plusargs("label=%s", label));
    read_chains();

    // RESET WITH UNKNOWN INPUTS
    // The resets fall from X, which asynchronous clears see as an edge. Every other
    // input but the clocks and mode pins stays X for the first half of the reset, which
    // must clear the design on its own.
    {rst_n, presetn} = 'x;
    #(CLK_PERIOD / 4);
    {rst_n, presetn} = '0;
    watch_scan_out = 1'b1;
    scan_in = 'x;
    ids_tdata = 'x;
    ids_tvalid = 1'bx;
    {snd0_tready, snd1_tready, snd2_tready, snd3_tready, inv_tready} = 'x;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = 'x;
    repeat (RESET_CYCLES / 2) @(negedge clk);

    // IDLE INPUTS
    scan_in = '0;
    ids_tdata = '0;
    ids_tvalid = 1'b0;
    {snd0_tready, snd1_tready, snd2_tready, snd3_tready, inv_tready} = '1;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata} = '0;
    repeat (RESET_CYCLES / 2) @(negedge clk);

    // OUTPUTS IN RESET
    expect_low(ids_tready, "ids_tready");
    expect_low(snd0_tvalid, "snd0_tvalid");
    expect_low(snd1_tvalid, "snd1_tvalid");
    expect_low(snd2_tvalid, "snd2_tvalid");
    expect_low(snd3_tvalid, "snd3_tvalid");
    expect_low(inv_tvalid, "inv_tvalid");
    expect_low(apb_pready, "apb_pready");

    // RELEASE
    // Both resets rise a quarter period after a falling edge of clk, away from
    // either clock's edges.
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // KNOWN OUTPUTS
    foreach (first_unknown[i])
      first_unknown[i] = -1;
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (first_unknown[i]) begin
        logic value;
        value = controls[i];
        if ($isunknown(value) && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
          first_value[i] = value;
        end
      end
    end

    // SHIFT
    // test_mode and scan_en rise a quarter period after a falling edge, and the chains
    // are filled. test_mode then falls and rises while the chains go on shifting.
    watch_scan_out = 1'b0;
    #(CLK_PERIOD / 4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = scan_fill;
    repeat (fill_cycles) @(negedge clk);
    watch_test_mode = 1'b1;
    repeat (MODE_CYCLES) @(negedge clk);
    for (int change = 0; change < MODE_CHANGES; change++) begin
      #(CLK_PERIOD / 4);
      test_mode = ~test_mode;
      repeat (MODE_CYCLES) @(negedge clk);
    end
    watch_test_mode = 1'b0;

    // VERDICT
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        $error("FOUR STATE: %s is %b from cycle %0d after the reset", names[i], first_value[i],
               first_unknown[i]);
        faults++;
      end
    end
    for (int chain = 0; chain < 40; chain++) begin
      if (scan_out_first[chain] >= 0) begin
        $error("FOUR STATE: scan_out[%0d] is %b in cycle %0d after the reset fell, with test_mode at 0",
               chain, scan_out_value[chain], scan_out_first[chain]);
        reset_wrong++;
      end
    end
    if (reset_wrong != 0)
      $display("FOUR STATE: %0d of 40 scan outputs leave 0 after the reset fell", reset_wrong);
    for (int level = 1; level >= 0; level--) begin
      for (int chain = 0; chain < 40; chain++) begin
        if (mode_first[level][chain] >= 0) begin
          $error("FOUR STATE: scan_out[%0d] is %b at clock edge %0d of the shift, with test_mode at %0d where %b is expected",
                 chain, mode_value[level][chain], mode_first[level][chain], level, level ? scan_tails[chain] : 1'b0);
          mode_wrong[level]++;
        end
      end
      if (mode_wrong[level] != 0)
        $display("FOUR STATE: %0d of 40 scan outputs are wrong in shift with test_mode at %0d", mode_wrong[level], level);
    end
    faults += reset_wrong + mode_wrong[0] + mode_wrong[1];

    if (faults != 0)
      $display("FOUR STATE: %s FAIL, %0d faults", label, faults);
    else
      $display("FOUR STATE: %s pass, %0d control outputs known for %0d cycles after the reset, 40 scan outputs at 0 for %0d cycles from the reset on, and %s while test_mode changed %0d times over %0d clock edges of the shift",
               label, CONTROLS, CHECK_CYCLES, scan_out_cycle,
               chain_file == "none" ? "at 0 (no chains)" : "following their filled chains", MODE_CHANGES, mode_edge);
    $finish;
  end

endmodule
