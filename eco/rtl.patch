diff -ru a/rtl/join_chain.sv b/rtl/join_chain.sv
--- a/rtl/join_chain.sv
+++ b/rtl/join_chain.sv
@@ -239,10 +239,31 @@
     end
   end
 
+  // OVERRUN COUNT
+  // The drops that the next result reports, held at 15 once reached. A drop in the load cycle counts in that
+  // result, as it does for the flag, which is set exactly when the count is not zero.
+  logic [3:0] overrun_count;
+  logic [3:0] overrun_total;
+  logic       count_step;
+
+  assign count_step = drop & (overrun_count != 4'd15);
+  assign overrun_total = overrun_count + {3'd0, count_step};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_count <= '0;
+    end else if (stage_valid[CLASS_STAGE+5]) begin
+      overrun_count <= '0;
+    end else begin
+      overrun_count <= overrun_total;
+    end
+  end
+
   always_comb begin
     result = '0;
     result.tag = result_tag;
     result.overrun = overrun | drop;
+    result.overrun_count = overrun_total;
     result.ack = write[CLASS_STAGE+5];
     if (lookup[CLASS_STAGE+5]) begin
       {result.table_error, result.partition_error} = final_source;
diff -ru a/rtl/pcl_pkg.sv b/rtl/pcl_pkg.sv
--- a/rtl/pcl_pkg.sv
+++ b/rtl/pcl_pkg.sv
@@ -43,7 +43,7 @@
     logic [19:0] rule_id;
     logic [11:0] action;
     logic [15:0] tag;
-    logic [3:0]  reserved;
+    logic [3:0]  overrun_count;     // dropped headers, saturating
     logic [3:0]  table_error;       // by join table
     logic [3:0]  partition_error;   // by partition index
     logic        overrun;
