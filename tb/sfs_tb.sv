// Self-checking top-level testbench of sfs_top, replaying the reference model's cases.
module sfs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sfs_pkg::*;

  // LIMITS AND CONSTANTS
  localparam int MAX_SYM = 65536;
  localparam int MAX_EVT = 256;
  localparam int MAX_REC = 512;
  localparam int MAX_STB = 512;
  localparam int HDR_WORDS = 113;
  localparam int LATENCY_LIMIT = 24;
  localparam int FULL_METRIC = 2 * 112 * 112;  // both sums of saturated samples, 896 rounded to 112
  localparam int MAX_ERRORS = 20;
  localparam int APB_TIMEOUT = 600;        // clk_apb cycles
  localparam int DRAIN_MAX = 6000;         // clk_sym cycles
  localparam int DRAIN_EXTRA = 400;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 7.3;
  localparam real APB_DRIVE_NS = 1.0;      // master output delay after the clk_apb edge
  localparam real SYM_DRIVE_NS = 1.0;      // m_axis_tready delay after the clk_sym edge
  localparam real RESET_MIN_NS = 80.0;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_SF_LEN       = 12'h010;
  localparam logic [11:0] A_VERIFY_CFG   = 12'h014;
  localparam logic [11:0] A_LOCK_THRESH  = 12'h018;
  localparam logic [11:0] A_TRACK_THRESH = 12'h01C;
  localparam logic [11:0] A_ROW          = 12'h020;
  localparam logic [11:0] A_HYP_EN       = 12'h024;
  localparam logic [11:0] A_SCALE        = 12'h028;
  localparam logic [11:0] A_FREQ_BASE    = 12'h02C;
  localparam logic [11:0] A_FREQ_STEP    = 12'h030;
  localparam logic [11:0] A_LOCK_POS     = 12'h034;
  localparam logic [11:0] A_DROP_COUNT   = 12'h038;
  localparam logic [11:0] A_CAND         = 12'h400;
  localparam logic [11:0] A_HDR          = 12'h800;

  localparam logic [31:0] ID_VALUE = {16'h5F5C, 8'(N_HYP), 8'(HYP_PER_PART)};
  localparam logic [31:0] HYP_ALL  = (32'd1 << N_HYP) - 32'd1;

  localparam int REC_OFF   = 0;
  localparam int REC_MODEL = 1;
  localparam int REC_FREE  = 2;

  localparam int RATE_FULL  = 0;
  localparam int RATE_2OF3  = 1;
  localparam int RATE_GAPS  = 2;

  // CLOCKS
  real period_ns = 6.666;
  logic clk_sym = 1'b0;
  logic clk_apb = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  longint cycle = 0;
  longint apb_cycle = 0;
  always @(posedge clk_sym) cycle <= cycle + 1;
  always @(posedge clk_apb) apb_cycle <= apb_cycle + 1;

  // DUT
  logic        rst_sym_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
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
  logic [19:0] scan_out;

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
    .scan_out      (scan_out)
  );

  // RESULT REPORTING
  int errors = 0;
  string test_name = "";
  string case_root = "tests/cases";

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (state %0d pass %0d fmt_valid %0d fmt %0d hyp %0d pos %0d seq %0d score %0d)",
                     record, record[63:62], record[61], record[60], record[59:56], record[55:52],
                     record[51:32], record[31:24], record[23:0]);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // CASE DATA
  logic [31:0] count_mem  [0:5];
  logic [31:0] sym_mem    [0:MAX_SYM-1];
  logic [63:0] evt_mem    [0:MAX_EVT-1];
  logic [63:0] rec_mem    [0:MAX_REC-1];
  logic [31:0] strobe_mem [0:MAX_STB-1];
  logic [31:0] cand_mem   [0:255];
  logic [63:0] hdr_mem    [0:HDR_WORDS-1];

  string case_name = "";
  int num_sym;
  int num_evt;
  int num_rec;
  int num_stb;
  int num_cand;
  bit has_hdr;
  int hdr_bank;
  int sf_len;
  int enable_index;

  task automatic load_case(string name);
    string dir;
    dir = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 6; i++)
      count_mem[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/count.hex"}, count_mem);
    for (int i = 0; i < 5; i++)
      if (count_mem[i] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: count.hex is missing or short", name));
        finish_bench();
      end
    num_sym = int'(count_mem[0]);
    num_evt = int'(count_mem[1]);
    num_rec = int'(count_mem[2]);
    num_stb = int'(count_mem[3]);
    num_cand = int'(count_mem[4]);
    has_hdr = count_mem[5] !== 32'hFFFF_FFFF;
    hdr_bank = has_hdr ? int'(count_mem[5]) : -1;
    if (num_sym < 1 || num_sym > MAX_SYM || num_evt < 1 || num_evt > MAX_EVT || num_rec > MAX_REC ||
        num_stb > MAX_STB || num_cand > 256 || (has_hdr && hdr_bank > 1)) begin
      fail($sformatf("case %s: counts out of range", name));
      finish_bench();
    end

    // A file is read again over a second sentinel when its last line looks unwritten, so that a short
    // or absent file is never taken for data.
    sym_mem[num_sym-1] = 32'hA5A5_0001;
    $readmemh({dir, "/sym.hex"}, sym_mem, 0, num_sym - 1);
    if (sym_mem[num_sym-1] === 32'hA5A5_0001) begin
      sym_mem[num_sym-1] = 32'h5A5A_0002;
      $readmemh({dir, "/sym.hex"}, sym_mem, 0, num_sym - 1);
      if (sym_mem[num_sym-1] === 32'h5A5A_0002) begin
        fail($sformatf("case %s: sym.hex is missing or short", name));
        finish_bench();
      end
    end

    evt_mem[num_evt-1] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({dir, "/apb.hex"}, evt_mem, 0, num_evt - 1);
    if (evt_mem[num_evt-1] === 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: apb.hex is missing or short", name));
      finish_bench();
    end

    if (num_rec > 0) begin
      rec_mem[num_rec-1] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh({dir, "/rec.hex"}, rec_mem, 0, num_rec - 1);
      if (rec_mem[num_rec-1] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("case %s: rec.hex is missing or short", name));
        finish_bench();
      end
    end

    if (num_stb > 0) begin
      strobe_mem[num_stb-1] = 32'hFFFF_FFFF;
      $readmemh({dir, "/strobe.hex"}, strobe_mem, 0, num_stb - 1);
      if (strobe_mem[num_stb-1] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: strobe.hex is missing or short", name));
        finish_bench();
      end
    end

    if (num_cand > 0) begin
      cand_mem[num_cand-1] = 32'hFFFF_FFFF;
      $readmemh({dir, "/cand.hex"}, cand_mem, 0, num_cand - 1);
      if (cand_mem[num_cand-1] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: cand.hex is missing or short", name));
        finish_bench();
      end
    end

    if (has_hdr) begin
      hdr_mem[HDR_WORDS-1] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh({dir, "/hdr.hex"}, hdr_mem);
      if (hdr_mem[HDR_WORDS-1] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("case %s: hdr.hex is missing or short", name));
        finish_bench();
      end
    end

    // superframe length and first position from the configuration writes
    sf_len = 612540;
    enable_index = -1;
    for (int e = 0; e < num_evt; e++) begin
      if (e > 0 && evt_mem[e][63:44] < evt_mem[e-1][63:44]) begin
        fail($sformatf("case %s: APB events out of order", name));
        finish_bench();
      end
      if (evt_mem[e][43:32] == A_SF_LEN)
        sf_len = int'(evt_mem[e][19:0]);
      if (evt_mem[e][43:32] == A_CTRL && evt_mem[e][0] && enable_index < 0)
        enable_index = int'(evt_mem[e][63:44]);
    end
    if (enable_index != 0 || evt_mem[num_evt-1][63:44] > 20'(num_sym)) begin
      fail($sformatf("case %s: the configuration does not enable the block before the stream", name));
      finish_bench();
    end
    for (int i = 0; i < num_stb; i++)
      if (int'(strobe_mem[i]) >= num_sym) begin
        fail($sformatf("case %s: strobe index out of range", name));
        finish_bench();
      end
    $display("case %s: %0d symbols, %0d writes, %0d records, %0d strobes, SF_LEN %0d", name, num_sym, num_evt,
             num_rec, num_stb, sf_len);
  endtask

  // SYMBOL DRIVER
  bit  stream_on = 0;
  int  stop_at = 0;                 // symbols below this index may be offered
  int  hold_at = MAX_SYM;           // second limit, owned by concurrent APB checks
  int  rate_mode = RATE_FULL;
  bit  random_data = 0;
  int  taken = 0;
  int  gap_left = 0;
  longint take_cycle [0:MAX_SYM-1];

  function automatic bit rate_allows();
    case (rate_mode)
      RATE_2OF3:
        return (cycle % 3) != 2;
      RATE_GAPS: begin
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        if (rand32() % 100 < 18) begin
          gap_left = rand_range(0, 2);
          return 1'b0;
        end
        if (rand32() % 400 == 0) begin
          gap_left = rand_range(10, 60);
          return 1'b0;
        end
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  always @(posedge clk_sym) begin : SYMBOL_DRIVER
    bit offer;
    if (s_axis_tvalid && s_axis_tready) begin
      if (taken < MAX_SYM)
        take_cycle[taken] = cycle;
      taken++;
    end
    offer = stream_on && taken < stop_at && taken < hold_at && taken < MAX_SYM && rate_allows();
    s_axis_tvalid <= offer;
    s_axis_tdata <= (offer && !random_data) ? sym_mem[taken] : rand32();
  end

  // RESET MONITOR
  bit armed = 0;
  int edges_since_release = 0;
  int reset_epoch = 0;
  real sym_release_time = 0.0;
  real apb_release_time = 0.0;

  always @(posedge clk_sym) begin : RESET_MONITOR
    if (armed) begin
      if (!rst_sym_n) begin
        if (s_axis_tready)
          fail("s_axis_tready high while rst_sym_n is asserted");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while rst_sym_n is asserted");
        if (sof_strobe)
          fail("sof_strobe high while rst_sym_n is asserted");
        edges_since_release = 0;
      end else if (edges_since_release < 4) begin
        edges_since_release++;
        if (edges_since_release < 4 && s_axis_tready)
          fail($sformatf("s_axis_tready high at clk_sym edge %0d after reset release", edges_since_release));
        if (edges_since_release == 4 && !s_axis_tready)
          fail("s_axis_tready did not rise on the third clk_sym edge after reset release");
      end else if (!s_axis_tready) begin
        fail("s_axis_tready low outside reset");
      end
    end
  end

  always @(posedge clk_apb) begin : APB_RESET_MONITOR
    if (armed && !apb_presetn && (apb_pready || apb_pslverr))
      fail("apb_pready or apb_pslverr high while apb_presetn is asserted");
  end

  // RECORD AND STROBE STATE
  bit stb_check = 0;
  int stb_seen = 0;
  int strobe_total = 0;
  bit strobe_prev = 0;
  longint strobe_cycle = 0;
  int latency_first = -1;
  int latency_max = 0;
  bit stb_ok [0:MAX_STB-1];

  // RECORD MONITOR
  int rec_mode = REC_OFF;
  int rec_seen = 0;
  int next_skip = 0;                // records dropped behind the one now held
  bit next_resync = 0;              // find the record after the held one by its sequence number
  bit resync = 0;
  int rec_total = 0;
  longint rec_take_cycle = 0;
  logic [63:0] last_record = '0;
  logic [63:0] obs_rec [0:MAX_REC-1];
  bit rec_ok [0:MAX_REC-1];
  bit held_valid = 0;
  logic [63:0] held_data = '0;
  bit valid_prev = 0;
  bit taken_prev = 0;
  longint offer_cycle = 0;          // first cycle of the record now offered
  int log_count = 0;
  logic [63:0] log_data [0:MAX_REC-1];
  longint log_offer [0:MAX_REC-1];
  longint log_taken [0:MAX_REC-1];
  int first_fmt_record = -1;
  int first_fmt_strobes = 0;

  task automatic check_record(logic [63:0] seen);
    if (resync) begin
      rec_seen += int'(8'(seen[31:24] - rec_mem[rec_seen][31:24]));
      resync = 0;
    end
    if (rec_seen >= num_rec) begin
      fail($sformatf("case %s: record beyond the %0d expected: %s", case_name, num_rec, record_text(seen)));
      return;
    end
    obs_rec[rec_seen] = seen;
    rec_ok[rec_seen] = seen === rec_mem[rec_seen];
    if (!rec_ok[rec_seen])
      fail($sformatf("case %s: record %0d\n  expected %s\n  seen     %s", case_name, rec_seen,
                     record_text(rec_mem[rec_seen]), record_text(seen)));
    if (seen[60] && first_fmt_record < 0) begin
      first_fmt_record = rec_seen;
      first_fmt_strobes = stb_seen;
    end
    rec_seen += 1 + next_skip;
    resync = next_resync;
    next_skip = 0;
    next_resync = 0;
  endtask

  always @(posedge clk_sym) begin : RECORD_MONITOR
    if (armed && rst_sym_n) begin
      if (m_axis_tvalid && (!valid_prev || taken_prev))
        offer_cycle = cycle;
      if (m_axis_tvalid && m_axis_tready) begin
        rec_total++;
        rec_take_cycle = cycle;
        last_record = m_axis_tdata;
        if (log_count < MAX_REC) begin
          log_data[log_count] = m_axis_tdata;
          log_offer[log_count] = offer_cycle;
          log_taken[log_count] = cycle;
        end
        log_count++;
        if (rec_mode == REC_MODEL)
          check_record(m_axis_tdata);
      end
      if (held_valid && !m_axis_tvalid)
        fail("m_axis_tvalid fell before the record was taken");
      else if (held_valid && m_axis_tdata !== held_data)
        fail("m_axis_tdata changed while the record was held");
    end
    held_valid = armed && rst_sym_n && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    valid_prev = armed && rst_sym_n && m_axis_tvalid;
    taken_prev = valid_prev && m_axis_tready;
  end

  // RECORD SINK
  // With ready_random set, m_axis_tready is drawn each cycle, and now and then held low for up to 40 cycles.
  bit ready_random = 0;
  int ready_low = 0;

  always @(posedge clk_sym) begin : READY_DRIVER
    if (ready_random) begin
      #(SYM_DRIVE_NS);
      if (ready_low > 0) begin
        ready_low--;
        m_axis_tready = 1'b0;
      end else if (rand32() % 16 == 0) begin
        ready_low = rand_range(1, 40);
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = rand32() % 2 == 0;
      end
    end
  end

  // STROBE MONITOR

  always @(posedge clk_sym) begin : STROBE_MONITOR
    int index;
    int latency;
    if (armed && rst_sym_n && sof_strobe) begin
      if (strobe_prev)
        fail("sof_strobe high for more than one cycle");
      strobe_total++;
      strobe_cycle = cycle;
      if (stb_check) begin
        if (stb_seen >= num_stb) begin
          fail($sformatf("case %s: strobe beyond the %0d expected (%0d symbols taken)", case_name, num_stb, taken));
        end else begin
          index = int'(strobe_mem[stb_seen]);
          if (index >= taken) begin
            fail($sformatf("case %s: strobe %0d came before symbol %0d was taken", case_name, stb_seen, index));
          end else begin
            latency = int'(cycle - 1 - take_cycle[index]);
            stb_ok[stb_seen] = 1;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_first < 0)
              latency_first = latency;
            if (latency > LATENCY_LIMIT || latency < 1) begin
              fail($sformatf("case %s: strobe %0d for symbol %0d after %0d cycles", case_name, stb_seen, index,
                             latency));
              stb_ok[stb_seen] = 0;
            end
            if (latency != latency_first) begin
              fail($sformatf("case %s: strobe %0d for symbol %0d after %0d cycles, earlier ones after %0d",
                             case_name, stb_seen, index, latency, latency_first));
              stb_ok[stb_seen] = 0;
            end
          end
          stb_seen++;
        end
      end
    end
    strobe_prev = armed && rst_sym_n && sof_strobe;
  end

  // APB MASTER
  bit apb_busy = 0;
  longint xfer_end_apb_cycle = 0;
  event setup_event;
  real setup_time = 0.0;
  bit debug = 0;

  // The master drives its outputs APB_DRIVE_NS after the edge, never at it. Verilator lets a flop see a
  // nonblocking assignment made by a task at the same clock edge, so the slave would take psel one cycle early.
  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    rdata = '0;
    slverr = 0;
    aborted = 0;
    while (apb_busy || !apb_presetn)
      @(posedge clk_apb);
    apb_busy = 1;

    // setup phase
    @(posedge clk_apb or negedge apb_presetn);
    if (apb_presetn) begin
      setup_time = $realtime;
      ->setup_event;
      #(APB_DRIVE_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? wdata : rand32();
      @(posedge clk_apb or negedge apb_presetn);
    end

    // access phase
    if (!apb_presetn) begin
      aborted = 1;
    end else begin
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb or negedge apb_presetn);
        if (!apb_presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        if (++waited >= APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", addr));
          aborted = 1;
          break;
        end
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
    end
    xfer_end_apb_cycle = apb_cycle;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  // REGISTER SHADOW
  logic [31:0] shadow [0:15];

  function automatic logic [31:0] rw_mask(int index);
    case (index)
      1:       return 32'h0000_0001;
      4:       return 32'h000F_FFFF;
      5:       return 32'h0000_0F0F;
      6:       return 32'hFFFF_FFFF;
      7:       return 32'h0000_FFFF;
      8:       return 32'h0000_00FF;
      9:       return HYP_ALL;
      10:      return 32'h0000_000F;
      11, 12:  return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0:       return ID_VALUE;
      4:       return 32'd612540;
      5:       return 32'h0000_0304;
      6:       return 32'd16384;
      7:       return 32'd2048;
      9:       return HYP_ALL;
      10:      return 32'd8;
      12:      return 32'd32768;
      default: return 32'h0;
    endcase
  endfunction

  task automatic shadow_reset();
    for (int i = 0; i < 16; i++)
      shadow[i] = reset_value(i);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_err);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    apb_xfer(1'b1, addr, data, rdata, err, aborted);
    if (aborted)
      fail($sformatf("write of %08h to %03h was abandoned", data, addr));
    else if (err != expect_err)
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, addr, err, expect_err));
    else if (!err && addr < 12'h040 && rw_mask(int'(addr[5:2])) != 0)
      shadow[addr[5:2]] = data & rw_mask(int'(addr[5:2]));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err);
    bit err;
    bit aborted;
    apb_xfer(1'b0, addr, 32'h0, data, err, aborted);
    if (aborted)
      fail($sformatf("read of %03h was abandoned", addr));
    else if (err != expect_err)
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(addr, data, 1'b0);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %08h from %03h, expected %08h (mask %08h)", what, data, addr, expected, mask));
  endtask

  function automatic string status_unused(logic [31:0] status);
    if ((status & 32'hFFE0_F0C0) != 0)
      return $sformatf("STATUS %08h has unused bits set", status);
    if (status[20:16] > 16)
      return $sformatf("STATUS %08h reports more than 16 windows", status);
    return "";
  endfunction

  // Register file against the shadow; after a reset STATUS, LOCK_POS and DROP_COUNT must be zero.
  task automatic check_registers(string when, bit after_reset);
    logic [31:0] data;
    string problem;
    for (int i = 0; i < 15; i++) begin
      if (i == 3)
        continue;
      apb_read(12'(i * 4), data, 1'b0);
      if (i == 0 && data !== ID_VALUE)
        fail($sformatf("%s: ID reads %08h, expected %08h", when, data, ID_VALUE));
      if (rw_mask(i) != 0 && data !== shadow[i])
        fail($sformatf("%s: register %03h reads %08h, expected %08h", when, i * 4, data, shadow[i]));
      if (i == 2) begin
        problem = status_unused(data);
        if (problem != "")
          fail({when, ": ", problem});
        if (!shadow[1][0] && data[1:0] != 0)
          fail($sformatf("%s: STATUS state %0d while CTRL.ENABLE is 0", when, data[1:0]));
      end
      if (after_reset && (i == 2 || i == 13 || i == 14) && data !== 32'h0)
        fail($sformatf("%s: register %03h reads %08h after reset, expected 0", when, i * 4, data));
    end
  endtask

  // BACKGROUND READS
  bit bg_on = 0;
  int bg_reads = 0;

  initial begin : BACKGROUND_READER
    logic [11:0] addr;
    logic [31:0] data;
    bit err;
    bit aborted;
    int epoch;
    string problem;
    forever begin
      @(posedge clk_apb);
      if (bg_on && !apb_busy && apb_presetn && rst_sym_n) begin
        case (rand32() % 6)
          0: addr = A_ID;
          1: addr = A_CTRL;
          2: addr = A_STATUS;
          3: addr = A_LOCK_POS;
          4: addr = A_DROP_COUNT;
          default: addr = A_SF_LEN;
        endcase
        epoch = reset_epoch;
        apb_xfer(1'b0, addr, 32'h0, data, err, aborted);
        if (!aborted && epoch == reset_epoch && rst_sym_n && apb_presetn) begin
          bg_reads++;
          if (err)
            fail($sformatf("background read of %03h ended with pslverr", addr));
          else if (addr == A_ID && data !== ID_VALUE)
            fail($sformatf("background read of ID gave %08h", data));
          else if ((addr == A_CTRL || addr == A_SF_LEN) && data !== shadow[addr[5:2]])
            fail($sformatf("background read of %03h gave %08h, expected %08h", addr, data, shadow[addr[5:2]]));
          else if (addr == A_LOCK_POS && (data & 32'hF0F0_0000) != 0)
            fail($sformatf("LOCK_POS %08h has unused bits set", data));
          else if (addr == A_DROP_COUNT && data[31:16] != 0)
            fail($sformatf("DROP_COUNT %08h has unused bits set", data));
          else if (addr == A_STATUS) begin
            problem = status_unused(data);
            if (problem != "")
              fail(problem);
          end
        end
        repeat (rand_range(0, 6))
          @(posedge clk_apb);
      end
    end
  end

  task automatic background_stop();
    bg_on = 0;
    while (apb_busy)
      @(posedge clk_apb);
  endtask

  // RESETS
  task automatic pulse_reset(bit sym, bit apb, real width_ns);
    reset_epoch++;
    if (sym)
      rst_sym_n = 1'b0;
    if (apb)
      apb_presetn = 1'b0;
    #(width_ns);
    if (sym) begin
      rst_sym_n = 1'b1;
      sym_release_time = $realtime;
    end
    if (apb) begin
      apb_presetn = 1'b1;
      apb_release_time = $realtime;
    end
    reset_epoch++;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    repeat (2)
      @(posedge clk_sym);
  endtask

  // Both resets at the minimum length, released between clock edges, then six quiet APB cycles.
  task automatic reset_all();
    background_stop();
    stop_stream();
    @(posedge clk_sym);
    #(0.9);
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    shadow_reset();
    repeat (7)
      @(posedge clk_apb);
  endtask

  // First access after a release, with its setup phase in the first clk_apb cycle.
  // expect_err: 0 must complete, 1 must end with pslverr, 2 either.
  // A miss of the pslverr rule is only counted while early_misses_quiet is set, for a sweep to report once.
  bit early_misses_quiet = 0;
  int early_misses = 0;

  task automatic first_access(string what, int expect_err);
    logic [31:0] data;
    bit err;
    bit aborted;
    apb_xfer(1'b0, A_ID, 32'h0, data, err, aborted);
    if (debug)
      $display("first access after %s: releases at %0.3f and %0.3f ns, setup at %0.3f ns, pslverr %0d", what,
               sym_release_time, apb_release_time, setup_time, err);
    if (aborted)
      fail($sformatf("first access after %s was abandoned", what));
    else if (expect_err == 0 && err)
      fail($sformatf("first access after %s ended with pslverr", what));
    else if (expect_err == 1 && !err && early_misses_quiet)
      early_misses++;
    else if (expect_err == 1 && !err)
      fail($sformatf("first access after %s completed %0.1f ns after the release, expected pslverr", what,
                     setup_time - sym_release_time));
    else if (!err && data !== ID_VALUE)
      fail($sformatf("first access after %s read ID as %08h", what, data));
  endtask

  // CASE REPLAY
  int next_evt = 0;

  task automatic begin_case();
    stop_stream();
    taken = 0;
    stop_at = 0;
    hold_at = MAX_SYM;
    random_data = 0;
    next_evt = 0;
    rec_seen = 0;
    next_skip = 0;
    next_resync = 0;
    resync = 0;
    stb_seen = 0;
    latency_first = -1;
    latency_max = 0;
    first_fmt_record = -1;
    for (int i = 0; i < MAX_REC; i++)
      rec_ok[i] = 0;
    for (int i = 0; i < MAX_STB; i++)
      stb_ok[i] = 0;
    rec_mode = REC_MODEL;
    stb_check = 1;
  endtask

  // Lets the stream run up to symbol k. Stalls only count while no hold is placed.
  task automatic stream_until(int k);
    int last_taken;
    int idle;
    stop_at = k;
    stream_on = 1;
    last_taken = taken;
    idle = 0;
    while (taken < k) begin
      @(posedge clk_sym);
      if (taken != last_taken || taken >= hold_at) begin
        last_taken = taken;
        idle = 0;
      end else if (++idle > 5000) begin
        fail($sformatf("case %s: stream stalled at symbol %0d", case_name, taken));
        finish_bench();
      end
    end
  endtask

  // Replays the case's writes and symbols up to symbol limit, continuing from where it stopped.
  task automatic play_case(int limit);
    while (next_evt < num_evt && int'(evt_mem[next_evt][63:44]) <= limit) begin
      stream_until(int'(evt_mem[next_evt][63:44]));
      apb_write(evt_mem[next_evt][43:32], evt_mem[next_evt][31:0], 1'b0);
      next_evt++;
    end
    stream_until(limit);
  endtask

  // Lets the stream go on without waiting, as far as the next write allows.
  task automatic stream_free(int limit);
    if (next_evt < num_evt && int'(evt_mem[next_evt][63:44]) < limit)
      stop_at = int'(evt_mem[next_evt][63:44]);
    else
      stop_at = limit;
    stream_on = 1;
  endtask

  task automatic drain_case();
    longint start;
    start = cycle;
    while ((rec_seen < num_rec || stb_seen < num_stb) && cycle - start < DRAIN_MAX)
      @(posedge clk_sym);
    repeat (DRAIN_EXTRA)
      @(posedge clk_sym);
    if (rec_seen != num_rec)
      fail($sformatf("case %s: %0d of %0d records seen", case_name, rec_seen, num_rec));
    if (stb_seen != num_stb)
      fail($sformatf("case %s: %0d of %0d strobes seen", case_name, stb_seen, num_stb));
  endtask

  // Runs a case from reset to its first strobe and the record of that superframe's decision.
  task automatic run_to_lock(string what);
    longint start;
    if (num_stb < 1) begin
      fail($sformatf("case %s has no strobe to lock on", case_name));
      return;
    end
    play_case(int'(strobe_mem[0]) + 1);
    start = cycle;
    while (stb_seen < 1 && cycle - start < 200)
      @(posedge clk_sym);
    if (stb_seen < 1)
      fail($sformatf("%s: no strobe for symbol %0d", what, strobe_mem[0]));
    else
      $display("%s: locked again, strobe for symbol %0d after %0d cycles", what, strobe_mem[0], latency_first);
  endtask

  function automatic int superframe_of(int index);
    return (index - enable_index) / sf_len;
  endfunction

  // CASE PROPERTIES
  // The expected outcome of each named case, checked on the records seen, so that a case which no
  // longer shows its effect is caught as well as a design that differs from the model.
  task automatic check_properties();
    int locks;
    int passes;
    int run;
    int best_run;
    int fmt_values;
    bit fmt_seen [0:15];
    int hyp_values;
    bit hyp_seen [0:15];
    int partition;
    bit left_lock;
    bit moved;
    int relock;
    int first_lock;
    int last_pos;
    bit wrap_seen [0:2];
    int verify_count;
    logic [23:0] verify_score;
    logic [63:0] r;
    logic [63:0] p;

    locks = 0;
    verify_count = 0;
    verify_score = 0;
    first_lock = -1;
    last_pos = -1;
    for (int i = 0; i < 3; i++)
      wrap_seen[i] = 0;
    passes = 0;
    run = 0;
    best_run = 0;
    fmt_values = 0;
    hyp_values = 0;
    left_lock = 0;
    moved = 0;
    relock = 0;
    for (int i = 0; i < 16; i++) begin
      fmt_seen[i] = 0;
      hyp_seen[i] = 0;
    end
    for (int i = 0; i < rec_seen && i < num_rec; i++) begin
      r = obs_rec[i];
      if (r[63:62] == ST_LOCK) begin
        locks++;
        if (first_lock < 0)
          first_lock = i;
        last_pos = int'(r[51:32]);
        if (last_pos == 0 || last_pos == 1)
          wrap_seen[last_pos] = 1;
        if (last_pos == sf_len - 1)
          wrap_seen[2] = 1;
        if (r[61]) begin
          passes++;
          if (!hyp_seen[r[55:52]])
            hyp_values++;
          hyp_seen[r[55:52]] = 1;
        end
        if (r[60]) begin
          if (!fmt_seen[r[59:56]])
            fmt_values++;
          fmt_seen[r[59:56]] = 1;
        end
        if (i > 0 && obs_rec[i-1][63:62] == ST_LOCK) begin
          p = obs_rec[i-1];
          if (r[51:32] != p[51:32])
            moved = 1;
          run = (r[61] && p[61] && r[51:32] == p[51:32]) ? run + 1 : (r[61] ? 1 : 0);
        end else begin
          run = r[61] ? 1 : 0;
        end
        if (left_lock && r[61])
          relock++;
        if (run > best_run)
          best_run = run;
      end else if (i > 0 && obs_rec[i-1][63:62] == ST_LOCK) begin
        left_lock = 1;
      end
    end

    case (case_name)
      "workload": begin
        if (passes < 8 || fmt_values < 2)
          fail($sformatf("workload: %0d passing LOCK superframes and %0d format values", passes, fmt_values));
      end
      "between", "drift": begin
        // the first LOCK superframe captures nothing when p* is below 32
        for (int i = 1; i < rec_seen && i < num_rec; i++)
          if (obs_rec[i][63:62] == ST_LOCK && obs_rec[i][61] && !obs_rec[i][60] &&
              !(obs_rec[i-1][63:62] != ST_LOCK && obs_rec[i][51:32] < 32))
            fail($sformatf("%s: LOCK record %0d passed without a decoded format field", case_name, i));
        if (passes < 1)
          fail($sformatf("%s: never locked", case_name));
        if (case_name == "drift" && hyp_values < 2)
          fail("drift: the locked hypothesis never followed the carrier");
      end
      "part_ne", "part_se", "part_sw", "part_nw": begin
        partition = case_name == "part_ne" ? 0 : case_name == "part_se" ? 1 : case_name == "part_sw" ? 2 : 3;
        if (passes < 1)
          fail($sformatf("%s: never locked", case_name));
        for (int i = 0; i < rec_seen && i < num_rec; i++)
          if (obs_rec[i][63:62] == ST_LOCK && int'(obs_rec[i][55:52]) / HYP_PER_PART != partition)
            fail($sformatf("%s: LOCK record %0d names hypothesis %0d", case_name, i, obs_rec[i][55:52]));
      end
      "slip": begin
        if (!moved || !left_lock)
          fail($sformatf("slip: p* moved %0d, lock left %0d", moved, left_lock));
      end
      "rowchange": begin
        if (!left_lock || relock < 1)
          fail($sformatf("rowchange: lock left %0d, locked again %0d times", left_lock, relock));
      end
      "wrongrow": begin
        if (locks != 0 || strobe_total != 0)
          fail($sformatf("wrongrow: %0d LOCK records and %0d strobes", locks, strobe_total));
      end
      "row1": begin
        if (best_run < 8)
          fail($sformatf("row1: p* held for only %0d passing superframes", best_run));
      end
      "wrap": begin
        // p* 1 in the first LOCK superframe, then left to 0 and SF_LEN - 1, and right across to 0
        if (!(first_lock >= 0 && obs_rec[first_lock][51:32] == 20'd1 && !obs_rec[first_lock][60]))
          fail("wrap: the first LOCK record is not at p* 1 without a decode");
        if (!(wrap_seen[0] && wrap_seen[1] && wrap_seen[2]) || left_lock || last_pos != 0)
          fail($sformatf("wrap: p* at 0 %0d, 1 %0d, SF_LEN - 1 %0d, last %0d, lock left %0d", wrap_seen[0],
                         wrap_seen[1], wrap_seen[2], last_pos, left_lock));
      end
      "strong": begin
        for (int i = 0; i < rec_seen && i < num_rec; i++)
          if (obs_rec[i][63:62] == ST_VERIFY) begin
            verify_count++;
            verify_score = obs_rec[i][23:0];
          end
        if (verify_count != 15 || verify_score < 24'h02_0000 || passes < 1)
          fail($sformatf("strong: %0d VERIFY superframes, last sum %0d, %0d passing LOCK superframes",
                         verify_count, verify_score, passes));
      end
      "silent": begin
        // zero input ties every hop at a score of 0, which the lowest id must win
        if (rec_seen < 2 || obs_rec[0][63:62] != ST_SEARCH || obs_rec[0][55:52] != 0 || obs_rec[0][23:0] != 0 ||
            obs_rec[0][51:32] == 0 || obs_rec[1][63:62] != ST_SELECT || obs_rec[1][23:0] != 0)
          fail("silent: the first SEARCH does not give a score of 0 at id 0, or SELECT kept a window");
        if (passes < 1)
          fail("silent: never locked");
      end
      "nohyp": begin
        if (rec_seen < 3 || obs_rec[0][63:62] != ST_SEARCH || obs_rec[0][55:32] != 0 || obs_rec[0][23:0] != 0 ||
            obs_rec[1][63:62] != ST_SELECT || obs_rec[1][23:0] != 0 || obs_rec[2][63:62] != ST_SEARCH)
          fail("nohyp: no empty SEARCH and SELECT before the hypotheses were enabled");
        if (passes < 1)
          fail("nohyp: never locked after HYP_EN was written");
      end
      "sw_off": begin
        // SW has no enabled hypothesis, so its hop only passes SE's scores on
        if (passes < 1)
          fail("sw_off: never locked");
        for (int i = 0; i < rec_seen && i < num_rec; i++) begin
          r = obs_rec[i];
          if (r[63:62] != ST_SELECT && int'(r[55:52]) / HYP_PER_PART == 2)
            fail($sformatf("sw_off: record %0d names hypothesis %0d of SW", i, r[55:52]));
          if (r[63:62] == ST_LOCK && int'(r[55:52]) != HYP_PER_PART)
            fail($sformatf("sw_off: LOCK record %0d names hypothesis %0d", i, r[55:52]));
        end
      end
      "clipped": begin
        if (rec_seen < 1 || obs_rec[0][63:62] != ST_SEARCH || int'(obs_rec[0][23:0]) != FULL_METRIC ||
            int'(obs_rec[0][55:52]) != HYP_PER_PART - 1)
          fail($sformatf("clipped: the first SEARCH record does not give %0d on hypothesis %0d", FULL_METRIC,
                         HYP_PER_PART - 1));
        for (int i = 0; i < rec_seen && i < num_rec; i++)
          if (obs_rec[i][63:62] == ST_LOCK && (!obs_rec[i][61] || int'(obs_rec[i][23:0]) != FULL_METRIC))
            fail($sformatf("clipped: LOCK record %0d has score %0d, pass %0d", i, obs_rec[i][23:0],
                           obs_rec[i][61]));
        if (passes < 1)
          fail("clipped: never locked");
      end
      "onhyp": begin
        if (passes < 6)
          fail($sformatf("onhyp: %0d passing LOCK superframes", passes));
        for (int i = 0; i < rec_seen && i < num_rec; i++)
          if (obs_rec[i][63:62] == ST_LOCK && obs_rec[i][55:52] != 0)
            fail($sformatf("onhyp: LOCK record %0d names hypothesis %0d", i, obs_rec[i][55:52]));
      end
      default: ;
    endcase
  endtask

  task automatic case_summary(longint start_cycle);
    $display("case %s: %0d of %0d records, %0d of %0d strobes, strobe latency %0d, %0d symbols in %0d cycles",
             case_name, rec_seen, num_rec, stb_seen, num_stb, latency_max, taken, cycle - start_cycle);
  endtask

  // Plays one case from reset to its end at the given rate.
  task automatic run_case(string name, int rate, bit background);
    longint start_cycle;
    reset_all();
    load_case(name);
    begin_case();
    rate_mode = rate;
    strobe_total = 0;
    start_cycle = cycle;
    bg_on = background;
    play_case(num_sym);
    drain_case();
    background_stop();
    check_properties();
    case_summary(start_cycle);
  endtask

  // THROUGHPUT
  // Symbols of whole superframes whose record and strobes were right, over the cycles the stream took.
  task automatic report_throughput();
    int whole;
    int good;
    bit ok;
    longint span;
    real per_cycle;
    whole = (num_sym - enable_index) / sf_len;
    good = 0;
    for (int j = 0; j < whole; j++) begin
      ok = j < num_rec && rec_ok[j];
      for (int i = 0; i < num_stb; i++)
        if (superframe_of(int'(strobe_mem[i])) == j && !stb_ok[i])
          ok = 0;
      if (ok)
        good += sf_len;
    end
    span = take_cycle[enable_index + whole * sf_len - 1] - take_cycle[enable_index] + 1;
    per_cycle = (span > 0) ? real'(good) / real'(span) : 0.0;
    $display("FIGURE symbols_per_cycle %0.4f", per_cycle);
    $display("FIGURE strobe_latency_cycles %0d", latency_max);
    if (per_cycle < 1.0)
      fail($sformatf("workload: %0.4f symbols per cycle", per_cycle));
  endtask

  // RECORD BOOKKEEPING
  // Sequence numbers of the deliveries from log entry first on must rise, so that no record is repeated or
  // reordered, and their gaps are the drops. Delivered and dropped records must add up to those produced.
  task automatic check_bookkeeping(string what, int first, int produced);
    logic [31:0] count;
    logic [31:0] status;
    int gaps;
    int step;
    int delivered;
    longint held_cycles;
    delivered = log_count - first;
    if (log_count > MAX_REC) begin
      fail($sformatf("%s: %0d deliveries overflow the record log", what, log_count));
      return;
    end
    gaps = delivered > 0 ? int'(log_data[first][31:24]) : 0;
    held_cycles = 0;
    for (int i = first; i < log_count; i++)
      held_cycles += log_taken[i] - log_offer[i];
    for (int i = first + 1; i < log_count; i++) begin
      step = int'(8'(log_data[i][31:24] - log_data[i-1][31:24]));
      if (step == 0 || step > 128)
        fail($sformatf("%s: delivery %0d has seq %0d after seq %0d", what, i - first, log_data[i][31:24],
                       log_data[i-1][31:24]));
      else
        gaps += step - 1;
    end
    apb_read(A_DROP_COUNT, count, 1'b0);
    apb_read(A_STATUS, status, 1'b0);
    if (int'(count) != gaps)
      fail($sformatf("%s: DROP_COUNT %0d, but the sequence numbers skip %0d records", what, count, gaps));
    if (status[3] != (count != 0))
      fail($sformatf("%s: STATUS.REC_DROP %0d with DROP_COUNT %0d", what, status[3], count));
    if (delivered + int'(count) != produced)
      fail($sformatf("%s: %0d records delivered and %0d dropped, %0d produced", what, delivered, count, produced));
    $display("%s: %0d records produced, %0d delivered after %0d cycles on the port, %0d dropped", what, produced,
             delivered, held_cycles, count);
  endtask

  // TEST: PARTITIONS
  task automatic test_partitions();
    run_case("part_ne", RATE_FULL, 0);
    run_case("part_se", RATE_GAPS, 0);
    run_case("part_sw", RATE_2OF3, 0);
    run_case("part_nw", RATE_FULL, 0);
    run_case("sw_off", RATE_2OF3, 0);
    run_case("silent", RATE_FULL, 0);
  endtask

  // TEST: RESETS IN TRAFFIC
  // Expected outcome of the first access once both resets are released, from the release times.
  function automatic int first_access_rule(bit sym_reset, bit apb_reset);
    real since_sym;
    bit apb_settled;
    if (!sym_reset)
      return 0;
    since_sym = $realtime - sym_release_time;
    apb_settled = !apb_reset || sym_release_time - apb_release_time >= 6.0 * APB_PERIOD_NS;
    if (since_sym >= 6.0 * APB_PERIOD_NS)
      return 0;
    if (apb_settled && since_sym < APB_PERIOD_NS)
      return 1;
    return 2;
  endfunction

  task automatic traffic_reset(string what, bit sym, bit apb, bit random_order);
    real offset;
    real width_sym;
    real width_apb;
    int expect_err;
    background_stop();
    bg_on = 1;
    repeat (rand_range(0, 40))
      @(posedge clk_sym);
    #(real'(rand_range(1, 6000)) / 1000.0);
    if (!random_order) begin
      pulse_reset(sym, apb, RESET_MIN_NS);
    end else begin
      // overlapping resets of random length, asserted and released in a random order
      offset = real'(rand_range(-40000, 40000)) / 1000.0;
      width_sym = RESET_MIN_NS + real'(rand_range(0, 120000)) / 1000.0;
      width_apb = RESET_MIN_NS + real'(rand_range(0, 120000)) / 1000.0;
      reset_epoch++;
      fork
        begin
          if (offset > 0.0)
            #(offset);
          rst_sym_n = 1'b0;
          #(width_sym);
          rst_sym_n = 1'b1;
          sym_release_time = $realtime;
        end
        begin
          if (offset < 0.0)
            #(-offset);
          apb_presetn = 1'b0;
          #(width_apb);
          apb_presetn = 1'b1;
          apb_release_time = $realtime;
        end
      join
      reset_epoch++;
      $display("%s: rst_sym_n %0.1f ns, apb_presetn %0.1f ns, offset %0.1f ns", what, width_sym, width_apb, offset);
    end
    bg_on = 0;
    if (apb_busy && apb_presetn)
      fail($sformatf("%s: an access in flight did not end during the reset", what));
    while (apb_busy)
      @(posedge clk_apb);
    if (sym)
      shadow_reset();
    expect_err = first_access_rule(sym, apb);
    first_access(what, expect_err);
    repeat (6)
      @(posedge clk_apb);
    first_access({what, ", six cycles on"}, 0);
  endtask

  task automatic test_resets();
    int point;
    logic [31:0] data;

    reset_all();
    load_case("part_ne");
    check_registers("after power-up", 1);

    // symbol reset alone
    begin_case();
    bg_on = 1;
    point = rand_range(sf_len, 3 * sf_len);
    play_case(point);
    stream_free(num_sym);
    traffic_reset("rst_sym_n alone in traffic", 1'b1, 1'b0, 1'b0);
    stop_stream();
    check_registers("after rst_sym_n", 1);
    begin_case();
    run_to_lock("after rst_sym_n");

    // APB reset alone, while the case goes on to lock
    reset_all();
    begin_case();
    point = rand_range(300, 2 * sf_len);
    play_case(point);
    stream_free(num_sym);
    traffic_reset("apb_presetn alone in traffic", 1'b0, 1'b1, 1'b0);
    check_registers("after apb_presetn", 0);
    run_to_lock("after apb_presetn");

    // both together
    point = taken + rand_range(100, 1000);
    if (point >= num_sym)
      point = num_sym - 1;
    play_case(point);
    stream_free(num_sym);
    traffic_reset("both resets in traffic", 1'b1, 1'b1, 1'b0);
    stop_stream();
    check_registers("after both resets", 1);
    begin_case();
    run_to_lock("after both resets");

    // random start states
    for (int trial = 0; trial < 2; trial++) begin
      point = taken + rand_range(1, 2 * sf_len);
      if (point >= num_sym)
        point = num_sym - 1;
      play_case(point);
      stream_free(num_sym);
      traffic_reset($sformatf("random reset %0d", trial), 1'b1, 1'b1, 1'b1);
      stop_stream();
      check_registers($sformatf("after random reset %0d", trial), 1);
      begin_case();
      run_to_lock($sformatf("after random reset %0d", trial));
    end

    // symbol reset while the APB side keeps reading: accesses end with pslverr
    background_stop();
    stop_stream();
    #(0.9);
    rst_sym_n = 1'b0;
    reset_epoch++;
    repeat (2)
      @(posedge clk_apb);
    apb_read(A_ID, data, 1'b1);
    apb_read(A_STATUS, data, 1'b1);
    #(0.7);
    rst_sym_n = 1'b1;
    sym_release_time = $realtime;
    reset_epoch++;
    shadow_reset();
    first_access("a long rst_sym_n", 1);
    repeat (6)
      @(posedge clk_apb);
    check_registers("after a long rst_sym_n", 1);
  endtask

  // TEST: RESET SWEEP OVER ONE ACCESS
  task automatic sweep_step(int kind, int step, real delay_ns);
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit aborted;
    real assert_time;
    longint assert_apb_cycle;
    longint end_edges;
    bit sym;
    bit apb;

    sym = kind != 1;
    apb = kind != 0;
    value = 32'h40 + 32'(step);
    assert_time = 0.0;
    assert_apb_cycle = 0;
    fork
      apb_xfer(1'b1, A_ROW, value, rdata, err, aborted);
      begin
        @(setup_event);
        #(delay_ns);
        assert_time = $realtime;
        assert_apb_cycle = apb_cycle;
        pulse_reset(sym, apb, RESET_MIN_NS);
      end
    join
    // edges counted from the first clk_apb edge after the assertion, which is 1
    end_edges = xfer_end_apb_cycle - assert_apb_cycle + 1;

    // the access in flight
    if (sym && !apb && end_edges > 0) begin
      if (err && end_edges > 3)
        fail($sformatf("sweep %0d/%0d: pslverr %0d clk_apb cycles after rst_sym_n", kind, step, end_edges));
      if (!err && end_edges > 4)
        fail($sformatf("sweep %0d/%0d: access completed %0d cycles after rst_sym_n", kind, step, end_edges));
    end
    if (!sym && aborted && end_edges <= 0)
      fail($sformatf("sweep %0d/%0d: access abandoned before apb_presetn", kind, step));
    if (!aborted && err && end_edges <= 0)
      fail($sformatf("sweep %0d/%0d: pslverr before any reset", kind, step));

    // first access, then the written register
    if (kind == 1) begin
      apb_write(A_ROW, value ^ 32'h80, 1'b0);
      expect_read(A_ROW, value ^ 32'h80, 32'hFF, $sformatf("sweep %0d/%0d: ROW after apb_presetn", kind, step));
    end else begin
      shadow_reset();
      first_access($sformatf("sweep %0d/%0d", kind, step), kind == 0 ? 1 : 2);
      repeat (6)
        @(posedge clk_apb);
      expect_read(A_ROW, 32'h0, 32'hFFFF_FFFF, $sformatf("sweep %0d/%0d: ROW after rst_sym_n", kind, step));
    end
  endtask

  task automatic test_reset_sweep();
    longint start;
    int length;
    int steps;
    real delay_ns;

    reset_all();
    load_case("part_se");
    start = apb_cycle;
    apb_write(A_ROW, 32'h5A, 1'b0);
    length = int'(apb_cycle - start);
    steps = int'((real'(length + 1) * APB_PERIOD_NS) / period_ns) + 1;
    $display("reset sweep: a write takes %0d clk_apb cycles, %0d steps of one clk_sym period", length, steps);
    for (int kind = 0; kind < 3; kind++) begin
      early_misses = 0;
      early_misses_quiet = 1;
      for (int step = 0; step < steps; step++) begin
        delay_ns = real'(step) * period_ns + 0.37;
        sweep_step(kind, step, delay_ns);
      end
      early_misses_quiet = 0;
      if (early_misses > 0)
        fail($sformatf("sweep %0d: %0d of %0d first accesses in the first cycle after rst_sym_n completed, expected pslverr",
                       kind, early_misses, steps));
    end

    // first access with its setup phase in the second cycle after rst_sym_n, over the clk_apb phase
    early_misses = 0;
    early_misses_quiet = 1;
    for (int step = 0; step < steps; step++) begin
      @(posedge clk_apb);
      #(0.37 + real'(step) * APB_PERIOD_NS / real'(steps));
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      shadow_reset();
      @(posedge clk_apb);
      first_access($sformatf("sweep 3/%0d", step), 1);
      repeat (6)
        @(posedge clk_apb);
    end
    early_misses_quiet = 0;
    if (early_misses > 0)
      fail($sformatf("sweep 3: %0d of %0d first accesses in the second cycle after rst_sym_n completed, expected pslverr",
                     early_misses, steps));
    reset_all();
    begin_case();
    run_to_lock("after the reset sweep");
  endtask

  // TEST: APB AGAINST THE HARDWARE
  task automatic illegal_accesses();
    logic [31:0] data;
    apb_write(A_SF_LEN, 32'd1023, 1'b1);
    apb_write(A_SF_LEN, 32'd0, 1'b1);
    apb_write(A_VERIFY_CFG, 32'h300, 1'b1);
    apb_write(A_VERIFY_CFG, 32'h004, 1'b1);
    apb_write(A_SCALE, 32'd9, 1'b1);
    apb_write(A_SCALE, 32'd15, 1'b1);
    apb_write(A_ID, 32'h1, 1'b1);
    apb_write(A_LOCK_POS, 32'h1, 1'b1);
    apb_write(A_DROP_COUNT, 32'h1, 1'b1);
    apb_write(A_CAND, 32'h1, 1'b1);
    apb_write(A_HDR, 32'h1, 1'b1);
    apb_write(12'hFFC, 32'h1, 1'b1);
    apb_write(12'h00C, 32'h1, 1'b1);
    apb_write(12'h200, 32'h1, 1'b1);
    apb_read(12'h00C, data, 1'b1);
    apb_read(12'h03C, data, 1'b1);
    apb_read(12'h100, data, 1'b1);
    apb_read(12'h3FC, data, 1'b1);
  endtask

  task automatic legal_writes();
    apb_write(A_SF_LEN, 32'd1024, 1'b0);
    apb_write(A_VERIFY_CFG, 32'h0F0F, 1'b0);
    apb_write(A_LOCK_THRESH, 32'hFFFF_FFFF, 1'b0);
    apb_write(A_TRACK_THRESH, 32'hFFFF, 1'b0);
    apb_write(A_ROW, 32'hFF, 1'b0);
    apb_write(A_HYP_EN, 32'h0, 1'b0);
    apb_write(A_SCALE, 32'd0, 1'b0);
    apb_write(A_FREQ_BASE, 32'hFF_FFFF, 1'b0);
    apb_write(A_FREQ_STEP, 32'h1, 1'b0);
    check_registers("after legal writes", 0);
    apb_write(A_SF_LEN, 32'd1048575, 1'b0);
    apb_write(A_VERIFY_CFG, 32'h0101, 1'b0);
    apb_write(A_SCALE, 32'd8, 1'b0);
    apb_write(A_HYP_EN, HYP_ALL, 1'b0);
    check_registers("after boundary writes", 0);
  endtask

  task automatic wait_taken(int k);
    while (taken < k)
      @(posedge clk_sym);
  endtask

  // Writes while the block runs, then CAND reads from the start of SELECT.
  task automatic running_accesses();
    logic [31:0] data;
    apb_write(A_SF_LEN, 32'd2048, 1'b1);
    apb_write(A_VERIFY_CFG, 32'h0305, 1'b1);
    apb_write(A_LOCK_THRESH, 32'd1, 1'b1);
    apb_write(A_TRACK_THRESH, 32'd1, 1'b1);
    apb_write(A_SCALE, shadow[10], 1'b0);
    apb_write(A_SCALE, 32'd9, 1'b1);
    expect_read(A_SF_LEN, shadow[4], 32'hFFFF_FFFF, "SF_LEN while running");
    expect_read(A_VERIFY_CFG, shadow[5], 32'hFFFF_FFFF, "VERIFY_CFG while running");
    expect_read(A_LOCK_THRESH, shadow[6], 32'hFFFF_FFFF, "LOCK_THRESH while running");
    expect_read(A_TRACK_THRESH, shadow[7], 32'hFFFF_FFFF, "TRACK_THRESH while running");
    expect_read(A_SCALE, shadow[10], 32'hFFFF_FFFF, "SCALE while running");
    expect_read(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL while running");
    expect_read(A_STATUS, {30'h0, ST_SEARCH}, 32'h3, "STATUS in the first superframe");

    wait_taken(enable_index + sf_len + 12);
    apb_read(A_CAND, data, 1'b0);
    if (data !== cand_mem[0])
      fail($sformatf("CAND[0] reads %08h, expected %08h", data, cand_mem[0]));
    expect_read(A_STATUS, {30'h0, ST_SELECT}, 32'h3, "STATUS after the first CAND read");
    for (int k = 1; k < num_cand; k++) begin
      apb_read(A_CAND + 12'(4 * k), data, 1'b0);
      if (data !== cand_mem[k])
        fail($sformatf("CAND[%0d] reads %08h, expected %08h", k, data, cand_mem[k]));
    end
    $display("apb: %0d CAND entries read from symbol %0d to %0d", num_cand, enable_index + sf_len + 12, taken);
  endtask

  // HDR reads of the first kept capture, while the next capture and its decode run.
  task automatic header_reads();
    logic [31:0] data;
    logic [31:0] status;
    int strobe_index;
    int word;
    int first;
    int bank;
    while (first_fmt_record < 0 && taken < num_sym)
      @(posedge clk_sym);
    if (first_fmt_record < 0 || first_fmt_strobes < 1 || !has_hdr) begin
      fail("apb: no decoded capture to read");
      return;
    end
    strobe_index = int'(strobe_mem[first_fmt_strobes - 1]);
    hold_at = strobe_index + 2 * sf_len - 8;
    first = taken;
    apb_read(A_STATUS, status, 1'b0);
    if (!status[5])
      fail($sformatf("apb: STATUS %08h after the first decode has no HDR_VALID", status));

    if (int'(status[4]) != hdr_bank)
      fail($sformatf("apb: STATUS.HDR_BANK is %0d after the first decode, expected %0d", status[4], hdr_bank));
    bank = hdr_bank;
    for (int i = 0; i < HDR_WORDS; i++) begin
      word = 128 * bank + i;
      apb_read(A_HDR + 12'(8 * word), data, 1'b0);
      if (data !== hdr_mem[i][31:0])
        fail($sformatf("HDR[%0d] low reads %08h, expected %08h", word, data, hdr_mem[i][31:0]));
      apb_read(A_HDR + 12'(8 * word + 4), data, 1'b0);
      if (data !== hdr_mem[i][63:32])
        fail($sformatf("HDR[%0d] high reads %08h, expected %08h", word, data, hdr_mem[i][63:32]));
    end
    $display("apb: header bank %0d read from symbol %0d to %0d (capture at %0d, hold at %0d)", bank, first,
             taken, strobe_index + 1, hold_at);
    hold_at = MAX_SYM;
  endtask

  // A full output: the first record is kept, later ones are dropped and counted.
  task automatic output_full();
    logic [31:0] count;
    logic [31:0] status;
    int held;
    int prior;
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b0;
    count = 0;
    while (count < 2 && taken < num_sym) begin
      repeat (400)
        @(posedge clk_sym);
      apb_read(A_DROP_COUNT, count, 1'b0);
    end
    hold_at = taken;
    repeat (3000)
      @(posedge clk_sym);
    apb_read(A_DROP_COUNT, count, 1'b0);
    apb_read(A_STATUS, status, 1'b0);
    if (count < 1 || !status[3] || !m_axis_tvalid)
      fail($sformatf("apb: full output gave DROP_COUNT %0d, STATUS %08h, m_axis_tvalid %0d", count, status,
                     m_axis_tvalid));
    held = rec_seen;
    prior = rec_total;
    next_skip = int'(count);
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b1;
    while (rec_total == prior)
      @(posedge clk_sym);
    $display("apb: record %0d held, %0d dropped behind it", held, count);
    apb_write(A_STATUS, 32'h8, 1'b0);
    expect_read(A_STATUS, 32'h0, 32'h8, "STATUS.REC_DROP after W1C");
    expect_read(A_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after W1C");
    hold_at = MAX_SYM;
  endtask

  // Trial of a STATUS W1C against a dropped record: the record's superframe ends delay cycles after the
  // write's setup phase. The outcome must be cleared (drop first) or REC_DROP with a count of 1.
  int trial_superframe = 0;

  task automatic drop_trial(int delay, int lead, output int outcome);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] rdata;
    bit err;
    bit aborted;
    int boundary;
    boundary = (trial_superframe + 1) * 1024;
    stream_until(boundary - 1);
    repeat (40)
      @(posedge clk_sym);
    @(posedge clk_apb);
    fork
      begin
        repeat (lead - 1)
          @(posedge clk_apb);
        apb_xfer(1'b1, A_STATUS, 32'h8, rdata, err, aborted);
      end
      begin
        repeat (3 * lead + delay - 1)
          @(posedge clk_sym);
        stop_at = boundary;
      end
    join
    wait_taken(boundary);
    repeat (60)
      @(posedge clk_sym);
    trial_superframe++;
    if (aborted || err)
      fail("apb: STATUS W1C failed");
    apb_read(A_STATUS, status, 1'b0);
    apb_read(A_DROP_COUNT, count, 1'b0);
    if (!status[3] && count == 0)
      outcome = 0;
    else if (status[3] && count == 1)
      outcome = 1;
    else begin
      outcome = -1;
      fail($sformatf("apb: W1C against a drop %0d cycles later left REC_DROP %0d and DROP_COUNT %0d", delay,
                     status[3], count));
    end
  endtask

  // Clearing CTRL.ENABLE gives no record for the superframe in progress, and STATUS shows no state.
  task automatic disable_check();
    int count;
    count = rec_total;
    repeat (2000)
      @(posedge clk_sym);
    if (rec_total != count)
      fail("apb: a record came after CTRL.ENABLE was cleared");
    expect_read(A_STATUS, 32'h0, 32'h3, "STATUS state with CTRL.ENABLE clear");
  endtask

  task automatic drop_wins();
    int latency;
    int lead;
    int low;
    int high;
    int middle;
    int outcome;
    int seen_clear;
    int seen_set;
    logic [31:0] count;

    // stop in the middle of a superframe, then restart with short superframes that never lock
    rec_mode = REC_FREE;
    stb_check = 0;
    random_data = 1;
    stream_until(taken + 600);
    stop_stream();
    apb_write(A_CTRL, 32'h0, 1'b0);
    disable_check();
    apb_write(A_SF_LEN, 32'd1024, 1'b0);
    apb_write(A_LOCK_THRESH, 32'hFFFF_FFFF, 1'b0);
    taken = 0;
    stop_at = 0;
    hold_at = MAX_SYM;
    random_data = 1;
    trial_superframe = 0;
    apb_write(A_CTRL, 32'h1, 1'b0);

    // record latency from the last symbol of a superframe
    stream_until(1023);
    repeat (40)
      @(posedge clk_sym);
    count = rec_total;
    stream_until(1024);
    while (rec_total == count)
      @(posedge clk_sym);
    latency = int'(rec_take_cycle - take_cycle[1023]);
    if (last_record[31:24] != 0 || last_record[63:62] != ST_SEARCH)
      fail($sformatf("apb: first record after CTRL.ENABLE is %s", record_text(last_record)));
    trial_superframe = 1;

    // hold one record and drop the next
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b0;
    stream_until(2048);
    stream_until(3072);
    repeat (latency + 20)
      @(posedge clk_sym);
    trial_superframe = 3;
    expect_read(A_STATUS, 32'h8, 32'h8, "STATUS.REC_DROP after one drop");
    expect_read(A_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT after one drop");

    // search for the delay at which the W1C and the drop meet
    lead = (latency + 20) / 3 + 4;
    low = -latency - 12;
    high = -latency + 36;
    seen_clear = 0;
    seen_set = 0;
    drop_trial(low, lead, outcome);
    if (outcome == 0)
      seen_clear++;
    drop_trial(high, lead, outcome);
    if (outcome == 1)
      seen_set++;
    if (seen_clear == 0 || seen_set == 0) begin
      fail($sformatf("apb: W1C sweep from %0d to %0d cycles did not cross the drop", low, high));
    end else begin
      while (high - low > 1) begin
        middle = (low + high) / 2;
        drop_trial(middle, lead, outcome);
        if (outcome == 0)
          low = middle;
        else
          high = middle;
      end
      for (int i = 0; i < 2; i++) begin
        drop_trial(high, lead, outcome);
        drop_trial(low, lead, outcome);
      end
      $display("apb: W1C and drop meet between delays %0d and %0d (record latency %0d)", low, high, latency);
    end

    // release the held record, which is the second one after CTRL.ENABLE
    count = rec_total;
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b1;
    while (rec_total == count)
      @(posedge clk_sym);
    if (last_record[31:24] != 1)
      fail($sformatf("apb: the held record is %s", record_text(last_record)));
    stop_stream();
    apb_write(A_CTRL, 32'h0, 1'b0);
  endtask

  // RECORD ACCEPTANCE
  // A record is held with m_axis_tready low while the next one is produced, in cycle P, and m_axis_tready is
  // then high for one cycle at an offset from P. With HYP_EN at 0 no window is kept, so SEARCH and SELECT
  // superframes alternate, and each record's seq is the index of its superframe.
  localparam int ACCEPT_SF = 1024;
  int accept_superframe = 0;
  int accept_drops = 0;

  task automatic ready_pulse(longint at);
    do begin
      @(posedge clk_sym);
      #(SYM_DRIVE_NS);
    end while (cycle < at);
    if (cycle != at)
      fail($sformatf("accept: m_axis_tready pulse for cycle %0d came in cycle %0d", at, cycle));
    m_axis_tready = 1'b1;
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b0;
  endtask

  // Runs the next superframe, pausing before its last symbol so that its record follows a known take.
  task automatic accept_superframe_end(output longint last_take);
    int boundary;
    boundary = (accept_superframe + 1) * ACCEPT_SF;
    stream_until(boundary - 1);
    repeat (40)
      @(posedge clk_sym);
    stream_until(boundary);
    last_take = take_cycle[boundary - 1];
    accept_superframe++;
  endtask

  function automatic string from_production(longint delta);
    return $sformatf("P%s%0d", delta < 0 ? "-" : "+", delta < 0 ? -delta : delta);
  endfunction

  function automatic string accept_record_problem(logic [63:0] record, int superframe);
    if (record[31:24] != 8'(superframe))
      return $sformatf("seq %0d for superframe %0d", record[31:24], superframe);
    if (record[63:62] != ((superframe % 2 == 0) ? ST_SEARCH : ST_SELECT))
      return $sformatf("state %0d for superframe %0d", record[63:62], superframe);
    return "";
  endfunction

  task automatic accept_trial(int offset, int latency);
    longint last_take;
    longint production;
    longint wait_start;
    int held;
    int held_superframe;
    logic [63:0] held_record;
    logic [31:0] count;
    logic [31:0] status;
    string where;
    string problem;
    where = {"accept: pulse at ", from_production(longint'(offset))};

    // empty the port, then hold the SELECT record
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    if (m_axis_tvalid)
      ready_pulse(cycle + 1);
    accept_superframe_end(last_take);
    held_superframe = accept_superframe - 1;
    wait_start = cycle;
    while (!m_axis_tvalid && cycle - wait_start < latency + 100)
      @(posedge clk_sym);
    if (!m_axis_tvalid) begin
      fail($sformatf("%s: no record from superframe %0d to hold", where, held_superframe));
      return;
    end
    held = log_count;
    held_record = m_axis_tdata;
    problem = accept_record_problem(held_record, held_superframe);
    if (problem != "")
      fail($sformatf("%s: held record has %s", where, problem));

    // produce the SEARCH record and pulse around it
    accept_superframe_end(last_take);
    production = last_take + longint'(latency) - 1;
    ready_pulse(production + longint'(offset));
    repeat (latency + 20)
      @(posedge clk_sym);

    if (log_count != held + 1 || log_data[held] !== held_record) begin
      fail($sformatf("%s: %0d deliveries after the held record was offered, expected exactly it", where,
                     log_count - held));
      return;
    end
    if (log_taken[held] != production + longint'(offset))
      fail($sformatf("%s: held record taken in cycle %s", where, from_production(log_taken[held] - production)));

    if (offset > 0) begin
      accept_drops++;
      if (m_axis_tvalid)
        fail($sformatf("%s: record %s kept, but it was produced with the port full and m_axis_tready low", where,
                       record_text(m_axis_tdata)));
      else
        $display("%s: record of superframe %0d taken, record of superframe %0d dropped", where, held_superframe,
                 accept_superframe - 1);
    end else if (!m_axis_tvalid) begin
      fail($sformatf("%s: record of superframe %0d dropped, but the port was %s in cycle P", where,
                     accept_superframe - 1, offset == 0 ? "taken" : "empty"));
    end else begin
      problem = accept_record_problem(m_axis_tdata, accept_superframe - 1);
      if (problem != "")
        fail($sformatf("%s: new record has %s", where, problem));
      if (offset == 0 && offer_cycle != production + 2)
        fail($sformatf("%s: new record offered from cycle %s, expected one cycle with m_axis_tvalid low and then P+2",
                       where, from_production(offer_cycle - production)));
      if (offset < 0 && offer_cycle != production + 1)
        fail($sformatf("%s: new record offered from cycle %s on an empty port, expected P+1", where,
                       from_production(offer_cycle - production)));
      $display("%s: record of superframe %0d taken, record of superframe %0d offered from %s", where,
               held_superframe, accept_superframe - 1, from_production(offer_cycle - production));
    end

    apb_read(A_DROP_COUNT, count, 1'b0);
    apb_read(A_STATUS, status, 1'b0);
    if (int'(count) != accept_drops || status[3] != (accept_drops > 0))
      fail($sformatf("%s: DROP_COUNT %0d and STATUS.REC_DROP %0d, expected %0d drops", where, count, status[3],
                     accept_drops));
  endtask

  task automatic accept_offsets();
    longint last_take;
    int first;
    int latency;

    reset_all();
    rec_mode = REC_FREE;
    stb_check = 0;
    taken = 0;
    stop_at = 0;
    hold_at = MAX_SYM;
    random_data = 1;
    accept_superframe = 0;
    accept_drops = 0;
    apb_write(A_SF_LEN, 32'(ACCEPT_SF), 1'b0);
    apb_write(A_HYP_EN, 32'h0, 1'b0);
    apb_write(A_CTRL, 32'h1, 1'b0);
    first = log_count;

    // production cycle of a SEARCH record on an empty port
    accept_superframe_end(last_take);
    while (log_count == first && cycle - last_take < 200)
      @(posedge clk_sym);
    if (log_count == first) begin
      fail("accept: no record from the first superframe");
      return;
    end
    latency = int'(log_offer[first] - last_take);
    if (accept_record_problem(log_data[first], 0) != "")
      fail($sformatf("accept: first record %s", record_text(log_data[first])));
    $display("accept: SEARCH record offered %0d cycles after the superframe's last symbol, so P is %0d cycles after it",
             latency, latency - 1);

    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b0;
    for (int offset = -3; offset <= 3; offset++)
      accept_trial(offset, latency);

    // the last records leave on an open port
    @(posedge clk_sym);
    #(SYM_DRIVE_NS);
    m_axis_tready = 1'b1;
    accept_superframe_end(last_take);
    repeat (latency + 20)
      @(posedge clk_sym);
    check_bookkeeping("accept", first, accept_superframe);
    stop_stream();
    apb_write(A_CTRL, 32'h0, 1'b0);
  endtask

  task automatic test_apb();
    longint start_cycle;
    reset_all();
    check_registers("after power-up", 1);
    illegal_accesses();
    check_registers("after refused accesses", 1);
    legal_writes();
    reset_all();
    check_registers("after reset", 1);

    load_case("workload");
    begin_case();
    strobe_total = 0;
    start_cycle = cycle;
    play_case(0);
    fork
      play_case(num_sym);
      begin
        running_accesses();
        header_reads();
        output_full();
      end
    join
    drain_case();
    check_properties();
    case_summary(start_cycle);
    drop_wins();
    accept_offsets();
  endtask

  // TEST SELECTION
  initial begin : MAIN
    int seed;
    real watchdog_us;
    debug = $test$plusargs("debug");
    if ($value$plusargs("seed=%d", seed))
      rng = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (rng == 0)
      rng = 32'h1;
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      test_name = "none";
      fail("no test selected");
      finish_bench();
    end
    watchdog_us = 2500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    shadow_reset();
    #(1.0);
    rst_sym_n = 1'b0;
    apb_presetn = 1'b0;
    // From a random start a synchronized reset may already read low, so its registers clear only on the first
    // clock edges. The outputs are judged from the second edge of each clock in the first reset on.
    fork
      repeat (2)
        @(posedge clk_sym);
      repeat (2)
        @(posedge clk_apb);
    join
    #(0.5);
    armed = 1;
    #(RESET_MIN_NS);
    rst_sym_n = 1'b1;
    apb_presetn = 1'b1;
    sym_release_time = $realtime;
    apb_release_time = $realtime;

    case (test_name)
      "workload": begin
        ready_random = 1;
        run_case("workload", RATE_FULL, 0);
        report_throughput();
        check_bookkeeping("workload", 0, num_rec);
      end
      "paced":      run_case("workload", RATE_2OF3, 0);
      "gaps":       run_case("workload", RATE_GAPS, 1);
      "between": begin
        run_case("between", RATE_GAPS, 0);
        run_case("strong", RATE_FULL, 0);
        run_case("clipped", RATE_FULL, 0);
      end
      "partitions": test_partitions();
      "slip": begin
        run_case("slip", RATE_FULL, 0);
        run_case("wrap", RATE_FULL, 0);
      end
      "rowchange": begin
        run_case("rowchange", RATE_2OF3, 1);
        run_case("nohyp", RATE_FULL, 0);
      end
      "wrongrow": begin
        run_case("wrongrow", RATE_FULL, 0);
        run_case("row1", RATE_GAPS, 0);
      end
      "drift": begin
        run_case("drift", RATE_FULL, 0);

        // With gaps, so the phase of hypothesis 0 must also hold through idle cycles
        run_case("onhyp", RATE_GAPS, 0);
      end
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "apb":         test_apb();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
