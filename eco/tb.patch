diff -ruN a/tb/pcu_tb.sv b/tb/pcu_tb.sv
--- a/tb/pcu_tb.sv
+++ b/tb/pcu_tb.sv
@@ -146,6 +146,7 @@
 
   // clocks
   real sample_period = 6.1094;
+  int sample_edge = 0;
 
   initial begin
     sample_clk = 1'b0;
@@ -156,17 +157,30 @@
     end
   end
 
+  // A run can hold fabric_clk low from its next falling edge and raise it a fixed time after a
+  // chosen sample edge, so that the two clocks meet in the same phase every time it does.
+  localparam real FABRIC_RESTART_DELAY = 1.0;
+
+  int fabric_restart_edge = -1;
+  bit fabric_restart_late = 0;
+
   initial begin
     fabric_clk = 1'b0;
     #2.345;
     forever begin
       #(FABRIC_PERIOD / 2.0);
       fabric_clk = ~fabric_clk;
+      if (fabric_clk == 1'b0 && fabric_restart_edge >= 0) begin
+        if (sample_edge >= fabric_restart_edge)
+          fabric_restart_late = 1;
+        wait (sample_edge >= fabric_restart_edge);
+        #(FABRIC_RESTART_DELAY);
+        fabric_restart_edge = -1;
+        fabric_clk = 1'b1;
+      end
     end
   end
 
-  int sample_edge = 0;
-
   always @(posedge sample_clk) sample_edge = sample_edge + 1;
 
   // failures and the end of a run
@@ -395,6 +409,7 @@
   bit stream_request = 0;
   bit stream_stop = 0;
   bit stream_done = 1;
+  bit stream_output_checked = 1;
 
   task automatic drive_sample(input logic [31:0] word);
     sample_in_valid = word[26];
@@ -432,7 +447,7 @@
         if (line == 0) begin
           stream_start_edge = sample_edge + 1;
           check_base = stream_start_edge + LATENCY;
-          check_count = case_lines;
+          check_count = stream_output_checked ? case_lines : 0;
           stream_started = 1;
           latency_seen = 0;
           valid_outputs = 0;
@@ -809,6 +824,7 @@
 
   // reports
   int reports_read = 0;
+  int reports_unresolved = 0;
   int report_match = 0;
   bit reader_in_order = 1;
   int reader_limit = MAX_REPORTS;
@@ -835,6 +851,7 @@
 
   function automatic void reader_start(input bit in_order, input int limit);
     reports_read = 0;
+    reports_unresolved = 0;
     report_match = 0;
     reader_in_order = in_order;
     reader_limit = limit;
@@ -892,6 +909,8 @@
         word1 = transfer_rdata[1];
         word2 = transfer_rdata[2];
         reports_read++;
+        if (word0[25] === 1'b1)
+          reports_unresolved++;
         if (reader_in_order) begin
           if (report_match >= case_reports)
             fail($sformatf("case %s: report %0d (%h %h %h) beyond the %0d expected", case_name, report_match, word0, word1, word2, case_reports));
@@ -922,8 +941,11 @@
   int counters_order_errors = 0;
   int counters_overflow_total = 0;
   int counters_order_total = 0;
+  int counters_lost = 0;
 
-  task automatic check_counters(input int overflows, input int order_errors, input int overflow_total, input int order_total);
+  task automatic check_counters(input int overflows, input int order_errors, input int overflow_total, input int order_total,
+                                input int lost = 0);
+    counters_lost = lost;
     counters_overflows = overflows;
     counters_order_errors = order_errors;
     counters_overflow_total = overflow_total;
@@ -939,11 +961,12 @@
       wait (counters_request);
       ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, counters_overflow_total & 32'hFFFF);
       ahb_check("ORDER_COUNT", ADDR_ORDER_COUNT, counters_order_total & 32'hFFFF);
-      ahb_check("LOST_COUNT", ADDR_LOST_COUNT, 32'd0);
+      ahb_check("LOST_COUNT", ADDR_LOST_COUNT, counters_lost & 32'hFF);
       read_status(status);
       if (status[12:8] != 5'd0)
         fail($sformatf("report FIFO holds %0d reports after the last was read", status[12:8]));
-      wanted = (counters_overflows != 0 ? IRQ_OVERFLOW : 32'd0) | (counters_order_errors != 0 ? IRQ_ORDER : 32'd0);
+      wanted = (counters_overflows != 0 ? IRQ_OVERFLOW : 32'd0) | (counters_order_errors != 0 ? IRQ_ORDER : 32'd0) |
+               (counters_lost != 0 ? IRQ_LOST : 32'd0);
       ahb_check("IRQ_STATUS", ADDR_IRQ_STATUS, wanted);
       check_irq(wanted != 0, "with every source enabled");
       ahb_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
@@ -1004,6 +1027,7 @@
 
   // pulses at the output against the clean stream
   int case_cancelled = 0;
+  bit cancelled [MAX_PULSES];
   bit crowd_check = 1;
 
   function automatic int pulse_channel(input int index);
@@ -1023,15 +1047,15 @@
   endfunction
 
   // larger of the I and Q differences from the clean sample
-  function automatic int slot_residual(input int slot);
+  function automatic int word_residual(input logic [27:0] word, input int slot);
     int output_i;
     int output_q;
     int clean_i;
     int clean_q;
     int residual_i;
     int residual_q;
-    output_i = $signed(observed[slot][24:13]);
-    output_q = $signed(observed[slot][12:1]);
+    output_i = $signed(word[24:13]);
+    output_q = $signed(word[12:1]);
     clean_i = $signed(clean[slot][23:12]);
     clean_q = $signed(clean[slot][11:0]);
     residual_i = output_i > clean_i ? output_i - clean_i : clean_i - output_i;
@@ -1039,6 +1063,10 @@
     return residual_i > residual_q ? residual_i : residual_q;
   endfunction
 
+  function automatic int slot_residual(input int slot);
+    return word_residual(observed[slot], slot);
+  endfunction
+
   // a pulse counts only when its whole span was checked in this stream
   function automatic bit pulse_checked(input int index);
     return pulse_first(index) >= 0 && pulse_first(index) <= pulse_last(index) &&
@@ -1129,7 +1157,6 @@
 
   function automatic void measure_pulses();
     bit checked [MAX_PULSES];
-    bit cancelled [MAX_PULSES];
     int slot;
     int residual;
     int worst;
@@ -1186,6 +1213,130 @@
       check_crowd(checked, 0, 1, record_capacity, "records");
   endfunction
 
+  // samples of the listed pulse spans that are neither cancelled nor zeroed and flagged
+  int case_uncovered = 0;
+  int case_flagged = 0;
+
+  function automatic bit word_uncovered(input logic [27:0] word, input int slot);
+    if (word[0] === 1'b1)
+      return word[24:1] !== 24'd0;
+    return word[0] !== 1'b0 || word_residual(word, slot) > residual_limit;
+  endfunction
+
+  function automatic void count_uncovered();
+    int first;
+    int last;
+    int slot;
+    bit covered;
+    case_uncovered = 0;
+    case_flagged = 0;
+    for (int channel = 0; channel < 4; channel++) begin
+      first = -1;
+      last = -1;
+      for (int index = 0; index < case_pulses; index++) begin
+        if (!pulse_checked(index) || pulse_channel(index) != channel)
+          continue;
+        if (first < 0 || pulse_first(index) < first)
+          first = pulse_first(index);
+        if (pulse_last(index) > last)
+          last = pulse_last(index);
+      end
+      for (int sample = first; sample <= last && first >= 0; sample++) begin
+        covered = 0;
+        for (int index = 0; index < case_pulses; index++)
+          if (pulse_checked(index) && pulse_channel(index) == channel &&
+              pulse_first(index) <= sample && sample <= pulse_last(index))
+            covered = 1;
+        slot = sample_slot(channel, sample);
+        if (!covered || expected[slot][27] !== 1'b1)
+          continue;
+        if (observed[slot][0] === 1'b1)
+          case_flagged++;
+        if (word_uncovered(observed[slot], slot))
+          case_uncovered++;
+      end
+    end
+    $display("case %s: %0d samples of the pulse spans flagged, %0d neither cancelled within %0d nor zeroed and flagged",
+             case_name, case_flagged, case_uncovered, residual_limit);
+    if (case_uncovered > 0)
+      fail($sformatf("case %s: %0d samples of the pulse spans are neither cancelled nor zeroed and flagged", case_name, case_uncovered));
+  endfunction
+
+  // records that no report of the case bound keep their reset value
+  task automatic check_unbound_records();
+    bit bound [16];
+    int checked;
+    foreach (bound[index])
+      bound[index] = 0;
+    for (int index = 0; index < case_reports; index++)
+      if (!report_words[3 * index][20])
+        bound[report_words[3 * index][24:21]] = 1;
+    checked = 0;
+    for (int index = 0; index < 16; index++) begin
+      if (bound[index])
+        continue;
+      ahb_write(ADDR_RECORD_SELECT, index);
+      wait_status_set(STATUS_RECORD_READY, "a record read");
+      transfers_clear();
+      transfer_add(0, ADDR_RECORD0, 32'd0);
+      transfer_add(0, ADDR_RECORD1, 32'd0);
+      transfer_add(0, ADDR_RECORD2, 32'd0);
+      ahb_run();
+      expect_okay_all("record read");
+      expect_equal($sformatf("case %s: unbound record %0d", case_name, index),
+                   {transfer_rdata[2], transfer_rdata[1], transfer_rdata[0]}, 96'd0);
+      checked++;
+    end
+    $display("unbound records checked: %0d", checked);
+  endtask
+
+  // The first unresolved report from the 17th on finds the FIFO full: reading stops 16 reports
+  // before it and resumes once it is dropped, so the rest must arrive in order without it.
+  localparam int FIFO_DEPTH = 16;
+  localparam int LOST_SETTLE = 128;
+  localparam int LOST_CLEARANCE = 400;
+
+  bit case_fifo_hold = 0;
+  int case_lost = 0;
+
+  function automatic int held_report();
+    for (int index = FIFO_DEPTH; index < case_reports; index++)
+      if (report_words[3 * index][25])
+        return index;
+    return -1;
+  endfunction
+
+  task automatic hold_fifo_full(input int dropped);
+    logic [31:0] status;
+    logic [31:0] value;
+    int resume;
+    resume = report_bind_slot(dropped) + LOST_SETTLE;
+    if (dropped + 1 < case_reports && report_bind_slot(dropped + 1) < resume + LOST_CLEARANCE)
+      fail($sformatf("case %s: report %0d is bound too soon after the dropped report %0d", case_name, dropped + 1, dropped));
+    if (report_bind_slot(dropped) - report_bind_slot(dropped - 1) >= 96) begin
+      report_reader((report_bind_slot(dropped - 1) + report_bind_slot(dropped)) / 2);
+      read_status(status);
+      if (status[12:8] != 5'(FIFO_DEPTH))
+        fail($sformatf("case %s: report FIFO holds %0d reports before report %0d, expected %0d", case_name, status[12:8], dropped, FIFO_DEPTH));
+      ahb_check("LOST_COUNT before the report that finds the FIFO full", ADDR_LOST_COUNT, 32'd0);
+    end
+    report_reader(resume);
+    if (reports_read != dropped - FIFO_DEPTH)
+      fail($sformatf("case %s: %0d reports read before the FIFO was held, expected %0d", case_name, reports_read, dropped - FIFO_DEPTH));
+    read_status(status);
+    if (status[12:8] != 5'(FIFO_DEPTH))
+      fail($sformatf("case %s: report FIFO holds %0d reports after report %0d, expected %0d", case_name, status[12:8], dropped, FIFO_DEPTH));
+    ahb_check("LOST_COUNT after the report that found the FIFO full", ADDR_LOST_COUNT, 32'd1);
+    ahb_read(ADDR_IRQ_STATUS, value);
+    if (!value[3])
+      fail($sformatf("case %s: IRQ_STATUS %h without LOST after a report was dropped", case_name, value));
+    reader_limit = dropped;
+    report_reader(UNTIL_EMPTY);
+    report_match = dropped + 1;
+    reader_limit = MAX_REPORTS;
+    $display("case %s: report FIFO held full, report %0d dropped", case_name, dropped);
+  endtask
+
   // streams the loaded case with reports read as they come, then checks counts, counters and records
   bit case_request = 0;
   bit case_after_sample_reset = 0;
@@ -1204,9 +1355,14 @@
     logic [31:0] word0;
     logic [31:0] word1;
     logic [31:0] word2;
+    int dropped;
     forever begin
       wait (case_request);
-      reader_start(1, MAX_REPORTS);
+      dropped = case_fifo_hold ? held_report() : -1;
+      if (case_fifo_hold && dropped < 0)
+        fail($sformatf("case %s has no unresolved report after the first %0d", case_name, FIFO_DEPTH));
+      case_lost = dropped >= 0;
+      reader_start(1, dropped >= 0 ? dropped - FIFO_DEPTH : MAX_REPORTS);
       stream_start(case_lines);
       if (case_after_sample_reset) begin
         // nothing of the stream before the reset may be left in the FIFO
@@ -1221,12 +1377,14 @@
           fail($sformatf("report %h %h %h read after the sample reset, before any was bound", transfer_rdata[0], transfer_rdata[1], transfer_rdata[2]));
         ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
       end
+      if (dropped >= 0)
+        hold_fifo_full(dropped);
       report_reader(UNTIL_CHECKED);
       drain_reports();
       if (report_match != case_reports)
         fail($sformatf("case %s: %0d reports read, %0d expected", case_name, report_match, case_reports));
       check_counters(case_config[CFG_OVERFLOWS], case_config[CFG_ORDER_ERRORS],
-                     case_overflows_before + case_config[CFG_OVERFLOWS], case_order_before + case_config[CFG_ORDER_ERRORS]);
+                     case_overflows_before + case_config[CFG_OVERFLOWS], case_order_before + case_config[CFG_ORDER_ERRORS], case_lost);
       check_records();
       measure_pulses();
       $display("case %s: %0d slots checked, %0d valid, %0d blanked, %0d reports", case_name, check_count, valid_outputs, blank_outputs, report_match);
@@ -1241,12 +1399,14 @@
       $display("FIGURE latency_cycles %0d", latency_first);
   endtask
 
-  task automatic run_case(input string name);
+  task automatic run_case(input string name, input bit fifo_hold = 0);
     reset_both();
     load_case(name);
     program_config();
     ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
+    case_fifo_hold = fifo_hold;
     stream_and_check();
+    case_fifo_hold = 0;
     print_latency();
   endtask
 
@@ -1330,10 +1490,12 @@
   endfunction
 
   // one command a cycle; read data is checked three edges after the edge that captured it
-  task automatic bist_run();
+  task automatic bist_run(input bit from_now = 0);
     for (int step = 0; step < command_total + 4; step++) begin
-      @(posedge sample_clk);
-      #(DRIVE_DELAY);
+      if (step > 0 || !from_now) begin
+        @(posedge sample_clk);
+        #(DRIVE_DELAY);
+      end
       if (bist_ready !== 1'b1)
         fail("bist_ready fell during the BIST test");
       if (step >= 4 && command_check[step - 4]) begin
@@ -1370,19 +1532,96 @@
       fail("workload not bit-exact and unflagged, overlapping_pulses not reported");
   endtask
 
-  // eight and nine overlapping pulses in one channel
-  // The outputs are held bit-exact to the reference, and the count of pulses cancelled is measured.
-  // The lane and record check is off: the detector does not resolve these pulses, and the
-  // specification gives unresolved pulses one replica and no flag (Limits of the design).
+  // eight and nine overlapping pulses in one channel and two crowds that reach far before their first
+  // peak or after their last, then crowds at a lane or record limit, a resolved pair near the
+  // criterion and a crowd inside a bound pulse's estimate window
+  // Each crowded case leaves its peaks unresolved, so the lane and record check applies and every
+  // sample of the listed spans must be cancelled or zeroed and flagged. The bound pulse keeps a
+  // replica that the crowd spoils, and the crowd's window, set ahead of its bind, must cover it.
   task automatic test_crowd();
+    string crowded [4];
+    string limited [4];
+    string spread [5];
     int best;
-    crowd_check = 0;
-    run_case("eight_pulses");
-    best = case_cancelled;
-    run_case("nine_pulses");
-    if (case_cancelled > best)
-      best = case_cancelled;
+    int uncovered;
+    crowded = '{"eco1/eight_pulses", "eco1/nine_pulses", "eco1/leading_edge", "eco1/trailing_edge"};
+    crowd_check = 1;
+    best = 0;
+    uncovered = 0;
+    foreach (crowded[index]) begin
+      run_case(crowded[index]);
+      if (case_cancelled > best)
+        best = case_cancelled;
+      count_uncovered();
+      uncovered += case_uncovered;
+      check_unbound_records();
+    end
+
+    // the records case holds the report FIFO full
+    limited = '{"eco1/lanes_crowd", "eco1/records_crowd", "eco1/pair_margin", "eco1/bound_crowd"};
+    foreach (limited[index]) begin
+      run_case(limited[index], limited[index] == "eco1/records_crowd");
+      count_uncovered();
+      uncovered += case_uncovered;
+      check_unbound_records();
+    end
+
+    // crowds that reach before their only unresolved peak's window, that keep a bound first peak, or
+    // whose only peak is kept, and crowds on one carrier whose peaks are all kept: every sample of
+    // their spans must still be cancelled or zeroed and flagged
+    spread = '{"eco1/crowd_start", "eco1/crowd_kept", "eco1/crowd_lone", "eco1/carrier_kept", "eco1/carrier_start"};
+    foreach (spread[index]) begin
+      run_case(spread[index]);
+      count_uncovered();
+      uncovered += case_uncovered;
+    end
     $display("FIGURE overlapping_pulses_per_channel %0d", best);
+    $display("FIGURE uncancelled_unflagged_samples %0d", uncovered);
+    test_resolution();
+  endtask
+
+  // most pulses of one channel live at once with every one cancelled, and their closest spacing
+  task automatic test_resolution();
+    int best;
+    int chosen;
+    int overlap;
+    int spacing;
+    int distance;
+    run_case("eco1/resolution");
+    best = 0;
+    chosen = -1;
+    for (int index = 0; index < case_pulses; index++) begin
+      if (!cancelled[index])
+        continue;
+      overlap = 0;
+      for (int other = 0; other < case_pulses; other++)
+        if (cancelled[other] && pulse_channel(other) == pulse_channel(index) &&
+            pulse_first(other) <= pulse_first(index) && pulse_first(index) <= pulse_last(other))
+          overlap++;
+      if (overlap > best) begin
+        best = overlap;
+        chosen = index;
+      end
+    end
+    spacing = 0;
+    for (int index = 0; index < case_pulses && chosen >= 0; index++)
+      for (int other = 0; other < case_pulses; other++) begin
+        if (other == index || !cancelled[index] || !cancelled[other] ||
+            pulse_channel(index) != pulse_channel(chosen) || pulse_channel(other) != pulse_channel(chosen) ||
+            pulse_first(index) > pulse_first(chosen) || pulse_first(chosen) > pulse_last(index) ||
+            pulse_first(other) > pulse_first(chosen) || pulse_first(chosen) > pulse_last(other))
+          continue;
+        distance = pulse_first(other) - pulse_first(index);
+        if (distance > 0 && (spacing == 0 || distance < spacing))
+          spacing = distance;
+      end
+    if (chosen >= 0)
+      $display("case %s: %0d cancelled pulses live at once in channel %0d, %0d samples apart at the closest",
+               case_name, best, pulse_channel(chosen), spacing);
+    if (best != case_cancelled || best != case_config[CFG_OVERLAP])
+      fail($sformatf("case %s: %0d cancelled pulses live at once in one channel, the model gives %0d",
+                     case_name, best, case_config[CFG_OVERLAP]));
+    $display("FIGURE resolved_pulses_per_channel %0d", best);
   endtask
 
   task automatic test_overflow();
@@ -1390,6 +1629,33 @@
     if (case_config[CFG_OVERFLOWS] == 0 || blank_outputs == 0)
       fail($sformatf("case overflow has %0d overflows and %0d blanked outputs, both must be nonzero",
                      case_config[CFG_OVERFLOWS], blank_outputs));
+    test_noise();
+  endtask
+
+  // unresolved reports of the case as the model wrote them
+  function automatic int expected_unresolved();
+    int count;
+    count = 0;
+    for (int index = 0; index < case_reports; index++)
+      if (report_words[3 * index][25])
+        count++;
+    return count;
+  endfunction
+
+  // detections on noise alone and weak pulses on noise, where the criterion depends on the noise
+  task automatic test_noise();
+    string noisy [4];
+    string name;
+    noisy = '{"eco1/noise_8", "eco1/noise_32", "eco1/weak_pulses_80", "eco1/weak_pulses_128"};
+    foreach (noisy[index]) begin
+      run_case(noisy[index]);
+      check_unbound_records();
+      name = noisy[index].substr(5, noisy[index].len() - 1);
+      $display("case %s: %0d of %0d reports unresolved", case_name, reports_unresolved, report_match);
+      if (reports_unresolved != expected_unresolved())
+        fail($sformatf("case %s: %0d reports unresolved, the model gives %0d", case_name, reports_unresolved, expected_unresolved()));
+      $display("FIGURE unresolved_flags_%s %0d", name, reports_unresolved);
+    end
   endtask
 
   task automatic test_pairs();
@@ -1404,9 +1670,189 @@
       fail("case pairs has no labelled report");
   endtask
 
+  // A configuration update meets a peak's decision. Every pulse of eco1/pair_update after the first
+  // is one trial: THRESHOLD 0xFFFF and UPDATE go out at a moment that steps one sample cycle a
+  // trial, and the case's THRESHOLD and UPDATE follow once the decision has passed. A peak found
+  // before the update lands keeps the configuration it was found with, so its report must be the
+  // model's, label included.
+  // The peak's correlator value is complete with input sample p + 135, and the specification puts
+  // its detection at about p + 143. With a decimated sample to spare, the decision falls in slots
+  // 4p + 541 to 4p + 604 of the peak's channel. The update lands 10 to 17 cycles after the edge that
+  // restarts the fabric clock: UPDATE's data phase ends three fabric cycles later, the request may
+  // take two more to rise, and it then passes a two-stage synchronizer. Restart edges from slot
+  // 4p + 522 to 4p + 597 therefore put the update ahead of any such decision in the first trials and
+  // after it in the last.
+  localparam int UPDATE_SWEEP_FIRST = 522;
+  localparam int UPDATE_SWEEP_TRIALS = 76;
+  localparam int UPDATE_RESTORE = 640;
+  localparam int UPDATE_RESTART_LEAD = 12;
+  localparam int UPDATE_READ_MARGIN = 64;
+  localparam int UPDATE_RELEASE = 1344;
+
+  logic [31:0] update_word0 [MAX_REPORTS];
+  logic [31:0] update_word1 [MAX_REPORTS];
+  logic [31:0] update_word2 [MAX_REPORTS];
+  int update_reads = 0;
+
+  // reports as they come, until the FIFO is empty after a given sample edge
+  task automatic update_read_reports(input int until_edge);
+    logic [31:0] status;
+    forever begin
+      read_status(status);
+      if (status[12:8] != 5'd0 && update_reads < MAX_REPORTS) begin
+        transfers_clear();
+        transfer_add(0, ADDR_REPORT0, 32'd0);
+        transfer_add(0, ADDR_REPORT1, 32'd0);
+        transfer_add(0, ADDR_REPORT2, 32'd0);
+        ahb_run();
+        expect_okay_all("report read");
+        update_word0[update_reads] = transfer_rdata[0];
+        update_word1[update_reads] = transfer_rdata[1];
+        update_word2[update_reads] = transfer_rdata[2];
+        update_reads++;
+      end else if (sample_edge >= until_edge) begin
+        break;
+      end else begin
+        repeat (4) @(posedge fabric_clk);
+      end
+    end
+  endtask
+
+  task automatic test_pair_update();
+    bit found [MAX_REPORTS];
+    int release_slot [16];
+    int restart;
+    int base;
+    int next;
+    int model;
+    int record;
+    int records;
+    logic [31:0] wanted;
+    int with_report;
+    int without_report;
+    int first_found;
+    int last_lost;
+    reset_both();
+    load_case("eco1/pair_update");
+    if (case_reports != UPDATE_SWEEP_TRIALS + 1) begin
+      fail($sformatf("case %s has %0d reports, the sweep needs %0d", case_name, case_reports, UPDATE_SWEEP_TRIALS + 1));
+      finish_run();
+    end
+    program_config();
+
+    // the output is not the model's once a peak is lost
+    idle_mode = IDLE_NONE;
+    stream_output_checked = 0;
+    update_reads = 0;
+    stream_start(case_lines);
+    wait (lines_driven > 0);
+    for (int trial = 0; trial < UPDATE_SWEEP_TRIALS; trial++) begin
+      base = stream_start_edge + sample_slot(report_words[3 * trial + 3][17:16], report_words[3 * trial + 3][15:0]);
+      restart = base + UPDATE_SWEEP_FIRST + trial;
+
+      // the update from a restarted fabric clock
+      wait (sample_edge >= restart - UPDATE_RESTART_LEAD);
+      fabric_restart_edge = restart;
+      wait (fabric_restart_edge < 0);
+      #(DRIVE_DELAY);
+      if (fabric_restart_late) begin
+        fail($sformatf("trial %0d: the fabric clock was restarted after sample edge %0d", trial, restart));
+        finish_run();
+      end
+      transfers_clear();
+      transfer_add(1, ADDR_THRESHOLD, 32'hFFFF);
+      transfer_add(1, ADDR_UPDATE, 32'd1);
+      ahb_run(1);
+      expect_okay_all("configuration update in the sweep");
+      wait_status_clear(STATUS_UPDATE_BUSY, "the update of a trial");
+
+      // the case's THRESHOLD again, for the next pulse
+      wait (sample_edge >= base + UPDATE_RESTORE);
+      transfers_clear();
+      transfer_add(1, ADDR_THRESHOLD, case_config[CFG_THRESHOLD]);
+      transfer_add(1, ADDR_UPDATE, 32'd1);
+      ahb_run();
+      expect_okay_all("configuration restored in the sweep");
+      wait_status_clear(STATUS_UPDATE_BUSY, "the update that restores THRESHOLD");
+      if (trial + 1 < UPDATE_SWEEP_TRIALS)
+        update_read_reports(stream_start_edge + sample_slot(report_words[3 * trial + 6][17:16], report_words[3 * trial + 6][15:0]) +
+                            UPDATE_SWEEP_FIRST + trial + 1 - UPDATE_RESTART_LEAD - UPDATE_READ_MARGIN);
+    end
+    wait (stream_done);
+    update_read_reports(stream_start_edge + report_bind_slot(case_reports - 1) + UPDATE_READ_MARGIN);
+
+    // each report against the model's peak of its time stamp, with the record that the binds of
+    // the peaks found leave free
+    foreach (found[index])
+      found[index] = 0;
+    foreach (release_slot[index])
+      release_slot[index] = 0;
+    records = case_config[CFG_RECORD_LIMIT] > 16 ? 16 : case_config[CFG_RECORD_LIMIT];
+    next = 0;
+    for (int index = 0; index < update_reads; index++) begin
+      model = -1;
+      for (int candidate = next; candidate < case_reports && model < 0; candidate++)
+        if (update_word0[index][17:0] === report_words[3 * candidate][17:0])
+          model = candidate;
+      if (model < 0) begin
+        fail($sformatf("case %s: report %h %h %h matches no peak of the model from report %0d on", case_name,
+                       update_word0[index], update_word1[index], update_word2[index], next));
+        continue;
+      end
+      next = model + 1;
+      found[model] = 1;
+      record = 0;
+      while (record < records && report_bind_slot(model) < release_slot[record])
+        record++;
+      if (record < records)
+        release_slot[record] = sample_slot(report_words[3 * model][17:16], report_words[3 * model][15:0] + UPDATE_RELEASE);
+      wanted = report_words[3 * model];
+      wanted[24:21] = 4'(record);
+      if (update_word0[index][19:18] !== wanted[19:18])
+        fail($sformatf("case %s: the peak at %0d reads label %0d where THRESHOLD %0d and ALPHA 0x%02h give %0d", case_name,
+                       wanted[15:0], update_word0[index][19:18], case_config[CFG_THRESHOLD], case_config[CFG_ALPHA], wanted[19:18]));
+      else if (update_word0[index] !== wanted || update_word1[index] !== report_words[3 * model + 1] ||
+               update_word2[index] !== report_words[3 * model + 2])
+        fail($sformatf("case %s: expected %h %h %h for the peak at %0d, read %h %h %h", case_name, wanted,
+                       report_words[3 * model + 1], report_words[3 * model + 2], wanted[15:0],
+                       update_word0[index], update_word1[index], update_word2[index]));
+    end
+    if (!found[0])
+      fail($sformatf("case %s: no report of the first peak, at %0d", case_name, report_words[0][15:0]));
+
+    // the sweep must straddle the decision, once
+    with_report = 0;
+    without_report = 0;
+    first_found = -1;
+    last_lost = -1;
+    for (int trial = 0; trial < UPDATE_SWEEP_TRIALS; trial++) begin
+      $display("trial %0d: update from slot 4p + %0d of the peak at %0d, %s", trial, UPDATE_SWEEP_FIRST + trial,
+               report_words[3 * trial + 3][15:0], found[trial + 1] ? "reported" : "not reported");
+      if (found[trial + 1]) begin
+        with_report++;
+        if (first_found < 0)
+          first_found = trial;
+      end else begin
+        without_report++;
+        last_lost = trial;
+      end
+    end
+    $display("case %s: update swept over slots 4p + %0d to 4p + %0d, %0d trials, %0d without the peak's report, %0d with it",
+             case_name, UPDATE_SWEEP_FIRST, UPDATE_SWEEP_FIRST + UPDATE_SWEEP_TRIALS - 1, UPDATE_SWEEP_TRIALS, without_report, with_report);
+    if (with_report == 0 || without_report == 0)
+      fail($sformatf("case %s: the sweep does not straddle the decision (%0d trials with the report, %0d without)",
+                     case_name, with_report, without_report));
+    else if (last_lost > first_found)
+      fail($sformatf("case %s: a peak is lost in trial %0d after one was found in trial %0d", case_name, last_lost, first_found));
+    ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, 32'd0);
+    ahb_check("LOST_COUNT", ADDR_LOST_COUNT, 32'd0);
+    stream_output_checked = 1;
+    print_latency();
+  endtask
+
   task automatic test_gaps();
     int gap_outputs;
-    run_case("gaps");
+    run_case("eco1/gaps");
     gap_outputs = 0;
     for (int line = 0; line < case_lines; line++)
       if (!expected[line][27])
@@ -1885,6 +2331,213 @@
     idle_mode = IDLE_ZERO;
     stream_and_check(overflows_before, order_before);
     print_latency();
+    test_bist_resets();
+  endtask
+
+  // sample resets during BIST
+  localparam int RESET_HOLD_EDGES = 12;
+  localparam int REENTRY_READY_EDGE = 8;
+
+  task automatic bist_idle();
+    bist_men = 1'b0;
+    bist_wen = 1'b0;
+    bist_ren = 1'b0;
+  endtask
+
+  localparam int HOLD_NONE = 0;
+  localparam int HOLD_FIRST = 1;
+  localparam int HOLD_LAST = 2;
+
+  // a write and its read-back twice on one SRAM, with the write that stays on the pins through a
+  // reset last before it or first after it
+  function automatic void build_reset_program(input int select, input int seed, input int hold);
+    logic [63:0] ones;
+    ones = 64'hFFFF_FFFF_FFFF_FFFF;
+    command_total = 0;
+    if (hold == HOLD_FIRST) begin
+      command_add(select, 1, 1, 0, 8'h5A, bist_pattern(select, 8'h5A, 60), ones);
+      command_add(select, 1, 0, 1, 8'h5A, 64'd0, 64'd0);
+    end
+    command_add(select, 1, 1, 0, 8'h3C, bist_pattern(select, 8'h3C, seed), ones);
+    command_add(select, 1, 0, 1, 8'h3C, 64'd0, 64'd0);
+    command_add(select, 1, 1, 0, 8'hC3, bist_pattern(select, 8'hC3, seed), ones);
+    command_add(select, 1, 0, 1, 8'hC3, 64'd0, 64'd0);
+    if (hold == HOLD_LAST)
+      command_add(select, 1, 1, 0, 8'h5A, bist_pattern(select, 8'h5A, 60), ones);
+  endfunction
+
+  // asserted at the current time, held, and released just after an edge
+  task automatic sample_reset_in_bist(input string phase, input bit enable_after, input bit keep_pins = 0);
+    sample_rst_n = 1'b0;
+    idle_mode = IDLE_VALID_LOW;
+    if (!keep_pins)
+      bist_idle();
+    #(OUTPUT_DELAY);
+    if (bist_ready !== 1'b0 || bist_dout !== 64'd0)
+      fail($sformatf("sample reset %s: bist_ready %b, bist_dout %h just after the reset fell, expected 0 and 0", phase, bist_ready, bist_dout));
+    for (int edge_count = 1; edge_count <= RESET_HOLD_EDGES; edge_count++) begin
+      @(posedge sample_clk);
+      #(DRIVE_DELAY);
+      if (bist_ready !== 1'b0 || bist_dout !== 64'd0)
+        fail($sformatf("sample reset %s: bist_ready %b, bist_dout %h at edge %0d of the reset", phase, bist_ready, bist_dout, edge_count));
+    end
+    bist_enable = enable_after;
+    sample_rst_n = 1'b1;
+  endtask
+
+  // bist_enable stays high through the release, and the edge count stops in the first cycle of bist_ready
+  task automatic bist_ready_after_release(input string phase, input int ready_wanted);
+    int ready_edge;
+    ready_edge = 0;
+    for (int edge_count = 1; edge_count <= REENTRY_READY_EDGE + 16 && ready_edge == 0; edge_count++) begin
+      @(posedge sample_clk);
+      #(DRIVE_DELAY);
+      if (bist_ready === 1'b1)
+        ready_edge = edge_count;
+      else if (bist_ready !== 1'b0)
+        fail($sformatf("sample reset %s: bist_ready is %b after the release", phase, bist_ready));
+    end
+    if (ready_edge == 0) begin
+      fail($sformatf("sample reset %s: bist_ready not high %0d edges after the release", phase, REENTRY_READY_EDGE + 16));
+      finish_run();
+    end
+    if (ready_edge != ready_wanted)
+      fail($sformatf("sample reset %s: bist_ready rose after edge %0d from the release, expected %0d", phase, ready_edge, ready_wanted));
+  endtask
+
+  // the first command goes out in the first cycle of bist_ready
+  task automatic bist_reenter(input string phase, input int select, input int seed, input bit held);
+    bist_ready_after_release(phase, REENTRY_READY_EDGE);
+    build_reset_program(select, seed, held ? HOLD_FIRST : HOLD_NONE);
+    bist_reads = 0;
+    bist_run(1);
+    if (bist_reads != (held ? 3 : 2))
+      fail($sformatf("sample reset %s: %0d BIST reads checked after re-entry", phase, bist_reads));
+  endtask
+
+  // commands from the current drive point, then idle edges, then the reset offset ns after the last edge
+  task automatic bist_reset_in_test(input string phase, input int select, input int seed, input bit hold,
+                                    input int idle_edges, input real offset);
+    int last_step;
+    build_reset_program(select, seed, hold ? HOLD_LAST : HOLD_NONE);
+    last_step = command_total + idle_edges;
+    for (int step = 0; step <= last_step; step++) begin
+      if (step > 0) begin
+        @(posedge sample_clk);
+        #(DRIVE_DELAY);
+      end
+      if (bist_ready !== 1'b1)
+        fail($sformatf("sample reset %s: bist_ready fell before the reset", phase));
+      if (step >= 4 && step - 4 < command_total && command_check[step - 4] && bist_dout !== command_read[step - 4])
+        fail($sformatf("sample reset %s: BIST read of SRAM %0d address 0x%02h before the reset: expected %h, bist_dout %h",
+                       phase, command_select[step - 4], command_addr[step - 4], command_read[step - 4], bist_dout));
+      if (step < command_total) begin
+        bist_select = command_select[step];
+        bist_men = command_men[step];
+        bist_wen = command_wen[step];
+        bist_ren = command_ren[step];
+        bist_addr = command_addr[step];
+        bist_din = command_din[step];
+        bist_mask = command_mask[step];
+      end else if (!hold) begin
+        bist_idle();
+      end
+    end
+    if (offset > DRIVE_DELAY)
+      #(offset - DRIVE_DELAY);
+    sample_reset_in_bist(phase, 1'b1, hold);
+    bist_reenter(phase, select, seed + 1, hold);
+  endtask
+
+  // BIST requested, then the reset after the edge that sampled bist_enable and later ones
+  task automatic bist_reset_in_entry(input int phase_edges, input int select, input int seed);
+    string phase;
+    phase = $sformatf("in entry, %0d edges after bist_enable was sampled", phase_edges);
+    bist_enable = 1'b1;
+    repeat (phase_edges + 1) @(posedge sample_clk);
+    #(DRIVE_DELAY);
+    if (bist_ready !== 1'b0)
+      fail($sformatf("sample reset %s: bist_ready already high", phase));
+    sample_reset_in_bist(phase, 1'b1);
+    bist_reenter(phase, select, seed, 0);
+  endtask
+
+  // BIST left, and the reset after the edge that sampled bist_enable low and later ones
+  task automatic bist_reset_in_exit(input int phase_edges);
+    string phase;
+    phase = $sformatf("in exit, %0d edges after bist_enable was sampled low", phase_edges);
+    bist_enable = 1'b0;
+    repeat (phase_edges + 1) @(posedge sample_clk);
+    #(DRIVE_DELAY);
+    sample_reset_in_bist(phase, 1'b0);
+  endtask
+
+  task automatic bist_stays_down(input string phase, input int edges);
+    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
+      @(posedge sample_clk);
+      #(DRIVE_DELAY);
+      if (bist_ready !== 1'b0)
+        fail($sformatf("sample reset %s: bist_ready %b at edge %0d after the release with bist_enable low", phase, bist_ready, edge_count));
+    end
+  endtask
+
+  // each phase of BIST meets a sample reset; the last, in exit, restarts the stream of restart
+  task automatic test_bist_resets();
+    idle_mode = IDLE_VALID_LOW;
+    for (int phase_edges = 0; phase_edges < 3; phase_edges++) begin
+      wait_sample_cycles(16);
+      bist_reset_in_entry(phase_edges, phase_edges, 16 + 4 * phase_edges);
+      if (phase_edges == 0) begin
+        bist_reset_in_test("in test, SRAM access due in the cycle of the reset", 3, 32, 1, 0, DRIVE_DELAY);
+        bist_reset_in_test("in test, SRAM access at the edge before the reset", 8, 36, 0, 1, DRIVE_DELAY);
+        bist_reset_in_test("in test, no access for five edges", 5, 40, 0, 5, 3.5);
+      end
+      if (phase_edges == 2) begin
+        load_case("restart");
+        ahb_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
+      end
+      wait_sample_cycles(4);
+      bist_reset_in_exit(phase_edges);
+      if (phase_edges < 2)
+        bist_stays_down($sformatf("in exit, %0d edges after bist_enable was sampled low", phase_edges), 16);
+    end
+
+    // samples from the third edge after the release
+    idle_mode = IDLE_ZERO;
+    drive_junk(1);
+    @(posedge sample_clk);
+    #(DRIVE_DELAY);
+    drive_junk(2);
+    stream_and_check(0, 0, 1);
+    print_latency();
+    bist_in_test_mode();
+  endtask
+
+  // With test_mode high the reset synchronizers are bypassed and the sequencer takes sample_rst_n
+  // directly, so bist_enable is sampled at the first edge after the release and not the fifth.
+  localparam int TEST_MODE_READY_EDGE = 4;
+
+  task automatic bist_in_test_mode();
+    string phase;
+    phase = "with test_mode high";
+    wait_sample_cycles(16);
+    test_mode = 1'b1;
+    sample_reset_in_bist(phase, 1'b1);
+    bist_ready_after_release(phase, TEST_MODE_READY_EDGE);
+
+    // a second reset with the SRAMs in test: the sequencer leaves test with the reset, so
+    // bist_ready comes back on the same edge as from functional mode, and not at the first edge
+    phase = "with test_mode high, in test";
+    wait_sample_cycles(4);
+    sample_reset_in_bist(phase, 1'b1);
+    bist_ready_after_release(phase, TEST_MODE_READY_EDGE);
+
+    // exit, then test_mode falls while reset_both holds both resets
+    bist_enable = 1'b0;
+    wait_sample_cycles(4);
+    if (bist_ready !== 1'b0)
+      fail("bist_ready still high four cycles after bist_enable fell with test_mode high");
+    reset_both();
   endtask
 
   // restart once for every lane, with that lane alone serving all four channels
@@ -1908,8 +2561,9 @@
   int selected = -1;
 
   initial begin : dispatcher
-    string runs [12];
-    runs = '{"workload", "offsets", "rate", "overflow", "pairs", "gaps", "sample_reset", "fabric_reset", "first_access", "bist", "lanes", "crowd"};
+    string runs [13];
+    runs = '{"workload", "offsets", "rate", "overflow", "pairs", "gaps", "sample_reset", "fabric_reset", "first_access", "bist", "lanes", "crowd",
+             "pair_update"};
     drive_defaults();
     void'($value$plusargs("test=%s", test));
     $display("run %s, sample clock %0.4f ns", test, sample_period);
@@ -1941,7 +2595,7 @@
 
   initial begin : run_rate
     wait (selected == 2);
-    run_case("rate");
+    run_case("eco1/rate");
     end_of_run();
   end
 
@@ -1999,4 +2653,11 @@
     end_of_run();
   end
 
+  initial begin : run_pair_update
+    wait (selected == 12);
+    test_pairs();
+    test_pair_update();
+    end_of_run();
+  end
+
 endmodule
