--- a/rtl/ingress_filter.v
+++ b/rtl/ingress_filter.v
@@ -99,18 +99,21 @@
 // tag compare, ways 0 and 1 in sram 0, ways 2 and 3 in sram 1
 wire [127:0] ways = {read_data1, read_data0};
 wire [3:0]   hit;
+wire [3:0]   any_cluster;
 wire [47:0]  bases;
 
 genvar w;
 generate
   for (w = 0; w < 4; w = w + 1) begin : way
     wire        entry_valid = ways[32*w+31];
+    wire        entry_wildcard = ways[32*w+30];
     wire [3:0]  entry_cluster = ways[32*w+26 +: 4];
     wire [10:0] entry_source = ways[32*w+15 +: 11];
-    wire        cluster_match = entry_cluster == probe_source[14:11];
+    wire        cluster_match = entry_wildcard | entry_cluster == probe_source[14:11];
     wire        source_match = entry_source == probe_source[10:0];
 
     assign hit[w] = entry_valid & cluster_match & source_match;
+    assign any_cluster[w] = entry_wildcard;
     assign bases[12*w +: 12] = ways[32*w +: 12];
   end
 endgenerate
@@ -118,10 +121,14 @@
 // lowest way wins
 wire [3:0]  lower = {|hit[2:0], |hit[1:0], hit[0], 1'b0};
 wire [3:0]  first = hit & ~lower;
-wire [11:0] index = ({12{first[0]}} & bases[11:0])
-                  | ({12{first[1]}} & bases[23:12])
-                  | ({12{first[2]}} & bases[35:24])
-                  | ({12{first[3]}} & bases[47:36]);
+wire [11:0] base = ({12{first[0]}} & bases[11:0])
+                 | ({12{first[1]}} & bases[23:12])
+                 | ({12{first[2]}} & bases[35:24])
+                 | ({12{first[3]}} & bases[47:36]);
+
+// a wildcard hit adds the source cluster, modulo 4,096
+wire [3:0]  offset = {4{|(first & any_cluster)}} & probe_source[14:11];
+wire [11:0] index = base + {8'd0, offset};
 
 always @(posedge clk)
   if (reset) begin
