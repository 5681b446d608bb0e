// Candidate table: segment writes with score compression, SELECT reads and APB reads on one port.
module sfs_cand_table
  import sfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SEGMENT WRITES
  input  logic                 seg_we,
  input  logic [7:0]           seg_addr,
  input  logic                 seg_has,
  input  logic [SCORE_W-1:0]   seg_score,
  input  logic [HYP_ID_W-1:0]  seg_id,
  input  logic [POS_W-1:0]     seg_pos,
  output logic                 write_busy,

  // SELECT SCAN
  input  logic                 scan_re,
  input  logic [7:0]           scan_addr,
  output logic                 scan_valid,

  // APB READS
  input  logic                 apb_re,
  input  logic [7:0]           apb_addr,
  output logic                 apb_valid,

  output logic [31:0]          rd_data
);

  logic         ram_en;
  logic         ram_wr;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_wdata;
  logic [31:0]  ram_rdata;
  logic         read_scan;
  logic         read_apb;
  logic         macro_scan;
  logic         macro_apb;
  logic         apb_pending;
  logic [7:0]   apb_addr_q;
  logic [7:0]   compressed;

  // SCORE COMPRESSION
  // Scores of 2^15 and more cannot be given a four-bit exponent and read as 0xFF.
  function automatic logic [7:0] compress(input logic [SCORE_W-1:0] score);
    logic [3:0]  msb;
    msb = '0;
    if (score == '0) begin
      return 8'h00;
    end
    if (score[SCORE_W-1:15] != '0) begin
      return 8'hFF;
    end
    for (int b = 0; b < 15; b++) begin
      if (score[b]) begin
        msb = 4'(b);
      end
    end
    return {msb + 4'd1, 4'((score[14:0] << (4'd14 - msb)) >> 10)};
  endfunction

  assign compressed = compress(seg_score);

  // PORT ARBITRATION: SEGMENT WRITE, THEN SCAN, THEN APB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en      <= 1'b0;
      ram_wr      <= 1'b0;
      ram_addr    <= '0;
      ram_wdata   <= '0;
      read_scan   <= 1'b0;
      read_apb    <= 1'b0;
      apb_pending <= 1'b0;
      apb_addr_q  <= '0;
    end else begin
      ram_en    <= 1'b0;
      ram_wr    <= 1'b0;
      read_scan <= 1'b0;
      read_apb  <= 1'b0;

      if (apb_re) begin
        apb_pending <= 1'b1;
        apb_addr_q  <= apb_addr;
      end

      if (seg_we) begin
        ram_en    <= 1'b1;
        ram_wr    <= 1'b1;
        ram_addr  <= seg_addr;
        ram_wdata <= seg_has ? {compressed, seg_id, seg_pos} : 32'd0;
      end else if (scan_re) begin
        ram_en    <= 1'b1;
        ram_addr  <= scan_addr;
        read_scan <= 1'b1;
      end else if (apb_pending && !apb_re) begin
        ram_en      <= 1'b1;
        ram_addr    <= apb_addr_q;
        read_apb    <= 1'b1;
        apb_pending <= 1'b0;
      end
    end
  end

  assign write_busy = seg_we | (ram_en & ram_wr);

  sfs_ram_sp256x32 u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr      (ram_wr),
    .addr    (ram_addr),
    .wr_data (ram_wdata),
    .rd_data (ram_rdata)
  );

  // READ DATA REGISTER NEXT TO THE MACRO
  // DOUT is taken on every cycle, with no load enable, so that no mux sits in the read path. The word is used only in
  // the cycle that scan_valid or apb_valid marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_scan <= 1'b0;
      macro_apb  <= 1'b0;
      rd_data    <= '0;
      scan_valid <= 1'b0;
      apb_valid  <= 1'b0;
    end else begin
      macro_scan <= read_scan;
      macro_apb  <= read_apb;
      scan_valid <= macro_scan;
      apb_valid  <= macro_apb;
      rd_data    <= ram_rdata;
    end
  end

endmodule
