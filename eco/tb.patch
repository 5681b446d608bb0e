--- a/tb/sfs_tb.sv
+++ b/tb/sfs_tb.sv
@@ -71,6 +71,23 @@
   always @(posedge clk_sym) cycle <= cycle + 1;
   always @(posedge clk_apb) apb_cycle <= apb_cycle + 1;
 
+  // Last clk_sym edge, its index in cycle and the measured period, to predict the edge of a later time
+  longint sym_edge = 0;
+  real sym_edge_time = -1.0;
+  real sym_edge_period = 0.0;
+
+  always @(posedge clk_sym) begin
+    if (sym_edge_time >= 0.0)
+      sym_edge_period = $realtime - sym_edge_time;
+    sym_edge = cycle;
+    sym_edge_time = $realtime;
+  end
+
+  // Index of the nth clk_sym edge after time t
+  function automatic longint sym_edge_after(real t, int nth);
+    return sym_edge + longint'($floor((t - sym_edge_time) / sym_edge_period)) + longint'(nth);
+  endfunction
+
   // DUT
   logic        rst_sym_n = 1'b1;
   logic        apb_presetn = 1'b1;
@@ -373,6 +390,7 @@
   int latency_first = -1;
   int latency_max = 0;
   bit stb_ok [0:MAX_STB-1];
+  longint strobe_log [0:MAX_STB-1];  // edge at which each strobe rose
 
   // RECORD MONITOR
   int rec_mode = REC_OFF;
@@ -477,6 +495,8 @@
     if (armed && rst_sym_n && sof_strobe) begin
       if (strobe_prev)
         fail("sof_strobe high for more than one cycle");
+      if (strobe_total < MAX_STB)
+        strobe_log[strobe_total] = cycle - 1;
       strobe_total++;
       strobe_cycle = cycle;
       if (stb_check) begin
@@ -582,7 +602,7 @@
 
   function automatic logic [31:0] rw_mask(int index);
     case (index)
-      1:       return 32'h0000_0001;
+      1:       return 32'h0000_0003;
       4:       return 32'h000F_FFFF;
       5:       return 32'h0000_0F0F;
       6:       return 32'hFFFF_FFFF;
@@ -796,6 +816,7 @@
 
   // CASE REPLAY
   int next_evt = 0;
+  logic [31:0] ctrl_extra = '0;     // ORed into the case's CTRL writes
 
   task automatic begin_case();
     stop_stream();
@@ -844,7 +865,8 @@
   task automatic play_case(int limit);
     while (next_evt < num_evt && int'(evt_mem[next_evt][63:44]) <= limit) begin
       stream_until(int'(evt_mem[next_evt][63:44]));
-      apb_write(evt_mem[next_evt][43:32], evt_mem[next_evt][31:0], 1'b0);
+      apb_write(evt_mem[next_evt][43:32],
+                evt_mem[next_evt][31:0] | (evt_mem[next_evt][43:32] == A_CTRL ? ctrl_extra : 32'h0), 1'b0);
       next_evt++;
     end
     stream_until(limit);
@@ -1262,6 +1284,9 @@
     bg_on = 1;
     point = rand_range(sf_len, 3 * sf_len);
     play_case(point);
+
+    // the mask set here must clear with rst_sym_n, or the lock below has no strobe
+    apb_write(A_CTRL, 32'h3, 1'b0);
     stream_free(num_sym);
     traffic_reset("rst_sym_n alone in traffic", 1'b1, 1'b0, 1'b0);
     stop_stream();
@@ -1274,9 +1299,13 @@
     begin_case();
     point = rand_range(300, 2 * sf_len);
     play_case(point);
+
+    // the mask stays through apb_presetn, and is cleared again before the lock
+    apb_write(A_CTRL, 32'h3, 1'b0);
     stream_free(num_sym);
     traffic_reset("apb_presetn alone in traffic", 1'b0, 1'b1, 1'b0);
     check_registers("after apb_presetn", 0);
+    apb_write(A_CTRL, 32'h1, 1'b0);
     run_to_lock("after apb_presetn");
 
     // both together
@@ -1452,6 +1481,11 @@
     apb_read(12'h3FC, data, 1'b1);
   endtask
 
+  task automatic ctrl_readback(logic [31:0] value);
+    apb_write(A_CTRL, value, 1'b0);
+    expect_read(A_CTRL, value, 32'hFFFF_FFFF, $sformatf("CTRL after a write of %0h", value));
+  endtask
+
   task automatic legal_writes();
     apb_write(A_SF_LEN, 32'd1024, 1'b0);
     apb_write(A_VERIFY_CFG, 32'h0F0F, 1'b0);
@@ -1468,6 +1502,13 @@
     apb_write(A_SCALE, 32'd8, 1'b0);
     apb_write(A_HYP_EN, HYP_ALL, 1'b0);
     check_registers("after boundary writes", 0);
+
+    // CTRL bits 0 and 1 read back as written. The mask stays set for the reset that follows.
+    ctrl_readback(32'h3);
+    ctrl_readback(32'h1);
+    ctrl_readback(32'h0);
+    ctrl_readback(32'h2);
+    check_registers("after CTRL writes", 0);
   endtask
 
   task automatic wait_taken(int k);
@@ -1939,6 +1980,265 @@
     case_summary(start_cycle);
     drop_wins();
     accept_offsets();
+    test_strobe_mask();
+  endtask
+
+  // TEST: STROBE MASK
+  // Records of a masked case must equal the unmasked ones. A CTRL write applied at edge E governs a strobe
+  // that would rise at E + 1 or later, and one that rises at E keeps the old mask.
+  localparam int MASK_LEAD = 8;     // clk_apb cycles from planning a placed write to its call
+  localparam int MAX_MASK_WRITES = 8;
+
+  int mask_latency = 0;
+  bit mask_start = 0;
+  int mask_writes = 0;
+  longint mask_edge [0:MAX_MASK_WRITES-1];
+  bit mask_value [0:MAX_MASK_WRITES-1];
+
+  // Mask in force for a strobe that would rise at edge rise
+  function automatic bit mask_at(longint rise);
+    bit value;
+    value = mask_start;
+    for (int w = 0; w < mask_writes; w++)
+      if (mask_edge[w] < rise)
+        value = mask_value[w];
+    return value;
+  endfunction
+
+  task automatic mask_summary(string what, longint start_cycle);
+    $display("%s: case %s, %0d of %0d records, %0d of %0d strobes given, %0d symbols in %0d cycles", what, case_name,
+             rec_seen, num_rec, strobe_total, num_stb, taken, cycle - start_cycle);
+  endtask
+
+  task automatic drain_records(string what);
+    longint start;
+    start = cycle;
+    while (rec_seen < num_rec && cycle - start < DRAIN_MAX)
+      @(posedge clk_sym);
+    repeat (DRAIN_EXTRA)
+      @(posedge clk_sym);
+    if (rec_seen != num_rec)
+      fail($sformatf("%s: %0d of %0d records seen", what, rec_seen, num_rec));
+  endtask
+
+  // ENABLE written again with the stream held: STATUS and LOCK_POS must not move.
+  task automatic enable_again(logic [31:0] value, string where);
+    logic [31:0] status;
+    logic [31:0] lock_pos;
+    apb_read(A_STATUS, status, 1'b0);
+    apb_read(A_LOCK_POS, lock_pos, 1'b0);
+    apb_write(A_CTRL, value, 1'b0);
+    expect_read(A_CTRL, value, 32'hFFFF_FFFF, {"mask: CTRL after ENABLE written again ", where});
+    expect_read(A_STATUS, status, 32'hFFFF_FFFF, {"mask: STATUS after ENABLE written again ", where});
+    expect_read(A_LOCK_POS, lock_pos, 32'hFFFF_FFFF, {"mask: LOCK_POS after ENABLE written again ", where});
+  endtask
+
+  // The mask set before ENABLE (0x2, then the case's CTRL write as 0x3), and ENABLE written again in SELECT,
+  // VERIFY and LOCK. The case runs to its end without a strobe.
+  task automatic mask_from_start();
+    longint start_cycle;
+    reset_all();
+    load_case("part_ne");
+    begin_case();
+    stb_check = 0;
+    strobe_total = 0;
+    start_cycle = cycle;
+    apb_write(A_CTRL, 32'h2, 1'b0);
+    expect_read(A_CTRL, 32'h2, 32'hFFFF_FFFF, "mask: CTRL after a write of 0x2");
+    expect_read(A_STATUS, 32'h0, 32'h3, "mask: STATUS state after a write of 0x2");
+    ctrl_extra = 32'h2;
+    play_case(0);
+    ctrl_extra = 32'h0;
+    expect_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "mask: CTRL after the case's CTRL write with the mask");
+
+    play_case(enable_index + sf_len + 300);
+    enable_again(32'h3, "in SELECT");
+    play_case(enable_index + 2 * sf_len + 300);
+    enable_again(32'h3, "in VERIFY");
+    play_case(int'(strobe_mem[0]) + 100);
+    enable_again(32'h3, "in LOCK");
+    play_case(num_sym);
+    drain_records("mask from the start");
+    if (strobe_total != 0)
+      fail($sformatf("mask from the start: %0d strobes with CTRL.STROBE_MASK set, the first at edge %0d",
+                     strobe_total, strobe_log[0]));
+    check_properties();
+    mask_summary("mask from the start", start_cycle);
+  endtask
+
+  // Writes CTRL while the stream waits before the symbol of strobe j, then lets that symbol in so that the
+  // strobe's edge falls at E + offset, E being the edge that applies the write.
+  task automatic mask_write_at(int j, logic [31:0] value, int offset);
+    int index;
+    real take_time;
+    longint apply_edge;
+    longint take_edge;
+    longint seen_edge;
+    index = int'(strobe_mem[j]);
+    play_case(index);
+
+    // the access is taken at the clk_apb edge that ends its setup phase, MASK_LEAD + 2 edges on
+    while (apb_busy || apb_cycle - xfer_end_apb_cycle < 8)
+      @(posedge clk_apb);
+    @(posedge clk_apb);
+    take_time = $realtime + real'(MASK_LEAD + 2) * APB_PERIOD_NS;
+    #(0.5);
+    apply_edge = sym_edge_after(take_time, 4);
+    take_edge = apply_edge + longint'(offset) - longint'(mask_latency);
+    if (take_edge - 2 <= cycle) begin
+      fail($sformatf("mask: no time to place strobe %0d at E + %0d", j, offset));
+      return;
+    end
+    seen_edge = -1;
+    fork
+      begin
+        repeat (MASK_LEAD)
+          @(posedge clk_apb);
+        apb_write(A_CTRL, value, 1'b0);
+      end
+      begin
+        while (cycle < take_edge - 1) begin
+          @(posedge clk_sym);
+          #(0.1);
+        end
+        stream_free(num_sym);
+      end
+      begin
+        @(setup_event);
+        @(posedge clk_apb);
+        seen_edge = cycle + 3;
+      end
+    join
+    while (cycle <= take_edge + longint'(mask_latency) + 2)
+      @(posedge clk_sym);
+
+    if (seen_edge != apply_edge || take_cycle[index] != take_edge)
+      fail($sformatf("mask: strobe %0d misplaced, E at edge %0d and symbol %0d taken at edge %0d, planned %0d and %0d",
+                     j, seen_edge, index, take_cycle[index], apply_edge, take_edge));
+    if (mask_writes < MAX_MASK_WRITES) begin
+      mask_edge[mask_writes] = seen_edge;
+      mask_value[mask_writes] = value[1];
+      mask_writes++;
+    end
+    $display("mask: write of %0h applied at edge E %0d, strobe %0d for symbol %0d due %0d edges after E", value, seen_edge,
+             j, index, take_cycle[index] + longint'(mask_latency) - seen_edge);
+  endtask
+
+  // Every strobe of the case at its edge, given exactly where the mask was 0 at that edge
+  task automatic check_mask_strobes(string what);
+    longint rise [0:MAX_STB-1];
+    int due;
+    bit found;
+    due = 0;
+    for (int j = 0; j < num_stb && int'(strobe_mem[j]) < taken; j++) begin
+      rise[j] = take_cycle[strobe_mem[j]] + longint'(mask_latency);
+      due++;
+      found = 0;
+      for (int k = 0; k < strobe_total && k < MAX_STB; k++)
+        if (strobe_log[k] == rise[j])
+          found = 1;
+      if (mask_at(rise[j]) && found)
+        fail($sformatf("%s: strobe %0d for symbol %0d given at edge %0d with CTRL.STROBE_MASK set", what, j,
+                       strobe_mem[j], rise[j]));
+      if (!mask_at(rise[j]) && !found)
+        fail($sformatf("%s: strobe %0d for symbol %0d missing at edge %0d with CTRL.STROBE_MASK clear", what, j,
+                       strobe_mem[j], rise[j]));
+    end
+    for (int k = 0; k < strobe_total && k < MAX_STB; k++) begin
+      found = 0;
+      for (int j = 0; j < due; j++)
+        if (strobe_log[k] == rise[j])
+          found = 1;
+      if (!found)
+        fail($sformatf("%s: strobe at edge %0d belongs to no strobe of the case", what, strobe_log[k]));
+    end
+  endtask
+
+  // The mask set and cleared in LOCK, with E on the strobe's edge and one edge before it
+  task automatic mask_edges();
+    longint start_cycle;
+    longint start;
+    reset_all();
+    load_case("onhyp");
+    begin_case();
+    stb_check = 0;
+    strobe_total = 0;
+    mask_start = 0;
+    mask_writes = 0;
+    start_cycle = cycle;
+    if (num_stb < 5) begin
+      fail($sformatf("mask: case %s has %0d strobes, 5 needed", case_name, num_stb));
+      return;
+    end
+
+    // latency from the first strobe, unmasked
+    play_case(int'(strobe_mem[0]) + 1);
+    start = cycle;
+    while (strobe_total < 1 && cycle - start < 200)
+      @(posedge clk_sym);
+    if (strobe_total < 1) begin
+      fail($sformatf("mask: no strobe for symbol %0d", strobe_mem[0]));
+      return;
+    end
+    mask_latency = int'(strobe_log[0] - take_cycle[strobe_mem[0]]);
+    if (mask_latency < 1 || mask_latency > LATENCY_LIMIT)
+      fail($sformatf("mask: strobe latency %0d cycles", mask_latency));
+
+    mask_write_at(1, 32'h3, 0);
+    mask_write_at(2, 32'h1, 0);
+    mask_write_at(3, 32'h3, 1);
+    mask_write_at(4, 32'h1, 1);
+    play_case(num_sym);
+    drain_records("mask edges");
+    check_mask_strobes("mask edges");
+    check_properties();
+    mask_summary("mask edges", start_cycle);
+  endtask
+
+  // 0x2 stops the state machine and sets the mask, and 0x3 starts SEARCH with the next symbol taken.
+  task automatic mask_stop_start();
+    int count;
+    int strobes;
+    int first;
+    rec_mode = REC_FREE;
+    random_data = 1;
+    stream_until(taken + 600);
+    apb_write(A_CTRL, 32'h2, 1'b0);
+    expect_read(A_CTRL, 32'h2, 32'hFFFF_FFFF, "mask: CTRL after 0x2 while running");
+    expect_read(A_STATUS, 32'h0, 32'h3, "mask: STATUS state after 0x2 while running");
+    count = rec_total;
+    strobes = strobe_total;
+    stream_until(taken + 2 * sf_len);
+    repeat (1000)
+      @(posedge clk_sym);
+    if (rec_total != count)
+      fail("mask: a record came after a write of 0x2");
+
+    apb_write(A_CTRL, 32'h3, 1'b0);
+    expect_read(A_CTRL, 32'h3, 32'hFFFF_FFFF, "mask: CTRL after 0x3 from 0x2");
+    first = taken;
+    stream_until(first + sf_len - 1);
+    repeat (40)
+      @(posedge clk_sym);
+    if (rec_total != count)
+      fail("mask: a record came before the first superframe after 0x3 had ended");
+    stream_until(first + sf_len);
+    repeat (200)
+      @(posedge clk_sym);
+    if (rec_total != count + 1)
+      fail($sformatf("mask: %0d records at the end of the first superframe after 0x3", rec_total - count));
+    else if (last_record[31:24] != 0 || last_record[63:62] != ST_SEARCH)
+      fail($sformatf("mask: first record after 0x3 is %s", record_text(last_record)));
+    if (strobe_total != strobes)
+      fail("mask: a strobe came after 0x2 and 0x3");
+    stop_stream();
+    apb_write(A_CTRL, 32'h0, 1'b0);
+  endtask
+
+  task automatic test_strobe_mask();
+    mask_from_start();
+    mask_edges();
+    mask_stop_start();
   endtask
 
   // TEST SELECTION
