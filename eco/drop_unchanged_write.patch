--- a/rtl/fpa_allocator.v
+++ b/rtl/fpa_allocator.v
@@ -120,6 +120,7 @@
   reg  [3:0]  fl_covered;
   reg  [11:0] fl_planes;
   reg  [1:0]  fl_split;
+  reg  [3:0]  fl_changed;
   reg  [7:0]  fl_color_hit;
   reg  [47:0] fl_color_entry;
 
@@ -133,10 +134,9 @@
   wire [1:0] ma_active = {|ma_coverage[31:16], |ma_coverage[15:0]};
   wire [1:0] ms_active = {|ms_coverage[31:16], |ms_coverage[15:0]};
   wire [1:0] mr_active = {|mr_coverage[31:16], |mr_coverage[15:0]};
-  wire [1:0] fl_active = {fl_covered[3] | fl_covered[2], fl_covered[1] | fl_covered[0]};
 
-  // every row with coverage writes its map back
-  wire [1:0] fl_enqueue = fl_active;
+  // only a row with a changed pixel writes its map back
+  wire [1:0] fl_enqueue = {fl_changed[3] | fl_changed[2], fl_changed[1] | fl_changed[0]};
 
   wire [9:0] ma_position = {ma_index_entry, ma_y[1:0], ma_x[1:0]};
   wire [9:0] ms_position = {ms_index_entry, ms_y[1:0], ms_x[1:0]};
@@ -312,6 +312,8 @@
   wire [2:0]  odd_plane1;
   wire        split0;
   wire        split1;
+  wire [1:0]  changed0;
+  wire [1:0]  changed1;
 
   fpa_map_merge merge_top (
     .old_map(current0),
@@ -326,7 +328,8 @@
     .new_map(merged0),
     .even_plane(even_plane0),
     .odd_plane(odd_plane0),
-    .split(split0)
+    .split(split0),
+    .changed(changed0)
   );
 
   fpa_map_merge merge_bottom (
@@ -342,7 +345,8 @@
     .new_map(merged1),
     .even_plane(even_plane1),
     .odd_plane(odd_plane1),
-    .split(split1)
+    .split(split1),
+    .changed(changed1)
   );
 
   wire fl_load = mr_valid & ~hold;
@@ -388,6 +392,7 @@
     fl_covered <= {|mr_coverage[31:24], |mr_coverage[23:16], |mr_coverage[15:8], |mr_coverage[7:0]};
     fl_planes <= {odd_plane1, even_plane1, odd_plane0, even_plane0};
     fl_split <= {split1, split0};
+    fl_changed <= {changed1, changed0};
   end
 
   // a refill merges its entry under a mask, because a variable slice written here becomes a
--- a/rtl/fpa_map_merge.v
+++ b/rtl/fpa_map_merge.v
@@ -11,7 +11,8 @@
   output reg  [63:0] new_map,
   output wire [2:0]  even_plane,
   output wire [2:0]  odd_plane,
-  output wire        split
+  output wire        split,
+  output wire [1:0]  changed
 );
 
   function [2:0] lowest_free;
@@ -99,4 +100,33 @@
     end
   end
 
+  // pointer bits of the covered samples
+  reg [3:0] even_ones;
+  reg [2:0] even_zeros;
+  reg [3:0] odd_ones;
+  reg [2:0] odd_zeros;
+
+  always @* begin
+    even_ones = 4'd0;
+    even_zeros = 3'd0;
+    odd_ones = 4'd0;
+    odd_zeros = 3'd0;
+    for (s = 0; s < 8; s = s + 1) begin
+      if (even_coverage[s]) begin
+        even_ones = even_ones | old_map[4*s+3 -: 4];
+        even_zeros = even_zeros | ~old_map[4*s+2 -: 3];
+      end
+      if (odd_coverage[s]) begin
+        odd_ones = odd_ones | old_map[32+4*s+3 -: 4];
+        odd_zeros = odd_zeros | ~old_map[32+4*s+2 -: 3];
+      end
+    end
+  end
+
+  // the old pointers are compared with the plane bit by bit, not new_map with old_map,
+  // so that only the late plane select follows the merge
+  // one flag for each pixel, so that the row's OR follows the flag register
+  assign changed[0] = even_ones[3] | (|(even_ones[2:0] & ~even_plane)) | (|(even_zeros & even_plane));
+  assign changed[1] = odd_ones[3] | (|(odd_ones[2:0] & ~odd_plane)) | (|(odd_zeros & odd_plane));
+
 endmodule
