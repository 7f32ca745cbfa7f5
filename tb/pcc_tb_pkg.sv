package pcc_tb_pkg;

  localparam int MAX_POINTS = 512;
  localparam int RESET_NS = 80;
  localparam int INIT_CYCLES = 256;

  typedef struct packed {
    logic [15:0] z;
    logic [15:0] y;
    logic [15:0] x;
  } point_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } frame_t;

  // frame kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // slice registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SHIFT = 8'h01;
  localparam logic [7:0] REG_THRESHOLD_LO = 8'h02;
  localparam logic [7:0] REG_THRESHOLD_HI = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_TILES = 8'h09;
  localparam logic [7:0] REG_TILE_CYCLES = 8'h0A;
  localparam logic [7:0] REG_ACTIVE_SHIFT = 8'h0B;
  localparam logic [7:0] REG_ACTIVE_THRESHOLD_LO = 8'h0C;
  localparam logic [7:0] REG_ACTIVE_THRESHOLD_HI = 8'h0D;

  // top registers
  localparam int TOP_NODE = 8;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [31:0] TOP_ID = 32'h5043_0108;

  localparam logic [3:0] RESET_SHIFT = 4'd4;
  localparam logic [33:0] RESET_THRESHOLD = 34'd256;

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic frame_t make_frame(logic [1:0] kind, int node, logic [7:0] addr, logic [31:0] data);
    frame_t frame;
    frame.kind = kind;
    frame.node = 4'(node);
    frame.addr = addr;
    frame.data = data;
    return frame;
  endfunction

  function automatic string frame_text(frame_t frame);
    return $sformatf("kind %0d node %0d addr 0x%02h data 0x%08h", frame.kind, frame.node, frame.addr, frame.data);
  endfunction

  function automatic bit is_writable(logic [7:0] addr);
    return addr inside {REG_SHIFT, REG_THRESHOLD_LO, REG_THRESHOLD_HI, REG_COMMIT};
  endfunction

  function automatic bit is_mapped(logic [7:0] addr);
    return addr inside {[8'h00 : 8'h05], [8'h08 : 8'h0D]};
  endfunction

  // integer square root, floor
  function automatic longint isqrt(longint value);
    longint root;
    if (value <= 0) begin
      return 0;
    end
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // a vector of squared length exactly target, longest component on the first axis
  function automatic bit find_vector(longint target, int axis, output int vx, output int vy, output int vz);
    longint a;
    longint b;
    longint rest;
    longint c;
    int v[3];
    vx = 0;
    vy = 0;
    vz = 0;
    a = isqrt(target);
    if (a > 65535) begin
      a = 65535;
    end
    for (int tries = 0; tries < 4000 && a >= 0; tries++) begin
      rest = target - a * a;
      b = isqrt(rest);
      if (b > a) begin
        b = a;
      end
      for (int inner = 0; inner < 400 && b >= 0; inner++) begin
        c = isqrt(rest - b * b);
        if (c * c == rest - b * b && c <= b) begin
          v[axis % 3] = int'(a);
          v[(axis + 1) % 3] = int'(b);
          v[(axis + 2) % 3] = int'(c);
          vx = v[0];
          vy = v[1];
          vz = v[2];
          return 1;
        end
        b--;
      end
      a--;
    end
    return 0;
  endfunction

  function automatic int cell_of(logic [15:0] value, logic [3:0] shift);
    int wide;
    wide = $signed(value);
    wide = wide >>> shift;
    return wide & 255;
  endfunction

  function automatic bit cells_near(int a, int b);
    int difference;
    difference = (a - b) & 255;
    return difference <= 1 || difference == 255;
  endfunction

  function automatic longint distance_squared(point_t a, point_t b);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'($signed(a.x)) - longint'($signed(b.x));
    dy = longint'($signed(a.y)) - longint'($signed(b.y));
    dz = longint'($signed(a.z)) - longint'($signed(b.z));
    return dx * dx + dy * dy + dz * dz;
  endfunction

  // bucket of a cell in the slice's run index, from the hash masks of the RTL package
  function automatic int run_bucket(int x, int y, int z);
    logic [23:0] key;
    logic [7:0]  bucket;
    key = pcc_pkg::morton(8'(x), 8'(y), 8'(z));
    for (int i = 0; i < 8; i++) begin
      bucket[i] = ^(key & pcc_pkg::RUN_HASH_MASK[i]);
    end
    return int'(bucket);
  endfunction

  class pcc_tile;
    string       name;
    int          sensor;
    logic [3:0]  shift;
    logic [33:0] threshold;
    point_t      points[$];
    logic [15:0] labels[$];
    logic [195:0] beats[$];
    int          candidates;
    int          close_pairs;
    int          spill_of[int];
    int          clusters;
    int          largest;
    longint      first_beat_cycle;
    longint      last_beat_cycle;
    longint      done_cycle;

    function new(string name, int sensor, logic [3:0] shift, logic [33:0] threshold);
      this.name = name;
      this.sensor = sensor;
      this.shift = shift;
      this.threshold = threshold;
      candidates = 0;
      close_pairs = 0;
      clusters = 0;
      largest = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      done_cycle = -1;
    endfunction

    function int kept();
      return points.size() < MAX_POINTS ? points.size() : MAX_POINTS;
    endfunction

    function int dropped();
      return points.size() - kept();
    endfunction

    function int cell_size();
      return 1 << shift;
    endfunction

    function void add_point(int x, int y, int z);
      point_t p;
      p.x = 16'(x);
      p.y = 16'(y);
      p.z = 16'(z);
      points.push_back(p);
    endfunction

    function void add_box(int count, int x0, int y0, int z0, int width, int depth, int height);
      for (int i = 0; i < count; i++) begin
        add_point(x0 + pick(0, width - 1), y0 + pick(0, depth - 1), z0 + pick(0, height - 1));
      end
    endfunction

    // triangular spread around a centre
    function void add_blob(int count, int cx, int cy, int cz, int radius);
      for (int i = 0; i < count; i++) begin
        add_point(cx + pick(-radius, radius) + pick(-radius, radius) / 2,
                  cy + pick(-radius, radius) + pick(-radius, radius) / 2,
                  cz + pick(-radius, radius) / 2);
      end
    endfunction

    // exactly per_cell points in each cell of a block aligned to the cell grid
    function void add_cells(int nx, int ny, int nz, int per_cell, int x0, int y0, int z0);
      int size;
      size = cell_size();
      for (int k = 0; k < nz; k++) begin
        for (int j = 0; j < ny; j++) begin
          for (int i = 0; i < nx; i++) begin
            for (int p = 0; p < per_cell; p++) begin
              add_point(x0 + i * size + pick(0, size - 1), y0 + j * size + pick(0, size - 1), z0 + k * size + pick(0, size - 1));
            end
          end
        end
      end
    endfunction

    // flat patch, normal along the given axis, one unit of noise
    function void add_patch(int count, int x0, int y0, int z0, int width, int depth, int axis);
      int u;
      int v;
      int w;
      for (int i = 0; i < count; i++) begin
        u = pick(0, width - 1);
        v = pick(0, depth - 1);
        w = pick(0, 1);
        case (axis)
          0: add_point(x0 + w, y0 + u, z0 + v);
          1: add_point(x0 + u, y0 + w, z0 + v);
          default: add_point(x0 + u, y0 + v, z0 + w);
        endcase
      end
    endfunction

    // random walk, steps from well inside to just beyond the threshold
    function void add_chain(int count, int x, int y, int z, int break_percent);
      int reach;
      int dx;
      int dy;
      int dz;
      longint length;
      longint low;
      longint high;
      reach = int'(isqrt(longint'(threshold))) + 1;
      if (reach > cell_size()) begin
        reach = cell_size();
      end
      for (int i = 0; i < count; i++) begin
        add_point(x, y, z);
        if (chance(break_percent)) begin
          low = longint'(threshold) + 1;
          high = longint'(threshold) * 2 + 4;
        end else begin
          low = longint'(threshold) / 2;
          high = longint'(threshold);
        end
        for (int tries = 0; tries < 200; tries++) begin
          dx = pick(-reach, reach);
          dy = pick(-reach, reach);
          dz = pick(-reach / 2, reach / 2);
          length = longint'(dx) * dx + longint'(dy) * dy + longint'(dz) * dz;
          if (length >= low && length <= high) begin
            break;
          end
        end
        x += dx;
        y += dy;
        z += dz;
      end
    endfunction

    // closed loop of points, neighbours about 0.9 of the threshold distance apart
    function void add_ring(int count, int cx, int cy, int cz, int plane);
      real step;
      real radius;
      real angle;
      int u;
      int v;
      step = 0.9 * $sqrt(real'(threshold));
      radius = step * count / (2.0 * 3.14159265);
      for (int i = 0; i < count; i++) begin
        angle = 2.0 * 3.14159265 * i / count;
        u = int'(radius * $cos(angle));
        v = int'(radius * $sin(angle));
        if (plane == 0) begin
          add_point(cx + u, cy + v, cz);
        end else begin
          add_point(cx, cy + u, cz + v);
        end
      end
    endfunction

    // two points exactly distance_sq apart
    function void add_pair_at(int x, int y, int z, longint distance_sq, int axis);
      int vx;
      int vy;
      int vz;
      void'(find_vector(distance_sq, axis, vx, vy, vz));
      add_point(x, y, z);
      add_point(x + vx, y + vy, z + vz);
    endfunction

    // count cells in one bucket of the slice's run index, so that the bucket's word fills
    // and spills; each has a point one unit across its low x face from a point in the cell
    // behind it, so a run missing from the index loses a join
    function void add_bucket_spill(int bucket, int count, int z);
      int size;
      int found;
      int v;
      int w;
      size = cell_size();
      found = 0;
      for (int y = 1; y < 256 && found < count; y += 3) begin
        for (int x = 1; x < 256 && found < count; x++) begin
          if (run_bucket(x, y, z) == bucket) begin
            v = y * size + pick(0, size - 1);
            w = z * size + pick(0, size - 1);
            add_point(x * size, v, w);
            add_point(x * size - 1, v, w);
            found++;
            break;
          end
        end
      end
    endfunction

    // pairs one unit apart across a low x face on a lattice of cells three apart, so that no two
    // pairs are candidates; the front cells go to the chosen buckets, per_bucket to each
    function void add_bucket_pairs(int buckets[$], int per_bucket, int z0);
      int size;
      int placed[int];
      int total;
      int bucket;
      int v;
      size = cell_size();
      total = 0;
      foreach (buckets[k]) begin
        placed[buckets[k]] = 0;
      end
      for (int z = z0; z < 256 && total < buckets.size() * per_bucket; z += 3) begin
        for (int y = 1; y < 256 && total < buckets.size() * per_bucket; y += 3) begin
          for (int x = 1; x < 256 && total < buckets.size() * per_bucket; x += 3) begin
            bucket = run_bucket(x, y, z);
            if (placed.exists(bucket) && placed[bucket] < per_bucket) begin
              v = y * size + pick(0, size - 1);
              add_point(x * size, v, z * size);
              add_point(x * size - 1, v, z * size);
              placed[bucket]++;
              total++;
            end
          end
        end
      end
    endfunction

    // one point in each of count cells, taken in key order, whose buckets alternate between the
    // register files, so that both insert queues of the run scan take a run in every cycle
    function void add_alternating_cells(int count, int base_key);
      logic [23:0] key;
      logic [7:0] axis[3];
      int size;
      int file;
      size = cell_size();
      file = 0;
      for (int k = base_key; k < base_key + (1 << 20) && count > 0; k++) begin
        key = 24'(k);
        for (int b = 0; b < 8; b++) begin
          for (int a = 0; a < 3; a++) begin
            axis[a][b] = key[3 * b + a];
          end
        end
        if ((run_bucket(axis[0], axis[1], axis[2]) & 1) == file) begin
          add_point(axis[0] * size + pick(0, size - 1), axis[1] * size + pick(0, size - 1), axis[2] * size + pick(0, size - 1));
          file = 1 - file;
          count--;
        end
      end
    endfunction

    // the run index as the interface specification fills it: runs in key order, each into the
    // first free field of its bucket or of the next words of the same file
    function void index_spills(output int spilled, output int longest);
      int keys[$];
      int fill[2][128];
      logic [7:0] bucket;
      int file;
      int word;
      int steps;
      spilled = 0;
      longest = 0;
      spill_of.delete();
      for (int i = 0; i < kept(); i++) begin
        keys.push_back(key_of(i));
      end
      keys.sort();
      keys = keys.unique();
      foreach (fill[f, w]) begin
        fill[f][w] = 0;
      end
      foreach (keys[r]) begin
        for (int i = 0; i < 8; i++) begin
          bucket[i] = ^(24'(keys[r]) & pcc_pkg::RUN_HASH_MASK[i]);
        end
        file = bucket[0];
        word = bucket[7:1];
        steps = 0;
        while (fill[file][word] == 4 && steps < 128) begin
          word = (word + 1) % 128;
          steps++;
        end
        fill[file][word]++;
        spill_of[keys[r]] = steps;
        if (steps > 0) begin
          spilled++;
        end
        if (steps > longest) begin
          longest = steps;
        end
      end
    endfunction

    function int key_of(int i);
      return int'(pcc_pkg::morton(8'(cell_of(points[i].x, shift)), 8'(cell_of(points[i].y, shift)), 8'(cell_of(points[i].z, shift))));
    endfunction

    // close pairs one unit apart across a cell face, each pair in cells of its own, so that
    // a tile holds two runs for every pair
    function void add_cell_pairs(int count, int x0, int y0, int z0);
      int size;
      int x;
      int y;
      size = cell_size();
      for (int i = 0; i < count; i++) begin
        x = (x0 + 3 * (i % 16)) * size;
        y = (y0 + 3 * (i / 16)) * size + pick(0, size - 1);
        add_point(x, y, z0 * size);
        add_point(x - 1, y, z0 * size);
      end
    endfunction

    // isolated pairs whose squared distance lies within four of the threshold
    function void add_boundary_pairs(int count, int x0, int y0, int z0);
      int reach;
      int dx;
      int dy;
      int dz;
      longint length;
      reach = int'(isqrt(longint'(threshold) + 4));
      for (int i = 0; i < count; i++) begin
        for (int tries = 0; tries < 400; tries++) begin
          dx = pick(-reach, reach);
          dy = pick(-reach, reach);
          dz = pick(-reach, reach);
          length = longint'(dx) * dx + longint'(dy) * dy + longint'(dz) * dz;
          if (length >= longint'(threshold) - 4 && length <= longint'(threshold) + 4) begin
            break;
          end
        end
        add_point(x0 + 4 * reach * (i % 16), y0 + 4 * reach * (i / 16), z0);
        add_point(x0 + 4 * reach * (i % 16) + dx, y0 + 4 * reach * (i / 16) + dy, z0 + dz);
      end
    endfunction

    function void shuffle_points();
      point_t swap;
      int other;
      for (int i = points.size() - 1; i > 0; i--) begin
        other = pick(0, i);
        swap = points[i];
        points[i] = points[other];
        points[other] = swap;
      end
    endfunction

    // connected components of the close candidate pairs, by flood fill
    function void find_clusters();
      int count;
      int cell_x[];
      int cell_y[];
      int cell_z[];
      int degree[];
      int first[];
      int fill[];
      int edge_a[$];
      int edge_b[$];
      int neighbour[];
      int owner[];
      int members[];
      int pending[$];
      int node;
      int size;
      count = kept();
      cell_x = new[count];
      cell_y = new[count];
      cell_z = new[count];
      degree = new[count];
      first = new[count + 1];
      fill = new[count];
      owner = new[count];
      members = new[count];
      candidates = 0;
      close_pairs = 0;
      clusters = 0;
      largest = 0;
      labels.delete();
      for (int i = 0; i < count; i++) begin
        cell_x[i] = cell_of(points[i].x, shift);
        cell_y[i] = cell_of(points[i].y, shift);
        cell_z[i] = cell_of(points[i].z, shift);
        degree[i] = 0;
        owner[i] = -1;
        members[i] = 0;
      end
      for (int i = 0; i < count; i++) begin
        for (int j = i + 1; j < count; j++) begin
          if (cells_near(cell_x[i], cell_x[j]) && cells_near(cell_y[i], cell_y[j]) && cells_near(cell_z[i], cell_z[j])) begin
            candidates++;
            if (distance_squared(points[i], points[j]) <= longint'(threshold)) begin
              close_pairs++;
              edge_a.push_back(i);
              edge_b.push_back(j);
              degree[i]++;
              degree[j]++;
            end
          end
        end
      end
      first[0] = 0;
      for (int i = 0; i < count; i++) begin
        first[i + 1] = first[i] + degree[i];
        fill[i] = first[i];
      end
      neighbour = new[first[count]];
      foreach (edge_a[e]) begin
        neighbour[fill[edge_a[e]]++] = edge_b[e];
        neighbour[fill[edge_b[e]]++] = edge_a[e];
      end
      for (int i = 0; i < count; i++) begin
        if (owner[i] < 0) begin
          clusters++;
          owner[i] = i;
          size = 1;
          pending.push_back(i);
          while (pending.size() > 0) begin
            node = pending.pop_back();
            for (int k = first[node]; k < first[node + 1]; k++) begin
              if (owner[neighbour[k]] < 0) begin
                owner[neighbour[k]] = i;
                size++;
                pending.push_back(neighbour[k]);
              end
            end
          end
          members[i] = size;
          if (size > largest) begin
            largest = size;
          end
        end
      end
      for (int i = 0; i < count; i++) begin
        size = members[owner[i]];
        labels.push_back({7'(size > 127 ? 127 : size), 9'(owner[i])});
      end
    endfunction

    // beats of four slots {keep, point 3 .. point 0}; sparse packing leaves random holes
    function void pack(bit sparse);
      logic [195:0] beat;
      int next;
      beats.delete();
      next = 0;
      if (points.size() == 0) begin
        beat = {4'b0000, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}};
        beats.push_back(beat);
        return;
      end
      while (next < points.size()) begin
        beat = {4'b0000, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}};
        for (int slot = 0; slot < 4; slot++) begin
          if (next < points.size() && (!sparse || chance(70))) begin
            beat[192 + slot] = 1'b1;
            beat[48 * slot +: 48] = points[next];
            next++;
          end
        end
        beats.push_back(beat);
      end
    endfunction

    function int label_beats();
      return kept() == 0 ? 1 : (kept() + 7) / 8;
    endfunction

    function string summary();
      return $sformatf("%s: %0d points, %0d candidate pairs, %0d close, %0d clusters (largest %0d), shift %0d threshold %0d",
                       name, points.size(), candidates, close_pairs, clusters, largest, shift, threshold);
    endfunction
  endclass

  // a, b and a small c with a*a + b*b + c*c exactly target, a at least 46341
  function automatic bit find_plane_vector(longint target, output int a, output int b, output int c);
    longint rest;
    longint side;
    a = 0;
    b = 0;
    c = 0;
    for (longint first = 46341; first <= 65535 && first * first <= target; first++) begin
      for (longint minor = 0; minor < 64; minor++) begin
        rest = target - first * first - minor * minor;
        side = isqrt(rest);
        if (rest >= 0 && side * side == rest && side <= 65535) begin
          a = int'(first);
          b = int'(side);
          c = int'(minor);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // joins that tell apart the thresholds 256, 0x0_0000_2710, 0x1_0000_0100 and 0x1_0000_2710 at shift 15:
  // a far pair on the plane z = -32768 with near partners, and a far pair on the plane z = 32767
  function automatic bit add_split_points(pcc_tile tile);
    int a;
    int b;
    int c;
    bit found;
    found = find_plane_vector(64'h1_0000_0100, a, b, c);
    tile.add_point(-32768, -32768, -32768);
    tile.add_point(-32768 + 16, -32768, -32768);
    tile.add_point(-32768, -32768, -32768 + 100);
    tile.add_point(-32768 + a, -32768 + b, -32768 + c);
    found &= find_plane_vector(64'h1_0000_2710, a, b, c);
    tile.add_point(32767, -32768, 32767);
    tile.add_point(32767 - a, -32768 + b, 32767 - c);
    return found;
  endfunction

  // 512 points uniform over a block of cells, redrawn until the candidate pairs are near 16,000
  function automatic pcc_tile workload_tile(string name, int sensor, logic [3:0] shift, logic [33:0] threshold);
    pcc_tile tile;
    pcc_tile best;
    int size;
    int dims[4][3] = '{'{9, 4, 4}, '{6, 6, 4}, '{12, 4, 3}, '{6, 5, 5}};
    int shape;
    int x0;
    int y0;
    int z0;
    best = null;
    for (int tries = 0; tries < 6; tries++) begin
      tile = new(name, sensor, shift, threshold);
      size = tile.cell_size();
      shape = pick(0, 3);
      x0 = pick(-100, 100) * size;
      y0 = pick(-100, 100) * size;
      z0 = pick(-20, 20) * size;
      tile.add_box(MAX_POINTS, x0, y0, z0, dims[shape][0] * size, dims[shape][1] * size, dims[shape][2] * size);
      tile.find_clusters();
      if (best == null || (tile.candidates - 16000) * (tile.candidates - 16000) < (best.candidates - 16000) * (best.candidates - 16000)) begin
        best = tile;
      end
      if (tile.candidates >= 15200 && tile.candidates <= 16800) begin
        break;
      end
    end
    return best;
  endfunction

endpackage
