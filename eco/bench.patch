--- a/tb/ref/core_slice_model.sv
+++ b/tb/ref/core_slice_model.sv
@@ -24,11 +24,24 @@ package core_slice_model_pkg;
     return flit;
   endfunction
 
+  typedef enum {BASE, B0} revision_t;
+
+  // +revision=base (the default) or +revision=b0
+  function automatic revision_t revision_from_plusargs();
+    string name;
+    if (!$value$plusargs("revision=%s", name) || name == "base")
+      return BASE;
+    if (name != "b0")
+      $fatal(1, "unknown revision %s", name);
+    return B0;
+  endfunction
+
   class core_slice_model;
     logic [31:0] egress[1024];
     logic [31:0] subscription[1024];
     logic [2:0] slice_id;
     logic [3:0] cluster_id;
+    revision_t revision;
 
     // a word whose write was cut short by a spike reset holds either value
     bit unsure;
@@ -36,7 +49,8 @@ package core_slice_model_pkg;
     int unsure_addr;
     logic [31:0] unsure_word;
 
-    function new();
+    function new(revision_t model_revision = BASE);
+      revision = model_revision;
       foreach (egress[i])
         egress[i] = 'x;
       foreach (subscription[i])
@@ -73,6 +87,11 @@ package core_slice_model_pkg;
       return with_parity(flit);
     endfunction
 
+    // from B0 on, a wildcard entry takes every source cluster
+    function bit any_cluster(logic [31:0] entry);
+      return revision == B0 && entry[30] === 1'b1;
+    endfunction
+
     // subscription lookup, with one word optionally replaced (addr -1 for none)
     function bit filter(logic [33:0] flit, int addr, logic [31:0] word, output logic [11:0] index);
       int set;
@@ -81,8 +100,10 @@ package core_slice_model_pkg;
       for (int way = 0; way < 4; way++) begin
         logic [31:0] entry;
         entry = (4 * set + way == addr) ? word : subscription[4 * set + way];
-        if (entry[31] === 1'b1 && entry[29:26] === flit[19:16] && entry[25:23] === flit[15:13] && entry[22:15] === flit[12:5]) begin
-          index = entry[11:0];
+        if (entry[31] === 1'b1 && (any_cluster(entry) || entry[29:26] === flit[19:16]) && entry[25:23] === flit[15:13]
+            && entry[22:15] === flit[12:5]) begin
+          // the carry out of bit 11 is dropped
+          index = any_cluster(entry) ? entry[11:0] + 12'(flit[19:16]) : entry[11:0];
           return 1;
         end
       end
--- a/tb/ref/hub_model.sv
+++ b/tb/ref/hub_model.sv
@@ -20,6 +20,18 @@ package hub_model_pkg;
 
   typedef logic [33:0] flit_t;
 
+  typedef enum {BASE, B0} revision_t;
+
+  // +revision=base (the default) or +revision=b0
+  function automatic revision_t revision_from_plusargs();
+    string name;
+    if (!$value$plusargs("revision=%s", name) || name == "base")
+      return BASE;
+    if (name != "b0")
+      $fatal(1, "unknown revision %s", name);
+    return B0;
+  endfunction
+
   function automatic string side_name(int side);
     case (side)
       NORTH: return "north";
@@ -202,6 +214,7 @@ package hub_model_pkg;
 
   class hub_model;
     logic [3:0] cluster_id;
+    revision_t revision;
 
     logic [31:0] table_word [2][8][1024];
     bit table_known [2][8][1024];
@@ -227,7 +240,8 @@ package hub_model_pkg;
     int last_source;
     string problem;
 
-    function new();
+    function new(revision_t model_revision = BASE);
+      revision = model_revision;
       for (int k = 0; k < 2; k++)
         for (int s = 0; s < 8; s++)
           for (int w = 0; w < 1024; w++) begin
@@ -303,15 +317,21 @@ package hub_model_pkg;
         problem = text;
     endfunction
 
+    // from B0 on, a wildcard entry takes every source cluster
+    function bit any_cluster(logic [31:0] e);
+      return revision == B0 && e[30];
+    endfunction
+
     // filter of one slice: lowest hitting way wins
     function bit filter(int slice, flit_t f, int version, output logic [11:0] index);
       logic [7:0] set = subscription_set(flit_core(f), flit_neuron(f));
       index = '0;
       for (int way = 0; way < 4; way++) begin
         logic [31:0] e = lookup_word(SUBSCRIPTION, slice, 4 * int'(set) + way, version);
-        if (e[31] && e[29:26] == flit_cluster(f) && e[25:23] == flit_core(f)
+        if (e[31] && (any_cluster(e) || e[29:26] == flit_cluster(f)) && e[25:23] == flit_core(f)
             && e[22:15] == flit_neuron(f)) begin
-          index = e[11:0];
+          // the carry out of bit 11 is dropped
+          index = any_cluster(e) ? e[11:0] + 12'(flit_cluster(f)) : e[11:0];
           return 1;
         end
       end
--- a/tb/core_slice_tb.sv
+++ b/tb/core_slice_tb.sv
@@ -122,8 +122,12 @@ module core_slice_tb;
   order_checker ingress_check;
   bench_random rng;
 
+  // the revision goes through a variable, because Verilator folds the call
+  // to a constant where it stands as the argument of new
   initial begin
-    model = new();
+    revision_t revision;
+    revision = revision_from_plusargs();
+    model = new(revision);
     egress_check = new("egress");
     ingress_check = new("ingress");
   end
@@ -632,6 +636,8 @@ module core_slice_tb;
              phase, spikes, packets, flits_taken, flits_ignored, events, down_credits);
   endtask
 
+`include "b0/core_slice_b0_tests.svh"
+
   // tests
   task automatic run_workload();
     real egress_rate;
@@ -1097,8 +1103,15 @@ module core_slice_tb;
     test_delay_ns = period_ns / 8.0;
     drive_delay_ns = period_ns / 4.0;
     rng = new(bench_seed, 0);
-    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
+    $display("test %s seed %0d period %0.3f ns revision %s", test, seed, period_ns, revision_from_plusargs().name());
     case (test)
+      "wildcard": begin
+        run_wildcard();
+        run_wrap();
+      end
+      "ways": run_ways();
+      "wrap": run_wrap();
+      "wildcard_tables": run_wildcard_tables();
       "workload": run_workload();
       "random": run_random();
       "tables": run_tables();
--- a/tb/spike_hub_tb.sv
+++ b/tb/spike_hub_tb.sv
@@ -939,7 +939,9 @@ module spike_hub_tb;
           end else begin
             e = entry(0, t, next_base[c]);
           end
-          next_base[c]++;
+          // a wildcard hit adds the source cluster to the base, and the model
+          // tells the inputs' events apart by their index
+          next_base[c] += model.revision == B0 ? 12'd16 : 12'd1;
           addrs.push_back(table_address(c, SUBSCRIPTION, 4 * int'(sets[i]) + way));
           values.push_back(e);
         end
@@ -2475,11 +2477,17 @@ module spike_hub_tb;
     check_credits("local port");
   endtask
 
+`include "b0/spike_hub_b0_tests.svh"
+
   // run selection
 
   initial begin
     automatic real limit_ns = 40000.0;
-    model = new();
+    revision_t revision;
+    // through a variable, because Verilator folds the call to a constant as
+    // the argument of new
+    revision = revision_from_plusargs();
+    model = new(revision);
     for (int c = 0; c < 8; c++)
       next_base[c] = 12'($urandom_range(2047));
     void'($value$plusargs("test=%s", test_name));
@@ -2498,6 +2506,7 @@ module spike_hub_tb;
       end
     join_none
     case (test_name)
+      "wildcard": test_wildcard();
       "workload": test_workload();
       "random": test_random();
       "tables": test_tables();
@@ -2509,6 +2518,12 @@ module spike_hub_tb;
       "retention": test_retention();
       default: fail({"unknown test ", test_name});
     endcase
+    // a second test in the same run keeps the bench within its count of runs
+    if ($value$plusargs("then=%s", test_name))
+      case (test_name)
+        "wildcard": test_wildcard();
+        default: fail({"unknown test ", test_name});
+      endcase
     if (model.problem != "")
       fail({"bench model: ", model.problem});
     $display("activity: flits out %p, axon events %p, spikes taken %p", recv_count, axon_count, spikes_taken);
