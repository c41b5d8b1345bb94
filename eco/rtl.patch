diff -ruN a/rtl/pcu.sv b/rtl/pcu.sv
--- a/rtl/pcu.sv	2026-12-21 09:52:25.863256664 +0000
+++ b/rtl/pcu.sv	2026-12-21 09:53:32.276586543 +0000
@@ -111,6 +111,8 @@
     .clk            (sample_clk),
     .rst_n          (rst_n),
     .scan_enable    (scan_enable),
+    .test_mode      (test_mode),
+    .reset_released (sample_released),
     .bist_enable    (bist_enable),
     .bist_select    (bist_select),
     .bist_men       (bist_men),
@@ -297,6 +299,7 @@
   logic [15:0] bind_p;
   logic [1:0]  bind_label;
   logic        bind_no_context;
+  logic        bind_unresolved;
   logic [23:0] bind_freq;
   logic [11:0] bind_amp;
   logic [23:0] bind_phase;
@@ -323,6 +326,7 @@
     .bind_p            (bind_p),
     .bind_label        (bind_label),
     .bind_no_context   (bind_no_context),
+    .bind_unresolved   (bind_unresolved),
     .bind_freq         (bind_freq),
     .bind_amp          (bind_amp),
     .bind_phase        (bind_phase)
@@ -338,7 +342,7 @@
   logic [1:0]             lane_bind_channel;
   logic [3:0]             lane_bind_record;
   logic                   report_valid;
-  logic [60:0]            report_data;
+  logic [61:0]            report_data;
   logic                   ovf_event;
   logic                   window_blank;
   logic [LANES-1:0][3:0]  lane_read_index;
@@ -367,6 +371,7 @@
     .bind_p            (bind_p),
     .bind_label        (bind_label),
     .bind_no_context   (bind_no_context),
+    .bind_unresolved   (bind_unresolved),
     .bind_freq         (bind_freq),
     .bind_amp          (bind_amp),
     .bind_phase        (bind_phase),
@@ -480,7 +485,7 @@
   logic [4:0]       record_limit;
   logic             update_request;
   logic             update_busy;
-  logic [60:0]      report_head;
+  logic [61:0]      report_head;
   logic [4:0]       report_level;
   logic             report_pending;
   logic             report_pop;
diff -ruN a/rtl/pcu_ahb.sv b/rtl/pcu_ahb.sv
--- a/rtl/pcu_ahb.sv	2026-12-21 09:52:25.863449500 +0000
+++ b/rtl/pcu_ahb.sv	2026-12-21 10:03:14.816738806 +0000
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
--- a/rtl/pcu_binder.sv	2026-12-21 09:52:25.863525222 +0000
+++ b/rtl/pcu_binder.sv	2026-12-21 09:52:53.918304059 +0000
@@ -16,6 +16,7 @@
   input  logic [15:0]           bind_p,
   input  logic [1:0]            bind_label,
   input  logic                  bind_no_context,
+  input  logic                  bind_unresolved,
   input  logic [23:0]           bind_freq,
   input  logic [11:0]           bind_amp,
   input  logic [23:0]           bind_phase,
@@ -40,7 +41,7 @@
 
   // report and overflow event
   output logic                  report_valid,
-  output logic [60:0]           report_data,
+  output logic [61:0]           report_data,
   output logic                  ovf_event,
 
   // blanking flag of the slot's output sample
@@ -48,7 +49,6 @@
 );
 
   localparam logic [15:0] REPLICA_LEAD = 16'd320;
-  localparam logic [15:0] REPLICA_TAIL = 16'd319;
   localparam logic [15:0] MERGE_LEAD = 16'd336;
   localparam logic [15:0] DELAY_SAMPLES = 16'd1024;
   localparam logic [15:0] WINDOW_HOLD = 16'd64;
@@ -63,6 +63,7 @@
   logic [15:0]          bound_p;
   logic [1:0]           bound_label;
   logic                 bound_no_context;
+  logic                 bound_unresolved;
   logic [23:0]          bound_freq;
   logic [11:0]          bound_amp;
   logic [23:0]          bound_phase;
@@ -152,6 +153,7 @@
       bound_p <= '0;
       bound_label <= '0;
       bound_no_context <= 1'b0;
+      bound_unresolved <= 1'b0;
       bound_freq <= '0;
       bound_amp <= '0;
       bound_phase <= '0;
@@ -164,10 +166,11 @@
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
@@ -222,6 +225,7 @@
   assign report_valid = bound_valid;
   assign ovf_event = bound_valid && bound_overflow;
   assign report_data = {
+    bound_unresolved,
     bound_no_context ? 12'd0 : bound_amp,
     bound_no_context ? 24'd0 : bound_freq,
     bound_overflow ? 4'd0 : bound_record,
@@ -263,10 +267,14 @@
   logic [3:0]  window_live;
   logic [3:0]  window_started;
 
-  logic bind_update;
-  logic merge;
+  logic        bind_update;
+  logic        merge;
+  logic [15:0] replica_tail;
 
+  // The span of an unresolved peak ends 64 samples later (383 instead of
+  // 319), which takes bit 6 alone.
   assign bind_update = bound_valid && bound_overflow;
+  assign replica_tail = {9'd2, bound_unresolved, 6'd63};
   assign merge = window_live[bound_channel]
                  && signed'(window_end[bound_channel] - (bound_p - MERGE_LEAD)) >= 16'sd0;
 
@@ -302,7 +310,7 @@
           window_live[c] <= 1'b0;
           window_started[c] <= 1'b0;
         end else if (bind_update && bound_channel == 2'(c)) begin
-          window_end[c] <= bound_p + REPLICA_TAIL;
+          window_end[c] <= bound_p + replica_tail;
           if (!merge) begin
             window_start[c] <= bound_p - REPLICA_LEAD;
             window_live[c] <= 1'b1;
diff -ruN a/rtl/pcu_bist.sv b/rtl/pcu_bist.sv
--- a/rtl/pcu_bist.sv	2026-12-21 09:52:25.863604037 +0000
+++ b/rtl/pcu_bist.sv	2026-12-21 09:53:32.275861394 +0000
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
--- a/rtl/pcu_cordic.sv	2026-12-21 09:52:25.863802814 +0000
+++ b/rtl/pcu_cordic.sv	2026-12-21 09:52:29.144454091 +0000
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
--- a/rtl/pcu_est_channel.sv	2026-12-21 09:52:25.863985430 +0000
+++ b/rtl/pcu_est_channel.sv	2026-12-21 09:57:12.118262651 +0000
@@ -22,6 +22,7 @@
   output logic [15:0] bind_p,
   output logic [1:0]  bind_label,
   output logic        bind_no_context,
+  output logic        bind_unresolved,
   output logic [23:0] bind_freq,
   output logic [11:0] bind_amp,
   output logic [23:0] bind_phase
@@ -36,6 +37,9 @@
   logic        result_write;
   logic [23:0] est_angle;
   logic [11:0] est_amp;
+  logic [11:0] square_factor;
+  logic        verdict_write;
+  logic        est_unresolved;
 
   pcu_est_queue u_queue (
     .clk             (clk),
@@ -53,6 +57,9 @@
     .result_write    (result_write),
     .est_angle       (est_angle),
     .est_amp         (est_amp),
+    .square_factor   (square_factor),
+    .verdict_write   (verdict_write),
+    .est_unresolved  (est_unresolved),
     .job_valid       (job_valid),
     .job_p           (job_p),
     .job_freq        (job_freq),
@@ -60,6 +67,7 @@
     .bind_p          (bind_p),
     .bind_label      (bind_label),
     .bind_no_context (bind_no_context),
+    .bind_unresolved (bind_unresolved),
     .bind_freq       (bind_freq),
     .bind_amp        (bind_amp),
     .bind_phase      (bind_phase)
@@ -88,6 +96,9 @@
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
--- a/rtl/pcu_est_context.sv	2026-12-21 09:52:25.864039779 +0000
+++ b/rtl/pcu_est_context.sv	2026-12-21 09:52:42.629906638 +0000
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
--- a/rtl/pcu_est_engine.sv	2026-12-21 09:52:25.864156852 +0000
+++ b/rtl/pcu_est_engine.sv	2026-12-21 10:00:50.492946093 +0000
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
--- a/rtl/pcu_est_queue.sv	2026-12-21 09:52:25.864221764 +0000
+++ b/rtl/pcu_est_queue.sv	2026-12-21 09:57:12.119557637 +0000
@@ -17,6 +17,9 @@
   input  logic        result_write,
   input  logic [23:0] est_angle,
   input  logic [11:0] est_amp,
+  output logic [11:0] square_factor,
+  input  logic        verdict_write,
+  input  logic        est_unresolved,
   output logic        job_valid,
   output logic [9:0]  job_p,
   output logic [23:0] job_freq,
@@ -25,6 +28,7 @@
   output logic [15:0] bind_p,
   output logic [1:0]  bind_label,
   output logic        bind_no_context,
+  output logic        bind_unresolved,
   output logic [23:0] bind_freq,
   output logic [11:0] bind_amp,
   output logic [23:0] bind_phase
@@ -47,6 +51,8 @@
   logic [23:0] context_freq  [2];
   logic [11:0] context_amp   [2];
   logic [23:0] context_phase [2];
+  logic [1:0]  context_unresolved;
+  logic        verdict_context;
 
   // slot events
   logic       bind_hit;
@@ -217,17 +223,20 @@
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
 
@@ -241,6 +250,18 @@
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
   // bind request, zero estimate without a context
   logic head_context;
 
@@ -249,6 +270,7 @@
   assign bind_p          = entry_p[head];
   assign bind_label      = entry_label[head];
   assign bind_no_context = !head_owned;
+  assign bind_unresolved = head_owned && context_unresolved[head_context];
   assign bind_freq       = head_owned ? context_freq[head_context] : 24'd0;
   assign bind_amp        = head_owned ? context_amp[head_context] : 12'd0;
   assign bind_phase      = head_owned ? context_phase[head_context] : 24'd0;
diff -ruN a/rtl/pcu_estimator.sv b/rtl/pcu_estimator.sv
--- a/rtl/pcu_estimator.sv	2026-12-21 09:52:25.864355164 +0000
+++ b/rtl/pcu_estimator.sv	2026-12-21 09:52:48.503605811 +0000
@@ -24,6 +24,7 @@
   output logic [15:0]      bind_p,
   output logic [1:0]       bind_label,
   output logic             bind_no_context,
+  output logic             bind_unresolved,
   output logic [23:0]      bind_freq,
   output logic [11:0]      bind_amp,
   output logic [23:0]      bind_phase
@@ -78,6 +79,7 @@
   logic [3:0][15:0]  channel_p;
   logic [3:0][1:0]   channel_label;
   logic [3:0]        channel_no_context;
+  logic [3:0]        channel_unresolved;
   logic [3:0][23:0]  channel_freq;
   logic [3:0][11:0]  channel_amp;
   logic [3:0][23:0]  channel_phase;
@@ -103,6 +105,7 @@
       .bind_p          (channel_p[c]),
       .bind_label      (channel_label[c]),
       .bind_no_context (channel_no_context[c]),
+      .bind_unresolved (channel_unresolved[c]),
       .bind_freq       (channel_freq[c]),
       .bind_amp        (channel_amp[c]),
       .bind_phase      (channel_phase[c])
@@ -114,6 +117,7 @@
   logic [15:0] merged_p;
   logic [1:0]  merged_label;
   logic        merged_no_context;
+  logic        merged_unresolved;
   logic [23:0] merged_freq;
   logic [11:0] merged_amp;
   logic [23:0] merged_phase;
@@ -123,6 +127,7 @@
     merged_p          = '0;
     merged_label      = '0;
     merged_no_context = 1'b0;
+    merged_unresolved = 1'b0;
     merged_freq       = '0;
     merged_amp        = '0;
     merged_phase      = '0;
@@ -132,6 +137,7 @@
         merged_p          = merged_p | channel_p[c];
         merged_label      = merged_label | channel_label[c];
         merged_no_context = merged_no_context | channel_no_context[c];
+        merged_unresolved = merged_unresolved | channel_unresolved[c];
         merged_freq       = merged_freq | channel_freq[c];
         merged_amp        = merged_amp | channel_amp[c];
         merged_phase      = merged_phase | channel_phase[c];
@@ -146,6 +152,7 @@
       bind_p          <= '0;
       bind_label      <= '0;
       bind_no_context <= 1'b0;
+      bind_unresolved <= 1'b0;
       bind_freq       <= '0;
       bind_amp        <= '0;
       bind_phase      <= '0;
@@ -155,6 +162,7 @@
       bind_p          <= '0;
       bind_label      <= '0;
       bind_no_context <= 1'b0;
+      bind_unresolved <= 1'b0;
       bind_freq       <= '0;
       bind_amp        <= '0;
       bind_phase      <= '0;
@@ -164,6 +172,7 @@
       bind_p          <= merged_p;
       bind_label      <= merged_label;
       bind_no_context <= merged_no_context;
+      bind_unresolved <= merged_unresolved;
       bind_freq       <= merged_freq;
       bind_amp        <= merged_amp;
       bind_phase      <= merged_phase;
diff -ruN a/rtl/pcu_report_fifo.sv b/rtl/pcu_report_fifo.sv
--- a/rtl/pcu_report_fifo.sv	2026-12-21 09:52:25.865147575 +0000
+++ b/rtl/pcu_report_fifo.sv	2026-12-21 09:52:53.918595141 +0000
@@ -1,5 +1,5 @@
 module pcu_report_fifo #(
-  parameter int WIDTH = 61
+  parameter int WIDTH = 62
 ) (
   input  logic             sample_clk,
   input  logic             sample_rst_n,
