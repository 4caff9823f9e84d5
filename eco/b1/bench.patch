--- a/tb/b0/core_slice_b0_tests.svh
+++ b/tb/b0/core_slice_b0_tests.svh
@@ -21,8 +21,11 @@
   function automatic bit entry_hits(input logic [31:0] entry, input logic [3:0] cluster, input logic [2:0] core,
                                     input logic [7:0] neuron, output logic [11:0] index);
     bit any_cluster;
-    any_cluster = model.revision == B0 && entry[30];
+    any_cluster = model.revision != BASE && entry[30];
     index = any_cluster ? 12'((int'(entry[11:0]) + int'(cluster)) % 4096) : entry[11:0];
+    // from B1 on, a wildcard entry passes over flits of the own cluster
+    if (model.revision == B1 && any_cluster && cluster == cluster_id)
+      return 0;
     return entry[31] && (any_cluster || entry[29:26] == cluster) && entry[25:23] == core && entry[22:15] == neuron;
   endfunction
 
--- a/tb/b0/spike_hub_b0_tests.svh
+++ b/tb/b0/spike_hub_b0_tests.svh
@@ -11,7 +11,10 @@
     index = '0;
     for (int way = 0; way < 4; way++) begin
       logic [31:0] e = ways[way];
-      bit any_cluster = model.revision == B0 && e[30];
+      bit any_cluster = model.revision != BASE && e[30];
+      // from B1 on, a wildcard entry passes over flits of the own cluster
+      if (model.revision == B1 && any_cluster && t.cluster == cluster_id)
+        continue;
       if (e[31] && (any_cluster || e[29:26] == t.cluster) && e[25:23] == t.core && e[22:15] == t.neuron) begin
         index = any_cluster ? 12'((int'(e[11:0]) + int'(t.cluster)) % 4096) : e[11:0];
         return 1;
--- a/tb/core_slice_tb.sv
+++ b/tb/core_slice_tb.sv
@@ -637,6 +637,7 @@
   endtask
 
 `include "b0/core_slice_b0_tests.svh"
+`include "b1/core_slice_b1_tests.svh"
 
   // tests
   task automatic run_workload();
@@ -1105,10 +1106,14 @@
     rng = new(bench_seed, 0);
     $display("test %s seed %0d period %0.3f ns revision %s", test, seed, period_ns, revision_from_plusargs().name());
     case (test)
+      // at B1 the own-cluster test follows, because a bench has at most 12 runs
       "wildcard": begin
         run_wildcard();
         run_wrap();
+        if (model.revision == B1)
+          run_own_cluster();
       end
+      "own_cluster": run_own_cluster();
       "ways": run_ways();
       "wrap": run_wrap();
       "wildcard_tables": run_wildcard_tables();
--- a/tb/ref/core_slice_model.sv
+++ b/tb/ref/core_slice_model.sv
@@ -24,16 +24,18 @@
     return flit;
   endfunction
 
-  typedef enum {BASE, B0} revision_t;
+  typedef enum {BASE, B0, B1} revision_t;
 
-  // +revision=base (the default) or +revision=b0
+  // +revision=base (the default), +revision=b0 or +revision=b1
   function automatic revision_t revision_from_plusargs();
     string name;
     if (!$value$plusargs("revision=%s", name) || name == "base")
       return BASE;
-    if (name != "b0")
+    if (name == "b0")
+      return B0;
+    if (name != "b1")
       $fatal(1, "unknown revision %s", name);
-    return B0;
+    return B1;
   endfunction
 
   class core_slice_model;
@@ -89,7 +91,12 @@
 
     // from B0 on, a wildcard entry takes every source cluster
     function bit any_cluster(logic [31:0] entry);
-      return revision == B0 && entry[30] === 1'b1;
+      return revision != BASE && entry[30] === 1'b1;
+    endfunction
+
+    // from B1 on, a wildcard entry takes no packet of the own cluster
+    function bit passed_over(logic [31:0] entry, logic [33:0] flit);
+      return revision == B1 && any_cluster(entry) && flit[19:16] === cluster_id;
     endfunction
 
     // subscription lookup, with one word optionally replaced (addr -1 for none)
@@ -101,7 +108,7 @@
         logic [31:0] entry;
         entry = (4 * set + way == addr) ? word : subscription[4 * set + way];
         if (entry[31] === 1'b1 && (any_cluster(entry) || entry[29:26] === flit[19:16]) && entry[25:23] === flit[15:13]
-            && entry[22:15] === flit[12:5]) begin
+            && entry[22:15] === flit[12:5] && !passed_over(entry, flit)) begin
           // the carry out of bit 11 is dropped
           index = any_cluster(entry) ? entry[11:0] + 12'(flit[19:16]) : entry[11:0];
           return 1;
--- a/tb/ref/hub_model.sv
+++ b/tb/ref/hub_model.sv
@@ -20,16 +20,18 @@
 
   typedef logic [33:0] flit_t;
 
-  typedef enum {BASE, B0} revision_t;
+  typedef enum {BASE, B0, B1} revision_t;
 
-  // +revision=base (the default) or +revision=b0
+  // +revision=base (the default), +revision=b0 or +revision=b1
   function automatic revision_t revision_from_plusargs();
     string name;
     if (!$value$plusargs("revision=%s", name) || name == "base")
       return BASE;
-    if (name != "b0")
+    if (name == "b0")
+      return B0;
+    if (name != "b1")
       $fatal(1, "unknown revision %s", name);
-    return B0;
+    return B1;
   endfunction
 
   function automatic string side_name(int side);
@@ -319,7 +321,12 @@
 
     // from B0 on, a wildcard entry takes every source cluster
     function bit any_cluster(logic [31:0] e);
-      return revision == B0 && e[30];
+      return revision != BASE && e[30];
+    endfunction
+
+    // from B1 on, a wildcard entry takes no packet of the own cluster
+    function bit passed_over(logic [31:0] e, flit_t f);
+      return revision == B1 && any_cluster(e) && flit_cluster(f) == cluster_id;
     endfunction
 
     // filter of one slice: lowest hitting way wins
@@ -329,7 +336,7 @@
       for (int way = 0; way < 4; way++) begin
         logic [31:0] e = lookup_word(SUBSCRIPTION, slice, 4 * int'(set) + way, version);
         if (e[31] && (any_cluster(e) || e[29:26] == flit_cluster(f)) && e[25:23] == flit_core(f)
-            && e[22:15] == flit_neuron(f)) begin
+            && e[22:15] == flit_neuron(f) && !passed_over(e, f)) begin
           // the carry out of bit 11 is dropped
           index = any_cluster(e) ? e[11:0] + 12'(flit_cluster(f)) : e[11:0];
           return 1;
--- a/tb/spike_hub_tb.sv
+++ b/tb/spike_hub_tb.sv
@@ -941,7 +941,7 @@
           end
           // a wildcard hit adds the source cluster to the base, and the model
           // tells the inputs' events apart by their index
-          next_base[c] += model.revision == B0 ? 12'd16 : 12'd1;
+          next_base[c] += model.revision != BASE ? 12'd16 : 12'd1;
           addrs.push_back(table_address(c, SUBSCRIPTION, 4 * int'(sets[i]) + way));
           values.push_back(e);
         end
@@ -2238,7 +2238,13 @@
                                            to_core0 ? 8'h01 : 8'($urandom_range(255, 1)), 17'($urandom)));
         end
       addrs.push_back(table_address(0, SUBSCRIPTION, 4 * int'(subscription_set(3'd1, neuron))));
-      values.push_back(entry(1, own, 12'h0C1));
+      begin
+        logic [31:0] own_entry = entry(1, own, 12'h0C1);
+        // from B1 on, a packet of the own cluster hits only an exact entry
+        if (model.revision == B1)
+          own_entry[30] = 1'b0;
+        values.push_back(own_entry);
+      end
       table_write_list(addrs, values);
       for (int c = 0; c < 8; c++)
         for (int s = 0; s < 4; s++)
@@ -2478,6 +2484,7 @@
   endtask
 
 `include "b0/spike_hub_b0_tests.svh"
+`include "b1/spike_hub_b1_tests.svh"
 
   // run selection
 
@@ -2507,6 +2514,7 @@
     join_none
     case (test_name)
       "wildcard": test_wildcard();
+      "own_cluster": test_own_cluster();
       "workload": test_workload();
       "random": test_random();
       "tables": test_tables();
@@ -2519,9 +2527,15 @@
       default: fail({"unknown test ", test_name});
     endcase
     // a second test in the same run keeps the bench within its count of runs
+    // at B1 the own-cluster test follows the wildcard test
     if ($value$plusargs("then=%s", test_name))
       case (test_name)
-        "wildcard": test_wildcard();
+        "wildcard": begin
+          test_wildcard();
+          if (model.revision == B1)
+            test_own_cluster();
+        end
+        "own_cluster": test_own_cluster();
         default: fail({"unknown test ", test_name});
       endcase
     if (model.problem != "")
