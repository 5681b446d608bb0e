// APB3 slave and the request side of the handshake into the symbol domain.
module sfs_apb_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_ready,     // symbol domain out of reset, already in this domain

  // APB3
  input  logic [11:2]  paddr,
  input  logic         psel,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // HANDSHAKE
  output logic         req,
  output logic [11:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic         req_write,
  input  logic         ack,
  input  logic [31:0]  ack_rdata,
  input  logic         ack_error
);

  localparam logic [1:0] SETTLE = 2'd0;
  localparam logic [1:0] DRAIN  = 2'd1;
  localparam logic [1:0] IDLE   = 2'd2;
  localparam logic [1:0] WAIT   = 2'd3;

  logic        ack_sync;
  logic [1:0]  phase;
  logic        settled;
  logic        sym_ready_q;
  logic        sym_ready_delayed;
  logic        sym_open;
  logic        start;
  logic        held;
  logic        refuse;
  logic        ready_q;
  logic        error_q;
  logic        pending;

  sfs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // The symbol reset clears sym_ready at any time, so only its registered copy reaches the state machine
  // and the response, and every register that uses it sees one value. An access is taken only once that copy has been high
  // for a full cycle, which keeps an access that starts just under two cycles after the release on pslverr.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready_q       <= 1'b0;
      sym_ready_delayed <= 1'b0;
    end else begin
      sym_ready_q       <= sym_ready;
      sym_ready_delayed <= sym_ready_q;
    end
  end

  assign sym_open = sym_ready_q && sym_ready_delayed;

  // A symbol reset refuses at once, from sym_ready_q, an access that the interface has taken (WAIT) or has
  // seen at an edge without taking it (held, while it settles or drains): pready and pslverr then rise
  // in the cycle after the first clk_apb edge that follows the assertion. Every other response is registered.
  assign refuse  = !sym_ready_q && ((phase == WAIT) || held);
  assign pready  = ready_q || refuse;
  assign pslverr = error_q || refuse;
  assign pending = psel && !pready;
  assign start   = (phase == IDLE) && pending && sym_open;

  // REQUEST WORDS
  // No reset: the symbol side may still take them after this side's reset has cleared req.
  always_ff @(posedge clk) begin
    if (start) begin
      req_addr  <= paddr;
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

  // After a reset of this side the acknowledge synchronizer reads low for two
  // cycles whatever the symbol side holds, so it is trusted only after that.
  // prdata is zero but in the cycle of a registered response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= SETTLE;
      settled   <= 1'b0;
      req       <= 1'b0;
      held      <= 1'b0;
      prdata    <= '0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      prdata  <= '0;
      held    <= pending && ((phase == SETTLE) || (phase == DRAIN));

      case (phase)
        SETTLE: begin
          req     <= 1'b0;
          settled <= 1'b1;
          if (settled) begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          req <= 1'b0;
          if (!ack_sync) begin
            phase <= IDLE;
          end
        end

        IDLE: begin
          req <= start;
          if (start) begin
            phase <= WAIT;
          end else if (pending) begin
            error_q <= 1'b1;
            ready_q <= 1'b1;
          end
        end

        default: begin
          if (!sym_ready_q) begin
            // refused in this cycle
            req     <= 1'b0;
            phase   <= DRAIN;
          end else if (ack_sync) begin
            req     <= 1'b0;
            prdata  <= ack_rdata;
            error_q <= ack_error;
            ready_q <= 1'b1;
            phase   <= DRAIN;
          end
        end
      endcase
    end
  end

  // ASSERTIONS
  // The request words change only as a request starts, and req is high only while waiting. $past(1'b1)
  // is low at the first edge, which has no history and may sample a random start state.
  assert property (@(posedge clk) $past(1'b1) && $changed({req_addr, req_wdata, req_write}) |-> $past(start));
  assert property (@(posedge clk) $past(1'b1) && req |-> phase == WAIT);
  // A refusal is never also a registered response, and a refused read returns zero.
  assert property (@(posedge clk) $past(1'b1) && refuse |-> !ready_q && prdata == '0);

endmodule
