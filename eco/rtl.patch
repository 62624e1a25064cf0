--- a/rtl/join_chain.sv
+++ b/rtl/join_chain.sv
@@ -123,6 +123,18 @@
     status_15 <= {2{lookup[CLASS_STAGE]}} & class_any;
   end
 
+  // Error sources: partitions in bits 3:0, join tables in 7:4 once read
+  logic [3:0] class_source;
+  logic [3:0] source_15;
+
+  for (genvar partition = 0; partition < 4; partition++) begin : gen_source
+    assign class_source[partition] = |class_status[partition];
+  end
+
+  always_ff @(posedge clk) begin
+    source_15 <= {4{lookup[CLASS_STAGE]}} & class_source;
+  end
+
   // STAGE 15: T0 AND T1 WORDS
   logic [31:0]            source_word;
   logic [31:0]            destination_word;
@@ -148,8 +160,11 @@
     destination_offset <= destination_word[OFFSET_BITS-1:0];
   end
 
+  logic [5:0] source_16;
+
   always_ff @(posedge clk) begin
     status_16 <= {2{lookup[CLASS_STAGE+1]}} & (status_15 | pair_status);
+    source_16 <= {6{lookup[CLASS_STAGE+1]}} & {|join_status(table_read[1]), |join_status(table_read[0]), source_15};
   end
 
   // STAGE 16: T2 ADDRESS
@@ -157,8 +172,11 @@
 
   assign lookup_address[2] = source_offset + destination_offset;
 
+  logic [5:0] source_17;
+
   always_ff @(posedge clk) begin
     status_17 <= {2{lookup[CLASS_STAGE+2]}} & status_16;
+    source_17 <= {6{lookup[CLASS_STAGE+2]}} & source_16;
   end
 
   // STAGE 17: T2 WORD
@@ -180,8 +198,11 @@
     pair_offset <= pair_word[OFFSET_BITS-1:0];
   end
 
+  logic [6:0] source_18;
+
   always_ff @(posedge clk) begin
     status_18 <= {2{lookup[CLASS_STAGE+3]}} & (status_17 | join_status(table_read[2]));
+    source_18 <= {7{lookup[CLASS_STAGE+3]}} & {|join_status(table_read[2]), source_17};
   end
 
   // STAGE 18: T3 ADDRESS
@@ -189,17 +210,22 @@
 
   assign lookup_address[3] = pair_offset + join_sum;
 
+  logic [6:0] source_19;
+
   always_ff @(posedge clk) begin
     status_19 <= {2{lookup[CLASS_STAGE+4]}} & status_18;
+    source_19 <= {7{lookup[CLASS_STAGE+4]}} & source_18;
   end
 
   // STAGE 19: T3 WORD INTO THE RESULT
   logic [31:0] final_word;
   logic [1:0]  final_status;
+  logic [7:0]  final_source;
   result_t     result;
 
   assign final_word = join_correct(table_read[3]);
   assign final_status = status_19 | join_status(table_read[3]);
+  assign final_source = {|join_status(table_read[3]), source_19};
 
   // OVERRUN FLAG
   // A drop in the cycle in which a result loads goes into that result.
@@ -219,6 +245,7 @@
     result.overrun = overrun | drop;
     result.ack = write[CLASS_STAGE+5];
     if (lookup[CLASS_STAGE+5]) begin
+      {result.table_error, result.partition_error} = final_source;
       if (final_status[1]) begin
         result.action = 12'hFFF;
         result.uncorrectable = 1'b1;
--- a/rtl/pcl_pkg.sv
+++ b/rtl/pcl_pkg.sv
@@ -43,7 +43,9 @@
     logic [19:0] rule_id;
     logic [11:0] action;
     logic [15:0] tag;
-    logic [11:0] reserved;
+    logic [3:0]  reserved;
+    logic [3:0]  table_error;       // by join table
+    logic [3:0]  partition_error;   // by partition index
     logic        overrun;
     logic        uncorrectable;
     logic        corrected;
