--- a/model/pcc_perf_tiles.sv
+++ b/model/pcc_perf_tiles.sv
@@ -46,6 +46,7 @@
   logic signed [15:0] tile_y [POINTS];
   logic signed [15:0] tile_z [POINTS];
   logic [15:0] expected [POINTS];
+  bit          may_be_root [POINTS];
   int expected_pairs;
   int failures;
   int checks;
@@ -207,6 +208,7 @@
     for (int i = 0; i < count; i++) begin
       root[i] = i;
       members[i] = 0;
+      may_be_root[i] = 1'b0;
     end
     for (int i = 0; i < count; i++) begin
       for (int j = i + 1; j < count; j++) begin
@@ -216,6 +218,7 @@
           dy = longint'(tile_y[i]) - longint'(tile_y[j]);
           dz = longint'(tile_z[i]) - longint'(tile_z[j]);
           if (dx * dx + dy * dy + dz * dz <= threshold) begin
+            may_be_root[i] = 1'b1;
             a = i;
             while (root[a] != a) begin
               a = root[a];
@@ -262,7 +265,11 @@
     reference_labels();
     wrong = 0;
     for (int i = 0; i < count; i++) begin
-      if (model.label[i] !== expected[i]) begin
+      // the size rule's root depends on the link order: it must lie in the
+      // cluster, have a close point above it, and be the root of the whole cluster
+      if (model.label[i][15:9] !== expected[i][15:9] || int'(model.label[i][8:0]) >= count || expected[model.label[i][8:0]][8:0] != expected[i][8:0]
+          || !(may_be_root[model.label[i][8:0]] || expected[i][15:9] == 7'd1)
+          || model.label[i][8:0] != model.label[expected[i][8:0]][8:0]) begin
         if (wrong < 4) begin
           $display("MISMATCH %s point %0d label %h expected %h", name, i, model.label[i], expected[i]);
         end
--- a/model/pcc_slice_ref.sv
+++ b/model/pcc_slice_ref.sv
@@ -1262,7 +1262,7 @@
           redundant++;
         end else begin
           links++;
-          if (ra < rb) begin
+          if (size[ra] > size[rb] || (size[ra] == size[rb] && ra < rb)) begin
             parent[rb] = ra;
             size[ra] += size[rb];
             retire(rb, ra);
@@ -1500,7 +1500,8 @@
               context_slot[s].side[k].ready = t + 1;
             end
           end else begin
-            child_side = root[0] > root[1] ? 0 : 1;
+            // the larger set becomes the root, the lower index on ties
+            child_side = root_size[0] < root_size[1] || (root_size[0] == root_size[1] && root[0] > root[1]) ? 0 : 1;
             flight[free_entry].valid = 1'b1;
             flight[free_entry].point = context_slot[s].point;
             flight[free_entry].request = context_slot[s].request;
--- a/model/pcc_union_ref.sv
+++ b/model/pcc_union_ref.sv
@@ -362,8 +362,8 @@
           end
           fresh_root <= '{root[0], root[0]};
         end else begin
-          // link rule, the lower index becomes the root
-          child_is_a = root[0] > root[1];
+          // link rule, the larger set becomes the root, the lower index on ties
+          child_is_a = size[0] < size[1] || (size[0] == size[1] && root[0] > root[1]);
           next_flight[link_slot].root[0] = child_is_a ? root[0] : root[1];
           next_flight[link_slot].root[1] = child_is_a ? root[1] : root[0];
           next_flight[link_slot].child_size = child_is_a ? size[0] : size[1];
--- a/tb/pcc_slice_tb.sv
+++ b/tb/pcc_slice_tb.sv
@@ -192,6 +192,7 @@
     int      count;
     int      index;
     logic [7:0] keep;
+    string   problem;
     if (!rst_n) begin
       core_reset_cycles++;
       core_release_cycles = 0;
@@ -236,11 +237,16 @@
         if (out_last !== (out_beat == tile.label_beats() - 1)) begin
           fail($sformatf("%s beat %0d of %0d: out_last %b", tile.name, out_beat, tile.label_beats(), out_last));
         end
+        if (out_beat == 0) begin
+          tile.begin_check();
+        end
         for (int j = 0; j < 8; j++) begin
           index = 8 * out_beat + j;
-          if (index < count && out_label[16 * j +: 16] !== tile.labels[index]) begin
-            fail($sformatf("%s point %0d: label size %0d root %0d, expected size %0d root %0d", tile.name, index,
-                           out_label[16 * j + 9 +: 7], out_label[16 * j +: 9], tile.labels[index][15:9], tile.labels[index][8:0]));
+          if (index < count) begin
+            problem = tile.label_problem(index, out_label[16 * j +: 16]);
+            if (problem != "") begin
+              fail($sformatf("%s point %0d: %s", tile.name, index, problem));
+            end
           end
         end
         out_beat++;
--- a/tb/pcc_tb_pkg.sv
+++ b/tb/pcc_tb_pkg.sv
@@ -172,6 +172,9 @@
     logic [33:0] threshold;
     point_t      points[$];
     logic [15:0] labels[$];
+    int          cluster_of[$];
+    bit          may_be_root[$];
+    int          root_seen[int];
     logic [195:0] beats[$];
     int          candidates;
     int          close_pairs;
@@ -534,6 +537,8 @@
       clusters = 0;
       largest = 0;
       labels.delete();
+      cluster_of.delete();
+      may_be_root.delete();
       for (int i = 0; i < count; i++) begin
         cell_x[i] = cell_of(points[i].x, shift);
         cell_y[i] = cell_of(points[i].y, shift);
@@ -588,10 +593,43 @@
           end
         end
       end
+      // A root keeps its place only against a set no larger than its own, so
+      // every root first won a tie against a single point above it.
       for (int i = 0; i < count; i++) begin
         size = members[owner[i]];
         labels.push_back({7'(size > 127 ? 127 : size), 9'(owner[i])});
+        cluster_of.push_back(owner[i]);
+        may_be_root.push_back(size == 1);
       end
+      foreach (edge_a[e]) begin
+        may_be_root[edge_a[e] < edge_b[e] ? edge_a[e] : edge_b[e]] = 1'b1;
+      end
+    endfunction
+
+    // Under the size rule the root depends on the order of the links, so a
+    // label is checked for its size, for a root inside the cluster that the
+    // rule can reach, and for one root across the cluster.
+    function void begin_check();
+      root_seen.delete();
+    endfunction
+
+    function string label_problem(int index, logic [15:0] label);
+      int root;
+      if ($isunknown(label) || label[15:9] !== labels[index][15:9]) begin
+        return $sformatf("label size %0d root %0d, expected size %0d", label[15:9], label[8:0], labels[index][15:9]);
+      end
+      root = int'(label[8:0]);
+      if (root >= kept() || cluster_of[root] != cluster_of[index]) begin
+        return $sformatf("root %0d outside the cluster of point %0d", root, cluster_of[index]);
+      end
+      if (!may_be_root[root]) begin
+        return $sformatf("root %0d has no close point above it", root);
+      end
+      if (root_seen.exists(cluster_of[index]) && root_seen[cluster_of[index]] != root) begin
+        return $sformatf("root %0d, other points of the cluster have root %0d", root, root_seen[cluster_of[index]]);
+      end
+      root_seen[cluster_of[index]] = root;
+      return "";
     endfunction
 
     // beats of four slots {keep, point 3 .. point 0}; sparse packing leaves random holes
--- a/tb/pcc_top_tb.sv
+++ b/tb/pcc_top_tb.sv
@@ -296,6 +296,7 @@
     int      count;
     int      index;
     logic [15:0] keep;
+    string   problem;
     if (!rst_n) begin
       core_reset_cycles++;
       core_release_cycles = 0;
@@ -425,11 +426,16 @@
         if (m_axis_tlast !== (out_beat == tile.label_beats() - 1)) begin
           fail($sformatf("%s beat %0d of %0d: tlast %b", tile.name, out_beat, tile.label_beats(), m_axis_tlast));
         end
+        if (out_beat == 0) begin
+          tile.begin_check();
+        end
         for (int j = 0; j < 8; j++) begin
           index = 8 * out_beat + j;
-          if (index < count && m_axis_tdata[16 * j +: 16] !== tile.labels[index]) begin
-            fail($sformatf("%s point %0d: label size %0d root %0d, expected size %0d root %0d", tile.name, index,
-                           m_axis_tdata[16 * j + 9 +: 7], m_axis_tdata[16 * j +: 9], tile.labels[index][15:9], tile.labels[index][8:0]));
+          if (index < count) begin
+            problem = tile.label_problem(index, m_axis_tdata[16 * j +: 16]);
+            if (problem != "") begin
+              fail($sformatf("%s point %0d: %s", tile.name, index, problem));
+            end
           end
         end
         out_beat++;
@@ -967,6 +973,47 @@
     tile.add_point(1 - size, cell_base(y, size), cell_base(z, size) + 1);
   endfunction
 
+  // Lone points in cells E, X1 and X2 and five points of cell H form one batch, and eight
+  // points of cell P close to those of H follow or precede it. Cells are given as {x, y, z}
+  // and moved by shift_x cells along x.
+  function automatic void add_hidden_probe(pcc_tile tile, int shift_x, int e[3], int x1[3], int x2[3], int h[3], int p[3]);
+    int size;
+    int face[3];
+    int home_low[3];
+    int probe_low[3];
+    size = tile.cell_size();
+    e[0] += shift_x;
+    x1[0] += shift_x;
+    x2[0] += shift_x;
+    h[0] += shift_x;
+    p[0] += shift_x;
+    tile.add_point(e[0] * size + size / 2, e[1] * size + size / 2, e[2] * size + size / 2);
+    tile.add_point(x1[0] * size + size / 2, x1[1] * size + size / 2, x1[2] * size + size / 2);
+    tile.add_point(x2[0] * size + size / 2, x2[1] * size + size / 2, x2[2] * size + size / 2);
+
+    // both boxes touch the face or edge between H and P, one unit apart on each axis that changes
+    for (int a = 0; a < 3; a++) begin
+      if (p[a] > h[a]) begin
+        face[a] = p[a] * size;
+        home_low[a] = face[a] - 4;
+        probe_low[a] = face[a];
+      end else if (p[a] < h[a]) begin
+        face[a] = h[a] * size;
+        home_low[a] = face[a];
+        probe_low[a] = face[a] - 4;
+      end else begin
+        home_low[a] = h[a] * size + size / 2 - 2;
+        probe_low[a] = home_low[a];
+      end
+    end
+    tile.add_point(p[0] > h[0] ? home_low[0] + 3 : home_low[0], p[1] > h[1] ? home_low[1] + 3 : home_low[1],
+                   p[2] > h[2] ? home_low[2] + 3 : home_low[2]);
+    tile.add_box(4, home_low[0], home_low[1], home_low[2], 4, 4, 4);
+    tile.add_point(p[0] < h[0] ? probe_low[0] + 3 : probe_low[0], p[1] < h[1] ? probe_low[1] + 3 : probe_low[1],
+                   p[2] < h[2] ? probe_low[2] + 3 : probe_low[2]);
+    tile.add_box(7, probe_low[0], probe_low[1], probe_low[2], 4, 4, 4);
+  endfunction
+
   function automatic pcc_tile split_tile(string name, int sensor);
     pcc_tile tile;
     tile = new_tile(name, sensor);
@@ -1297,6 +1344,20 @@
       fail($sformatf("base_crossing tile is not sixteen clusters of eight, one of 100 and one of 60: %s", tile.summary()));
     end
     send_tile(tile);
+
+    // Two groups on slice 2, one for a first and one for a second offset of the home H. The
+    // home E, three homes before H in the batch, lies within two cells of H on every axis,
+    // and the probed cell P lies behind E, so E does not cover that probe. P never probes H,
+    // so only that probe joins the points of H and P.
+    configure(2, 4'd4, 34'd121);
+    tile = new_tile("behind_earlier_home", 2);
+    add_hidden_probe(tile, 0, '{2, 3, 2}, '{4, 0, 0}, '{4, 0, 2}, '{1, 4, 0}, '{1, 4, 1});
+    add_hidden_probe(tile, 64, '{2, 2, 2}, '{4, 0, 0}, '{6, 0, 1}, '{4, 2, 0}, '{3, 2, 1});
+    tile.find_clusters();
+    if (tile.clusters != 8 || tile.largest != 13) begin
+      fail($sformatf("behind_earlier_home tile is not two clusters of 13 and six lone points: %s", tile.summary()));
+    end
+    send_tile(tile);
     wait_drained();
   endtask
 
--- a/tb/unit/pcc_union_tb.sv
+++ b/tb/unit/pcc_union_tb.sv
@@ -182,6 +182,34 @@
     end
   end
 
+  // links at which a forwarded size puts the root at the higher index, counted on the reference
+  int size_decisions = 0;
+
+  always @(negedge clk) begin
+    int owner;
+    int root [2];
+    int size [2];
+    bit forwarded;
+    if (rst_n && u_ref.link_valid) begin
+      forwarded = 1'b0;
+      for (int s = 0; s < 2; s++) begin
+        root[s] = int'(u_ref.link_root[s]);
+        size[s] = int'(u_ref.link_size[s]);
+        for (int i = 0; i < 6; i++) begin
+          if (u_ref.link_match[s][i]) begin
+            owner = u_ref.flight[i].absorbed ? u_ref.flight[i].absorbed_by : i;
+            root[s] = int'(u_ref.flight[owner].root[1]);
+            size[s] = int'(u_ref.flight[owner].sum);
+            forwarded = 1'b1;
+          end
+        end
+      end
+      if (forwarded && root[0] != root[1] && size[0] != size[1] && (size[0] > size[1]) == (root[0] > root[1])) begin
+        size_decisions++;
+      end
+    end
+  end
+
   // plain union-find of the requests
   int plain [512];
 
@@ -202,9 +230,9 @@
     end
   endtask
 
-  // link rule: the lower index becomes the root
+  // link rule: the larger set becomes the root, the lower index on ties
   function automatic bit rule_child(int child, int parent, int child_size, int parent_size);
-    return child > parent;
+    return child_size < parent_size || (child_size == parent_size && child > parent);
   endfunction
 
   // every link joins two current roots by the rule, and writes the sum of their sizes
@@ -348,17 +376,29 @@
     end
   endtask
 
-  // the expected root and size of a point after a directed sequence
+  // the expected root and size of a point after a directed sequence, and its
+  // label as the label unit forms it, with the size saturated to 127
   task automatic expect_root(string name, int point, int root, int size);
     int node;
+    logic [31:0] word;
+    logic [15:0] label;
     node = point;
     while (int'(ref_word(node) & 32'h1ff) != node) begin
       node = int'(ref_word(node) & 32'h1ff);
     end
-    if (node != root || int'((ref_word(node) >> 9) & 32'h3ff) != size) begin
+    word = ref_word(node);
+    label = {word[18:16] != 3'd0 ? 7'd127 : word[15:9], 9'(node)};
+    if (node != root || int'((ref_word(node) >> 9) & 32'h3ff) != size
+        || label != {7'(size > 127 ? 127 : size), 9'(root)}) begin
       errors++;
-      $display("ERROR %s: point %0d under %0d size %0d, expected %0d size %0d", name, point, node,
-               (ref_word(node) >> 9) & 32'h3ff, root, size);
+      $display("ERROR %s: point %0d under %0d size %0d label %h, expected %0d size %0d", name, point, node,
+               (ref_word(node) >> 9) & 32'h3ff, label, root, size);
+    end
+  endtask
+
+  task automatic expect_set(string name, int first, int last, int root, int size);
+    for (int p = first; p <= last; p++) begin
+      expect_root(name, p, root, size);
     end
   endtask
 
@@ -485,6 +525,39 @@
     end
   endtask
 
+  // two chains joined once settled; the roots are read from the forest,
+  // because links of successive cycles may complete out of order
+  task automatic large_sets(int first_a, int last_a, int first_b, int last_b);
+    string name;
+    int root_a;
+    int root_b;
+    int size_a;
+    int size_b;
+    name = $sformatf("sizes %0d and %0d", last_a - first_a + 1, last_b - first_b + 1);
+    reset_all(4);
+    chain(first_a, last_a, 1'b0);
+    chain(first_b, last_b, 1'b1);
+    run_stream(0);
+    drain();
+    root_a = shadow_find(first_a);
+    root_b = shadow_find(first_b);
+    size_a = last_a - first_a + 1;
+    size_b = last_b - first_b + 1;
+    expect_set(name, first_a, last_a, root_a, size_a);
+    expect_set(name, first_b, last_b, root_b, size_b);
+    stream_a.push_back(last_b);
+    stream_b.push_back((first_a + last_a) / 2);
+    run_stream(0);
+    drain();
+    check_forest(name);
+    expect_set(name, first_a, last_a, size_a > size_b ? root_a : root_b, size_a + size_b);
+    expect_set(name, first_b, last_b, size_a > size_b ? root_a : root_b, size_a + size_b);
+    if (!(size_a > size_b ? root_a > root_b : root_b > root_a)) begin
+      errors++;
+      $display("ERROR %s: the larger set's root %0d is not above the other's", name, size_a > size_b ? root_a : root_b);
+    end
+  endtask
+
   task automatic latency(int a, int b, output int taken);
     int start;
     @(negedge clk);
@@ -548,13 +621,13 @@
       spaced('{1, 0}, '{2, 1}, '{gap});
       drain();
       check_forest($sformatf("M1 and M4 %0d", gap));
-      expect_root($sformatf("M1 and M4 %0d", gap), 1, 0, 3);
-      expect_root($sformatf("M1 and M4 %0d", gap), 2, 0, 3);
+      expect_root($sformatf("M1 and M4 %0d", gap), 0, 1, 3);
+      expect_root($sformatf("M1 and M4 %0d", gap), 2, 1, 3);
       spaced('{1, 0}, '{3, 1}, '{gap});
       drain();
       check_forest($sformatf("M3 %0d", gap));
-      expect_root($sformatf("M3 %0d", gap), 1, 0, 3);
-      expect_root($sformatf("M3 %0d", gap), 3, 0, 3);
+      expect_root($sformatf("M3 %0d", gap), 0, 1, 3);
+      expect_root($sformatf("M3 %0d", gap), 3, 1, 3);
       for (int second = 0; second <= 10; second++) begin
         spaced('{0, 1, 0}, '{2, 3, 2}, '{gap, second});
         drain();
@@ -582,9 +656,7 @@
     timed('{2, 1, 0, 2}, '{3, 4, 2, 4}, '{0, 6, 7, 12});
     drain();
     check_forest("U4");
-    for (int p = 0; p < 5; p++) begin
-      expect_root("U4", p, 0, 5);
-    end
+    expect_set("U4", 0, 4, 2, 5);
 
     // links on one root in successive cycles, each taking the result of the
     // one before, then again behind a writeback at every spacing
@@ -613,8 +685,60 @@
       timed('{2, 4, 3, 5}, '{3, 5, 4, 0}, '{0, 1, 2, 2 + gap}, 1'b0);
       drain();
       check_forest($sformatf("absorbed owner %0d", gap));
-      expect_root($sformatf("absorbed owner %0d", gap), 3, 0, 5);
+      expect_root($sformatf("absorbed owner %0d", gap), 0, 2, 5);
+    end
+
+    // larger set at a higher index keeps its root, from either side
+    for (int swap = 0; swap < 2; swap++) begin
+      spaced('{5, 6, swap ? 7 : 1}, '{6, 7, swap ? 1 : 7}, '{12, 12});
+      drain();
+      check_forest($sformatf("larger set above %0d", swap));
+      expect_set($sformatf("larger set above %0d", swap), 5, 7, 5, 4);
+      expect_root($sformatf("larger set above %0d", swap), 1, 5, 4);
+    end
+
+    // equal sizes give the lower index, for sets of two and of one
+    for (int swap = 0; swap < 2; swap++) begin
+      spaced('{8, 3, swap ? 4 : 9, swap ? 12 : 2}, '{9, 4, swap ? 9 : 4, swap ? 2 : 12}, '{12, 12, 12});
+      drain();
+      check_forest($sformatf("equal sizes %0d", swap));
+      expect_set($sformatf("equal sizes %0d", swap), 3, 4, 3, 4);
+      expect_set($sformatf("equal sizes %0d", swap), 8, 9, 3, 4);
+      expect_root($sformatf("equal sizes %0d", swap), 12, 2, 2);
+    end
+
+    // A set of three grows in flight at a higher index and meets the settled
+    // root of two: only the forwarded sum makes it the larger one.
+    size_decisions = 0;
+    timed('{1, 40, 41, 42}, '{2, 41, 42, 1}, '{0, 15, 16, 17}, 1'b0);
+    drain();
+    check_forest("forwarded size");
+    expect_set("forwarded size", 40, 42, 40, 5);
+    expect_set("forwarded size", 1, 2, 40, 5);
+    if (size_decisions == 0) begin
+      errors++;
+      $display("ERROR forwarded size: no link decided by a forwarded size");
+    end
+
+    // sizes past the label's 7-bit field compare in full: 300 against 150,
+    // and 128 against 127, the larger set at the higher index each time
+    large_sets(200, 499, 0, 149);
+    large_sets(300, 427, 0, 126);
+    large_sets(0, 139, 250, 449);
+
+    // A chain of six links on a fresh set takes six slots and wraps the table,
+    // with roots forwarded along it, and ends at six points against the settled three.
+    forwards = 0;
+    timed('{1, 2, 40, 41, 42, 43, 44, 45}, '{2, 3, 41, 42, 43, 44, 45, 3}, '{0, 10, 30, 31, 32, 33, 34, 35}, 1'b0);
+    drain();
+    check_forest("chain in flight");
+    expect_set("chain in flight", 40, 45, 40, 9);
+    expect_set("chain in flight", 1, 3, 40, 9);
+    if (forwards < 3) begin
+      errors++;
+      $display("ERROR chain in flight: %0d forwarded roots, expected at least 3", forwards);
     end
+    $display("chain in flight: %0d forwarded roots", forwards);
 
     // one growing cluster, as on a wall tile
     reset_all(4);
