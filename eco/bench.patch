diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -100,13 +100,13 @@
       "+test=resets",
       "+test=dr1_offset +dr1_sign=slow",
       "+test=dr1_offset +dr1_sign=fast",
-      "+test=dr2_fullscale",
-      "+test=dr3_short_span +write_stall_symbols=272",
-      "+test=dr4_enable",
-      "+test=dr7_moves",
+      "+test=dr2_fullscale +then=dr4_enable,dr7_moves,dr3_short_span +write_stall_symbols=272",
       "+test=align",
       "+test=dr1_dither",
-      "+test=long_span"
+      "+test=long_span",
+      "+test=frame_wrap +case=frame_wrap_188 +then=frame_wrap_204,frame_change,run_stop,align_back",
+      "+test=dr1_dither +case=dr1_back_forth",
+      "+test=dr1_offset +case=dr1_slow_s2"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -303,6 +303,22 @@
   int    settle_checks;
   int    refused_after_ring_reset;
   bit    case_given;
+  string then_text;
+  string then_cases[$];
+
+  // +then=NAME,NAME streams further cases after the first in the same run
+  function automatic void split_cases(input string text);
+    int first;
+
+    then_cases.delete();
+    first = 0;
+    for (int position = 0; position <= text.len(); position++) begin
+      if (position == text.len() || text[position] == ",") begin
+        if (position > first) then_cases.push_back(text.substr(first, position - 1));
+        first = position + 1;
+      end
+    end
+  endfunction
 
   initial begin
     errors = 0;
@@ -314,6 +330,7 @@
     if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 0;
     if (!$value$plusargs("write_stall_symbols=%d", write_stall_symbols)) write_stall_symbols = 0;
     case_given = $value$plusargs("case=%s", case_name);
+    if ($value$plusargs("then=%s", then_text)) split_cases(then_text);
     if (!case_given) begin
       case (test_name)
         "dr1_offset":     case_name = (dr1_sign == "slow" || dr1_sign == "minus") ? "dr1_slow" : "dr1_fast";
@@ -562,6 +579,7 @@
       $display("BENCH FAIL");
       $finish;
     end
+    bytes.data_sync = case_value("sync") == "data";
     void'(load_timed({case_folder, "/writes.txt"}));
     preloaded_words = sdram.load({case_folder, "/memory.hex"});
     if (load_references({case_folder, "/delay.txt"}) != expected_total) begin
@@ -982,7 +1000,7 @@
 
   initial begin
     wait (clocks_ready);
-    #(watchdog_ns);
+    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
     $error("%s: watchdog after %0.0f ns, %0d of %0d bytes checked, %0d skipped",
            test_name, watchdog_ns, bytes.checked, expected_total, bytes.skipped);
     $display("BENCH FAIL");
@@ -1098,14 +1116,27 @@
 
   // Clocks, SDRAM latency and watchdog from the case
   task automatic prepare(input real extra_us);
+    real adc_period;
+    real core_period;
+
+    // A later case of the run must not start on the samples of the one before
+    adc.streaming = 1'b0;
     load_case();
-    adc_period_ns = ADC_PERIOD_NS / (1.0 + ppm_offset * 1.0e-6);
+    adc_period  = ADC_PERIOD_NS / (1.0 + ppm_offset * 1.0e-6);
+    core_period = core_period_ns;
 
     // A core clock other than the nominal one is locked to the ADC clock,
     // so that 98.304 MHz gives exactly six cycles per chip.
     if (core_mhz < 103.5 || core_mhz > 104.5) begin
-      core_period_ns = adc_period_ns * 32.768 / core_mhz;
+      core_period = adc_period * 32.768 / core_mhz;
+    end
+
+    // The clocks run on from the first case, so every later one needs the same
+    if (clocks_ready && (adc_period != adc_period_ns || core_period != core_period_ns)) begin
+      fail($sformatf("case %s needs other clocks than the first case of the run", case_name));
     end
+    adc_period_ns  = adc_period;
+    core_period_ns = core_period;
     $display("%s: clk_core %0.4f ns, clk_adc %0.4f ns, clk_ring %0.1f ns", test_name,
              core_period_ns, adc_period_ns, RING_PERIOD_NS);
 
@@ -1115,7 +1146,7 @@
       sdram.configure(AXI_LATENCY_TYPICAL / 2, 3 * AXI_LATENCY_TYPICAL / 2, 80, 10);
     end
 
-    watchdog_ns = 200000.0 + extra_us * 1000.0 +
+    watchdog_ns = $realtime + 200000.0 + extra_us * 1000.0 +
                   (sample_total + 8192 + 128 * write_stall_symbols) * adc_period_ns;
     if (watchdog_us > 0) watchdog_ns = watchdog_us * 1000.0;
     clocks_ready = 1'b1;
@@ -1285,57 +1316,84 @@
   // Stream runs
   // ==========================================================================
 
+  // Each case of a run starts from power-up and keeps every check of its
+  // own run. The write hold of +write_stall_symbols follows the last case.
   task automatic run_stream(input bit measure, input bit stalls);
     logic [31:0] data;
     int          spread;
+    int          skipped_wanted;
 
-    prepare(0.0);
-    power_up();
-    wait_core_ready();
-    check_reset_values();
-    if (measure) begin
-      check_register_rules();
-      check_ring_packets();
-    end
-    ring.latency_checked = 1'b1;
-    start_case();
-    stalls_enabled    = stalls;
-    bytes.single_byte = !stalls;
-    wait_bytes();
-    stalls_enabled    = 1'b0;
-    bytes.single_byte = 1'b0;
+    // A run that gives the delay figure gives it for one case only
+    if (!stalls && then_cases.size() != 0) fail("+then is only for runs that stall the output");
 
-    if (measure) begin
-      read_register(CHIP_CYCLES_ADDRESS, data);
-      $display("FIGURE chip_cycles %0d", data[3:0]);
-      if (data[3:0] == 4'd0 || data[3:0] > 4'd6) fail($sformatf("CHIP_CYCLES_MAX is %0d", data[3:0]));
-      read_register(CARRIER_CYCLES_ADDRESS, data);
-      $display("FIGURE carrier_loop_cycles %0d", data[3:0]);
-      if (data[3:0] == 4'd0) fail("CARRIER_CYCLES_MAX holds no measurement");
-      if (data[3:0] > 4'(CARRIER_LOOP_CYCLES_MAX)) fail($sformatf("CARRIER_CYCLES_MAX is %0d", data[3:0]));
-    end
-
-    // Every run at the port's own pace gives the delay figure. Where the
-    // model moves the timebase the sign-off goal judges it over all runs.
-    if (!stalls) begin
-      if (byte_reference.size() == 0) fail("delay.txt is missing or does not match expected.txt");
-      spread = delay_spread_cycles();
-      $display("FIGURE delay_spread_cycles %0d", spread);
-      check_delay_formula();
-      if (case_number("model_timebase_moves", 0.0) == 0.0 && spread > 1) begin
-        fail($sformatf("delay spread %0d core cycles with the timebase still", spread));
+    for (int part = 0; part <= then_cases.size(); part++) begin
+      if (part > 0) case_name = then_cases[part - 1];
+      prepare(0.0);
+      power_up();
+      wait_core_ready();
+      check_reset_values();
+      if (measure) begin
+        check_register_rules();
+        check_ring_packets();
+      end
+      ring.latency_checked = 1'b1;
+      start_case();
+      stalls_enabled    = stalls;
+      bytes.single_byte = !stalls;
+      wait_bytes();
+      stalls_enabled    = 1'b0;
+      bytes.single_byte = 1'b0;
+
+      // A case that stops the run in traffic names the bytes ahead of its
+      // window, which shows that the stop took effect.
+      skipped_wanted = int'(case_number("skipped_bytes", -1.0));
+      if (skipped_wanted >= 0 && bytes.skipped != skipped_wanted) begin
+        fail($sformatf("case %s: %0d bytes ahead of the checked ones, expected %0d",
+                       case_name, bytes.skipped, skipped_wanted));
+      end
+
+      if (measure) begin
+        read_register(CHIP_CYCLES_ADDRESS, data);
+        $display("FIGURE chip_cycles %0d", data[3:0]);
+        if (data[3:0] == 4'd0 || data[3:0] > 4'd6) fail($sformatf("CHIP_CYCLES_MAX is %0d", data[3:0]));
+        read_register(CARRIER_CYCLES_ADDRESS, data);
+        $display("FIGURE carrier_loop_cycles %0d", data[3:0]);
+        if (data[3:0] == 4'd0) fail("CARRIER_CYCLES_MAX holds no measurement");
+        if (data[3:0] > 4'(CARRIER_LOOP_CYCLES_MAX)) fail($sformatf("CARRIER_CYCLES_MAX is %0d", data[3:0]));
+      end
+
+      // Every run at the port's own pace gives the delay figure. Where the
+      // model moves the timebase the sign-off goal judges it over all runs.
+      if (!stalls) begin
+        if (byte_reference.size() == 0) fail("delay.txt is missing or does not match expected.txt");
+        spread = delay_spread_cycles();
+        $display("FIGURE delay_spread_cycles %0d", spread);
+        check_delay_formula();
+        if (case_number("model_timebase_moves", 0.0) == 0.0 && spread > 1) begin
+          fail($sformatf("delay spread %0d core cycles with the timebase still", spread));
+        end
       end
-    end
 
-    check_stream_status();
-    check_fingers_settled();
-    check_delays_kept();
-    check_fingers_at_rest();
-    check_symbol_index_offset();
-    stall_writes();
-    stop_and_drain();
+      check_stream_status();
+      check_fingers_settled();
+      check_delays_kept();
+      check_fingers_at_rest();
+      check_symbol_index_offset();
+      if (part == then_cases.size()) stall_writes();
+      stop_and_drain();
+      if (then_cases.size() != 0) close_case();
+    end
   endtask
 
+  // Bytes of one case of a run with several, counted before the next loads
+  function automatic void close_case();
+    $display("%s: case %s, %0d bytes checked, %0d skipped before alignment, %0d after index moves, %0d mismatches",
+             test_name, case_name, bytes.checked, bytes.skipped, bytes.gap_skipped, bytes.mismatches);
+    if (bytes.checked == 0) fail($sformatf("no byte of case %s was checked", case_name));
+    errors = errors + bytes.mismatches;
+    bytes.mismatches = 0;
+  endfunction
+
   // Store bursts seen on the AXI port, in issue order
   logic [31:0] seen_writes[$];
   logic [31:0] seen_reads[$];
@@ -2065,9 +2123,10 @@
     // 47 minutes to compile in place of 3.
     case (test_name)
       "workload", "rate98", "dr1_offset", "dr1_dither",
-      "dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves": begin
+      "dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves", "frame_wrap": begin
         run_stream(test_name == "workload",
-                   test_name inside {"dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves"});
+                   test_name inside {"dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves",
+                                     "frame_wrap"});
       end
       "align":          run_align();
       "long_span":      run_long_span();
diff -ruN a/tb/output_checker.sv b/tb/output_checker.sv
--- a/tb/output_checker.sv
+++ b/tb/output_checker.sv
@@ -17,6 +17,7 @@
   timeprecision 1ps;
 
   localparam int REPORT_LIMIT = 8;
+  localparam int DATA_SYNC_BYTES = 4;
 
   typedef struct {
     logic [1:0] channel;
@@ -26,19 +27,28 @@
 
   // Expected bytes in file order, and per channel the line numbers
   byte_t  expected[$];
+  int     gap_of[$];
   int     lines_of[4][$];
   int     next_of[4];
   bit     aligned[4];
   bit     candidate[4];
+  bit     resyncing[4];
+  int     gap_seen[4];
 
   int     checked;
   int     mismatches;
   int     errors;
   int     skipped;
+  int     gap_skipped;
   int     extra;
   bit     checking;
   bit     comparing;
   bit     single_byte;
+  bit     data_sync;
+
+  // Last bytes of each channel while it looks for its data sync
+  byte_t  recent[4][$];
+  longint recent_cycle[4][$];
 
   // Core cycle at which each line of expected.txt was transferred
   longint accept_cycle[];
@@ -54,6 +64,7 @@
     checking    = 1'b0;
     comparing   = 1'b0;
     single_byte = 1'b0;
+    data_sync   = 1'b0;
     held_valid  = 1'b0;
     taken_last  = 1'b0;
     order_known = 1'b0;
@@ -63,16 +74,20 @@
   // Expected bytes
   // ==========================================================================
 
-  // Lines are "CHANNEL BYTE FRAME", and a line starting with // is a comment
+  // Lines are "CHANNEL BYTE FRAME", and a line starting with // is a comment.
+  // A fourth number gives the bytes of the channel that are sent ahead of
+  // this one after a move of the index and are not compared.
   function automatic int load(input string path);
     int    file;
     int    channel;
     int    data;
     int    frame;
+    int    gap;
     string line;
     byte_t entry;
 
     expected.delete();
+    gap_of.delete();
     file = $fopen(path, "r");
     if (file == 0) begin
       return -1;
@@ -80,20 +95,42 @@
     while ($fgets(line, file) != 0) begin
       if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
       if ($sscanf(line, "%h %h %d", channel, data, frame) != 3) continue;
+      gap = -1;
+      if (words(line) == 4 && $sscanf(line, "%h %h %d %d", channel, data, frame, gap) != 4) gap = -1;
       entry.channel = 2'(channel);
       entry.data    = 8'(data);
       entry.frame   = frame != 0;
       expected.push_back(entry);
+      gap_of.push_back(gap);
     end
     $fclose(file);
     restart();
     return expected.size();
   endfunction
 
+  // Fields of a line
+  function automatic int words(input string line);
+    int count;
+    bit in_word;
+
+    count   = 0;
+    in_word = 1'b0;
+    for (int position = 0; position < line.len(); position++) begin
+      if (line[position] == " " || line[position] == "\t" || line[position] == "\n") begin
+        in_word = 1'b0;
+      end else if (!in_word) begin
+        in_word = 1'b1;
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic void restart();
     checked     = 0;
     mismatches  = 0;
     skipped     = 0;
+    gap_skipped = 0;
     extra       = 0;
     order_known = 1'b0;
     accept_cycle = new[expected.size()];
@@ -105,6 +142,10 @@
       next_of[channel]   = 0;
       aligned[channel]   = 1'b0;
       candidate[channel] = 1'b0;
+      resyncing[channel] = 1'b0;
+      gap_seen[channel]  = 0;
+      recent[channel].delete();
+      recent_cycle[channel].delete();
     end
     foreach (expected[line]) begin
       lines_of[expected[line].channel].push_back(line);
@@ -205,6 +246,23 @@
       return;
     end
 
+    if (!aligned[channel] && data_sync) begin
+      sync_on_data(channel, taken);
+      return;
+    end
+
+    // After a move of the index the channel syncs on data again, within
+    // exactly the bytes that the case gives, so that a gap never takes the
+    // rest of the run
+    if (aligned[channel] && !resyncing[channel] && gap_of[lines_of[channel][next_of[channel]]] >= 0) begin
+      resyncing[channel] = 1'b1;
+      gap_seen[channel]  = 0;
+    end
+    if (resyncing[channel]) begin
+      sync_on_data(channel, taken);
+      return;
+    end
+
     if (!aligned[channel]) begin
       if (candidate[channel]) begin
         wanted = expected[lines_of[channel][1]];
@@ -244,4 +302,67 @@
     checked            = checked + 1;
   endtask
 
+  // Cases whose checked bytes hold no frame start align a channel on its
+  // first four expected bytes by channel and data alone, and on the next
+  // four after a move of the index. Their out_frame is compared once the
+  // channel is aligned, like that of every later byte.
+  function automatic void sync_on_data(input int channel, input byte_t taken);
+    byte_t wanted;
+    bit    found;
+    int    line;
+    int    base;
+    int    gap;
+
+    base = next_of[channel];
+    gap  = resyncing[channel] ? gap_of[lines_of[channel][base]] : 0;
+    recent[channel].push_back(taken);
+    recent_cycle[channel].push_back(core_cycle);
+    if (recent[channel].size() > DATA_SYNC_BYTES) begin
+      void'(recent[channel].pop_front());
+      void'(recent_cycle[channel].pop_front());
+      if (resyncing[channel]) gap_seen[channel] = gap_seen[channel] + 1;
+      else skipped = skipped + 1;
+    end
+
+    // Past the gap the four bytes are compared where they stand
+    if (resyncing[channel] && gap_seen[channel] > gap) begin
+      report($sformatf("channel %0d: no data sync within %0d bytes after its byte %0d",
+                       channel, gap, base - 1));
+    end
+    if (recent[channel].size() < DATA_SYNC_BYTES || lines_of[channel].size() < base + DATA_SYNC_BYTES) return;
+
+    found = 1'b1;
+    for (int number = 0; number < DATA_SYNC_BYTES; number++) begin
+      wanted = expected[lines_of[channel][base + number]];
+      if (recent[channel][number].channel !== wanted.channel ||
+          recent[channel][number].data !== wanted.data) found = 1'b0;
+    end
+    if (!found && !(resyncing[channel] && gap_seen[channel] > gap)) return;
+
+    if (resyncing[channel] && found && gap_seen[channel] != gap) begin
+      report($sformatf("channel %0d: %0d bytes skipped after its byte %0d, expected %0d",
+                       channel, gap_seen[channel], base - 1, gap));
+    end
+    if (resyncing[channel]) gap_skipped = gap_skipped + gap_seen[channel];
+    aligned[channel]   = 1'b1;
+    resyncing[channel] = 1'b0;
+    for (int number = 0; number < DATA_SYNC_BYTES; number++) begin
+      line   = lines_of[channel][base + number];
+      wanted = expected[line];
+      accept_cycle[line] = recent_cycle[channel][number];
+      if (recent[channel][number].data !== wanted.data || recent[channel][number].frame !== wanted.frame) begin
+        mismatches = mismatches + 1;
+        if (mismatches <= REPORT_LIMIT) begin
+          $error("output: expected byte %0d (channel %0d, its byte %0d) is %02h frame %b, expected %02h frame %b",
+                 line, channel, base + number, recent[channel][number].data, recent[channel][number].frame,
+                 wanted.data, wanted.frame);
+        end
+      end
+    end
+    next_of[channel] = base + DATA_SYNC_BYTES;
+    checked          = checked + DATA_SYNC_BYTES;
+    recent[channel].delete();
+    recent_cycle[channel].delete();
+  endfunction
+
 endmodule
