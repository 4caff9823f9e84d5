--- a/rtl/ingress_filter.v
+++ b/rtl/ingress_filter.v
@@ -3,6 +3,7 @@
 ) (
   input             clk,
   input             reset,
+  input      [3:0]  cluster_id,
 
   input             queue_valid,
   input      [14:0] queue_source,
@@ -96,12 +97,22 @@
 always @(posedge clk)
   probe_source <= lookup_source;
 
+// cluster_id is static, so whether the packet comes from the hub's own
+// cluster is registered with the probe, off the tag compare path
+reg        probe_own;
+
+always @(posedge clk)
+  probe_own <= lookup_source[14:11] == cluster_id;
+
 // tag compare, ways 0 and 1 in sram 0, ways 2 and 3 in sram 1
 wire [127:0] ways = {read_data1, read_data0};
 wire [3:0]   hit;
 wire [3:0]   any_cluster;
 wire [47:0]  bases;
 
+// the packet comes from another cluster than the hub's own
+wire         remote = ~probe_own;
+
 genvar w;
 generate
   for (w = 0; w < 4; w = w + 1) begin : way
@@ -109,7 +120,9 @@
     wire        entry_wildcard = ways[32*w+30];
     wire [3:0]  entry_cluster = ways[32*w+26 +: 4];
     wire [10:0] entry_source = ways[32*w+15 +: 11];
-    wire        cluster_match = entry_wildcard | entry_cluster == probe_source[14:11];
+    // from B1 on, a wildcard entry takes only remote clusters: a packet of
+    // the own cluster hits an exact entry alone
+    wire        cluster_match = entry_wildcard ? remote : entry_cluster == probe_source[14:11];
     wire        source_match = entry_source == probe_source[10:0];
 
     assign hit[w] = entry_valid & cluster_match & source_match;
--- a/rtl/core_slice.v
+++ b/rtl/core_slice.v
@@ -182,6 +182,7 @@
 ingress_filter u_ingress_filter (
   .clk(spike_clk),
   .reset(reset),
+  .cluster_id(cluster_id),
   .queue_valid(source_valid),
   .queue_source(source),
   .queue_pop(source_pop),
