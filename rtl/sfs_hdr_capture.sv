// Format field capture into the two-bank header buffer, with decoder and APB reads on the same port.
module sfs_hdr_capture
  import sfs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              enable,

  // BROADCAST TAP
  input  logic              bc_valid,
  input  logic [SYM_W-1:0]  bc_i,
  input  logic [SYM_W-1:0]  bc_q,
  input  logic              bc_capture,

  input  logic              keep,

  // BANK STATUS AND DECODE START
  output logic              hdr_bank,
  output logic              hdr_valid,
  output logic              decode_start,

  // DECODER READS
  input  logic              dec_re,
  input  logic [7:0]        dec_addr,
  output logic              dec_grant,
  output logic              dec_valid,

  // APB READS
  input  logic              apb_re,
  input  logic [7:0]        apb_addr,
  output logic              apb_valid,

  output logic [63:0]       rd_data
);

  localparam int FIELD_LEN = 450;

  // Local copy of the bus, since the broadcast register sits at the west edge.
  logic              sym_valid;
  logic [SYM_W-1:0]  sym_i;
  logic [SYM_W-1:0]  sym_q;
  logic              sym_capture;

  logic              capturing;
  logic [8:0]        count;
  logic              bank;
  logic              keep_pending;
  logic [47:0]       assembly;
  logic              wr_pending;
  logic [7:0]        wr_addr;
  logic [63:0]       wr_data;
  logic              apb_pending;
  logic [7:0]        apb_addr_q;

  logic              ram_en;
  logic              ram_wr;
  logic [7:0]        ram_addr;
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_rdata;
  logic              read_dec;
  logic              read_apb;
  logic              macro_dec;
  logic              macro_apb;

  logic              first_symbol;
  logic              take;
  logic [8:0]        index;
  logic              word_done;
  logic              field_done;
  logic [15:0]       lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_i       <= '0;
      sym_q       <= '0;
      sym_capture <= 1'b0;
    end else begin
      sym_valid   <= bc_valid;
      sym_i       <= bc_i;
      sym_q       <= bc_q;
      sym_capture <= bc_capture;
    end
  end

  // CAPTURE
  assign first_symbol = sym_valid && sym_capture && enable;
  assign take         = first_symbol || (sym_valid && capturing);
  assign index        = first_symbol ? 9'd0 : count;
  assign word_done    = (index[1:0] == 2'd3) || (index == 9'(FIELD_LEN - 1));
  assign field_done   = (index == 9'(FIELD_LEN - 1));
  assign lane         = {sym_q, sym_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      count        <= '0;
      bank         <= 1'b0;
      keep_pending <= 1'b0;
      assembly     <= '0;
      wr_pending   <= 1'b0;
      wr_addr      <= '0;
      wr_data      <= '0;
      hdr_bank     <= 1'b0;
      hdr_valid    <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      wr_pending   <= 1'b0;

      if (!enable) begin
        capturing    <= 1'b0;
        keep_pending <= 1'b0;
      end else begin
        if (keep) begin
          keep_pending <= 1'b1;
        end

        if (take) begin
          if (first_symbol) begin
            bank <= ~hdr_bank;
          end
          capturing <= !field_done;
          count     <= index + 1'b1;
          case (index[1:0])
            2'd0:    assembly[15:0]  <= lane;
            2'd1:    assembly[31:16] <= lane;
            2'd2:    assembly[47:32] <= lane;
            default: assembly        <= assembly;
          endcase
          if (word_done) begin
            wr_pending <= 1'b1;
            wr_addr    <= {first_symbol ? ~hdr_bank : bank, index[8:2]};
            case (index[1:0])
              2'd1:    wr_data <= {32'd0, lane, assembly[15:0]};
              default: wr_data <= {lane, assembly};
            endcase
          end
          if (field_done) begin
            keep_pending <= 1'b0;
            if (keep_pending || keep) begin
              hdr_bank     <= bank;
              hdr_valid    <= 1'b1;
              decode_start <= 1'b1;
            end
          end
        end
      end
    end
  end

  // PORT ARBITRATION: CAPTURE, THEN DECODER, THEN APB
  assign dec_grant = dec_re && !wr_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en      <= 1'b0;
      ram_wr      <= 1'b0;
      ram_addr    <= '0;
      ram_wdata   <= '0;
      read_dec    <= 1'b0;
      read_apb    <= 1'b0;
      apb_pending <= 1'b0;
      apb_addr_q  <= '0;
    end else begin
      ram_en   <= 1'b0;
      ram_wr   <= 1'b0;
      read_dec <= 1'b0;
      read_apb <= 1'b0;

      if (apb_re) begin
        apb_pending <= 1'b1;
        apb_addr_q  <= apb_addr;
      end

      if (wr_pending) begin
        ram_en    <= 1'b1;
        ram_wr    <= 1'b1;
        ram_addr  <= wr_addr;
        ram_wdata <= wr_data;
      end else if (dec_re) begin
        ram_en   <= 1'b1;
        ram_addr <= dec_addr;
        read_dec <= 1'b1;
      end else if (apb_pending && !apb_re) begin
        ram_en      <= 1'b1;
        ram_addr    <= apb_addr_q;
        read_apb    <= 1'b1;
        apb_pending <= 1'b0;
      end
    end
  end

  sfs_ram_sp256x64 u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr      (ram_wr),
    .addr    (ram_addr),
    .wr_data (ram_wdata),
    .rd_data (ram_rdata)
  );

  // READ DATA REGISTER NEXT TO THE MACRO
  // DOUT is taken on every cycle, with no load enable, so that no mux sits in the read path. The word is used only in
  // the cycle that dec_valid or apb_valid marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_dec <= 1'b0;
      macro_apb <= 1'b0;
      rd_data   <= '0;
      dec_valid <= 1'b0;
      apb_valid <= 1'b0;
    end else begin
      macro_dec <= read_dec;
      macro_apb <= read_apb;
      dec_valid <= macro_dec;
      apb_valid <= macro_apb;
      rd_data   <= ram_rdata;
    end
  end

endmodule
