diff -ruN a/rtl/pcu.sv b/rtl/pcu.sv
--- a/rtl/pcu.sv
+++ b/rtl/pcu.sv
@@ -111,6 +111,8 @@
     .clk            (sample_clk),
     .rst_n          (rst_n),
     .scan_enable    (scan_enable),
+    .test_mode      (test_mode),
+    .reset_released (sample_released),
     .bist_enable    (bist_enable),
     .bist_select    (bist_select),
     .bist_men       (bist_men),
@@ -232,6 +234,7 @@
   logic [1:0]  det_channel;
   logic [15:0] det_p;
   logic [1:0]  det_label;
+  logic        crowd_blank;
 
   pcu_front u_front (
     .clk           (sample_clk),
@@ -259,7 +262,8 @@
     .det_valid     (det_valid),
     .det_channel   (det_channel),
     .det_p         (det_p),
-    .det_label     (det_label)
+    .det_label     (det_label),
+    .crowd_blank   (crowd_blank)
   );
 
   pcu_pair_test u_pair_test (
@@ -297,9 +301,11 @@
   logic [15:0] bind_p;
   logic [1:0]  bind_label;
   logic        bind_no_context;
+  logic        bind_unresolved;
   logic [23:0] bind_freq;
   logic [11:0] bind_amp;
   logic [23:0] bind_phase;
+  logic        early_valid;
 
   pcu_estimator u_estimator (
     .clk               (sample_clk),
@@ -323,9 +329,11 @@
     .bind_p            (bind_p),
     .bind_label        (bind_label),
     .bind_no_context   (bind_no_context),
+    .bind_unresolved   (bind_unresolved),
     .bind_freq         (bind_freq),
     .bind_amp          (bind_amp),
-    .bind_phase        (bind_phase)
+    .bind_phase        (bind_phase),
+    .early_valid       (early_valid)
   );
 
   // binder and record file
@@ -338,7 +346,7 @@
   logic [1:0]             lane_bind_channel;
   logic [3:0]             lane_bind_record;
   logic                   report_valid;
-  logic [60:0]            report_data;
+  logic [61:0]            report_data;
   logic                   ovf_event;
   logic                   window_blank;
   logic [LANES-1:0][3:0]  lane_read_index;
@@ -367,9 +375,12 @@
     .bind_p            (bind_p),
     .bind_label        (bind_label),
     .bind_no_context   (bind_no_context),
+    .bind_unresolved   (bind_unresolved),
     .bind_freq         (bind_freq),
     .bind_amp          (bind_amp),
     .bind_phase        (bind_phase),
+    .early_valid       (early_valid),
+    .crowd_blank       (crowd_blank),
     .cfg_lane_mask     (cfg_lane_mask),
     .cfg_record_limit  (cfg_record_limit),
     .record_active     (record_active),
@@ -480,7 +491,7 @@
   logic [4:0]       record_limit;
   logic             update_request;
   logic             update_busy;
-  logic [60:0]      report_head;
+  logic [61:0]      report_head;
   logic [4:0]       report_level;
   logic             report_pending;
   logic             report_pop;
diff -ruN a/rtl/pcu_ahb.sv b/rtl/pcu_ahb.sv
--- a/rtl/pcu_ahb.sv
+++ b/rtl/pcu_ahb.sv
@@ -30,7 +30,7 @@
   output logic             update_request,
   input  logic             update_busy,
 
-  input  logic [60:0]      report_head,
+  input  logic [61:0]      report_head,
   input  logic [4:0]       report_level,
   input  logic             report_pending,
   output logic             report_pop,
@@ -99,6 +99,7 @@
   logic [31:0] read_data;
   logic [31:0] read_mux;
   logic        read_clk;
+  logic        unresolved_read;
 
   logic [3:0] irq_enable;
   logic [3:1] irq_sticky;
@@ -335,6 +336,16 @@
     end
   end
 
-  assign ahb_hrdata = read_data;
+  // UNRESOLVED (REPORT0 bit 25) is captured on its own and ORed into the read
+  // data, so that the ECO leaves the read multiplexer as it was.
+  always_ff @(posedge read_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unresolved_read <= 1'b0;
+    end else begin
+      unresolved_read <= (phase_addr == A_REPORT0) && report_head[61];
+    end
+  end
+
+  assign ahb_hrdata = read_data | {6'd0, unresolved_read, 25'd0};
 
 endmodule
diff -ruN a/rtl/pcu_binder.sv b/rtl/pcu_binder.sv
--- a/rtl/pcu_binder.sv
+++ b/rtl/pcu_binder.sv
@@ -16,10 +16,17 @@
   input  logic [15:0]           bind_p,
   input  logic [1:0]            bind_label,
   input  logic                  bind_no_context,
+  input  logic                  bind_unresolved,
   input  logic [23:0]           bind_freq,
   input  logic [11:0]           bind_amp,
   input  logic [23:0]           bind_phase,
 
+  // unresolved peak, the cycle before its channel's slot at p + 561
+  input  logic                  early_valid,
+
+  // the slot's sample lies in its channel's crowd window, two cycles after the slot as the check
+  input  logic                  crowd_blank,
+
   // configuration
   input  logic [LANES-1:0]      cfg_lane_mask,
   input  logic [4:0]            cfg_record_limit,
@@ -40,7 +47,7 @@
 
   // report and overflow event
   output logic                  report_valid,
-  output logic [60:0]           report_data,
+  output logic [61:0]           report_data,
   output logic                  ovf_event,
 
   // blanking flag of the slot's output sample
@@ -48,10 +55,10 @@
 );
 
   localparam logic [15:0] REPLICA_LEAD = 16'd320;
-  localparam logic [15:0] REPLICA_TAIL = 16'd319;
-  localparam logic [15:0] MERGE_LEAD = 16'd336;
   localparam logic [15:0] DELAY_SAMPLES = 16'd1024;
   localparam logic [15:0] WINDOW_HOLD = 16'd64;
+  localparam logic [15:0] REPLICA_TAIL = 16'd319;
+  localparam logic [15:0] UNRESOLVED_TAIL = 16'd78;
 
   // a new record is first read in slot p + 701, for output sample p - 323
   localparam logic [23:0] FIRST_LEAD = 24'd323;
@@ -63,6 +70,7 @@
   logic [15:0]          bound_p;
   logic [1:0]           bound_label;
   logic                 bound_no_context;
+  logic                 bound_unresolved;
   logic [23:0]          bound_freq;
   logic [11:0]          bound_amp;
   logic [23:0]          bound_phase;
@@ -152,6 +160,7 @@
       bound_p <= '0;
       bound_label <= '0;
       bound_no_context <= 1'b0;
+      bound_unresolved <= 1'b0;
       bound_freq <= '0;
       bound_amp <= '0;
       bound_phase <= '0;
@@ -164,10 +173,11 @@
       bound_p <= bind_p;
       bound_label <= bind_label;
       bound_no_context <= bind_no_context;
+      bound_unresolved <= bind_unresolved;
       bound_freq <= bind_freq;
       bound_amp <= bind_amp;
       bound_phase <= bind_phase;
-      bound_overflow <= bind_no_context || !record_found || !lane_found;
+      bound_overflow <= bind_no_context || bind_unresolved || !record_found || !lane_found;
       bound_record <= record_pick;
       bound_lane <= lane_pick;
     end
@@ -222,6 +232,7 @@
   assign report_valid = bound_valid;
   assign ovf_event = bound_valid && bound_overflow;
   assign report_data = {
+    bound_unresolved,
     bound_no_context ? 12'd0 : bound_amp,
     bound_no_context ? 24'd0 : bound_freq,
     bound_overflow ? 4'd0 : bound_record,
@@ -263,12 +274,26 @@
   logic [3:0]  window_live;
   logic [3:0]  window_started;
 
-  logic bind_update;
-  logic merge;
+  // An unresolved peak sets its window in the slot of sample p + 561, a cycle ahead of that slot's
+  // bind, and takes no part in its own bind. Its span runs from that slot's output sample to 78
+  // samples past its input sample, later than any end the window can hold.
+  logic        early_seen;
+  logic        early_last;
+  logic [15:0] early_start;
+  logic [15:0] early_end;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      early_seen <= 1'b0;
+      early_last <= 1'b0;
+    end else begin
+      early_seen <= early_valid && !path_clear;
+      early_last <= early_seen && !path_clear;
+    end
+  end
 
-  assign bind_update = bound_valid && bound_overflow;
-  assign merge = window_live[bound_channel]
-                 && signed'(window_end[bound_channel] - (bound_p - MERGE_LEAD)) >= 16'sd0;
+  assign early_start = slot_index - DELAY_SAMPLES;
+  assign early_end = slot_index + UNRESOLVED_TAIL;
 
   logic [15:0] check_start;
   logic [15:0] check_end;
@@ -288,6 +313,33 @@
   // go before the 16-bit comparisons wrap.
   assign check_expire = check2_m == check_end + WINDOW_HOLD;
 
+  // Merges are judged at each check of the channel against its next slot: only that slot's
+  // unresolved request can change the window before the slot's bind, and the bind then merges and
+  // keeps the request's end. Against output sample m, the request merges when the end is at least
+  // m - 15, and a bind merges when it is at least m - 11 and moves it when it is below m + 644.
+  // The flags are read only with a live window, so they need no reset.
+  localparam logic [15:0] RECENT_GAP = 16'd15;
+  localparam logic [15:0] NEAR_GAP = 16'd11;
+  localparam logic [15:0] BEHIND_LEAD = 16'd644;
+
+  logic [3:0] window_recent;
+  logic [3:0] window_near;
+  logic [3:0] window_behind;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (check2_valid && check2_channel == 2'(c)) begin
+        window_recent[c] <= signed'(check_end - (check2_m - RECENT_GAP)) >= 16'sd0;
+        window_near[c] <= signed'(check_end - (check2_m - NEAR_GAP)) >= 16'sd0;
+        window_behind[c] <= signed'(check2_m + BEHIND_LEAD - check_end) > 16'sd0;
+      end
+    end
+  end
+
+  logic bind_update;
+
+  assign bind_update = bound_valid && bound_overflow && !bound_unresolved;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int c = 0; c < 4; c++) begin
@@ -302,9 +354,18 @@
           window_live[c] <= 1'b0;
           window_started[c] <= 1'b0;
         end else if (bind_update && bound_channel == 2'(c)) begin
-          window_end[c] <= bound_p + REPLICA_TAIL;
-          if (!merge) begin
+          if (!(early_last || (window_live[c] && window_near[c]))) begin
             window_start[c] <= bound_p - REPLICA_LEAD;
+            window_end[c] <= bound_p + REPLICA_TAIL;
+            window_live[c] <= 1'b1;
+            window_started[c] <= 1'b0;
+          end else if (!early_last && window_behind[c]) begin
+            window_end[c] <= bound_p + REPLICA_TAIL;
+          end
+        end else if (early_seen && slot_channel == 2'(c)) begin
+          window_end[c] <= early_end;
+          if (!(window_live[c] && window_recent[c])) begin
+            window_start[c] <= early_start;
             window_live[c] <= 1'b1;
             window_started[c] <= 1'b0;
           end
@@ -324,7 +385,7 @@
     if (!rst_n) begin
       window_blank <= 1'b0;
     end else begin
-      window_blank <= check_live && check_inside && !path_clear;
+      window_blank <= check2_valid && ((check_live && check_inside) || crowd_blank) && !path_clear;
     end
   end
 
diff -ruN a/rtl/pcu_bist.sv b/rtl/pcu_bist.sv
--- a/rtl/pcu_bist.sv
+++ b/rtl/pcu_bist.sv
@@ -1,6 +1,8 @@
 module pcu_bist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        reset_released,
   input  logic        scan_enable,
 
   input  logic        bist_enable,
@@ -41,6 +43,8 @@
   state_t state;
   state_t state_next;
   logic   stopped;
+  logic   reset_delayed_n;
+  logic   sequencer_rst_n;
 
   logic        command_clk;
   logic [3:0]  select;
@@ -72,17 +76,36 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The sequencer takes the reset two edges late, so that A_BIST_EN changes only after the
+  // reset has held every SRAM enable low for a full cycle. The delay samples the reset
+  // synchronizer's output, which equals rst_n outside scan test, so no reset net drives a D pin.
+  pcu_sync u_reset_delay (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (reset_released),
+    .q     (reset_delayed_n)
+  );
+
+  // scan test drives the reset from the pin
+  assign sequencer_rst_n = test_mode ? rst_n : reset_delayed_n;
+
+  always_ff @(posedge clk or negedge sequencer_rst_n) begin
+    if (!sequencer_rst_n) begin
       state        <= S_FUNCTIONAL;
       stopped      <= 1'b0;
       sram_bist_en <= 1'b0;
-      bist_ready   <= 1'b0;
     end else begin
       state        <= state_next;
       stopped      <= state_next != S_FUNCTIONAL;
       sram_bist_en <= state_next inside {S_ENTER_CHANGE, S_ENTER_AFTER, S_TEST, S_LEAVE_BEFORE};
-      bist_ready   <= state_next == S_TEST;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_ready <= 1'b0;
+    end else begin
+      bist_ready <= state_next == S_TEST;
     end
   end
 
diff -ruN a/rtl/pcu_cordic.sv b/rtl/pcu_cordic.sv
--- a/rtl/pcu_cordic.sv
+++ b/rtl/pcu_cordic.sv
@@ -12,7 +12,8 @@
 
   output logic               done,
   output logic        [23:0] angle,
-  output logic        [11:0] amplitude
+  output logic        [11:0] amplitude,
+  output logic        [22:0] magnitude
 );
 
   import pcu_tables_pkg::ATAN_TABLE;
@@ -193,4 +194,7 @@
   assign amplitude = saturated ? 12'd4095 : y[26:15];
   assign angle     = z;
 
+  // |R| stays below 2^31, so x is below 2^32 after the gain
+  assign magnitude = x[31:9];
+
 endmodule
diff -ruN a/rtl/pcu_est_channel.sv b/rtl/pcu_est_channel.sv
--- a/rtl/pcu_est_channel.sv
+++ b/rtl/pcu_est_channel.sv
@@ -7,6 +7,7 @@
   input  logic        slot_strobe,
   input  logic [15:0] bind_target,
   input  logic [15:0] take_target,
+  input  logic [8:0]  early_target,
 
   input  logic        push,
   input  logic [15:0] push_p,
@@ -22,9 +23,12 @@
   output logic [15:0] bind_p,
   output logic [1:0]  bind_label,
   output logic        bind_no_context,
+  output logic        bind_unresolved,
   output logic [23:0] bind_freq,
   output logic [11:0] bind_amp,
-  output logic [23:0] bind_phase
+  output logic [23:0] bind_phase,
+
+  output logic        early_strobe
 );
 
   logic        job_valid;
@@ -36,6 +40,9 @@
   logic        result_write;
   logic [23:0] est_angle;
   logic [11:0] est_amp;
+  logic [11:0] square_factor;
+  logic        verdict_write;
+  logic        est_unresolved;
 
   pcu_est_queue u_queue (
     .clk             (clk),
@@ -45,6 +52,7 @@
     .slot_strobe     (slot_strobe),
     .bind_target     (bind_target),
     .take_target     (take_target),
+    .early_target    (early_target),
     .push            (push),
     .push_p          (push_p),
     .push_label      (push_label),
@@ -53,6 +61,9 @@
     .result_write    (result_write),
     .est_angle       (est_angle),
     .est_amp         (est_amp),
+    .square_factor   (square_factor),
+    .verdict_write   (verdict_write),
+    .est_unresolved  (est_unresolved),
     .job_valid       (job_valid),
     .job_p           (job_p),
     .job_freq        (job_freq),
@@ -60,9 +71,11 @@
     .bind_p          (bind_p),
     .bind_label      (bind_label),
     .bind_no_context (bind_no_context),
+    .bind_unresolved (bind_unresolved),
     .bind_freq       (bind_freq),
     .bind_amp        (bind_amp),
-    .bind_phase      (bind_phase)
+    .bind_phase      (bind_phase),
+    .early_strobe    (early_strobe)
   );
 
   // engine clock gate
@@ -88,6 +101,9 @@
     .result_write  (result_write),
     .angle         (est_angle),
     .amplitude     (est_amp),
+    .square_factor (square_factor),
+    .verdict_write (verdict_write),
+    .unresolved    (est_unresolved),
     .rd_req        (rd_req),
     .rd_word       (rd_word),
     .rd_grant      (rd_grant),
diff -ruN a/rtl/pcu_est_context.sv b/rtl/pcu_est_context.sv
--- a/rtl/pcu_est_context.sv
+++ b/rtl/pcu_est_context.sv
@@ -8,10 +8,13 @@
   input  logic [23:0] freq_in,
   input  logic [11:0] amp_in,
   input  logic [23:0] phase_in,
+  input  logic        verdict_write,
+  input  logic        unresolved_in,
 
   output logic [23:0] freq,
   output logic [11:0] amp,
-  output logic [23:0] phase
+  output logic [23:0] phase,
+  output logic        unresolved
 );
 
   logic freq_clk;
@@ -49,4 +52,12 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unresolved <= 1'b0;
+    end else if (verdict_write) begin
+      unresolved <= unresolved_in;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/pcu_est_engine.sv b/rtl/pcu_est_engine.sv
--- a/rtl/pcu_est_engine.sv
+++ b/rtl/pcu_est_engine.sv
@@ -13,6 +13,9 @@
   output logic        result_write,
   output logic [23:0] angle,
   output logic [11:0] amplitude,
+  input  logic [11:0] square_factor,
+  output logic        verdict_write,
+  output logic        unresolved,
 
   output logic        rd_req,
   output logic [8:0]  rd_word,
@@ -44,11 +47,18 @@
   logic [23:0] theta;
   logic        prime;
 
+  logic [22:0] coherence;
+  logic [23:0] product;
+  logic [3:0]  square_step;
+  logic        squaring;
+  logic        square_done;
+
   logic        datapath_busy;
   logic        term_valid;
   logic [23:0] term_re;
   logic [23:0] term_im;
   logic        cordic_done;
+  logic [22:0] magnitude;
 
   // window p - 128 .. p + 127, one more word when p is odd
   logic [8:0] window_start;
@@ -69,7 +79,7 @@
   assign sample     = word_half ? word[23:0] : word[47:24];
 
   assign job_accept   = (state == IDLE) && job_valid;
-  assign active       = state != IDLE;
+  assign active       = (state != IDLE) || squaring || square_done;
   assign freq_write   = (state == VECTOR) && cordic_done && !second_pass;
   assign result_write = (state == SCALE) && cordic_done;
 
@@ -281,7 +291,56 @@
     .scale_start  (scale_start),
     .done         (cordic_done),
     .angle        (angle),
-    .amplitude    (amplitude)
+    .amplitude    (amplitude),
+    .magnitude    (magnitude)
   );
 
+  // lag magnitude of pass 1 against the amplitude squared
+  // x holds the magnitude only in the cycle of freq_write, because sum_reset clears it next.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      coherence <= '0;
+    end else if (freq_write) begin
+      coherence <= magnitude;
+    end
+  end
+
+  // shift-add squarer, the multiplier shifts out of the low half
+  // The multiplicand is the amplitude as the context stored it with result_write.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      product <= '0;
+    end else if (result_write) begin
+      product <= {12'd0, amplitude};
+    end else begin
+      product <= {{1'b0, product[23:12]} + {1'b0, product[0] ? square_factor : 12'd0}, product[11:1]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      square_step <= '0;
+      squaring    <= 1'b0;
+      square_done <= 1'b0;
+    end else if (path_clear) begin
+      square_step <= '0;
+      squaring    <= 1'b0;
+      square_done <= 1'b0;
+    end else begin
+      square_done <= squaring && (square_step == 4'd11);
+      if (result_write) begin
+        square_step <= '0;
+        squaring    <= 1'b1;
+      end else if (squaring) begin
+        square_step <= square_step + 4'd1;
+        if (square_step == 4'd11) begin
+          squaring <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign verdict_write = square_done;
+  assign unresolved    = {1'b0, coherence} > product;
+
 endmodule
diff -ruN a/rtl/pcu_est_queue.sv b/rtl/pcu_est_queue.sv
--- a/rtl/pcu_est_queue.sv
+++ b/rtl/pcu_est_queue.sv
@@ -7,6 +7,7 @@
   input  logic        slot_strobe,
   input  logic [15:0] bind_target,
   input  logic [15:0] take_target,
+  input  logic [8:0]  early_target,
 
   input  logic        push,
   input  logic [15:0] push_p,
@@ -17,6 +18,9 @@
   input  logic        result_write,
   input  logic [23:0] est_angle,
   input  logic [11:0] est_amp,
+  output logic [11:0] square_factor,
+  input  logic        verdict_write,
+  input  logic        est_unresolved,
   output logic        job_valid,
   output logic [9:0]  job_p,
   output logic [23:0] job_freq,
@@ -25,9 +29,12 @@
   output logic [15:0] bind_p,
   output logic [1:0]  bind_label,
   output logic        bind_no_context,
+  output logic        bind_unresolved,
   output logic [23:0] bind_freq,
   output logic [11:0] bind_amp,
-  output logic [23:0] bind_phase
+  output logic [23:0] bind_phase,
+
+  output logic        early_strobe
 );
 
   // time stamps
@@ -47,6 +54,8 @@
   logic [23:0] context_freq  [2];
   logic [11:0] context_amp   [2];
   logic [23:0] context_phase [2];
+  logic [1:0]  context_unresolved;
+  logic        verdict_context;
 
   // slot events
   logic       bind_hit;
@@ -217,17 +226,20 @@
     end
 
     pcu_est_context u_context (
-      .clk          (clk),
-      .rst_n        (rst_n),
-      .scan_enable  (scan_enable),
-      .freq_write   (freq_write && (engine_context == c[0])),
-      .result_write (result_write && (engine_context == c[0])),
-      .freq_in      (est_angle),
-      .amp_in       (est_amp),
-      .phase_in     (est_angle),
-      .freq         (context_freq[c]),
-      .amp          (context_amp[c]),
-      .phase        (context_phase[c])
+      .clk           (clk),
+      .rst_n         (rst_n),
+      .scan_enable   (scan_enable),
+      .freq_write    (freq_write && (engine_context == c[0])),
+      .result_write  (result_write && (engine_context == c[0])),
+      .freq_in       (est_angle),
+      .amp_in        (est_amp),
+      .phase_in      (est_angle),
+      .verdict_write (verdict_write && (verdict_context == c[0])),
+      .unresolved_in (est_unresolved),
+      .freq          (context_freq[c]),
+      .amp           (context_amp[c]),
+      .phase         (context_phase[c]),
+      .unresolved    (context_unresolved[c])
     );
   end
 
@@ -241,6 +253,49 @@
     end
   end
 
+  // The verdict lands after the next job may have been accepted, so it keeps
+  // the context of its own result.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      verdict_context <= 1'b0;
+    end else if (result_write) begin
+      verdict_context <= engine_context;
+    end
+  end
+
+  assign square_factor = context_amp[verdict_context];
+
+  // unresolved verdict, acted on ahead of the bind
+  // The engine writes the verdict by p + 554, before this look at p + 561. A context holds a
+  // peak from p + 400 to p + 700, so nine bits of the time stamp tell the held peaks apart.
+  logic [3:0] entry_early;
+  logic [1:0] early_match;
+  logic       early_hit;
+  logic       early_wait;
+
+  for (genvar e = 0; e < 4; e++) begin : g_entry_early
+    assign entry_early[e] = entry_p[e][8:0] == early_target;
+  end
+
+  for (genvar c = 0; c < 2; c++) begin : g_early
+    assign early_match[c] = busy[c] && context_unresolved[c] && entry_early[context_entry[c]];
+  end
+
+  assign early_hit = slot_strobe && (early_match != 2'b00);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      early_wait   <= 1'b0;
+      early_strobe <= 1'b0;
+    end else if (path_clear) begin
+      early_wait   <= 1'b0;
+      early_strobe <= 1'b0;
+    end else begin
+      early_wait   <= early_hit;
+      early_strobe <= early_wait;
+    end
+  end
+
   // bind request, zero estimate without a context
   logic head_context;
 
@@ -249,6 +304,7 @@
   assign bind_p          = entry_p[head];
   assign bind_label      = entry_label[head];
   assign bind_no_context = !head_owned;
+  assign bind_unresolved = head_owned && context_unresolved[head_context];
   assign bind_freq       = head_owned ? context_freq[head_context] : 24'd0;
   assign bind_amp        = head_owned ? context_amp[head_context] : 12'd0;
   assign bind_phase      = head_owned ? context_phase[head_context] : 24'd0;
diff -ruN a/rtl/pcu_estimator.sv b/rtl/pcu_estimator.sv
--- a/rtl/pcu_estimator.sv
+++ b/rtl/pcu_estimator.sv
@@ -24,19 +24,24 @@
   output logic [15:0]      bind_p,
   output logic [1:0]       bind_label,
   output logic             bind_no_context,
+  output logic             bind_unresolved,
   output logic [23:0]      bind_freq,
   output logic [11:0]      bind_amp,
-  output logic [23:0]      bind_phase
+  output logic [23:0]      bind_phase,
+
+  output logic             early_valid
 );
 
   // slot and detection registers
-  // The targets are the time stamps whose take (p + 400) or bind (p + 700)
-  // falls on the channel's next slot, four cycles ahead. Deciding one slot
-  // early leaves three cycles to act and register the bind request.
+  // The targets are the time stamps whose take (p + 400), unresolved window
+  // (p + 561) or bind (p + 700) falls on the channel's next slot, four cycles
+  // ahead. Deciding one slot early leaves three cycles to act and register
+  // the request.
   logic        slot_seen;
   logic [1:0]  slot_seen_channel;
   logic [15:0] bind_target;
   logic [15:0] take_target;
+  logic [8:0]  early_target;
   logic        det_seen;
   logic [1:0]  det_seen_channel;
   logic [15:0] det_seen_p;
@@ -48,6 +53,7 @@
       slot_seen_channel <= '0;
       bind_target       <= '0;
       take_target       <= '0;
+      early_target      <= '0;
       det_seen          <= 1'b0;
       det_seen_channel  <= '0;
       det_seen_p        <= '0;
@@ -57,6 +63,7 @@
       slot_seen_channel <= '0;
       bind_target       <= '0;
       take_target       <= '0;
+      early_target      <= '0;
       det_seen          <= 1'b0;
       det_seen_channel  <= '0;
       det_seen_p        <= '0;
@@ -66,6 +73,7 @@
       slot_seen_channel <= slot_channel;
       bind_target       <= slot_index - 16'd699;
       take_target       <= slot_index - 16'd399;
+      early_target      <= 9'(slot_index - 16'd560);
       det_seen          <= det_valid;
       det_seen_channel  <= det_channel;
       det_seen_p        <= det_p;
@@ -75,9 +83,11 @@
 
   // channels
   logic [3:0]        strobe;
+  logic [3:0]        early_strobe;
   logic [3:0][15:0]  channel_p;
   logic [3:0][1:0]   channel_label;
   logic [3:0]        channel_no_context;
+  logic [3:0]        channel_unresolved;
   logic [3:0][23:0]  channel_freq;
   logic [3:0][11:0]  channel_amp;
   logic [3:0][23:0]  channel_phase;
@@ -91,6 +101,7 @@
       .slot_strobe     (slot_seen && (slot_seen_channel == 2'(c))),
       .bind_target     (bind_target),
       .take_target     (take_target),
+      .early_target    (early_target),
       .push            (det_seen && (det_seen_channel == 2'(c))),
       .push_p          (det_seen_p),
       .push_label      (det_seen_label),
@@ -103,9 +114,11 @@
       .bind_p          (channel_p[c]),
       .bind_label      (channel_label[c]),
       .bind_no_context (channel_no_context[c]),
+      .bind_unresolved (channel_unresolved[c]),
       .bind_freq       (channel_freq[c]),
       .bind_amp        (channel_amp[c]),
-      .bind_phase      (channel_phase[c])
+      .bind_phase      (channel_phase[c]),
+      .early_strobe    (early_strobe[c])
     );
   end
 
@@ -114,6 +127,7 @@
   logic [15:0] merged_p;
   logic [1:0]  merged_label;
   logic        merged_no_context;
+  logic        merged_unresolved;
   logic [23:0] merged_freq;
   logic [11:0] merged_amp;
   logic [23:0] merged_phase;
@@ -123,6 +137,7 @@
     merged_p          = '0;
     merged_label      = '0;
     merged_no_context = 1'b0;
+    merged_unresolved = 1'b0;
     merged_freq       = '0;
     merged_amp        = '0;
     merged_phase      = '0;
@@ -132,6 +147,7 @@
         merged_p          = merged_p | channel_p[c];
         merged_label      = merged_label | channel_label[c];
         merged_no_context = merged_no_context | channel_no_context[c];
+        merged_unresolved = merged_unresolved | channel_unresolved[c];
         merged_freq       = merged_freq | channel_freq[c];
         merged_amp        = merged_amp | channel_amp[c];
         merged_phase      = merged_phase | channel_phase[c];
@@ -146,6 +162,7 @@
       bind_p          <= '0;
       bind_label      <= '0;
       bind_no_context <= 1'b0;
+      bind_unresolved <= 1'b0;
       bind_freq       <= '0;
       bind_amp        <= '0;
       bind_phase      <= '0;
@@ -155,6 +172,7 @@
       bind_p          <= '0;
       bind_label      <= '0;
       bind_no_context <= 1'b0;
+      bind_unresolved <= 1'b0;
       bind_freq       <= '0;
       bind_amp        <= '0;
       bind_phase      <= '0;
@@ -164,10 +182,16 @@
       bind_p          <= merged_p;
       bind_label      <= merged_label;
       bind_no_context <= merged_no_context;
+      bind_unresolved <= merged_unresolved;
       bind_freq       <= merged_freq;
       bind_amp        <= merged_amp;
       bind_phase      <= merged_phase;
     end
   end
 
+  // unresolved peak ahead of its bind
+  // The request leaves unregistered, in the cycle before the channel's slot, and the binder
+  // registers it, so the wire between gets a cycle.
+  assign early_valid = early_strobe != 4'd0;
+
 endmodule
diff -ruN a/rtl/pcu_front.sv b/rtl/pcu_front.sv
--- a/rtl/pcu_front.sv
+++ b/rtl/pcu_front.sv
@@ -30,7 +30,11 @@
   output logic        det_valid,
   output logic [1:0]  det_channel,
   output logic [15:0] det_p,
-  output logic [1:0]  det_label
+  output logic [1:0]  det_label,
+
+  // the slot's output sample (slot_index - 1024) lies in its channel's crowd window, two cycles
+  // after the slot
+  output logic        crowd_blank
 );
 
   localparam logic [4:0]  DEAD_TIME = 5'd21;
@@ -71,6 +75,7 @@
   logic [3:0][15:0] pending_p;
 
   logic             is_peak;
+
   logic [15:0]      candidate;
   logic [7:0]       count_now;
   logic [15:0]      peak_p;
@@ -269,4 +274,337 @@
     end
   end
 
+  // Crowd check. A run is a stretch of the channel's correlator at or above THRESHOLD. A peak q
+  // explains its run from q - W to q + W, where W is the half-width of a lone pulse's run, from the
+  // doublings of THRESHOLD below y[q]. A stretch more than 3 decimated samples past what the peaks
+  // explain is sent from the run's last peak (or its start) to its next peak (or its end). Each
+  // channel keeps its run's start or last peak as a distance behind the next k, at most 127, and the
+  // end that its peaks explain as an offset from the next k, from -58 to 50.
+  localparam logic [6:0] FAR_BACK = 7'd127;
+  localparam logic [6:0] OPEN_AHEAD = 7'h47;    // -57
+
+  logic [3:0]      run_live;
+  logic [3:0]      run_open;
+  logic [3:0][6:0] run_back;
+  logic [3:0][6:0] run_ahead;
+
+  // The check runs in three stages after y[k] is known, and a stretch that it sends joins the
+  // channel's crowd window in a fourth. A channel's y[k] come at least 32 cycles apart, so the
+  // stages never hold two checks of one channel, and each reads the state that the last check of
+  // its channel wrote (asserted below).
+  //  1. The inputs are registered, with the THRESHOLD of the cycle in which y[k] is known, and the
+  //     doublings of THRESHOLD below y[q] as a thermometer code: bit j is y[q] >= THRESHOLD * 2^j.
+  //  2. The channel's run state, its crowd window and the half-width W of the peak are read,
+  //     with the compares of the explained end with W and of the window with the stretch.
+  //  3. The run state is written back, and a stretch is sent as its start and end, in decimated
+  //     samples of the output, with whether it joins the channel's window and starts after it.
+  logic        check_valid;
+  logic [1:0]  check_channel;
+  logic [12:0] check_k;
+  logic        check_peak;
+  logic        check_above;
+  logic [15:1] check_doubled;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_valid <= 1'b0;
+    end else begin
+      check_valid <= y_valid && !path_clear;
+    end
+  end
+
+  // read only with check_valid, so they need no reset
+  always_ff @(posedge clk) begin
+    check_channel <= y_channel;
+    check_k <= y_k;
+    check_peak <= is_peak;
+    check_above <= cfg_detect && y_value >= cfg_threshold;
+    // y[q] >= THRESHOLD * 2^j exactly when floor(y[q] / 2^j) >= THRESHOLD
+    for (int j = 1; j < 16; j++) begin
+      check_doubled[j] <= (candidate >> j) >= cfg_threshold;
+    end
+  end
+
+  // W from the largest j from 0 to 15 with y[q] >= THRESHOLD * 2^j, which is 15 when THRESHOLD is 0
+  logic [3:0] ratio;
+  logic [6:0] reach;
+
+  always_comb begin
+    ratio = 4'd0;
+    for (int j = 1; j < 16; j++) begin
+      if (check_doubled[j]) ratio = 4'(j);
+    end
+  end
+
+  always_comb begin
+    case (ratio)
+      4'd0:    reach = 7'd13;
+      4'd1:    reach = 7'd18;
+      4'd2:    reach = 7'd22;
+      4'd3:    reach = 7'd26;
+      4'd4:    reach = 7'd29;
+      4'd5:    reach = 7'd32;
+      4'd6:    reach = 7'd34;
+      4'd7:    reach = 7'd36;
+      4'd8:    reach = 7'd38;
+      4'd9:    reach = 7'd41;
+      4'd10:   reach = 7'd42;
+      4'd11:   reach = 7'd44;
+      4'd12:   reach = 7'd46;
+      4'd13:   reach = 7'd48;
+      4'd14:   reach = 7'd50;
+      default: reach = 7'd51;
+    endcase
+  end
+
+  // A stretch from decimated sample a to b spans output samples 8a - 120 to 8b - 120, kept as
+  // decimated samples a - 15 to b - 15. It joins the channel's crowd window when the window's end
+  // is at least its end - 112 (896 samples), which holds for every window that the output has not
+  // passed, and replaces it otherwise.
+  localparam logic [12:0] CROWD_OFFSET = 13'd15;
+  localparam logic [12:0] CROWD_JOIN = 13'd112;
+
+  // crowd windows, one a channel, kept as decimated sample d for output sample 8d
+  logic [12:0] crowd_start [4];
+  logic [12:0] crowd_end [4];
+  logic [3:0]  crowd_live;
+
+  logic        state_valid;
+  logic [1:0]  state_channel;
+  logic [12:0] state_k;
+  logic        state_peak;
+  logic        state_above;
+  logic        state_live;
+  logic        state_open;
+  logic [6:0]  state_back;
+  logic [6:0]  state_ahead;
+  logic [6:0]  state_reach;
+  // the compares of the explained end with W, made on the state as read
+  logic        state_lead_far;   // the peak's start lies more than 3 past the explained end
+  logic        state_beyond;     // the peak explains past the explained end
+  logic        state_far_open;   // the explained end lies more than 56 behind k
+  logic        state_far_tail;   // the explained end lies more than 4 behind k
+  logic [12:0] state_window_start;
+  // the join's compares of the channel's window with the stretch, for both choices of the
+  // stretch's end (k or k - 1) and start (its run's start or last peak, or the peak at k - 1)
+  logic        state_near_now;
+  logic        state_near_previous;
+  logic        state_later_back;
+  logic        state_later_peak;
+  logic [6:0]  ahead_read;
+  logic [6:0]  back_read;
+  logic [12:0] window_start_read;
+  logic [12:0] window_end_read;
+  logic [12:0] read_start_back;
+  logic [12:0] read_start_peak;
+  logic [12:0] read_end_now;
+
+  assign ahead_read = run_ahead[check_channel];
+  assign back_read = run_back[check_channel];
+  assign window_start_read = crowd_start[check_channel];
+  assign window_end_read = crowd_end[check_channel];
+  assign read_start_back = check_k - 13'(back_read) - CROWD_OFFSET;
+  assign read_start_peak = check_k - 13'd1 - CROWD_OFFSET;
+  assign read_end_now = check_k - CROWD_OFFSET;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state_valid <= 1'b0;
+    end else begin
+      state_valid <= check_valid && !path_clear;
+    end
+  end
+
+  // read only with state_valid, so they need no reset
+  always_ff @(posedge clk) begin
+    state_channel <= check_channel;
+    state_k <= check_k;
+    state_peak <= check_peak;
+    state_above <= check_above;
+    state_live <= run_live[check_channel];
+    state_open <= run_open[check_channel];
+    state_back <= back_read;
+    state_ahead <= ahead_read;
+    state_reach <= reach;
+    state_lead_far <= signed'({ahead_read[6], ahead_read} + {1'b0, reach}) < -8'sd4;
+    state_beyond <= signed'(reach - 7'd1) > signed'(ahead_read);
+    state_far_open <= signed'(ahead_read) < -7'sd56;
+    state_far_tail <= signed'(ahead_read) < -7'sd4;
+    state_window_start <= window_start_read;
+    state_near_now <= signed'(window_end_read - read_end_now + CROWD_JOIN) >= 13'sd0;
+    state_near_previous <= signed'(window_end_read - read_start_peak + CROWD_JOIN) >= 13'sd0;
+    state_later_back <= signed'(window_start_read - read_start_back) < 13'sd0;
+    state_later_peak <= signed'(window_start_read - read_start_peak) < 13'sd0;
+  end
+
+  // offsets from k: the peak q = k - 1 starts at -1 - W and explains to W - 1
+  logic        run_peak;
+  logic [6:0]  ahead_now;
+  logic [6:0]  ahead_peak;
+  logic [6:0]  back_now;
+  logic        lead_open;
+  logic        open_now;
+  logic        tail_open;
+  logic        end_previous;
+
+  assign run_peak = state_peak && state_live;
+  assign lead_open = run_peak && (state_open || state_lead_far);
+  assign ahead_peak = state_reach - 7'd1;
+  assign ahead_now = (run_peak && state_beyond) ? ahead_peak : state_ahead;
+  assign back_now = run_peak ? 7'd1 : state_back;
+  // W - 1 is 12 or more, so only the explained end as read can lie 4 or 56 behind k
+  assign open_now = (state_open && !run_peak) || (!(run_peak && state_beyond) && state_far_open);
+  assign tail_open = (state_open && !run_peak) || (!(run_peak && state_beyond) && state_far_tail);
+  // a stretch ends at k - 1 when the run ends or a peak closes it, and at k otherwise
+  assign end_previous = !state_above || (!open_now && run_peak);
+
+
+  logic        stretch_valid;
+  logic [1:0]  stretch_channel;
+  logic [12:0] stretch_start;
+  logic [12:0] stretch_end;
+  logic        stretch_near;       // the window's end is at least the stretch's end - 112
+  logic        stretch_later;      // the window starts before the stretch
+  logic [12:0] stretch_window_start;
+
+  // Each sum is formed for both choices of the stretch's start and end, and the choice is made
+  // last.
+  logic        back_from_state;
+  logic [12:0] start_back;
+  logic [12:0] start_peak;
+  logic [12:0] end_now;
+
+  assign back_from_state = lead_open || !run_peak;
+  assign start_back = state_k - 13'(state_back) - CROWD_OFFSET;
+  assign start_peak = state_k - 13'd1 - CROWD_OFFSET;
+  assign end_now = state_k - CROWD_OFFSET;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_live <= '0;
+      run_open <= '0;
+      run_back <= '0;
+      run_ahead <= '0;
+      stretch_valid <= 1'b0;
+    end else if (path_clear) begin
+      run_live <= '0;
+      run_open <= '0;
+      run_back <= '0;
+      run_ahead <= '0;
+      stretch_valid <= 1'b0;
+    end else begin
+      stretch_valid <= 1'b0;
+      if (state_valid) begin
+        if (!state_live) begin
+          if (state_above) begin
+            run_live[state_channel] <= 1'b1;
+            run_open[state_channel] <= 1'b0;
+            run_back[state_channel] <= 7'd1;
+            run_ahead[state_channel] <= -7'sd2;
+          end
+        end else if (!state_above) begin
+          run_live[state_channel] <= 1'b0;
+          run_open[state_channel] <= 1'b0;
+          stretch_valid <= lead_open || tail_open;
+        end else begin
+          run_open[state_channel] <= open_now;
+          run_back[state_channel] <= (back_now == FAR_BACK) ? FAR_BACK : back_now + 7'd1;
+          // an open stretch stays open until the next peak, so the offset can stay at -57
+          run_ahead[state_channel] <= (open_now ? OPEN_AHEAD : ahead_now) - 7'd1;
+          stretch_valid <= lead_open || open_now;
+        end
+      end
+    end
+  end
+
+  // read only with stretch_valid, so they need no reset
+  always_ff @(posedge clk) begin
+    stretch_channel <= state_channel;
+    stretch_start <= back_from_state ? start_back : start_peak;
+    stretch_end <= end_previous ? start_peak : end_now;
+    stretch_near <= end_previous ? state_near_previous : state_near_now;
+    stretch_later <= back_from_state ? state_later_back : state_later_peak;
+    stretch_window_start <= state_window_start;
+  end
+
+  // Stage 2 reads the run state that stage 3 writes, and the crowd window that the join writes,
+  // so no stage may hold a check of a channel whose check is one or two stages ahead.
+  property one_check_per_channel;
+    @(posedge clk) disable iff (!rst_n)
+      !(check_valid && state_valid && check_channel == state_channel)
+      && !(check_valid && stretch_valid && check_channel == stretch_channel)
+      && !(state_valid && stretch_valid && state_channel == stretch_channel);
+  endproperty
+
+  assert property (one_check_per_channel)
+    else $error("two checks of one channel in adjacent stages of the crowd check");
+
+  // A crowd window is dropped 1,024 samples after its end, when no later stretch can join it any
+  // more, a cycle after the slot that finds it unless a stretch comes to it in that slot. The slot
+  // is registered first, and the flag leaves two cycles after the slot.
+  localparam logic [15:0] CROWD_HOLD = 16'd1024;
+  localparam logic [15:0] DELAY_SAMPLES = 16'd1024;
+
+  logic [12:0] joined_start;
+  logic        stretch_joins;
+  logic        crowd_slot_valid;
+  logic [1:0]  crowd_slot_channel;
+  logic [15:0] crowd_slot_m;
+  logic [15:0] slot_crowd_start;
+  logic [15:0] slot_crowd_end;
+  logic [3:0]  crowd_drop;
+
+  // A channel's stretches come with growing k, so a window's end is never past the next
+  // stretch's end, and the joined window ends where the stretch does.
+  assign stretch_joins = crowd_live[stretch_channel] && stretch_near;
+  assign joined_start = (stretch_joins && stretch_later) ? stretch_window_start : stretch_start;
+  assign slot_crowd_start = {crowd_start[crowd_slot_channel], 3'd0};
+  assign slot_crowd_end = {crowd_end[crowd_slot_channel], 3'd0};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crowd_slot_valid <= 1'b0;
+    end else begin
+      crowd_slot_valid <= slot_valid && !path_clear;
+    end
+  end
+
+  // read only with crowd_slot_valid, so they need no reset
+  always_ff @(posedge clk) begin
+    crowd_slot_channel <= slot_channel;
+    crowd_slot_m <= slot_index - DELAY_SAMPLES;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int c = 0; c < 4; c++) begin
+        crowd_start[c] <= '0;
+        crowd_end[c] <= '0;
+      end
+      crowd_live <= '0;
+      crowd_drop <= '0;
+      crowd_blank <= 1'b0;
+    end else if (path_clear) begin
+      crowd_live <= '0;
+      crowd_drop <= '0;
+      crowd_blank <= 1'b0;
+    end else begin
+      for (int c = 0; c < 4; c++) begin
+        crowd_drop[c] <= crowd_slot_valid && crowd_slot_channel == 2'(c)
+                         && crowd_slot_m == {crowd_end[c], 3'd0} + CROWD_HOLD
+                         && !(stretch_valid && stretch_channel == 2'(c));
+        if (stretch_valid && stretch_channel == 2'(c)) begin
+          crowd_start[c] <= joined_start;
+          crowd_end[c] <= stretch_end;
+          crowd_live[c] <= 1'b1;
+        end else if (crowd_drop[c]) begin
+          crowd_live[c] <= 1'b0;
+        end
+      end
+      crowd_blank <= crowd_slot_valid && crowd_live[crowd_slot_channel]
+                     && signed'(crowd_slot_m - slot_crowd_start) >= 16'sd0
+                     && signed'(slot_crowd_end - crowd_slot_m) >= 16'sd0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/pcu_pair_test.sv b/rtl/pcu_pair_test.sv
--- a/rtl/pcu_pair_test.sv
+++ b/rtl/pcu_pair_test.sv
@@ -195,6 +195,17 @@
     end
   end
 
+  // The peak was decided a cycle before peak_valid, with the configuration of that cycle. A load
+  // between the two must not reach the pair test of this peak. The copy is read only with
+  // peak_valid, so it needs no reset.
+  logic [15:0] decided_threshold;
+  logic [7:0]  decided_alpha;
+
+  always_ff @(posedge clk) begin
+    decided_threshold <= cfg_threshold;
+    decided_alpha <= cfg_alpha;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= 4'd0;
@@ -216,8 +227,8 @@
         pending_y[peak_channel] <= peak_y;
         pending_noise[peak_channel] <= noise[peak_channel][21:6];
         pending_history[peak_channel] <= peak_history;
-        pending_threshold[peak_channel] <= cfg_threshold;
-        pending_alpha[peak_channel] <= cfg_alpha;
+        pending_threshold[peak_channel] <= decided_threshold;
+        pending_alpha[peak_channel] <= decided_alpha;
       end
     end
   end
diff -ruN a/rtl/pcu_report_fifo.sv b/rtl/pcu_report_fifo.sv
--- a/rtl/pcu_report_fifo.sv
+++ b/rtl/pcu_report_fifo.sv
@@ -1,5 +1,5 @@
 module pcu_report_fifo #(
-  parameter int WIDTH = 61
+  parameter int WIDTH = 62
 ) (
   input  logic             sample_clk,
   input  logic             sample_rst_n,
