// Four-state reset check: every control output must be known after each reset and through the traffic after it.
`timescale 1ns/1ps

module sfs_reset_tb;

  localparam time SYM_PERIOD = 6.666ns;
  localparam time APB_PERIOD = 20ns;
  localparam time RESET_LENGTH = 80ns;   // shortest low time of either reset
  localparam int  MAX_SYMBOLS = 16384;
  localparam int  MAX_WRITES = 64;
  localparam int  PREADY_LIMIT = 2000;   // clk_apb cycles

  // CLOCKS AND PORTS
  logic        clk_sym = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_sym_n;
  logic        apb_presetn;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        sof_strobe;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #(SYM_PERIOD / 2) clk_sym = ~clk_sym;

  initial begin
    #3.1ns;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  sfs_top dut (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .sof_strobe    (sof_strobe),
    .clk_apb       (clk_apb),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  // UNKNOWN CHECK
  // Outputs are sampled half a cycle before the edge that a receiver would take them on. The first unknown
  // ends the run.
  logic  checking = 1'b0;
  string phase = "unknown start";
  int    samples = 0;

  function automatic void check_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      $error("first unknown control output: %s is %b at %0t, %s", name, value, $realtime, phase);
      $finish;
    end
  endfunction

  always @(negedge clk_sym) begin
    if (checking) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("sof_strobe", sof_strobe);
      check_known("u_corr_ne.chain_out_valid", dut.u_corr_ne.chain_out_valid);
      check_known("u_corr_se.chain_out_valid", dut.u_corr_se.chain_out_valid);
      check_known("u_corr_sw.chain_out_valid", dut.u_corr_sw.chain_out_valid);
      check_known("u_corr_nw.chain_out_valid", dut.u_corr_nw.chain_out_valid);
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
    end
  end

  // ACTIVITY SEEN
  int strobes = 0;
  int records = 0;
  int chain_valid = 0;

  always @(posedge clk_sym) begin
    strobes += int'(sof_strobe === 1'b1);
    records += int'(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1);
    chain_valid += int'(dut.u_corr_nw.chain_out_valid === 1'b1);
  end

  // CASE
  // The symbols and register writes of one bench case, which reaches LOCK within a few short superframes.
  logic [31:0] symbols [MAX_SYMBOLS];
  logic [63:0] writes [MAX_WRITES];
  logic [31:0] counts [6];
  int          symbol_count;
  int          write_count;

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    counts[0] = 'x;
    $readmemh({folder, "/count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1])) begin
      $fatal(1, "cannot read %s/count.hex", folder);
    end
    symbol_count = counts[0];
    write_count = counts[1];
    if (symbol_count > MAX_SYMBOLS || write_count > MAX_WRITES) begin
      $fatal(1, "case %s is larger than the bench", folder);
    end
    $readmemh({folder, "/sym.hex"}, symbols, 0, symbol_count - 1);
    $readmemh({folder, "/apb.hex"}, writes, 0, write_count - 1);
  end

  // APB
  // An access gives up when apb_presetn falls, as the reset abandons it.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && apb_presetn === 1'b1 && waited < PREADY_LIMIT);
    if (waited >= PREADY_LIMIT) begin
      $fatal(1, "no apb_pready after %0d cycles of clk_apb, %s", PREADY_LIMIT, phase);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SYMBOLS
  // The case's writes, when asked for, are made between symbols at their symbol index. One symbol in 16 is held back, and the record
  // port is stalled for the first 2,000 cycles and then accepts three cycles in four.
  task automatic play(int length, bit configure);
    int   write = configure ? 0 : write_count;
    int   stalled = 2000;
    logic valid;
    for (int index = 0; index < length && index < symbol_count; index++) begin
      while (write < write_count && writes[write][63:44] <= index) begin
        s_axis_tvalid <= 1'b0;
        apb_access(1'b1, writes[write][43:32], writes[write][31:0]);
        write++;
      end
      do begin
        @(posedge clk_sym);
        valid = ($urandom_range(15) != 0);
        s_axis_tvalid <= valid;
        s_axis_tdata  <= symbols[index];
        m_axis_tready <= stalled > 0 ? 1'b0 : ($urandom_range(3) != 0);
        stalled -= int'(stalled > 0);
      end while (!valid);
    end
    @(posedge clk_sym);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic symbol_reset();
    rst_sym_n = 1'b0;
    #(RESET_LENGTH);
    rst_sym_n = 1'b1;
  endtask

  task automatic apb_reset();
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    apb_presetn = 1'b1;
  endtask

  // SEQUENCE
  // Both resets start unknown, like every register and memory word, and fall after a nanosecond.
  initial begin
    rst_sym_n = 1'bx;
    apb_presetn = 1'bx;
    #1;
    phase = "both resets from an unknown start";
    rst_sym_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    checking = 1'b1;
    rst_sym_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge clk_apb);
    phase = "case run after both resets";
    play(symbol_count, 1);

    // Symbol reset alone, while symbols flow, then an access at once and the case again.
    fork
      play(3000, 0);
      begin
        repeat (1500) @(posedge clk_sym);
        phase = "symbol-domain reset alone in mid-traffic";
        symbol_reset();
      end
    join
    phase = "access right after the symbol-domain reset";
    apb_access(1'b0, 12'h008, '0);
    repeat (8) @(posedge clk_apb);
    phase = "case run after the symbol-domain reset";
    play(2500, 1);

    // APB reset alone during an access, with symbols flowing.
    fork
      play(800, 0);
      begin
        repeat (100) @(posedge clk_sym);
        fork
          apb_access(1'b0, 12'h008, '0);
          begin
            repeat (3) @(posedge clk_apb);
            phase = "APB-domain reset alone during an access";
            apb_reset();
          end
        join
        phase = "access right after the APB-domain reset";
        apb_access(1'b0, 12'h000, '0);
      end
    join

    // Both resets, the APB side released first.
    phase = "both resets, APB side released first";
    rst_sym_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    apb_presetn = 1'b1;
    repeat (5) @(posedge clk_apb);
    rst_sym_n = 1'b1;
    repeat (8) @(posedge clk_apb);
    phase = "case run after both resets";
    play(1500, 1);

    repeat (20) @(posedge clk_sym);
    $display("reset check: %0d samples, %0d strobes, %0d records taken, %0d valid chain outputs from NW",
             samples, strobes, records, chain_valid);
    if (strobes == 0 || records == 0 || chain_valid == 0) begin
      $error("the run did not reach the strobe, the records and the peak chain");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
