--- a/rtl/sfs_record_out.sv
+++ b/rtl/sfs_record_out.sv
@@ -22,6 +22,7 @@
 
   // STROBE
   input  logic                 strobe_pass,
+  input  logic                 strobe_mask,
   output logic                 sof_strobe,
 
   // STATUS
@@ -79,7 +80,7 @@
       body_q     <= {rec_state, rec_pass, 1'b0, 4'd0, rec_hyp, rec_pos, rec_score};
       done_q     <= dec_done & enable;
       fmt_q      <= dec_fmt;
-      sof_strobe <= strobe_pass;
+      sof_strobe <= strobe_pass && !strobe_mask;
     end
   end
 
--- a/rtl/sfs_regs.sv
+++ b/rtl/sfs_regs.sv
@@ -16,6 +16,7 @@
 
   // SETTINGS
   output logic                 enable,
+  output logic                 strobe_mask,
   output logic [POS_W-1:0]     sf_len_m1,
   output logic [POS_W-1:0]     sf_len_m32,
   output logic [12:0]          seg_len_m1,
@@ -110,7 +111,7 @@
     read_value = '0;
     case (addr)
       A_ID:           read_value = {16'h5F5C, 8'(N_HYP), 8'(HYP_PER_PART)};
-      A_CTRL:         read_value = {31'd0, enable};
+      A_CTRL:         read_value = {30'd0, strobe_mask, enable};
       A_STATUS:       read_value = {11'd0, win_count, 4'd0, miss_count, 2'd0, hdr_valid, hdr_bank, rec_drop,
                                     enable && (state == ST_LOCK), enable ? state : 2'd0};
       A_SF_LEN:       read_value = {12'd0, sf_len};
@@ -158,6 +159,7 @@
       ack_rdata    <= '0;
       ack_error    <= 1'b0;
       enable       <= 1'b0;
+      strobe_mask  <= 1'b0;
       sf_len       <= POS_W'(612540);
       n_verify     <= 4'd4;
       loss_limit   <= 4'd3;
@@ -213,7 +215,10 @@
             phase     <= HOLD;
             if (!write_error) begin
               case (addr)
-                A_CTRL:         enable       <= wdata[0];
+                A_CTRL: begin
+                  enable      <= wdata[0];
+                  strobe_mask <= wdata[1];
+                end
                 A_STATUS:       drop_clear   <= wdata[3];
                 A_SF_LEN:       sf_len       <= wdata[POS_W-1:0];
                 A_LOCK_THRESH:  lock_thresh  <= wdata;
--- a/rtl/sfs_top.sv
+++ b/rtl/sfs_top.sv
@@ -45,6 +45,7 @@
 
   // SETTINGS
   logic                           enable;
+  logic                           strobe_mask;
   logic [POS_W-1:0]               sf_len_m1;
   logic [POS_W-1:0]               sf_len_m32;
   logic [12:0]                    seg_len_m1;
@@ -214,6 +215,7 @@
     .ack_rdata    (hs_rdata),
     .ack_error    (hs_error),
     .enable       (enable),
+    .strobe_mask  (strobe_mask),
     .sf_len_m1    (sf_len_m1),
     .sf_len_m32   (sf_len_m32),
     .seg_len_m1   (seg_len_m1),
@@ -561,6 +563,7 @@
     .dec_done      (dec_done),
     .dec_fmt       (dec_fmt),
     .strobe_pass   (strobe_pass),
+    .strobe_mask   (strobe_mask),
     .sof_strobe    (sof_strobe),
     .drop_clear    (drop_clear),
     .rec_drop      (rec_drop),
