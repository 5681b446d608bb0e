// Shifts a pattern through every scan chain of the placed or routed netlists at the shift period.
`timescale 1ns/1ps

module sfs_scan_tb;

  `include "chains.svh"

  localparam time PERIOD = 40ns;
  localparam int FLUSH = 64;             // bits checked beyond the longest chain
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT
  // Both clocks shift at the same period. The resets stay released, which scan_mode takes past the
  // synchronizers to every flop.
  sfs_top dut (
    .clk_sym       (clk),
    .rst_sym_n     (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .s_axis_tready (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .sof_strobe    (),
    .clk_apb       (clk),
    .apb_presetn   (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain starts with four ones and four zeros, then runs its own 16-bit LFSR sequence.
  logic [15:0] lfsr [CHAINS];

  function automatic bit pattern_bit(int chain, int index);
    if (index < 8) begin
      return index < 4;
    end
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // SHIFT AND COMPARE
  // Bit n enters at edge n and leaves the last of L flops after edge n + L - 1.
  initial begin
    bit          sent [CHAINS][$];
    int          longest;
    int          cycles;
    int          checked;
    int          errors;
    int          index;
    logic        expected;

    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "the netlist has %0d chains, the top has %0d scan ports", CHAINS, $bits(scan_in));
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "chain %0d has no flop", chain);
      end
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 977);
    end
    cycles = longest + FLUSH;

    checked = 0;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(pattern_bit(chain, cycle));
        scan_in[chain] = sent[chain][cycle];
      end

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - CHAIN_LENGTH[chain] + 1;
        if (index < 0) continue;
        expected = sent[chain][index] ^ CHAIN_INVERTS[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("ERROR chain %0d, bit %0d of %0d flops: scan_out is %b, expected %b", chain, index,
                     CHAIN_LENGTH[chain], scan_out[chain], expected);
          end
        end
      end
    end

    $display("scan shift: %0d chains, %0d cycles, %0d bits checked, %0d wrong", CHAINS, cycles, checked, errors);
    if (errors > 0) begin
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
