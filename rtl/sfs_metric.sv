// Half-sequence delay memory and the differential metric of one hypothesis.
module sfs_metric
  import sfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read_valid,    // symbol two stations before the correlator output
  input  logic                  write_valid,   // symbol at the correlator output
  input  logic [C8_W-1:0]       ca8_i,
  input  logic [C8_W-1:0]       ca8_q,
  input  logic [C8_W-1:0]       cb8_i,
  input  logic [C8_W-1:0]       cb8_q,
  output logic [METRIC_W-1:0]   metric
);

  // DELAY MEMORY ADDRESSES
  // Slots count valid symbols. The read for a symbol is issued two stations early at its own slot
  // less 128, which is the slot with the top bit inverted.
  logic [7:0] read_slot;
  logic [7:0] slot_hold;
  logic [7:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= '0;
      slot_hold  <= '0;
      write_slot <= '0;
    end else begin
      if (read_valid) begin
        read_slot <= read_slot + 8'd1;
      end
      slot_hold  <= read_slot;
      write_slot <= slot_hold;
    end
  end

  // DELAY MEMORY
  logic [15:0] delay_dout;
  logic [15:0] delayed_ca8;

  sfs_ram_dp256x16 u_delay_ram (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr (write_slot),
    .wr_data ({ca8_q, ca8_i}),
    .rd_en   (read_valid),
    .rd_addr ({~read_slot[7], read_slot[6:0]}),
    .rd_data (delay_dout)
  );

  // Read data is taken every cycle with no logic in front, because the macro's clock to output
  // leaves too little of the period. The macro holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_ca8 <= '0;
    end else begin
      delayed_ca8 <= delay_dout;
    end
  end

  // DIFFERENTIAL PRODUCT
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [15:0] real_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      real_part <= '0;
    end else begin
      product_i <= signed'(delayed_ca8[7:0]) * signed'(cb8_i);
      product_q <= signed'(delayed_ca8[15:8]) * signed'(cb8_q);
      real_part <= product_i + product_q;
    end
  end

  // CLAMP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (real_part < 0) begin
      metric <= '0;
    end else begin
      metric <= METRIC_W'(real_part);
    end
  end

endmodule
