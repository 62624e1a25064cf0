diff -ruN a/tb/join_chain_tb.sv b/tb/join_chain_tb.sv
--- a/tb/join_chain_tb.sv
+++ b/tb/join_chain_tb.sv
@@ -0,0 +1,172 @@
+module join_chain_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import pcl_pkg::*;
+  import pcl_model_pkg::*;
+
+  // The intake drops at most 13 headers between two result loads, so the count's hold at 15 cannot be
+  // reached from the top's ports. This bench drives the join chain's drop input and result loads
+  // directly. Loads are acknowledgements, so the tables stay idle.
+  localparam int LOAD = CLASS_STAGE + 5;
+  localparam int RANDOM_CYCLES = 4000;
+
+  logic                            clk;
+  logic                            rst_n;
+  logic                            drop;
+  logic [RESULT_STAGE:CLASS_STAGE] stage_valid;
+  logic [15:0]                     result_tag;
+  logic                            res_valid;
+  logic [63:0]                     res_data;
+
+  join_chain dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .scan_enable  (1'b0),
+    .class_data   ('0),
+    .class_error  ('0),
+    .stage_valid  (stage_valid),
+    .stage_write  (stage_valid),
+    .join_write   (4'd0),
+    .join_address ('0),
+    .join_data    ('0),
+    .join_sum     ('0),
+    .result_tag   (result_tag),
+    .drop         (drop),
+    .res_valid    (res_valid),
+    .res_data     (res_data)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #0.444 clk = ~clk;
+  end
+
+  // REFERENCE AND COUNTS
+  pcl_model  model;
+  int        seed;
+  int        errors;
+  int        pending;             // drops since the last load or reset
+  bit        pending_lost;        // a reset cleared drops that no result reported
+  bit        check_due;
+  bit [63:0] expected;
+  int        results;
+  int        count_results [16];
+  int        results_by_drops [int];
+  int        held_load_cycle_results;   // more than 15 drops, the last in the load cycle
+  int        zero_after_lost;           // first result after a reset that cleared drops, with a count of 0
+  string     counts;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 10) $display("ERROR: %s", message);
+  endfunction
+
+  // One cycle. Inputs change at the falling edge, and the result of the previous cycle's load is checked first.
+  task automatic step(bit drop_now, bit load_now, bit reset_now = 1'b0);
+    @(negedge clk);
+    if (check_due && (res_valid !== 1'b1 || res_data !== expected)) begin
+      fail($sformatf("result %0d: res_valid %b, data %016h, expected %016h", results, res_valid, res_data, expected));
+    end else if (!check_due && res_valid !== 1'b0) begin
+      fail($sformatf("res_valid is %b with no load", res_valid));
+    end
+    check_due = 1'b0;
+
+    rst_n = !reset_now;
+    drop = drop_now;
+    stage_valid = '0;
+    stage_valid[LOAD] = load_now;
+    result_tag = 16'($urandom);
+
+    if (reset_now) begin
+      if (pending > 0) pending_lost = 1'b1;
+      pending = 0;
+    end else if (load_now) begin
+      pending += drop_now;
+      expected = model.report_drops({32'd0, result_tag, 16'h0001}, pending);
+      check_due = 1'b1;
+      results++;
+      count_results[expected[15:12]]++;
+      results_by_drops[pending]++;
+      if (pending > 15 && drop_now) held_load_cycle_results++;
+      if (pending_lost && expected[15:12] == 4'd0) zero_after_lost++;
+      pending_lost = 1'b0;
+      pending = 0;
+    end else begin
+      pending += drop_now;
+    end
+  endtask
+
+  task automatic drops_then_load(int count, bit drop_in_load, int gap = 1);
+    for (int i = 0; i < count; i++) step(1'b1, 1'b0);
+    repeat (gap) step(1'b0, 1'b0);
+    step(drop_in_load, 1'b1);
+  endtask
+
+  initial begin
+    errors = 0;
+    pending = 0;
+    pending_lost = 1'b0;
+    check_due = 1'b0;
+    results = 0;
+    count_results = '{default: 0};
+    held_load_cycle_results = 0;
+    zero_after_lost = 0;
+    rst_n = 1'b0;
+    drop = 1'b0;
+    stage_valid = '0;
+    result_tag = '0;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    $display("test join_drops, seed %0d", seed);
+    model = new();
+
+    repeat (4) step(1'b0, 1'b0, 1'b1);
+
+    // Every count, with and without a drop in the load cycle
+    for (int count = 0; count <= 15; count++) begin
+      drops_then_load(count, 1'b0);
+      drops_then_load(count, 1'b1);
+    end
+
+    // 14 to 20 drops, then 15 held through a drop in the load cycle
+    for (int count = 14; count <= 20; count++) drops_then_load(count, 1'b0, 2);
+    drops_then_load(15, 1'b1, 0);
+    drops_then_load(15, 1'b1, 3);
+    drops_then_load(24, 1'b1, 0);
+
+    // Loads back to back, and drops cleared by reset
+    for (int i = 0; i < 6; i++) step(i % 2 == 0, 1'b1);
+    for (int count = 1; count <= 20; count += 6) begin
+      for (int i = 0; i < count; i++) step(1'b1, 1'b0);
+      step($urandom_range(1), 1'b0, 1'b1);
+      step(1'b0, 1'b0);
+      step(1'b0, 1'b1);
+    end
+
+    // Random drops, loads and resets
+    for (int i = 0; i < RANDOM_CYCLES; i++) begin
+      step($urandom_range(99) < 60, $urandom_range(99) < 4, $urandom_range(999) < 3);
+    end
+    step(1'b0, 1'b0);
+
+    counts = "";
+    for (int count = 0; count < 16; count++) counts = {counts, $sformatf(" %0d", count_results[count])};
+    $display("join drops: %0d results, by count 0 to 15:%s", results, counts);
+    $display("join drops: %0d results held at 15 with a drop in their load cycle, %0d with a count of 0 first after a reset that cleared drops",
+             held_load_cycle_results, zero_after_lost);
+    for (int count = 0; count <= 15; count++) begin
+      if (count_results[count] == 0) fail($sformatf("bench: no result with a count of %0d", count));
+    end
+    for (int dropped = 14; dropped <= 20; dropped++) begin
+      if (!results_by_drops.exists(dropped)) fail($sformatf("bench: no result with %0d drops", dropped));
+    end
+    if (held_load_cycle_results == 0) fail("bench: no result held at 15 with a drop in its load cycle");
+    if (zero_after_lost == 0) fail("bench: no result with a count of 0 after a reset that cleared drops");
+    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/mashhad_pcl_tb.sv b/tb/mashhad_pcl_tb.sv
--- a/tb/mashhad_pcl_tb.sv
+++ b/tb/mashhad_pcl_tb.sv
@@ -86,6 +86,7 @@
     bit         repeat_write; // repeated after a reset that loses it
     int         send_cycle;
     bit         credited;
+    bit         burst;        // sent in a drop burst, which breaks the credit rule
     int         due_cycle;
     bit [63:0]  expected;
     int         chain;        // directed join-chain case, or -1
@@ -130,6 +131,7 @@
   int       next_send_cycle;
   int       last_send_cycle;
   bit       hold;
+  bit       burst;                // headers sent now are part of a drop burst
   int       send_phase;           // slot phase in which the parser sends, or -1 for any
   bit       background;
   int       background_percent;   // continue rate of generated keys
@@ -167,6 +169,17 @@
   int       first_cycle_sends;    // headers sent in the first cycle after a reset
   int       resets_holding_credits;
   int       bypass_issues;        // headers issued straight from the input register
+  // Drop counts of release 1.4, counted from the checked results
+  int       count_results [16];       // results by overrun_count
+  int       load_cycle_drops;         // drops made in the cycle in which their result loads
+  int       lone_load_cycle_drops;    // results whose one drop was made in their load cycle
+  int       counted_acks;             // acknowledgements with a count
+  int       drop_resets;              // resets that began with drops not yet reported
+  bit       drop_reset_pending;       // from such a reset to the first result after it
+  int       results_after_drop_reset;
+  int       zero_after_drop_reset;    // of these, results with a count of 0
+  int       sends_after_drop_reset;   // headers sent in the first cycle after such a reset
+  int       burst_drops_max;          // most headers dropped in one burst
 
   // Configuration ranges of this run
   int       region [4];           // first node and class index of each partition's written range
@@ -195,7 +208,7 @@
     endfunction
 
     function automatic string describe(logic [63:0] result);
-      return $sformatf("rule %05h action %03h tag %04h bits 15:12 %h table_error %h partition_error %h overrun %0b uncorrectable %0b corrected %0b ack %0b",
+      return $sformatf("rule %05h action %03h tag %04h overrun_count %0d table_error %h partition_error %h overrun %0b uncorrectable %0b corrected %0b ack %0b",
                        result[63:44], result[43:32], result[31:16], result[15:12], result[11:8], result[7:4],
                        result[3], result[2], result[1], result[0]);
     endfunction
@@ -266,6 +279,7 @@
       bit [63:0] expected;
       item_t item;
       int latency;
+      int dropped;
 
       // Pass-through against every delay, checked at two
       for (int delay = 1; delay <= 4; delay++) begin
@@ -289,11 +303,14 @@
       // Results
       if (inflight.size() > 0 && inflight[0].due_cycle == cycle) begin
         item = inflight.pop_front();
-        expected = item.expected;
+        dropped = 0;
         while (drop_cycles.size() > 0 && drop_cycles[0] + 2 <= cycle) begin
+          if (drop_cycles[0] + 2 == cycle) load_cycle_drops++;
+          if (drop_cycles[0] + 2 == cycle && dropped == 0) lone_load_cycle_drops++;
           void'(drop_cycles.pop_front());
-          expected[3] = 1'b1;
+          dropped++;
         end
+        expected = model.report_drops(item.expected, dropped);
         if (res_valid !== 1'b1) begin
           fail($sformatf("missing result for header %0d (tag %04h) sent in cycle %0d, expected %s",
                          item.serial, item.header[189:174], item.send_cycle, describe(expected)));
@@ -307,7 +324,7 @@
         latency = cycle - item.send_cycle;
         if (latency > latency_max) latency_max = latency;
         if (latency > LATENCY_BOUND) fail($sformatf("latency %0d above %0d", latency, LATENCY_BOUND));
-        if (item.credited && (latency < LATENCY_LOW || latency > LATENCY_HIGH)) begin
+        if (item.credited && !item.burst && (latency < LATENCY_LOW || latency > LATENCY_HIGH)) begin
           fail($sformatf("latency %0d outside %0d to %0d", latency, LATENCY_LOW, LATENCY_HIGH));
         end
         finished[item.serial] = 1'b1;
@@ -316,6 +333,13 @@
         if (expected[1]) corrected_results++;
         if (expected[2]) uncorrectable_results++;
         if (expected[3]) overrun_results++;
+        count_results[expected[15:12]]++;
+        if (expected[0] && expected[15:12] != 4'd0) counted_acks++;
+        if (drop_reset_pending) begin
+          results_after_drop_reset++;
+          if (expected[15:12] == 4'd0) zero_after_drop_reset++;
+          drop_reset_pending = 1'b0;
+        end
         if (item.kind >= 0) begin
           if (expected[1]) corrected_seen[item.kind]++;
           if (expected[2]) uncorrectable_seen[item.kind]++;
@@ -394,9 +418,11 @@
     function automatic void send(item_t item);
       item.send_cycle = cycle;
       item.credited = take_token();
+      item.burst = burst;
       drive_hdr_valid = 1'b1;
       drive_hdr_data = item.header;
       if (reset_previous) first_cycle_sends++;
+      if (reset_previous && drop_reset_pending) sends_after_drop_reset++;
       input_item = item;
       last_send_cycle = cycle;
       next_send_cycle = cycle + random_range(gap_min, gap_max);
@@ -481,6 +507,11 @@
         fifo.delete();
         input_valid = 1'b0;
         while (credit_due.size() > 0 && credit_due[credit_due.size() - 1] > cycle) void'(credit_due.pop_back());
+        // Drops not yet reported are lost with the flag and the count
+        if (!reset_previous && drop_cycles.size() > 0) begin
+          drop_resets++;
+          drop_reset_pending = 1'b1;
+        end
         drop_cycles.delete();
         slot = 0;
         return;
@@ -1073,17 +1104,21 @@
 
     // A write to a target or entry that holds nothing
     function automatic int write_nothing();
+      return enqueue(idle_write());
+    endfunction
+
+    function automatic bit [191:0] idle_write();
       case ($urandom_range(3))
-        0: return enqueue(write_header({1'b0, 2'(random_range(0, 3)), 3'd7}, $urandom, {$urandom, $urandom, $urandom, $urandom}));
-        1: return enqueue(write_header(6'(random_range(39, 63)), $urandom, {$urandom, $urandom, $urandom, $urandom}));
+        0: return write_header({1'b0, 2'(random_range(0, 3)), 3'd7}, $urandom, {$urandom, $urandom, $urandom, $urandom});
+        1: return write_header(6'(random_range(39, 63)), $urandom, {$urandom, $urandom, $urandom, $urandom});
         2: begin
           // Entries from PORT_BOUNDARIES to 62 hold nothing, when there are any
           if (pcl_pkg::PORT_BOUNDARIES < 63) begin
-            return enqueue(write_header({5'b10010, 1'(random_range(0, 1))}, random_range(pcl_pkg::PORT_BOUNDARIES, 62), {96'd0, $urandom}));
+            return write_header({5'b10010, 1'(random_range(0, 1))}, random_range(pcl_pkg::PORT_BOUNDARIES, 62), {96'd0, $urandom});
           end
-          return enqueue(write_header(6'b100111, $urandom, {96'd0, $urandom}));
+          return write_header(6'b100111, $urandom, {96'd0, $urandom});
         end
-        default: return enqueue(write_header(6'b100110, random_range(9, 15), {96'd0, $urandom}));
+        default: return write_header(6'b100110, random_range(9, 15), {96'd0, $urandom});
       endcase
     endfunction
 
@@ -2094,6 +2129,87 @@
       if (overrun_results != 8) fail($sformatf("%0d results carried the overrun flag, expected 8", overrun_results));
     endtask
 
+    // Headers on consecutive cycles from an empty intake, most of them without credit, with
+    // random gaps or every third left out from send skip_from on. From slot phase 0 the first
+    // issues three cycles after the burst starts, and its result takes every drop of the first
+    // 22 sends, the last of them made in its load cycle. That is 13 drops, the most that the
+    // intake can make between two result loads, so the count never reaches 14. A reset may
+    // cut the burst, with new headers from the first cycle after it.
+    task automatic drop_burst(int length, int phase, bit write_first, int gap_percent = 0, int skip_from = -1,
+                              int reset_lead = -1, int reset_cycles = 1, int after = 0);
+      int start;
+      int drops_before;
+      drain();
+      set_parser(0, 0);
+      first_delay = 0;
+      hold = 1'b1;
+      wait_cycles(3);
+      start = cycle + 1;
+      while ((slot + start - cycle) % 3 != phase) start++;
+      for (int i = 0; i < length && (reset_lead < 0 || i < reset_lead); i++) begin
+        if (i >= 3 && chance(gap_percent)) continue;
+        if (skip_from >= 0 && i >= skip_from && (i - skip_from) % 3 == 0) continue;
+        schedule((i == 0 && write_first) || chance(15) ? idle_write() : random_lookup(30, 70), start + i);
+      end
+      if (reset_lead >= 0) begin
+        reset_at = start + reset_lead;
+        reset_length = reset_cycles;
+        for (int i = 0; i < after; i++) begin
+          schedule(i == 0 && write_first ? idle_write() : random_lookup(30, 70), reset_at + reset_cycles + i);
+        end
+      end
+      drops_before = drops;
+      burst = 1'b1;
+      while (script.size() > 0) @(posedge clk);
+      burst = 1'b0;
+      hold = 1'b0;
+      reset_at = -1;
+      drain();
+      if (drops - drops_before > burst_drops_max) burst_drops_max = drops - drops_before;
+    endtask
+
+    // The drop count of release 1.4 after the flag test
+    task automatic run_overrun_count();
+      string counts;
+      // Every count from 1 to 13 in the first result of a burst, some of them acknowledgements
+      for (int length = 4; length <= 22; length++) drop_burst(length, 0, length % 3 == 1);
+      drop_burst(22, 0, 1'b1);
+
+      // Longer bursts, which drop two headers in each later result, from every phase
+      for (int round = 0; round < 9; round++) drop_burst(random_range(23, 36), round % 3, round % 2 == 1);
+      drop_burst(36, 0, 1'b0);
+
+      // From send 22 on, every third left out, so that each later result has one drop, made
+      // in its load cycle. Then random gaps.
+      drop_burst(40, 0, 1'b0, 0, 22);
+      for (int round = 0; round < 6; round++) drop_burst(random_range(24, 40), round % 3, round % 2 == 0, 30);
+
+      // Resets with drops not yet reported, then one header or a burst from the first cycle
+      // after the reset. The first result after it counts none of the lost drops.
+      for (int round = 0; round < 8; round++) begin
+        drop_burst(22, 0, 1'b0, 0, -1, random_range(5, 21), random_range(1, 3), round % 2 == 0 ? 1 : random_range(2, 22));
+      end
+      drop_burst(22, 0, 1'b1, 0, -1, 21, 1, 22);
+
+      counts = "";
+      for (int count = 0; count < 16; count++) counts = {counts, $sformatf(" %0d", count_results[count])};
+      $display("overrun run: results by count 0 to 15:%s", counts);
+      $display("overrun run: %0d drops in a load cycle, %0d of them alone in their result, %0d acknowledgements with a count, %0d of %0d results after resets with drops not yet reported with a count of 0, %0d headers in the first cycle after such a reset, at most %0d drops in one burst",
+               load_cycle_drops, lone_load_cycle_drops, counted_acks, zero_after_drop_reset, results_after_drop_reset, sends_after_drop_reset, burst_drops_max);
+      for (int count = 1; count <= 13; count++) begin
+        if (count_results[count] == 0) fail($sformatf("bench: no result with a count of %0d", count));
+      end
+      if (burst_drops_max < 20) fail($sformatf("bench: at most %0d drops in one burst, not 20", burst_drops_max));
+      if (load_cycle_drops == 0) fail("bench: no drop in the cycle in which its result loads");
+      if (lone_load_cycle_drops == 0) fail("bench: no result whose one drop was made in its load cycle");
+      if (counted_acks == 0) fail("bench: no acknowledgement with a count");
+      if (drop_resets < 9 || results_after_drop_reset < 9) begin
+        fail($sformatf("bench: %0d resets with drops not yet reported, %0d results after them", drop_resets, results_after_drop_reset));
+      end
+      if (zero_after_drop_reset == 0) fail("bench: no result with a count of 0 first after a reset with drops not yet reported");
+      if (sends_after_drop_reset < 9) fail($sformatf("bench: %0d headers in the first cycle after a reset with drops not yet reported", sends_after_drop_reset));
+    endtask
+
     // Empty tries, then keys that match nothing in populated ones
     task automatic run_empty();
       lookup_t trace;
@@ -2662,7 +2778,10 @@
         "ports":    run_ports();
         "reset":    run_reset();
         "light":    run_light();
-        "overrun":  run_overrun();
+        "overrun": begin
+          run_overrun();
+          run_overrun_count();
+        end
         "empty":    run_empty();
         "random":   run_random();
         "sources":  run_sources();
@@ -2719,6 +2838,7 @@
     next_send_cycle = 0;
     last_send_cycle = 0;
     hold = 1'b0;
+    burst = 1'b0;
     send_phase = -1;
     background = 1'b0;
     background_percent = 70;
@@ -2732,6 +2852,16 @@
     first_cycle_sends = 0;
     resets_holding_credits = 0;
     bypass_issues = 0;
+    count_results = '{default: 0};
+    load_cycle_drops = 0;
+    lone_load_cycle_drops = 0;
+    counted_acks = 0;
+    drop_resets = 0;
+    drop_reset_pending = 1'b0;
+    results_after_drop_reset = 0;
+    zero_after_drop_reset = 0;
+    sends_after_drop_reset = 0;
+    burst_drops_max = 0;
     for (int delay = 1; delay <= 4; delay++) passthrough_match[delay] = 1'b1;
     for (int k = 0; k < KINDS; k++) begin
       corrected_seen[k] = 0;
diff -ruN a/tb/pcl_model.sv b/tb/pcl_model.sv
--- a/tb/pcl_model.sv
+++ b/tb/pcl_model.sv
@@ -498,7 +498,7 @@
       return result;
     endfunction
 
-    // ONE HEADER IN, ONE RESULT OUT (overrun left clear)
+    // ONE HEADER IN, ONE RESULT OUT (overrun and its count left clear)
     function bit [63:0] apply(bit [191:0] header);
       lookup_t result;
       unwritten = 1'b0;
@@ -512,6 +512,14 @@
               1'b0, result.uncorrectable, result.corrected, 1'b0};
     endfunction
 
+    // DROPS REPORTED IN A RESULT
+    // Bit 3 and, from release 1.4, the count in bits 15:12, which holds at 15
+    function bit [63:0] report_drops(bit [63:0] result, int dropped);
+      result[3] = dropped > 0;
+      result[15:12] = dropped > 15 ? 4'd15 : 4'(dropped);
+      return result;
+    endfunction
+
   endclass
 
 endpackage
