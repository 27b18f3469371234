--- a/tb/iso_top_tb.sv
+++ b/tb/iso_top_tb.sv
@@ -4,14 +4,21 @@
   import iso_memory_trace_pkg::*;
 
   // Register map
-  localparam logic [31:0] ID_VALUE = 32'h4953_4F01;
+  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
   localparam logic [31:0] THRESHOLD_RESET = 32'h1299_0000;
   localparam logic [31:0] THRESHOLD_MASK = 32'h7FFF_7FFF;
+  localparam logic [31:0] PT_MIN_RESET = 32'h0000_0000;
+  localparam logic [31:0] PT_MIN_MASK = 32'h0000_3FFF;
   localparam int ADDRESS_ID = 'h000;
   localparam int ADDRESS_STATUS = 'h001;
   localparam int ADDRESS_FRAME_ERRORS = 'h002;
   localparam int ADDRESS_REGIONS = 'h003;
   localparam int ADDRESS_THRESHOLD = 'h010;
+  localparam int ADDRESS_PT_MIN = 'h018;
+
+  // THRESHOLD_0 to THRESHOLD_7, then PT_MIN_0 to PT_MIN_7, 32 bits each as they read
+  localparam int SETTINGS = 16;
+  localparam logic [511:0] SETTINGS_RESET = {{8{PT_MIN_RESET}}, {8{THRESHOLD_RESET}}};
 
   // Timing of a region, in clk edges from its drain start
   localparam int FIRST_RESULT_EDGE = 26;
@@ -51,6 +58,7 @@
   localparam int STYLE_ABSENT = 7;
   localparam int STYLE_SHIFT = 8;
   localparam int STYLE_ZERO_PT = 9;
+  localparam int STYLE_PT_MIN = 10;
 
   localparam int EVENT_WRITE = 0;
   localparam int EVENT_RESET = 1;
@@ -143,7 +151,7 @@
     bit failed = 1'b0;
   endclass
 
-  // Threshold write or register reset, as the window rule sees it
+  // Threshold or least pT write, or register reset, as the window rule sees it
   class ThresholdEvent;
     int kind = EVENT_WRITE;
     int index = 0;
@@ -199,8 +207,8 @@
   int last_trace_edge = -1000;
 
   ThresholdEvent threshold_events[$];
-  logic [255:0] threshold_base = {8{THRESHOLD_RESET}};
-  logic [31:0] threshold_shadow[8];
+  logic [511:0] threshold_base = SETTINGS_RESET;
+  logic [31:0] threshold_shadow[SETTINGS];
 
   bit access_open = 1'b0;
   bit open_at_edge = 1'b0;
@@ -212,16 +220,24 @@
   ThresholdEvent access_event = null;
 
   logic [463:0] case_queue[$];
-  logic [255:0] case_threshold_queue[$];
+  logic [511:0] case_threshold_queue[$];
 
   int beats_checked = 0;
   int ratios_below_saturation = 0;
   int window_regions = 0;
+  int mixture_regions = 0;
+  int forbidden_pair_regions = 0;
+  int pt_min_regions = 0;
   int part_stalls = 0;
   int cand_stalls = 0;
   int cand_lead_max = 0;
   int cand_held_max = 0;
 
+  // The pair of each class that never stood at one instant while its two registers were written
+  bit pair_active[8];
+  logic [31:0] pair_forbidden_threshold[8];
+  logic [31:0] pair_forbidden_pt_min[8];
+
   int observed_drain[int];
   int observed_last[int];
   int skip_interval[int];
@@ -290,6 +306,10 @@
     bit build_cand_absent[16];
     int shift_parity = 0;
 
+    // Least pT values that STYLE_PT_MIN places particles around, before and after a change
+    int least[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int least_next[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+
     function int clamp_angle(int value);
       if (value < -512) return -512;
       if (value > 511) return 511;
@@ -386,9 +406,14 @@
             build_cand_pt[j] = random_between(500, 16383);
           end
           STYLE_ZERO_PT: build_cand_pt[j] = random_chance(50) ? 16383 : random_between(0, 2);
+          STYLE_PT_MIN: begin
+            build_cand_eta[j] = -300 + 200 * (j % 4) + random_between(-20, 20);
+            build_cand_phi[j] = -300 + 200 * (j / 4) + random_between(-20, 20);
+          end
           default: ;
         endcase
-        if (style != STYLE_RATIO && style != STYLE_RATIO_RANDOM && random_chance(style == STYLE_ABSENT ? 30 : 6)) begin
+        if (style != STYLE_RATIO && style != STYLE_RATIO_RANDOM && style != STYLE_PT_MIN &&
+            random_chance(style == STYLE_ABSENT ? 30 : 6)) begin
           build_cand_absent[j] = 1'b1;
           build_cand_pt[j] = 0;
           build_cand_eta[j] = 0;
@@ -464,6 +489,25 @@
             build_eta[i] = clamp_angle(build_cand_eta[near] + random_between(-50, 50));
             build_phi[i] = clamp_angle(build_cand_phi[near] + random_between(-50, 50));
           end
+          STYLE_PT_MIN: begin
+            int value;
+            build_kind[i] = random_chance(50) ? i % 8 : random_below(8);
+            value = random_chance(50) ? least[build_kind[i]] : least_next[build_kind[i]];
+            case (random_below(6))
+              0: value = value - 1;
+              1: value = value + 1;
+              2: value = value + random_between(-300, 300);
+              default: ;
+            endcase
+            if (value < 0) value = 0;
+            if (value > 16383) value = 16383;
+            build_pt[i] = value;
+            build_present[i] = random_chance(85);
+            // Empty slots get a pT that would pass
+            if (!build_present[i]) build_pt[i] = random_between(least[build_kind[i]], 16383);
+            build_eta[i] = clamp_angle(build_cand_eta[i / 8] + random_between(-60, 60));
+            build_phi[i] = clamp_angle(build_cand_phi[i / 8] + random_between(-60, 60));
+          end
           default: ;
         endcase
       end
@@ -523,6 +567,16 @@
       endcase
       return {1'b0, 15'(outer), 1'b0, 15'(inner)};
     endfunction
+
+    function int random_pt_min();
+      case (random_below(6))
+        0: return 0;
+        1: return random_between(1, 127);
+        2: return random_between(128, 4095);
+        3: return 16383;
+        default: return random_between(0, 16383);
+      endcase
+    endfunction
   endclass
 
   RegionMaker maker = new;
@@ -556,7 +610,7 @@
 
   // Scoreboard: the isolation function of one candidate
   function automatic logic [28:0] candidate_result(logic [8191:0] particles, logic [63:0] candidate,
-                                                   logic [255:0] thresholds);
+                                                   logic [511:0] thresholds);
     int candidate_pt;
     int candidate_eta;
     int candidate_phi;
@@ -573,9 +627,11 @@
       int distance;
       int inner;
       int outer;
+      int least;
       logic [31:0] threshold;
       word = particles[64*i +: 64];
-      if (word[37]) begin
+      least = int'(thresholds[32*(8 + int'(word[36:34])) +: 14]);
+      if (word[37] && int'(word[13:0]) >= least) begin
         delta_eta = int'($signed(word[23:14])) - candidate_eta;
         delta_phi = int'($signed(word[33:24])) - candidate_phi;
         if (delta_eta < 0) delta_eta = -delta_eta;
@@ -595,7 +651,7 @@
   endfunction
 
   function automatic logic [463:0] region_results(logic [8191:0] particles, logic [1023:0] candidates,
-                                                  logic [255:0] thresholds);
+                                                  logic [511:0] thresholds);
     logic [463:0] results;
     for (int j = 0; j < 16; j++) results[29*j +: 29] = candidate_result(particles, candidates[64*j +: 64], thresholds);
     return results;
@@ -729,19 +785,23 @@
     return STATUS_EITHER;
   endfunction
 
-  function automatic logic [255:0] apply_event(logic [255:0] thresholds, ThresholdEvent item);
-    logic [255:0] result;
+  function automatic logic [31:0] setting_mask(int index);
+    return index < 8 ? THRESHOLD_MASK : PT_MIN_MASK;
+  endfunction
+
+  function automatic logic [511:0] apply_event(logic [511:0] thresholds, ThresholdEvent item);
+    logic [511:0] result;
     result = thresholds;
-    if (item.kind == EVENT_RESET) result = {8{THRESHOLD_RESET}};
-    else result[32*item.index +: 32] = item.value & THRESHOLD_MASK;
+    if (item.kind == EVENT_RESET) result = SETTINGS_RESET;
+    else result[32*item.index +: 32] = item.value & setting_mask(item.index);
     return result;
   endfunction
 
-  // Every complete threshold set that a region may use
-  function automatic void threshold_options(realtime first_time, ref logic [255:0] sets[$]);
+  // Every complete set of thresholds and least pT values that a region may use
+  function automatic void threshold_options(realtime first_time, ref logic [511:0] sets[$]);
     int low;
     int high;
-    logic [255:0] state;
+    logic [511:0] state;
     while (threshold_events.size() > 0) begin
       if (event_status(threshold_events[0], first_time) == STATUS_NEW) begin
         threshold_base = apply_event(threshold_base, threshold_events[0]);
@@ -828,6 +888,54 @@
     return $sformatf("sum %0d ratio %0d", results[29*candidate +: 21], results[29*candidate+21 +: 8]);
   endfunction
 
+  // Whether thresholds of one allowed set with least pT values of another give results
+  // that no allowed set gives, so that such a mixture would fail the region
+  function automatic bit mixture_told_apart(Region region, ref logic [511:0] sets[$]);
+    foreach (sets[i]) begin
+      foreach (sets[j]) begin
+        logic [511:0] mixture;
+        logic [463:0] results;
+        bit allowed;
+        mixture = {sets[j][511:256], sets[i][255:0]};
+        allowed = 1'b0;
+        foreach (sets[k]) if (sets[k] === mixture) allowed = 1'b1;
+        if (allowed) continue;
+        results = region_results(region.particles, region.candidates, mixture);
+        foreach (region.options[k]) if (region.options[k] === results) allowed = 1'b1;
+        if (!allowed) return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Whether a region inside the window of a class's pair of writes would fail on the pair
+  // of that class that never stood at one instant
+  function automatic bit pair_told_apart(Region region, ref logic [511:0] sets[$]);
+    for (int c = 0; c < 8; c++) begin
+      bit changed;
+      logic [511:0] mixture;
+      logic [463:0] results;
+      bit allowed;
+      if (!pair_active[c]) continue;
+      changed = 1'b0;
+      foreach (sets[k]) begin
+        if (sets[k][32*c +: 32] !== sets[0][32*c +: 32] || sets[k][32*(8 + c) +: 32] !== sets[0][32*(8 + c) +: 32])
+          changed = 1'b1;
+      end
+      if (!changed) continue;
+      mixture = sets[0];
+      mixture[32*c +: 32] = pair_forbidden_threshold[c];
+      mixture[32*(8 + c) +: 32] = pair_forbidden_pt_min[c];
+      allowed = 1'b0;
+      foreach (sets[k]) if (sets[k] === mixture) allowed = 1'b1;
+      if (allowed) continue;
+      results = region_results(region.particles, region.candidates, mixture);
+      foreach (region.options[k]) if (region.options[k] === results) allowed = 1'b1;
+      if (!allowed) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   task automatic check_result_beat(Region region, int beat);
     logic [28:0] seen_even;
     logic [28:0] seen_odd;
@@ -838,7 +946,7 @@
       fail($sformatf("region %0d beat %0d: indices %0d and %0d, expected %0d and %0d",
                      region.number, beat, res_index_0, res_index_1, 2 * beat, 2 * beat + 1));
     if (beat == 0) begin
-      logic [255:0] sets[$];
+      logic [511:0] sets[$];
       threshold_options(edge_time, sets);
       region.options.delete();
       foreach (sets[i]) begin
@@ -850,6 +958,11 @@
         if (!known) region.options.push_back(results);
       end
       if (region.options.size() > 1) window_regions = window_regions + 1;
+      if (sets[0][511:256] !== '0 &&
+          region_results(region.particles, region.candidates, {256'd0, sets[0][255:0]}) !== region.options[0])
+        pt_min_regions = pt_min_regions + 1;
+      if (mixture_told_apart(region, sets)) mixture_regions = mixture_regions + 1;
+      if (pair_told_apart(region, sets)) forbidden_pair_regions = forbidden_pair_regions + 1;
     end
     foreach (region.options[k]) begin
       if (region.options[k][29*(2*beat) +: 29] === seen_even && region.options[k][29*(2*beat+1) +: 29] === seen_odd)
@@ -859,7 +972,7 @@
       if (!region.failed && region.options.size() > 0) begin
         string other;
         other = "";
-        if (region.options.size() > 1) other = " (or another complete threshold set)";
+        if (region.options.size() > 1) other = " (or another complete set of thresholds and least pT values)";
         fail($sformatf("region %0d beat %0d: candidate %0d sum %0d ratio %0d, candidate %0d sum %0d ratio %0d; expected %s and %s%s",
                        region.number, beat, 2 * beat, res_sum_0, res_ratio_0, 2 * beat + 1, res_sum_1, res_ratio_1,
                        expected_text(region.options[0], 2 * beat), expected_text(region.options[0], 2 * beat + 1), other));
@@ -995,7 +1108,7 @@
     int edges;
     int limit;
     bit threshold;
-    threshold = write && address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 8;
+    threshold = write && address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + SETTINGS;
     read_data = '0;
     if ($realtime != reg_free_time) @(negedge reg_clk);
     while (reg_rst_n !== 1'b1) @(negedge reg_clk);
@@ -1011,7 +1124,7 @@
     if (threshold) begin
       access_event = new;
       access_event.index = address - ADDRESS_THRESHOLD;
-      access_event.value = data & THRESHOLD_MASK;
+      access_event.value = data & setting_mask(access_event.index);
       access_event.request_time = access_request_time;
       threshold_events.push_back(access_event);
     end
@@ -1026,7 +1139,7 @@
         if (threshold) begin
           access_event = new;
           access_event.index = address - ADDRESS_THRESHOLD;
-          access_event.value = data & THRESHOLD_MASK;
+          access_event.value = data & setting_mask(access_event.index);
           access_event.request_time = access_request_time;
           threshold_events.push_back(access_event);
         end
@@ -1047,7 +1160,7 @@
     access_ack_time = reg_edge_time;
     if (threshold) begin
       access_event.ack_time = reg_edge_time;
-      threshold_shadow[address - ADDRESS_THRESHOLD] = data & THRESHOLD_MASK;
+      threshold_shadow[address - ADDRESS_THRESHOLD] = data & setting_mask(address - ADDRESS_THRESHOLD);
     end
     access_event = null;
     access_open = 1'b0;
@@ -1079,6 +1192,10 @@
       if (value !== threshold_shadow[address - ADDRESS_THRESHOLD])
         fail($sformatf("THRESHOLD_%0d reads 0x%08h, expected 0x%08h", address - ADDRESS_THRESHOLD, value,
                        threshold_shadow[address - ADDRESS_THRESHOLD]));
+    end else if (address >= ADDRESS_PT_MIN && address < ADDRESS_PT_MIN + 8) begin
+      if (value !== threshold_shadow[address - ADDRESS_THRESHOLD])
+        fail($sformatf("PT_MIN_%0d reads 0x%08h, expected 0x%08h", address - ADDRESS_PT_MIN, value,
+                       threshold_shadow[address - ADDRESS_THRESHOLD]));
     end else if (address == ADDRESS_STATUS || address == ADDRESS_FRAME_ERRORS || address == ADDRESS_REGIONS) begin
       if (compute_reset_time >= 0.0 && settled < compute_reset_time) begin
         $display("register 0x%03h read across a compute reset: 0x%08h", address, value);
@@ -1150,6 +1267,14 @@
     for (int c = 0; c < 8; c++) check_register(12'(ADDRESS_THRESHOLD + c));
   endtask
 
+  task automatic write_pt_min(int index, int value);
+    register_write(12'(ADDRESS_PT_MIN + index), 32'(value));
+  endtask
+
+  task automatic check_pt_min();
+    for (int c = 0; c < 8; c++) check_register(12'(ADDRESS_PT_MIN + c));
+  endtask
+
   // Resets
   task automatic compute_reset_assert();
     rst_n = 1'b0;
@@ -1203,6 +1328,7 @@
     item.request_time = $realtime;
     threshold_events.push_back(item);
     for (int c = 0; c < 8; c++) threshold_shadow[c] = THRESHOLD_RESET;
+    for (int c = 8; c < SETTINGS; c++) threshold_shadow[c] = PT_MIN_RESET;
     #(period_time * 0.05);
     if (reg_checks_on && reg_ack !== 1'b0) fail("reg_ack still high after reg_rst_n fell");
   endtask
@@ -1254,6 +1380,15 @@
     for (int c = 0; c < 8; c++) register_write(12'(ADDRESS_THRESHOLD + c), maker.random_threshold());
   endtask
 
+  // Random least pT values, with noise in bits 31 to 14
+  task automatic write_random_pt_min();
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = maker.random_pt_min();
+      maker.least_next[c] = maker.least[c];
+      register_write(12'(ADDRESS_PT_MIN + c), {18'(random64()), 14'(maker.least[c])});
+    end
+  endtask
+
   // Runs
   task automatic test_workload();
     int intervals[$];
@@ -1261,14 +1396,31 @@
     int interval_max;
     int latency_min;
     int latency_max;
+    // Take the complement for the second half, so that every bit of each class's least pT is seen at 0 and at 1
+    $display("least pT of every class");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = random_between(1, 16382);
+      maker.least_next[c] = maker.least[c] ^ 16383;
+      write_pt_min(c, maker.least[c]);
+    end
     $display("lock step: 12 regions, both ports always valid");
-    for (int n = 0; n < 12; n++) queue_region(n % 2 ? STYLE_DENSE : STYLE_RANDOM);
+    for (int n = 0; n < 12; n++) queue_region(n % 3 == 2 ? STYLE_PT_MIN : n % 2 ? STYLE_DENSE : STYLE_RANDOM);
+    $display("complements of the least pT values written while the regions flow");
+    for (int c = 0; c < 8; c++) write_pt_min(c, maker.least_next[c]);
     while (part_queue.size() > 0) wait_cycles(1);
     $display("candidates two regions ahead: 12 regions");
     part_lead_beats = 16;
     skip_interval[12] = 1;
-    for (int n = 0; n < 12; n++) queue_region(n % 2 ? STYLE_RANDOM : STYLE_DENSE);
+    for (int c = 0; c < 8; c++) begin
+      int value;
+      value = maker.least[c];
+      maker.least[c] = maker.least_next[c];
+      maker.least_next[c] = value;
+    end
+    for (int n = 0; n < 12; n++) queue_region(n % 3 == 1 ? STYLE_PT_MIN : n % 2 ? STYLE_RANDOM : STYLE_DENSE);
     wait_idle();
+    $display("%0d regions depended on their least pT values", pt_min_regions);
+    if (pt_min_regions < 8) fail($sformatf("only %0d regions depended on their least pT values", pt_min_regions));
 
     // Figures
     for (int n = 0; n < 24; n++) begin
@@ -1300,9 +1452,11 @@
   endtask
 
   task automatic test_gaps();
-    $display("random thresholds");
+    $display("random thresholds and least pT values");
     write_random_thresholds();
+    write_random_pt_min();
     check_thresholds();
+    check_pt_min();
     $display("20 regions with random valid gaps and backpressure");
     for (int n = 0; n < 20; n++) queue_region(maker.random_style());
     for (int phase = 0; part_queue.size() > 0 || cand_queue.size() > 0; phase++) begin
@@ -1321,14 +1475,17 @@
   endtask
 
   task automatic test_registers();
-    logic [11:0] unmapped[12] = '{12'h004, 12'h005, 12'h00F, 12'h018, 12'h01F, 12'h020, 12'h030, 12'h100,
-                                  12'h110, 12'h803, 12'h810, 12'hFFF};
+    logic [11:0] unmapped[26] = '{12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009, 12'h00A, 12'h00B,
+                                  12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h020, 12'h021, 12'h027, 12'h028,
+                                  12'h02F, 12'h030, 12'h03F, 12'h100, 12'h110, 12'h118, 12'h803, 12'h810,
+                                  12'h818, 12'hFFF};
     $display("reset values");
     check_register(ADDRESS_ID);
     check_register(ADDRESS_STATUS);
     check_register(ADDRESS_FRAME_ERRORS);
     check_register(ADDRESS_REGIONS);
     check_thresholds();
+    check_pt_min();
     $display("unmapped reads");
     foreach (unmapped[i]) check_register(unmapped[i]);
     $display("thresholds written and read back, bits 15 and 31 read 0");
@@ -1340,33 +1497,54 @@
       register_write(12'(ADDRESS_THRESHOLD + c), 32'(random64()));
       check_register(12'(ADDRESS_THRESHOLD + c));
     end
+    $display("least pT values written and read back, bits 31 to 14 read 0 and are ignored");
+    register_write(ADDRESS_PT_MIN, 32'hFFFF_FFFF);
+    check_register(ADDRESS_PT_MIN);
+    register_write(ADDRESS_PT_MIN, 32'hFFFF_C000);
+    check_register(ADDRESS_PT_MIN);
+    for (int c = 1; c < 8; c++) register_write(12'(ADDRESS_PT_MIN + c), 32'(random64()) | 32'hFFFF_C000);
+    check_pt_min();
+    for (int c = 0; c < 8; c++) begin
+      register_write(12'(ADDRESS_PT_MIN + c), 32'(random64()));
+      check_register(12'(ADDRESS_PT_MIN + c));
+    end
+    check_thresholds();
     $display("read-only and unmapped writes ignored");
     for (int a = 0; a < 4; a++) register_write(12'(a), 32'hFFFF_FFFF);
     foreach (unmapped[i]) register_write(unmapped[i], 32'(random64()));
     for (int a = 0; a < 4; a++) check_register(12'(a));
     foreach (unmapped[i]) check_register(unmapped[i]);
     check_thresholds();
+    check_pt_min();
 
-    $display("threshold changes while regions flow");
+    $display("threshold and least pT changes while regions flow");
     for (int c = 0; c < 8; c++) write_threshold(c, 0, 4761);
+    for (int c = 0; c < 8; c++) write_pt_min(c, 0);
     for (int n = 0; n < 20; n++) queue_region(n % 3 == 0 ? STYLE_DENSE : STYLE_RANDOM);
     set_rates(90, 90);
     while (part_queue.size() > 0) begin
       int burst;
       wait_cycles(random_between(0, 30));
       burst = random_chance(30) ? 3 : 1;
-      for (int k = 0; k < burst; k++) register_write(12'(ADDRESS_THRESHOLD + random_below(8)), maker.random_threshold());
+      for (int k = 0; k < burst; k++) begin
+        int index;
+        index = random_below(SETTINGS);
+        if (index < 8) register_write(12'(ADDRESS_THRESHOLD + index), maker.random_threshold());
+        else register_write(12'(ADDRESS_THRESHOLD + index), {18'(random64()), 14'(maker.random_pt_min())});
+      end
       if (random_chance(30)) check_register(ADDRESS_REGIONS);
     end
     wait_idle();
     check_thresholds();
+    check_pt_min();
     check_register(ADDRESS_REGIONS);
     check_register(ADDRESS_STATUS);
   endtask
 
   task automatic test_compute_reset();
-    $display("non-default thresholds");
+    $display("non-default thresholds and least pT values");
     write_random_thresholds();
+    write_random_pt_min();
     $display("streams offset by one region, reset while results leave");
     for (int n = 0; n < 10; n++) queue_region(maker.random_style());
     part_hold = 1'b1;
@@ -1392,12 +1570,15 @@
         check_register(ADDRESS_REGIONS);
         register_write(ADDRESS_THRESHOLD + 3, maker.random_threshold());
         check_register(ADDRESS_THRESHOLD + 3);
+        write_pt_min(5, maker.random_pt_min());
+        check_register(ADDRESS_PT_MIN + 5);
       end
     join
     compute_reset_release();
     $display("compute reset released, beats offered at once");
     wait_cycles(30);
     check_thresholds();
+    check_pt_min();
     wait_sources_empty();
 
     $display("second reset mid-region, during a register access");
@@ -1417,11 +1598,13 @@
     check_register(ADDRESS_STATUS);
     check_register(ADDRESS_FRAME_ERRORS);
     check_thresholds();
+    check_pt_min();
   endtask
 
   task automatic test_register_reset();
-    $display("non-default thresholds, regions flowing");
+    $display("non-default thresholds and least pT values, regions flowing");
     write_random_thresholds();
+    write_random_pt_min();
     for (int n = 0; n < 24; n++) queue_region(maker.random_style());
     set_rates(90, 90);
     wait_cycles(40);
@@ -1438,6 +1621,23 @@
       end
     join
     check_thresholds();
+    check_pt_min();
+    wait_cycles(30);
+
+    $display("register reset in the middle of a least pT write");
+    write_random_pt_min();
+    fork
+      write_pt_min(6, 16383);
+      begin
+        repeat (3) @(posedge reg_clk);
+        #(2.3ns);
+        register_reset_assert();
+        repeat (3) @(negedge reg_clk);
+        reg_rst_n = 1'b1;
+      end
+    join
+    check_pt_min();
+    check_thresholds();
     wait_cycles(30);
 
     $display("register reset while reg_ack is high");
@@ -1456,6 +1656,7 @@
     reg_free_time = $realtime;
     write_threshold(1, 200, 3000);
     check_thresholds();
+    check_pt_min();
     check_register(ADDRESS_STATUS);
     check_register(ADDRESS_REGIONS);
     wait_sources_empty();
@@ -1463,6 +1664,7 @@
     check_register(ADDRESS_FRAME_ERRORS);
 
     $display("both resets together while regions flow");
+    write_random_pt_min();
     for (int n = 0; n < 6; n++) queue_region(maker.random_style());
     wait_cycles(30);
     register_reset_assert();
@@ -1472,6 +1674,7 @@
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
     check_thresholds();
+    check_pt_min();
     check_register(ADDRESS_STATUS);
     check_register(ADDRESS_REGIONS);
     wait_idle();
@@ -1535,6 +1738,17 @@
     check_register(ADDRESS_STATUS);
     check_register(ADDRESS_FRAME_ERRORS);
 
+    $display("first flag on the eighth beat of a region, on each port");
+    maker.build_region(STYLE_RANDOM);
+    push_particles(maker.pack_particles(1'b1), 0, 6);
+    queue_region(STYLE_RANDOM);
+    maker.build_region(STYLE_RANDOM);
+    push_candidates(maker.pack_candidates(1'b1), 0, 6);
+    queue_region(STYLE_RANDOM);
+    wait_idle();
+    check_register(ADDRESS_STATUS);
+    check_register(ADDRESS_FRAME_ERRORS);
+
     $display("compute reset, results resume");
     compute_reset_assert();
     wait_cycles(8);
@@ -1632,34 +1846,167 @@
     wait_idle();
   endtask
 
+  task automatic test_least_pt();
+    int values[8] = '{0, 1, 63, 256, 1000, 4095, 9000, 16382};
+    int reset_regions;
+    $display("eight classes against eight different least pT values");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = values[c];
+      maker.least_next[c] = values[c];
+      register_write(12'(ADDRESS_PT_MIN + c), {18'(random64()), 14'(values[c])});
+    end
+    check_pt_min();
+    wait_cycles(10);
+    for (int n = 0; n < 6; n++) queue_region(STYLE_PT_MIN);
+    wait_idle();
+
+    $display("the same values moved one class on");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = values[(c + 1) % 8];
+      maker.least_next[c] = values[c];
+      write_pt_min(c, maker.least[c]);
+    end
+    wait_cycles(10);
+    for (int n = 0; n < 4; n++) queue_region(STYLE_PT_MIN);
+    wait_idle();
+
+    $display("least pT 0x3FFF in every class");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = 16383;
+      maker.least_next[c] = 16383;
+      write_pt_min(c, 16383);
+    end
+    check_pt_min();
+    wait_cycles(10);
+    for (int n = 0; n < 3; n++) queue_region(STYLE_PT_MIN);
+    queue_region(STYLE_ALL_PASS);
+    queue_region(STYLE_ZERO_PT);
+    wait_idle();
+
+    $display("writes to bits 31 to 14 alone leave a least pT of 0");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = 0;
+      maker.least_next[c] = 16383;
+      register_write(12'(ADDRESS_PT_MIN + c), 32'hFFFF_C000);
+    end
+    check_pt_min();
+    wait_cycles(10);
+    for (int n = 0; n < 3; n++) queue_region(STYLE_PT_MIN);
+    wait_idle();
+
+    // Write each class's pair in both orders while regions flow at full rate. The window rules
+    // let a region see the first write alone, never the second alone.
+    $display("threshold and least pT of one class written inside the windows of flowing regions");
+    for (int c = 0; c < 8; c++) begin
+      maker.least[c] = random_between(0, 3000);
+      maker.least_next[c] = random_between(0, 3000);
+      write_pt_min(c, maker.least[c]);
+      write_threshold(c, random_between(0, 1500), random_between(2000, 6000));
+    end
+    wait_cycles(10);
+    for (int n = 0; n < 100; n++) queue_region(STYLE_PT_MIN);
+    for (int c = 0; c < 8; c++) begin
+      int inner;
+      int outer;
+      inner = random_between(0, 1500);
+      outer = random_between(2000, 6000);
+      wait_cycles(random_between(0, 12));
+      pair_active[c] = 1'b1;
+      if (c % 2 == 0) begin
+        pair_forbidden_threshold[c] = {1'b0, 15'(outer), 1'b0, 15'(inner)};
+        pair_forbidden_pt_min[c] = threshold_shadow[8 + c];
+        write_pt_min(c, maker.least_next[c]);
+        write_threshold(c, inner, outer);
+      end else begin
+        pair_forbidden_threshold[c] = threshold_shadow[c];
+        pair_forbidden_pt_min[c] = 32'(maker.least_next[c]);
+        write_threshold(c, inner, outer);
+        write_pt_min(c, maker.least_next[c]);
+      end
+    end
+    wait_idle();
+    for (int c = 0; c < 8; c++) pair_active[c] = 1'b0;
+    $display("%0d regions inside the windows would have failed on a pair that never stood", forbidden_pair_regions);
+    if (forbidden_pair_regions == 0) fail("no region inside the windows told a pair that never stood apart");
+    check_thresholds();
+    check_pt_min();
+
+    // Shift the drain by one cycle each time against the engine's fixed threshold cycle
+    $display("register resets with regions in flight, at each of the eight drain phases");
+    reset_regions = mixture_regions;
+    for (int phase = 0; phase < 8; phase++) begin
+      for (int c = 0; c < 8; c++) begin
+        maker.least[c] = random_between(1, 3000);
+        maker.least_next[c] = 0;
+        write_pt_min(c, maker.least[c]);
+        write_threshold(c, random_between(0, 1500), random_between(2000, 6000));
+      end
+      part_hold = 1'b1;
+      cand_hold = 1'b1;
+      while (cycle % 8 != phase) wait_cycles(1);
+      for (int n = 0; n < 10; n++) queue_region(STYLE_PT_MIN);
+      part_hold = 1'b0;
+      cand_hold = 1'b0;
+      wait_cycles(40);
+      register_reset_assert();
+      repeat (2) @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      wait_idle();
+    end
+    reset_regions = mixture_regions - reset_regions;
+    $display("%0d regions inside the reset windows would have failed on old and reset values mixed", reset_regions);
+    if (reset_regions < 4) fail($sformatf("only %0d regions inside the reset windows told a mixture apart", reset_regions));
+    check_thresholds();
+    check_pt_min();
+  endtask
+
   // Case files written by tests/gen_cases.py from the Python model
   logic [31:0] case_layout[2];
   logic [31:0] case_thresholds[CASE_GROUPS_MAX * 8];
+  logic [31:0] case_pt_min[CASE_GROUPS_MAX * 8];
   logic [1023:0] case_particles[CASE_REGIONS_MAX * 8];
   logic [127:0] case_candidates[CASE_REGIONS_MAX * 8];
   logic [35:0] case_results[CASE_REGIONS_MAX * 16];
 
   task automatic test_cases();
+    $display("release 1.1 cases, every least pT at its reset value");
+    run_case_files("", 1'b0);
+    $display("least pT cases");
+    run_case_files("pt_min_", 1'b1);
+  endtask
+
+  task automatic run_case_files(string prefix, bit with_pt_min);
     int groups;
     int regions;
-    $readmemh("tests/cases/layout.hex", case_layout);
-    $readmemh("tests/cases/thresholds.hex", case_thresholds);
-    $readmemh("tests/cases/particles.hex", case_particles);
-    $readmemh("tests/cases/candidates.hex", case_candidates);
-    $readmemh("tests/cases/results.hex", case_results);
+    string folder;
+    // A copy of the sources run from elsewhere names its case folder
+    if (!$value$plusargs("case_dir=%s", folder)) folder = "tests/cases";
+    case_layout = '{default: '0};
+    $readmemh({folder, "/", prefix, "layout.hex"}, case_layout);
+    $readmemh({folder, "/", prefix, "thresholds.hex"}, case_thresholds);
+    $readmemh({folder, "/", prefix, "particles.hex"}, case_particles);
+    $readmemh({folder, "/", prefix, "candidates.hex"}, case_candidates);
+    $readmemh({folder, "/", prefix, "results.hex"}, case_results);
+    if (with_pt_min) $readmemh({folder, "/", prefix, "values.hex"}, case_pt_min);
     groups = case_layout[0];
     regions = case_layout[1];
     if (groups < 1 || groups > CASE_GROUPS_MAX || groups * regions > CASE_REGIONS_MAX) begin
-      fail("case files missing or too large");
+      fail($sformatf("case files %s* missing or too large", prefix));
       return;
     end
     for (int g = 0; g < groups; g++) begin
-      logic [255:0] thresholds;
+      logic [511:0] thresholds;
       $display("case group %0d: %0d regions", g, regions);
+      thresholds = SETTINGS_RESET;
       for (int c = 0; c < 8; c++) begin
         thresholds[32*c +: 32] = case_thresholds[8*g + c];
         register_write(12'(ADDRESS_THRESHOLD + c), case_thresholds[8*g + c]);
       end
+      // Write the least pT values with noise in bits 31 to 14, which the engine ignores
+      for (int c = 0; c < 8 && with_pt_min; c++) begin
+        thresholds[32*(8 + c) +: 32] = case_pt_min[8*g + c] & PT_MIN_MASK;
+        register_write(12'(ADDRESS_PT_MIN + c), case_pt_min[8*g + c] | {18'(random64()), 14'd0});
+      end
       wait_cycles(10);
       set_rates(g % 2 ? 70 : 100, g % 2 ? 100 : 70);
       for (int r = 0; r < regions; r++) begin
@@ -1701,6 +2048,7 @@
     maker.random_state = maker.random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     if (maker.random_state == 0) maker.random_state = 64'h1;
     for (int c = 0; c < 8; c++) threshold_shadow[c] = THRESHOLD_RESET;
+    for (int c = 8; c < SETTINGS; c++) threshold_shadow[c] = PT_MIN_RESET;
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     // Assert both resets before the first clock edge, so that the reset
@@ -1747,6 +2095,7 @@
       "ahead": test_ahead();
       "idle": test_idle();
       "cases": test_cases();
+      "least_pt": test_least_pt();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1757,6 +2106,8 @@
                part_complete.size(), cand_complete.size());
     $display("%0d result beats checked, %0d ratios below 255, %0d regions inside a threshold window",
              beats_checked, ratios_below_saturation, window_regions);
+    $display("%0d regions depended on their least pT values, %0d would have failed on a mixture of instants, %0d on a pair that never stood",
+             pt_min_regions, mixture_regions, forbidden_pair_regions);
     $display("valid met low ready: %0d particle and %0d candidate cycles; candidates up to %0d beats ahead, %0d regions in the queue",
              part_stalls, cand_stalls, cand_lead_max, cand_held_max);
     $display("%0d regions paired since the last compute reset, %0d errors", regions_paired, error_count);
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -20,6 +20,7 @@
   "+test=ahead"
   "+test=idle"
   "+test=cases"
+  "+test=least_pt"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=extremes",
       "+test=ahead",
       "+test=idle",
-      "+test=cases"
+      "+test=cases",
+      "+test=least_pt"
     ]
   },
   "spec": "doc/interface.rst",
