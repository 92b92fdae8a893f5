RTL change of release 1.1: a shower whose z0 or t0 saturated is tagged with
no vertex. Applied with patch -p1 to a copy of the repository by make eco1-source.

--- a/rtl/vtx_tag_encoder.sv
+++ b/rtl/vtx_tag_encoder.sv
@@ -47,6 +47,10 @@
   logic [3:0]  octet_count [4];
   logic [4:0]  half_count [2];
   logic        none;
+  logic        saturated;
+  logic [4:0]  tagged_index;
+  logic [5:0]  tagged_count;
+  logic        tagged_none;
 
   assign stage_enable = advance | core_reset;
 
@@ -109,8 +113,15 @@
 
   assign none = stage6.match == 32'd0;
 
+  // Tag a shower whose z0 or t0 saturated with no vertex. Its clipped value
+  // would otherwise match every slot whose bound saturated at the same end.
+  assign saturated = stage6.z0_saturated | stage6.t0_saturated;
+  assign tagged_index = saturated ? 5'd0 : index;
+  assign tagged_count = saturated ? 6'd0 : count;
+  assign tagged_none = saturated | none;
+
   // Build the tag record, all zero for an absent shower
-  assign stage7_next.tag = stage6.present ? {stage6.truncated, stage6.t0_saturated, stage6.z0_saturated, stage6.t0, stage6.z0, none, count, index, stage6.cluster} : 48'd0;
+  assign stage7_next.tag = stage6.present ? {stage6.truncated, stage6.t0_saturated, stage6.z0_saturated, stage6.t0, stage6.z0, tagged_none, tagged_count, tagged_index, stage6.cluster} : 48'd0;
   assign stage7_next.present = stage6.present;
 
   vtx_gated_register #(
