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
  logic        sym_ready_delayed;
  logic        sym_open;

  sfs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // An access is taken only once sym_ready has been high for a full cycle. The synchronizers alone can
  // release 27 ns after rst_sym_n rises, too early for a setup phase that starts just under two cycles
  // after the release, which must still end with pslverr.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready_delayed <= 1'b0;
    end else begin
      sym_ready_delayed <= sym_ready;
    end
  end

  assign sym_open = sym_ready && sym_ready_delayed;

  // After a reset of this side the acknowledge synchronizer reads low for two
  // cycles whatever the symbol side holds, so it is trusted only after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= SETTLE;
      settled   <= 1'b0;
      req       <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_write <= 1'b0;
      prdata    <= '0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      case (phase)
        SETTLE: begin
          settled <= 1'b1;
          if (settled) begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          if (!ack_sync) begin
            phase <= IDLE;
          end
        end

        IDLE: begin
          if (psel && !pready) begin
            if (!sym_open) begin
              prdata  <= '0;
              pslverr <= 1'b1;
              pready  <= 1'b1;
            end else begin
              req       <= 1'b1;
              req_addr  <= paddr;
              req_wdata <= pwdata;
              req_write <= pwrite;
              phase     <= WAIT;
            end
          end
        end

        default: begin
          if (!sym_open) begin
            req     <= 1'b0;
            prdata  <= '0;
            pslverr <= 1'b1;
            pready  <= 1'b1;
            phase   <= DRAIN;
          end else if (ack_sync) begin
            req     <= 1'b0;
            prdata  <= ack_rdata;
            pslverr <= ack_error;
            pready  <= 1'b1;
            phase   <= DRAIN;
          end
        end
      endcase
    end
  end

endmodule
