--- a/tb/pcl_model.sv
+++ b/tb/pcl_model.sv
@@ -168,6 +168,8 @@
     bit [11:0]  action;
     bit         corrected;
     bit         uncorrectable;
+    bit [3:0]   partition_error;  // result bits 7:4, from release 1.2
+    bit [3:0]   table_error;      // result bits 11:8, from release 1.2
     bit         unwritten;
   } lookup_t;
 
@@ -249,6 +251,8 @@
     endfunction
 
     // TRIE WALK OF ONE PARTITION
+    // A root entry or node that is uncorrectable ends the walk and nothing in it is used:
+    // the class word of the best match found before it is read, or class word 0.
     function walk_t walk(int partition, bit ipv4, bit [31:0] chunk);
       walk_t result;
       decoded_t decoded;
@@ -285,14 +289,14 @@
       result.corrected |= decoded.corrected;
       result.uncorrectable |= decoded.uncorrectable;
       best = 8'd0;
-      if (decoded.data[17]) begin
+      if (!decoded.uncorrectable && decoded.data[17]) begin
         best = decoded.data[16:9];
         result.best_valid = 1'b1;
         result.match_level = 0;
       end
 
       // Node levels
-      if (decoded.data[8]) begin
+      if (!decoded.uncorrectable && decoded.data[8]) begin
         node = decoded.data[7:0];
         for (int level = 1; level <= 5; level++) begin
           result.depth = level;
@@ -313,6 +317,7 @@
           decoded = ecc_decode(CODE_128, word);
           result.corrected |= decoded.corrected;
           result.uncorrectable |= decoded.uncorrectable;
+          if (decoded.uncorrectable) break;
           internal = {1'b0, decoded.data[30:0]};
           external = decoded.data[62:31];
           child_base = decoded.data[70:63];
@@ -470,6 +475,16 @@
         result.corrected |= decoded[table_index].corrected;
         result.uncorrectable |= decoded[table_index].uncorrectable;
       end
+
+      // Error sources
+      // An uncorrectable class or table word passes on its data bits as read, so each table's
+      // bit is that of the word at the address those bits give.
+      for (int partition = 0; partition < 4; partition++) begin
+        result.partition_error[partition] = result.walk[partition].corrected || result.walk[partition].uncorrectable;
+      end
+      for (int table_index = 0; table_index < 4; table_index++) begin
+        result.table_error[table_index] = decoded[table_index].corrected || decoded[table_index].uncorrectable;
+      end
       result.rule = decoded[3].data[19:0];
       result.action = decoded[3].data[31:20];
 
@@ -493,8 +508,8 @@
       end
       result = lookup(header);
       unwritten = result.unwritten;
-      return {result.rule, result.action, header[189:174], 12'd0, 1'b0,
-              result.uncorrectable, result.corrected, 1'b0};
+      return {result.rule, result.action, header[189:174], 4'd0, result.table_error, result.partition_error,
+              1'b0, result.uncorrectable, result.corrected, 1'b0};
     endfunction
 
   endclass
--- a/tb/mashhad_pcl_tb.sv
+++ b/tb/mashhad_pcl_tb.sv
@@ -88,6 +88,7 @@
     bit         credited;
     int         due_cycle;
     bit [63:0]  expected;
+    int         chain;        // directed join-chain case, or -1
   } item_t;
 
   pcl_model model;
@@ -147,6 +148,22 @@
   int       corrected_results;
   int       uncorrectable_results;
   int       overrun_results;
+  // Error sources of release 1.2, counted from the checked results
+  int       source_corrected [8];     // lookups with one source bit, by bit
+  int       source_uncorrectable [8];
+  int       word_corrected [4][4];    // the same for partition bits, by partition and planted word kind
+  int       word_uncorrectable [4][4];
+  int       source_results;           // lookups with any source bit
+  int       multi_source_results;     // lookups with two or more
+  int       multi_source_uncorrectable;
+  int       chain_seen [14];          // directed join-chain cases checked, by upstream source and plant
+  int       previous_result_cycle;
+  bit [7:0] previous_sources;
+  bit       previous_ack;
+  int       clean_after_error;        // results one slot apart: a clean lookup after an error
+  int       error_after_clean;
+  int       ack_after_error;
+  int       other_after_error;        // an error of other sources after an error
   int       first_cycle_sends;    // headers sent in the first cycle after a reset
   int       resets_holding_credits;
   int       bypass_issues;        // headers issued straight from the input register
@@ -177,9 +194,10 @@
       end
     endfunction
 
-    function automatic string describe(bit [63:0] result);
-      return $sformatf("rule %05h action %03h tag %04h overrun %0b uncorrectable %0b corrected %0b ack %0b",
-                       result[63:44], result[43:32], result[31:16], result[3], result[2], result[1], result[0]);
+    function automatic string describe(logic [63:0] result);
+      return $sformatf("rule %05h action %03h tag %04h bits 15:12 %h table_error %h partition_error %h overrun %0b uncorrectable %0b corrected %0b ack %0b",
+                       result[63:44], result[43:32], result[31:16], result[15:12], result[11:8], result[7:4],
+                       result[3], result[2], result[1], result[0]);
     endfunction
 
     // RANDOM HELPERS
@@ -282,7 +300,10 @@
         end else if (res_data !== expected) begin
           fail($sformatf("result of header %0d sent in cycle %0d: header %048h\n  seen     %s\n  expected %s",
                          item.serial, item.send_cycle, item.header, describe(res_data), describe(expected)));
+        end else if (item.chain >= 0 && chain_result(item.chain, expected)) begin
+          chain_seen[item.chain]++;
         end
+        count_sources(item, expected);
         latency = cycle - item.send_cycle;
         if (latency > latency_max) latency_max = latency;
         if (latency > LATENCY_BOUND) fail($sformatf("latency %0d above %0d", latency, LATENCY_BOUND));
@@ -304,6 +325,53 @@
       end
     endfunction
 
+    // Source bits of each checked lookup, and of neighbours one slot apart
+    function automatic void count_sources(item_t item, bit [63:0] expected);
+      bit [7:0] sources;
+      sources = expected[11:4];
+      if (!expected[0] && sources != 8'd0) begin
+        source_results++;
+        if ($countones(sources) == 1) begin
+          for (int s = 0; s < 8; s++) begin
+            if (!sources[s]) continue;
+            if (expected[2]) source_uncorrectable[s]++;
+            else source_corrected[s]++;
+            if (s < 4 && item.kind >= KIND_ROOT && item.kind <= KIND_CLASS) begin
+              if (expected[2]) word_uncorrectable[s][item.kind]++;
+              else word_corrected[s][item.kind]++;
+            end
+          end
+        end else begin
+          multi_source_results++;
+          if (expected[2]) multi_source_uncorrectable++;
+        end
+      end
+      if (previous_result_cycle == cycle - 3) begin
+        if (previous_sources != 8'd0) begin
+          if (expected[0]) ack_after_error++;
+          else if (sources == 8'd0) clean_after_error++;
+          else if (sources != previous_sources) other_after_error++;
+        end else if (!previous_ack && !expected[0] && sources != 8'd0) begin
+          error_after_clean++;
+        end
+      end
+      previous_result_cycle = cycle;
+      previous_sources = sources;
+      previous_ack = expected[0];
+    endfunction
+
+    // Table whose address a source's word gives: T0 and T1 from the class words, T2 from
+    // T0 and T1, T3 from T2
+    function automatic int next_table(int source);
+      return source < 4 ? source / 2 : source < 6 ? 2 : 3;
+    endfunction
+
+    // A join-chain result: uncorrectable, with the upstream bit, and the next table's bit
+    // set exactly when the word at the raw address holds the error
+    function automatic bit chain_result(int chain, bit [63:0] expected);
+      return expected[2] && expected[4 + chain / 2] && expected[8 + next_table(chain / 2)] == chain % 2;
+    endfunction
+
     // PARSER
     function automatic void parser_credit();
       if (debt > 0) begin
@@ -472,6 +540,7 @@
       item.credited = 1'b0;
       item.due_cycle = -1;
       item.expected = '0;
+      item.chain = -1;
       next_tag = next_tag + 16'd1;
       send_queue.push_back(item);
       return item.serial;
@@ -2100,6 +2169,467 @@
       drain();
     endtask
 
+    // ERROR SOURCES (release 1.2)
+    // A word planted with an error: its memory kind, partition or table, node level, address,
+    // and its clean and planted contents
+    typedef struct {
+      int         kind;
+      int         unit;
+      int         level;
+      int         address;
+      bit [127:0] clean;
+      bit [127:0] planted;
+    } plant_t;
+
+    typedef plant_t plants_t [$];
+
+    function automatic bit [5:0] plant_target(plant_t plant);
+      case (plant.kind)
+        KIND_ROOT:                return {1'b0, 2'(plant.unit), 3'd0};
+        KIND_BANK_A, KIND_BANK_B: return {1'b0, 2'(plant.unit), 3'(plant.level)};
+        KIND_CLASS:               return {1'b0, 2'(plant.unit), 3'd6};
+        default:                  return {4'b1000, 2'(plant.unit)};
+      endcase
+    endfunction
+
+    function automatic int write_plant(plant_t plant, bit planted);
+      return enqueue(write_header(plant_target(plant), plant.address, planted ? plant.planted : plant.clean));
+    endfunction
+
+    // The model's memories with the planted or the clean word, to work out the words that a
+    // lookup reads behind the errors before the writes are sent. Only for written words.
+    function automatic void model_plant(plant_t plant, bit planted);
+      model.write(plant_target(plant), 16'(plant.address), planted ? plant.planted : plant.clean);
+    endfunction
+
+    // The source's word that a lookup reads: the root entry, a node of the given level, the
+    // class word or the table word, with one flip or an uncorrectable pair of flips. Level 0
+    // of a partition takes the class word, -1 the root entry.
+    function automatic plant_t make_plant(int source, int level, bit double, bit [191:0] header, lookup_t trace);
+      plant_t plant;
+      int first [$];
+      int half;
+      int p;
+      plant.level = 0;
+      if (source >= 4) begin
+        plant.kind = KIND_JOIN + source - 4;
+        plant.unit = source - 4;
+        plant.address = trace.join_address[source - 4];
+        plant.clean = {89'd0, model.join_word[source - 4][plant.address]};
+        if (double) plant.planted = plant_double(plant.kind, plant.unit, CODE_39, plant.clean, first);
+        else plant.planted = flip(plant.clean, random_range(0, 38));
+        return plant;
+      end
+      p = source;
+      plant.unit = p;
+      if (level < 0) begin
+        plant.kind = KIND_ROOT;
+        plant.address = trace.walk[p].root_index;
+        plant.clean = {64'd0, model.root[p][plant.address]};
+        half = header[190] ? 32 : 0;
+        plant.planted = plant.clean;
+        if (double) begin
+          if (chance(50)) first.push_back(random_range(0, 17));
+          plant.planted[half +: 32] = 32'(plant_double(KIND_ROOT, p, CODE_32, {96'd0, plant.clean[half +: 32]}, first));
+        end else begin
+          plant.planted = flip(plant.clean, half + random_range(0, 31));
+        end
+      end else if (level == 0) begin
+        plant.kind = KIND_CLASS;
+        plant.address = trace.walk[p].class_index;
+        plant.clean = {96'd0, model.class_word[p][plant.address]};
+        if (chance(50)) first.push_back(random_range(0, 10));
+        if (double) plant.planted = plant_double(KIND_CLASS, p, CODE_32, plant.clean, first);
+        else plant.planted = flip(plant.clean, random_range(0, 31));
+      end else begin
+        plant.kind = level % 2 == 1 ? KIND_BANK_A : KIND_BANK_B;
+        plant.level = level;
+        plant.address = trace.walk[p].node[level];
+        plant.clean = level % 2 == 1 ? model.bank_a[p][plant.address] : model.bank_b[p][plant.address];
+        if (chance(50)) first.push_back(31 + trace.walk[p].value[level]);
+        if (double) plant.planted = plant_double(plant.kind, p, CODE_128, plant.clean, first);
+        else plant.planted = flip(plant.clean, random_range(0, 127));
+      end
+      return plant;
+    endfunction
+
+    // Errors for a list of sources, partitions first and tables in order, each planted in the
+    // word that the lookup reads behind the errors planted before it. The model's memories
+    // are left as they were. When strict, the plants must give exactly the wanted source bits.
+    function automatic plants_t plan_sources(bit [191:0] header, int sources [$], int levels [$], bit doubles [$],
+                                             bit strict = 1'b1);
+      plants_t plants;
+      lookup_t trace;
+      bit [7:0] wanted;
+      bit [7:0] found;
+      bit double;
+      trace = model.lookup(header);
+      wanted = '0;
+      foreach (sources[i]) begin
+        plants.push_back(make_plant(sources[i], levels[i], doubles[i], header, trace));
+        model_plant(plants[i], 1'b1);
+        trace = model.lookup(header);
+        wanted[sources[i]] = 1'b1;
+      end
+      found = {trace.table_error, trace.partition_error};
+      double = 1'b0;
+      foreach (doubles[i]) double |= doubles[i];
+      if (strict && (found != wanted || trace.uncorrectable != double)) begin
+        fail($sformatf("bench: planted sources %08b give %08b, uncorrectable %0b", wanted, found, trace.uncorrectable));
+      end
+      for (int i = plants.size() - 1; i >= 0; i--) model_plant(plants[i], 1'b0);
+      return plants;
+    endfunction
+
+    // Every header sent is issued, so that the model holds every write sent so far
+    task automatic wait_issued();
+      while (send_queue.size() > 0 || script.size() > 0 || input_valid || fifo.size() > 0) @(posedge clk);
+    endtask
+
+    // A clean lookup, checked against the model as it stands
+    function automatic bit [191:0] clean_lookup();
+      bit [191:0] header;
+      lookup_t trace;
+      for (int attempt = 0; attempt < 100; attempt++) begin
+        header = random_lookup(30, 70);
+        trace = model.lookup(header);
+        if (!trace.corrected && !trace.uncorrectable) return header;
+      end
+      fail("bench: no clean lookup");
+      return header;
+    endfunction
+
+    // Errors in the words of some sources, met by one key between clean lookups; each write
+    // that plants or restores an error is acknowledged next to a lookup with errors
+    task automatic plant_case(plants_t plants, int kind, int chain, bit [191:0] header);
+      void'(enqueue(clean_lookup()));
+      foreach (plants[i]) void'(write_plant(plants[i], 1'b1));
+      void'(enqueue(header, kind));
+      send_queue[send_queue.size() - 1].chain = chain;
+      void'(enqueue(clean_lookup()));
+      void'(enqueue(header, kind));
+      send_queue[send_queue.size() - 1].chain = chain;
+      for (int i = plants.size() - 1; i >= 0; i--) void'(write_plant(plants[i], 1'b0));
+      void'(enqueue(header));
+      void'(enqueue(clean_lookup()));
+    endtask
+
+    task automatic source_case(int sources [$], int levels [$], bit doubles [$], int kind, bit [191:0] header);
+      wait_issued();
+      plant_case(plan_sources(header, sources, levels, doubles), kind, -1, header);
+    endtask
+
+    // One source with one error and with two, in a word of the given kind
+    task automatic single_source(int source, int kind, bit double);
+      lookup_t trace;
+      bit [191:0] header;
+      int levels [$];
+      int level;
+      int p;
+      p = source < 4 ? source : random_range(0, 3);
+      level = kind == KIND_BANK_A ? 1 + 2 * random_range(0, 2) : kind == KIND_BANK_B ? 2 + 2 * random_range(0, 1) : 0;
+      wait_issued();
+      header = find_key(p, level, 30, trace);
+      levels.push_back(kind == KIND_ROOT ? -1 : level);
+      source_case('{source}, levels, '{double}, source < 4 ? kind : KIND_JOIN + source - 4, header);
+    endtask
+
+    // Several sources in one lookup
+    task automatic multi_source(int sources [$], bit doubles [$]);
+      lookup_t trace;
+      bit [191:0] header;
+      int levels [$];
+      int depth;
+      wait_issued();
+      header = find_key(sources[0] < 4 ? sources[0] : 0, 1, 30, trace);
+      foreach (sources[i]) begin
+        levels.push_back(0);
+        if (sources[i] >= 4) continue;
+        depth = trace.walk[sources[i]].depth;
+        // Root entry (-1), a node on the walk (its level), or the class word (0); a partition
+        // listed twice takes its root entry or a node first and its class word second
+        if (i > 0 && sources[i - 1] == sources[i]) levels[i] = 0;
+        else if (i + 1 < sources.size() && sources[i + 1] == sources[i]) levels[i] = depth > 0 && chance(50) ? random_range(1, depth) : -1;
+        else levels[i] = random_range(-1, depth);
+      end
+      source_case(sources, levels, doubles, KIND_NONE, header);
+    endtask
+
+    // JOIN CHAIN BEHIND AN UNCORRECTABLE WORD
+    function automatic bit reads_written(lookup_t trace);
+      for (int p = 0; p < 4; p++) if (trace.walk[p].unwritten) return 1'b0;
+      for (int t = 0; t < 4; t++) if (!model.join_written[t][trace.join_address[t]]) return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function automatic bit join_clean(int table_index, int address);
+      decoded_t decoded;
+      decoded = ecc_decode(CODE_39, {89'd0, model.join_word[table_index][address]});
+      return !decoded.corrected && !decoded.uncorrectable;
+    endfunction
+
+    // A class or table word with two flips, one of them in its offset bits, so that its raw
+    // data give the next table another written address than its clean data. The next table's
+    // single flip goes into the word at the raw address, or else into the word at the clean
+    // address, which the lookup must then miss.
+    task automatic chain_case(int source, bit planted);
+      plant_t upstream;
+      plant_t downstream;
+      plants_t plants;
+      lookup_t trace;
+      lookup_t moved;
+      decoded_t raw;
+      bit [191:0] header;
+      bit [7:0] wanted;
+      code_t code;
+      int next;
+      int first;
+      int second;
+      bit found;
+      wait_issued();
+      next = next_table(source);
+      code = source < 4 ? CODE_32 : CODE_39;
+      found = 1'b0;
+      for (int attempt = 0; attempt < 400 && !found; attempt++) begin
+        if (attempt % 40 == 0) begin
+          header = find_key(source < 4 ? source : random_range(0, 3), 0, 30, trace);
+          upstream = make_plant(source, 0, 1'b0, header, trace);
+        end
+        first = random_range(0, 10);
+        second = chance(50) ? random_range(code_data_bits(code), code_width(code) - 1) : random_range(0, code_width(code) - 1);
+        if (first == second) continue;
+        upstream.planted = flip(flip(upstream.clean, first), second);
+        model_plant(upstream, 1'b1);
+        moved = model.lookup(header);
+        model_plant(upstream, 1'b0);
+        // Other keys that read the word combine its raw offset with other words
+        raw = ecc_decode(code, upstream.planted);
+        found = moved.uncorrectable && reads_written(moved) && moved.join_address[next] != trace.join_address[next] &&
+                join_clean(next, moved.join_address[next]) && join_clean(next, trace.join_address[next]) &&
+                pointers_written(upstream.kind, upstream.unit, raw.data);
+      end
+      if (!found) begin
+        fail($sformatf("bench: no uncorrectable word of source bit %0d moves the T%0d address to a written word", 4 + source, next));
+        return;
+      end
+
+      downstream.kind = KIND_JOIN + next;
+      downstream.unit = next;
+      downstream.level = 0;
+      downstream.address = planted ? moved.join_address[next] : trace.join_address[next];
+      downstream.clean = {89'd0, model.join_word[next][downstream.address]};
+      downstream.planted = flip(downstream.clean, random_range(0, 38));
+      plants = '{upstream, downstream};
+
+      // The model must agree before the case is sent
+      wanted = 8'd1 << source;
+      if (planted) wanted[4 + next] = 1'b1;
+      foreach (plants[i]) model_plant(plants[i], 1'b1);
+      moved = model.lookup(header);
+      for (int i = plants.size() - 1; i >= 0; i--) model_plant(plants[i], 1'b0);
+      if ({moved.table_error, moved.partition_error} != wanted || !moved.uncorrectable) begin
+        fail($sformatf("bench: join chain from source bit %0d gives sources %08b, uncorrectable %0b, expected %08b",
+                       4 + source, {moved.table_error, moved.partition_error}, moved.uncorrectable, wanted));
+      end
+      plant_case(plants, source < 4 ? KIND_CLASS : KIND_JOIN + source - 4, 2 * source + planted, header);
+    endtask
+
+    // Errors planted for a stretch of traffic at full rate: keys that meet them, clean keys
+    // and writes, in random order, so that each result with source bits has neighbours
+    // one slot away that must show none of them, or their own
+    task automatic source_traffic(int count, int length, bit with_reset);
+      plants_t plants;
+      plants_t batch;
+      bit [191:0] error_keys [$];
+      bit [191:0] clean_keys [$];
+      bit [191:0] header;
+      lookup_t trace;
+      int levels [$];
+      int order [$];
+      int source;
+      int pick;
+      int reset_point;
+      bit double;
+      wait_issued();
+      order = permutation(8);
+      for (int i = 0; i < count; i++) begin
+        source = order[i];
+        header = find_key(source < 4 ? source : random_range(0, 3), 0, 30, trace);
+        double = chance(40);
+        levels.delete();
+        if (source < 4) levels.push_back(trace.walk[source].depth > 0 && chance(40) ? random_range(1, trace.walk[source].depth) : random_range(-1, 0));
+        else levels.push_back(0);
+        // Other errors of the batch may lie behind this one, checked below
+        batch = plan_sources(header, '{source}, levels, '{double}, 1'b0);
+        // Planted in the model at once, so that the next keys are found behind this error
+        model_plant(batch[0], 1'b1);
+        plants.push_back(batch[0]);
+        error_keys.push_back(header);
+      end
+      for (int i = plants.size() - 1; i >= 0; i--) model_plant(plants[i], 1'b0);
+      foreach (plants[i]) void'(write_plant(plants[i], 1'b1));
+      wait_issued();
+
+      // Keys that meet errors, and keys that meet none
+      for (int i = error_keys.size() - 1; i >= 0; i--) begin
+        trace = model.lookup(error_keys[i]);
+        if (!(trace.corrected || trace.uncorrectable)) error_keys.delete(i);
+      end
+      for (int i = 0; i < 8; i++) clean_keys.push_back(clean_lookup());
+      if (error_keys.size() < 2) fail($sformatf("bench: %0d keys meet the planted errors", error_keys.size()));
+
+      reset_point = with_reset ? random_range(length / 3, 2 * length / 3) : -1;
+      for (int i = 0; i < length; i++) begin
+        wait_queue_below(6);
+        if (i == reset_point) begin
+          wait_cycles(random_range(0, 5));
+          reset_left = random_range(1, 3);
+          first_delay = random_range(0, 2);
+          wait_cycles(reset_left);
+          // Clean lookups and a write first after the reset, behind the lost errors
+          void'(enqueue(clean_keys[random_range(0, clean_keys.size() - 1)]));
+          void'(write_nothing());
+          void'(enqueue(clean_keys[random_range(0, clean_keys.size() - 1)]));
+        end
+        pick = $urandom_range(99);
+        if (pick < 45) begin
+          void'(enqueue(error_keys[random_range(0, error_keys.size() - 1)]));
+        end else if (pick < 75) begin
+          void'(enqueue(clean_keys[random_range(0, clean_keys.size() - 1)]));
+        end else if (pick < 88) begin
+          // The planted word again, as it is: a table reads its old word under the write
+          void'(write_plant(plants[random_range(0, plants.size() - 1)], 1'b1));
+        end else begin
+          void'(write_nothing());
+        end
+      end
+      for (int i = plants.size() - 1; i >= 0; i--) void'(write_plant(plants[i], 1'b0));
+      void'(enqueue(clean_keys[0]));
+    endtask
+
+    // After the error test, which restores every word that it plants, its configuration is
+    // kept. A new one would leave the old table words in place, and an uncorrectable word
+    // could lead a lookup to one of them and on to a word never written.
+    task automatic run_sources(bit configured = 1'b0);
+      int pairs [$];
+      int sources [$];
+      bit doubles [$];
+      int sum;
+      if (!configured) configure_and_wait();
+      set_parser(0, 0);
+
+      // Counts of this test alone, which also runs behind the error test
+      source_corrected = '{default: 0};
+      source_uncorrectable = '{default: 0};
+      for (int p = 0; p < 4; p++) begin
+        word_corrected[p] = '{default: 0};
+        word_uncorrectable[p] = '{default: 0};
+      end
+      chain_seen = '{default: 0};
+      source_results = 0;
+      multi_source_results = 0;
+      multi_source_uncorrectable = 0;
+      previous_result_cycle = -10;
+      previous_sources = 8'd0;
+      previous_ack = 1'b0;
+      clean_after_error = 0;
+      error_after_clean = 0;
+      ack_after_error = 0;
+      other_after_error = 0;
+
+      // Each source alone, corrected and uncorrectable, in every word kind of each partition
+      for (int source = 0; source < 8; source++) begin
+        for (int kind = KIND_ROOT; kind <= (source < 4 ? KIND_CLASS : KIND_ROOT); kind++) begin
+          single_source(source, kind, 1'b0);
+          single_source(source, kind, 1'b1);
+        end
+      end
+      drain();
+
+      // Each join input behind an uncorrectable word, with and without an error at the raw address
+      for (int source = 0; source < 7; source++) begin
+        chain_case(source, 1'b1);
+        chain_case(source, 1'b0);
+      end
+      drain();
+
+      // Two or more sources in one lookup
+      multi_source('{0, 1}, '{1'b0, 1'b0});
+      multi_source('{2, 3}, '{1'b0, 1'b1});
+      multi_source('{0, 4}, '{1'b0, 1'b0});
+      multi_source('{1, 5}, '{1'b1, 1'b0});
+      multi_source('{3, 4}, '{1'b1, 1'b0});
+      multi_source('{2, 7}, '{1'b0, 1'b1});
+      multi_source('{4, 7}, '{1'b0, 1'b1});
+      multi_source('{5, 6}, '{1'b0, 1'b1});
+      multi_source('{6, 7}, '{1'b0, 1'b0});
+      multi_source('{4, 5}, '{1'b1, 1'b0});
+      multi_source('{0, 6}, '{1'b1, 1'b0});
+      multi_source('{3, 5}, '{1'b1, 1'b0});
+      multi_source('{2, 2}, '{1'b0, 1'b0});
+      multi_source('{1, 1, 7}, '{1'b1, 1'b0, 1'b0});
+      multi_source('{0, 1, 2, 3, 4, 5, 6, 7}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0});
+      multi_source('{0, 1, 2, 3, 4, 5, 6, 7}, '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1});
+      for (int round = 0; round < 16; round++) begin
+        pairs = permutation(8);
+        sources.delete();
+        doubles.delete();
+        sum = random_range(2, 4);
+        for (int i = 0; i < sum; i++) sources.push_back(pairs[i]);
+        sources.sort();
+        foreach (sources[i]) doubles.push_back(chance(25));
+        multi_source(sources, doubles);
+      end
+      drain();
+
+      // Errors among clean lookups and writes, at full rate, with gaps, and with a reset
+      for (int round = 0; round < 6; round++) begin
+        case (round)
+          2: set_parser(0, 3, 1, 3);
+          3: set_parser(1, 4);
+          default: set_parser(0, 0);
+        endcase
+        source_traffic(random_range(3, 6), 80, round == 4);
+        drain();
+      end
+      first_delay = 0;
+
+      for (int s = 0; s < 8; s++) begin
+        if (source_corrected[s] == 0 || source_uncorrectable[s] == 0) begin
+          fail($sformatf("bench: source bit %0d alone in %0d corrected and %0d uncorrectable lookups",
+                         4 + s, source_corrected[s], source_uncorrectable[s]));
+        end
+      end
+      for (int p = 0; p < 4; p++) begin
+        for (int k = KIND_ROOT; k <= KIND_CLASS; k++) begin
+          if (word_corrected[p][k] == 0 || word_uncorrectable[p][k] == 0) begin
+            fail($sformatf("bench: partition %0d word kind %0d alone in %0d corrected and %0d uncorrectable lookups",
+                           p, k, word_corrected[p][k], word_uncorrectable[p][k]));
+          end
+        end
+      end
+      if (multi_source_results == 0 || multi_source_uncorrectable == 0) begin
+        fail($sformatf("bench: %0d lookups with several sources, %0d of them uncorrectable", multi_source_results, multi_source_uncorrectable));
+      end
+      if (clean_after_error == 0 || error_after_clean == 0 || ack_after_error == 0 || other_after_error == 0) begin
+        fail($sformatf("bench: neighbours one slot apart: clean after error %0d, error after clean %0d, acknowledgement after error %0d, other sources after error %0d",
+                       clean_after_error, error_after_clean, ack_after_error, other_after_error));
+      end
+      for (int chain = 0; chain < 14; chain++) begin
+        if (chain_seen[chain] == 0) begin
+          fail($sformatf("bench: no lookup checked with an uncorrectable word of source bit %0d and %s at its raw T%0d address",
+                         4 + chain / 2, chain % 2 == 1 ? "an error" : "no error", next_table(chain / 2)));
+        end
+      end
+      sum = 0;
+      for (int s = 0; s < 8; s++) sum += source_corrected[s] + source_uncorrectable[s];
+      $display("source run: %0d lookups with source bits, %0d with one (%0d corrected, %0d uncorrectable), %0d with several (%0d uncorrectable)",
+               source_results, sum, source_corrected.sum(), source_uncorrectable.sum(), multi_source_results, multi_source_uncorrectable);
+      $display("source run: one slot apart, clean after error %0d, error after clean %0d, acknowledgement after error %0d, other sources after error %0d",
+               clean_after_error, error_after_clean, ack_after_error, other_after_error);
+      $display("source run: %0d lookups behind an uncorrectable class or table word", chain_seen.sum());
+    endtask
+
     // RUN
     task automatic finish_run();
       int passthrough;
@@ -2124,7 +2654,10 @@
         "workload": run_workload();
         "trie":     run_trie();
         "order":    run_order();
-        "ecc":      run_ecc();
+        "ecc": begin
+          run_ecc();
+          run_sources(1'b1);
+        end
         "sweep":    run_sweep();
         "ports":    run_ports();
         "reset":    run_reset();
@@ -2132,6 +2665,7 @@
         "overrun":  run_overrun();
         "empty":    run_empty();
         "random":   run_random();
+        "sources":  run_sources();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
