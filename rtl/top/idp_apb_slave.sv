// APB side of the register bridge, on the APB clock.
module idp_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,    // bits [1:0] are ignored
  input  logic        apb_psel,
  input  logic        apb_penable,  // an access starts on psel alone
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,          // core clock
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   in_reset;
  logic   stale;        // psel has stayed high since the reset began
  logic   start;
  logic   ready;

  // ACKNOWLEDGE SYNCHRONIZER
  // It comes out of reset high, so that after an APB reset the first request
  // waits until the core side has dropped the acknowledge of an abandoned one.
  idp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // ABANDONED ACCESS
  // An access may start in either phase, because its setup phase can fall
  // in the two cycles in which the reset synchronizer still holds the reset.
  // Only an access that the bridge had started when the reset came, and whose
  // psel stayed high through the whole reset, is the one that the reset
  // abandoned, and it is not started again. The state is judged at the first
  // edge of the reset, before the reset clears it.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
    if (!rst_n)
      stale <= apb_psel && (in_reset ? stale : state != IDLE);
    else if (!apb_psel)
      stale <= 1'b0;
  end

  assign start = state == IDLE && apb_psel && !stale;

  // REQUEST HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_addr  <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
    end else if (start) begin
      req_addr  <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      ready       <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (ack_sync) begin
              state <= ARM;
            end else begin
              req   <= 1'b1;
              state <= WAIT;
            end
          end
        end
        ARM: begin
          if (!ack_sync) begin
            req   <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req         <= 1'b0;
            ready       <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= req_write ? 32'd0 : ack_rdata;
            state       <= DONE;
          end
        end
        default: begin
          ready       <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // The synchronized reset falls with presetn, so pready is low at every pclk
  // edge of an APB reset, power-up included, and not only from the edge after.
  assign apb_pready = ready && rst_n;

endmodule
