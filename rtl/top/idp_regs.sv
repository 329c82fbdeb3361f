// Core side of the register bridge, with the configuration, counters and BIST control.
module idp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,          // APB clock
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        cfg_cg_force,
  output logic [7:0]  cfg_batch_beats,
  output logic [63:0] cfg_owner,

  input  logic        unit_idle,
  input  logic        ingest_open,
  input  logic        count_beat,
  input  logic        count_batch,
  input  logic [2:0]  count_duplicates,
  input  logic [2:0]  count_collisions,

  output logic        bist_start,
  output logic        bist_quiesce,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [5:0]  bist_fail_top,
  input  logic [31:0] bist_fail_part
);

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_BATCH          = 10'h002;
  localparam logic [9:0] ADDR_STATUS         = 10'h003;
  localparam logic [9:0] ADDR_OWNER_LO       = 10'h004;
  localparam logic [9:0] ADDR_OWNER_HI       = 10'h005;
  localparam logic [9:0] ADDR_IDS_IN         = 10'h008;
  localparam logic [9:0] ADDR_BATCHES_OUT    = 10'h009;
  localparam logic [9:0] ADDR_DUPLICATES     = 10'h00A;
  localparam logic [9:0] ADDR_COLLISIONS     = 10'h00B;
  localparam logic [9:0] ADDR_COUNT_CLEAR    = 10'h00C;
  localparam logic [9:0] ADDR_BIST_CTRL      = 10'h010;
  localparam logic [9:0] ADDR_BIST_STATUS    = 10'h011;
  localparam logic [9:0] ADDR_BIST_FAIL_TOP  = 10'h012;
  localparam logic [9:0] ADDR_BIST_FAIL_PART = 10'h013;

  localparam logic [31:0] ID_VALUE = 32'h1D90_0002;

  logic        req_sync;
  logic        access_pending;
  logic        request_new;
  logic        write_strobe;
  logic        config_write;
  logic        count_clear;
  logic [3:0]  clear_select;
  logic [3:0]  counter_clear;
  logic        bist_request;
  logic        bist_refused;
  logic        config_clk;
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] ids_in;
  logic [31:0] batches_out;
  logic [31:0] duplicates;
  logic [31:0] collisions;

  // REQUEST SYNCHRONIZER
  // Never reset: the acknowledge must follow the request through a core reset.
  idp_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign request_new  = req_sync && !ack && !access_pending;
  assign write_strobe = access_pending && req_write;
  assign config_write = write_strobe && (req_addr == ADDR_CTRL || req_addr == ADDR_BATCH
                                         || req_addr == ADDR_OWNER_LO || req_addr == ADDR_OWNER_HI);
  assign count_clear  = write_strobe && req_addr == ADDR_COUNT_CLEAR;
  assign bist_request = req_write && req_addr == ADDR_BIST_CTRL && req_wdata[0];

  // A COUNT_CLEAR with no counter selected clears all four, as the first revision did.
  assign clear_select  = req_wdata[3:0] == 4'd0 ? 4'hF : req_wdata[3:0];
  assign counter_clear = count_clear ? clear_select : 4'd0;

  // The ID stream is held off from the cycle a start is seen, so no beat is
  // accepted in the cycle the start is judged against STATUS.idle.
  assign bist_quiesce = (request_new || access_pending) && bist_request;
  assign bist_start   = access_pending && bist_request && unit_idle && !bist_busy;

  // ACCESS
  // The access is done in the cycle after the request is seen. In a core
  // reset a new request is acknowledged at once with the error bit set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_pending <= 1'b0;
    else
      access_pending <= request_new;
  end

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
    end else if (!ack) begin
      if (!rst_n) begin
        ack       <= 1'b1;
        ack_error <= 1'b1;
        ack_rdata <= '0;
      end else if (access_pending) begin
        ack       <= 1'b1;
        ack_error <= read_error;
        ack_rdata <= read_error ? 32'd0 : read_value;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (req_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, cfg_cg_force};
      ADDR_BATCH:          read_value = {24'd0, cfg_batch_beats};
      ADDR_STATUS:         read_value = {29'd0, ingest_open, bist_busy, unit_idle};
      ADDR_OWNER_LO:       read_value = cfg_owner[31:0];
      ADDR_OWNER_HI:       read_value = cfg_owner[63:32];
      ADDR_IDS_IN:         read_value = ids_in;
      ADDR_BATCHES_OUT:    read_value = batches_out;
      ADDR_DUPLICATES:     read_value = duplicates;
      ADDR_COLLISIONS:     read_value = collisions;
      ADDR_COUNT_CLEAR:    read_value = '0;
      ADDR_BIST_CTRL:      read_value = '0;
      ADDR_BIST_STATUS:    read_value = {29'd0, bist_refused, bist_fail, bist_done};
      ADDR_BIST_FAIL_TOP:  read_value = {26'd0, bist_fail_top};
      ADDR_BIST_FAIL_PART: read_value = bist_fail_part;
      default:             read_error = 1'b1;
    endcase
  end

  // CONFIGURATION
  idp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n || cfg_cg_force),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_cg_force    <= 1'b0;
      cfg_batch_beats <= 8'hFF;
      cfg_owner       <= 64'hFEDC_BA98_7654_3210;
    end else if (config_write) begin
      case (req_addr)
        ADDR_CTRL:     cfg_cg_force <= req_wdata[0];
        ADDR_BATCH:    cfg_batch_beats <= req_wdata[7:0];
        ADDR_OWNER_LO: cfg_owner[31:0] <= req_wdata;
        default:       cfg_owner[63:32] <= req_wdata;
      endcase
    end
  end

  // COUNTERS
  // A clear in the cycle of an increment wins.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear[0])
      ids_in <= '0;
    else if (count_beat)
      ids_in <= ids_in + 32'd4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear[1])
      batches_out <= '0;
    else if (count_batch)
      batches_out <= batches_out + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear[2])
      duplicates <= '0;
    else
      duplicates <= duplicates + {29'd0, count_duplicates};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear[3])
      collisions <= '0;
    else
      collisions <= collisions + {29'd0, count_collisions};
  end

  // BIST START
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_refused <= 1'b0;
    else if (access_pending && bist_request)
      bist_refused <= !bist_start;
  end

endmodule
