--- a/rtl/pcc_union.sv
+++ b/rtl/pcc_union.sv
@@ -360,13 +360,13 @@
     same = root[0] == root[1];
   end
 
-  // link rule, the lower index becomes the root
+  // link rule, the larger set becomes the root, the lower index on ties
   logic       child_is_a;
   logic [8:0] link_child;
   logic [8:0] link_parent;
   logic [9:0] link_child_size;
 
-  assign child_is_a = root[0] > root[1];
+  assign child_is_a = size[0] < size[1] || (size[0] == size[1] && root[0] > root[1]);
   assign link_child = child_is_a ? root[0] : root[1];
   assign link_parent = child_is_a ? root[1] : root[0];
   assign link_child_size = child_is_a ? size[0] : size[1];
