// the union unit's reference and its parent banks, stepped by the pair phase as built
interface pcc_union_port (input logic clk);
  logic             rst_n;
  logic             req_valid;
  logic             req_ready;
  logic [8:0]       req_a;
  logic [8:0]       req_b;
  logic             wb_valid;
  logic [8:0]       wb_child;
  logic [8:0]       wb_parent;
  logic             result_valid;
  logic [8:0]       result_a;
  logic [8:0]       result_b;
  logic [8:0]       result_root;
  logic             idle;
  logic [1:0]       parent_ce;
  logic [1:0]       parent_we;
  logic [1:0][7:0]  parent_addr;
  logic [1:0][31:0] parent_wdata;
  logic [1:0][31:0] parent_rdata;
endinterface

package pcc_slice_ref;

  localparam int POINTS = 512;
  localparam int MAX_LANES = 16;
  localparam int FORWARD = 13;
  localparam int ADJACENT = 26;
  localparam int BUCKETS = 256;
  localparam int FIELDS = 4;
  localparam int MAX_BATCHES = POINTS + 1;
  localparam int MAX_ENTRIES = 8192;
  localparam int HORIZON = 262144;
  localparam int FIND_SIDES = 2;
  localparam int MAX_CONTEXTS = 8;
  localparam int MAX_FLIGHT = 8;
  localparam int MAX_HALVES = 16;
  localparam int MAX_HINTS = 64;
  localparam int COVERS = 4;
  localparam int MAX_BUFFERS = 3;

  // fixed phase lengths at 512 points
  localparam int PREFIX_CYCLES = 64;

  // walker states of one side of a find
  localparam int WALK_READ = 0;
  localparam int WALK_WAIT = 1;
  localparam int WALK_DONE = 2;

  typedef struct {
    int node;
    int low;
    bit halve;
    int state;
    int ready;
    int parent;
    int size;
    int read_at;
    bit skipped;
  } walker_t;

  typedef struct {
    bit      valid;
    int      seq;
    int      point;
    int      request [2];
    walker_t side [FIND_SIDES];
  } context_t;

  typedef struct {
    bit valid;
    int point;
    int request [2];
    int root [2];
    int size [2];
    int child;
    int parent;
    int write_from;
    bit child_written;
    bit parent_written;
    int issued;
    int held_count;
    int held [COVERS];
    int absorbed_by;
  } flight_t;

  typedef struct {
    int point;
    int a;
    int b;
  } request_t;

  localparam int MAX_ENGINES = 4;

  typedef struct {
    int position;
    int point;
    int x;
    bit own;
    int probe;
    int home;
    int loaded;
  } row_entry_t;

  typedef struct {
    int run;
    int x;
    bit own;
    bit table_read;
    int file;
    int first_entry;
    int entries;
    int issued;
    int ready;
  } row_probe_t;

  typedef struct {
    int first_entry;
    int size;
    int home_first;
    int home_last;
    int engine;
    bit started;
    bit done;
  } row_window_t;

  typedef struct {
    int point;
    int position;
    int x;
    int uses;
    int loaded;
    bit retired;
  } row_home_t;

  typedef struct {
    bit valid;
    int window;
    int home;
    bit last;
  } row_stage_t;

  typedef struct {
    bit valid;
    int batch;
    int position;
    int candidate;
    int hint;
  } stage_t;

  // run hash as built: bit i is the parity of the key bits in mask i
  localparam logic [13:0][23:0] RUN_HASH_MASK = {
    24'h1e605c, 24'h65a0b4, 24'h412d78, 24'h079cc8, 24'h00dcea, 24'hc45ca1,
    24'hb22782, 24'h9209ba, 24'h9721a1, 24'he13905, 24'h95c8b0, 24'h0f7144, 24'ha65644, 24'h277442
  };

  // lookup states as built
  localparam int LOOKUP_IDLE = 0;
  localparam int LOOKUP_HOME_WAIT = 1;
  localparam int LOOKUP_HOME_LOAD = 2;
  localparam int LOOKUP_GENERATE = 3;
  localparam int LOOKUP_DRAIN = 4;
  localparam int LOOKUP_FINISHED = 5;

  // causes of a pair cycle without an issue, in the order the probes test them
  localparam int CAUSE_UNION = 0;
  localparam int CAUSE_REQUESTS = 1;
  localparam int CAUSE_LOOKUP = 2;
  localparam int CAUSE_SLOT_HELD = 3;
  localparam int CAUSE_LOAD = 4;
  localparam int CAUSE_RESTART = 5;
  localparam int CAUSE_OTHER = 6;
  localparam int CAUSES = 7;

  typedef logic [MAX_LANES-1:0] lane_mask_t;

  typedef struct {
    int run;
    int word;
    int tag;
    int distance;
  } insert_t;

  typedef struct {
    logic [23:0] key;
    int          word;
    int          tag;
    logic [3:0]  ignore;
    int          probes;
  } probe_t;

  typedef struct {
    bit          batch_end;
    int          run;
    logic [23:0] key;
  } confirm_t;

  typedef struct {
    bit          batch_end;
    logic [23:0] key;
    int          start;
    int          stop;
  } candidate_t;

  typedef struct {
    bit         slot;
    bit         last;
    int         hint;
    int         index;
    lane_mask_t close;
    lane_mask_t member;
  } group_t;

  typedef struct {
    int          state;
    int          home_queue [4];
    int          home_head;
    int          home_count;
    int          read_index;
    int          read_inflight;
    bit          read_return;
    int          read_run;
    int          home_index;
    int          batch_base;
    logic [23:0] home_key;
    int          home_run;
    int          home_stop;
    int          slot;
    bit          previous_valid [MAX_LANES];
    logic [23:0] previous_key [MAX_LANES];
    int          previous_delta [MAX_LANES][3];
    bit          g_self;
    int          g_self_run;
    logic [23:0] g_self_key;
    bit          g_token;
    bit          r_self;
    int          r_self_run;
    logic [23:0] r_self_key;
    bit          r_token;
    probe_t      probe_queue [2][4];
    int          probe_head [2];
    int          probe_count [2];
    probe_t      retry_queue [2][2];
    int          retry_head [2];
    int          retry_count [2];
    bit          r_valid [2];
    probe_t      r_probe [2];
    bit          q_push_valid [3];
    confirm_t    q_push_entry [3];
    confirm_t    confirm_queue [12];
    int          confirm_head;
    int          confirm_count;
    bit          k_valid;
    bit          k_token;
    bit          k_single;
    int          k_run;
    logic [23:0] k_key;
    candidate_t  out_queue [8];
    int          out_head;
    int          out_count;
  } lookup_state_t;

  typedef struct {
    bit          running;
    logic [23:0] lane_key [2][MAX_LANES];
    int          lane_index [2][MAX_LANES];
    int          lane_point [2][MAX_LANES];
    int          lane_root [2][MAX_LANES];
    bit          slot_busy [2];
    bit          slot_loaded [2];
    int          slot_batch [2];
    int          slot_base [2];
    lane_mask_t  slot_present [2];
    int          load_batch;
    int          load_base;
    bit          loading;
    lane_mask_t  load_valid;
    lane_mask_t  key_requested;
    lane_mask_t  key_returned;
    lane_mask_t  coord_requested;
    lane_mask_t  coord_returned;
    bit          key_load_back [2];
    int          key_load_back_lane [2];
    bit          coord_load_back [2];
    int          coord_load_back_lane [2];
    bit          c_valid;
    bit          c_batch_end;
    logic [23:0] c_key;
    int          c_start;
    int          c_end;
    int          c_batch;
    bit          p_valid;
    bit          p_batch_end;
    bit          p_slot;
    bit          p_last;
    int          p_base;
    int          p_from;
    int          p_to;
    lane_mask_t  p_forward;
    lane_mask_t  p_same;
    bit          s_active;
    bit          s_slot;
    bit          s_last;
    int          s_base;
    int          s_position;
    int          s_to;
    lane_mask_t  s_forward;
    lane_mask_t  s_same;
    bit          i1_valid;
    bit          i1_marker;
    bit          i1_slot;
    bit          i1_last;
    bit          i1_own;
    int          i1_position;
    int          i1_own_lane;
    lane_mask_t  i1_enable;
    bit          i2_valid;
    bit          i2_marker;
    bit          i2_slot;
    bit          i2_last;
    bit          i2_own;
    int          i2_index;
    int          i2_own_lane;
    lane_mask_t  i2_enable;
    bit          i3_valid;
    bit          i3_slot;
    bit          i3_last;
    bit          i3_own;
    int          i3_own_lane;
    lane_mask_t  i3_enable;
    int          i3_hint;
    int          i3_index;
    int          i3_point;
    bit          t_valid [4];
    bit          t_slot [4];
    bit          t_last [4];
    bit          t_own [4];
    int          t_own_lane [4];
    int          t_hint [4];
    int          t_index [4];
    lane_mask_t  t_close [4];
    int          inflight;
    group_t      group_queue [12];
    int          group_head;
    int          group_count;
    lane_mask_t  joined [MAX_LANES];
    bit          pending_mode;
    lane_mask_t  pending;
    bit          req_valid;
    bit          req_first;
    bit          head_sent;
    int          req_a;
    int          req_b;
    int          req_index;
    int          batches_grouped;
    int          grouped_base;
    lane_mask_t  hint_pending [2];
    bit          hint_staged [2];
    int          hint_point [2];
    int          hint_value [2];
    int          fix_index [4];
    int          fix_root [4];
    int          fix_count;
    bit          fix_back [2];
    int          fix_point;
    int          fix_value;
    bit          done_sent;
    int          key_read [2];
    int          coord_read [2];
    int          coord_read_hint [2];
  } stream_state_t;

  function automatic logic [23:0] morton(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    logic [23:0] key;
    for (int b = 0; b < 8; b++) begin
      key[3*b] = x[b];
      key[3*b+1] = y[b];
      key[3*b+2] = z[b];
    end
    return key;
  endfunction

  function automatic logic [7:0] unmorton(input logic [23:0] key, input int select);
    logic [7:0] axis;
    for (int b = 0; b < 8; b++) begin
      axis[b] = key[3*b+select];
    end
    return axis;
  endfunction

  // hash index of runs: linear in the cells, so a neighbor's bucket is the home's plus a constant
  function automatic int bucket_of(input logic [23:0] key);
    logic [7:0] bucket;
    bucket = unmorton(key, 0) + 8'd195 * unmorton(key, 1) + 8'd17 * unmorton(key, 2);
    return int'(bucket);
  endfunction

  function automatic int tag_of(input logic [23:0] key);
    logic [7:0] y;
    logic [7:0] z;
    logic [5:0] tag;
    y = unmorton(key, 1);
    z = unmorton(key, 2);
    tag = y[5:0] + 6'd5 * z[5:0];
    return int'(tag);
  endfunction

  // a full bucket spills to the next word of the same register file
  function automatic int spill_of(input int bucket);
    return (bucket + 2) % BUCKETS;
  endfunction

  class slice_model;

    // configuration
    int lanes;
    int contexts;
    int flight_entries;
    bit filter;
    bit forward;
    bit snoop;
    bit ideal_union;
    bit per_run_batches;
    bit later_runs;
    bit overlap_scan;
    bit hint_requesters;
    bit hint_lanes;
    bit hint_at_request;
    bit bounded_lookup;
    bit trace;
    bit one_request;
    bit dual_issue;
    bit sort_as_built;
    bit sort_skip;
    int read_queue;
    int group_queue;
    int lookup_ahead;
    int lane_stages;
    int lane_buffers;
    int hint_depth;
    int phase_latency;

    // tile
    int count;
    int shift;
    longint threshold;
    logic signed [15:0] px [POINTS];
    logic signed [15:0] py [POINTS];
    logic signed [15:0] pz [POINTS];

    // labels out
    logic [15:0] label [POINTS];

    // phase lengths
    int cycles_ingest;
    int cycles_prefix;
    int cycles_scatter;
    int cycles_run_scan;
    int cycles_pairs;
    int cycles_drain;
    int cycles_latency;
    int cycles_interval;
    int cycles_labels;

    // pair phase figures
    int tests;
    int candidate_pairs;
    real lane_efficiency;
    int stall_requests;
    int stall_backpressure;
    int stall_lookup;
    int stall_load;
    int requests;
    int filtered;
    int redundant;
    int links;
    int replays;
    int forwards;
    int replays_full;
    int reads_skipped;
    int writes_skipped;
    int halves_dropped;
    int hints_written;
    int hints_dropped;
    int parent_accesses;
    int parent_peak;
    int parent_denied;
    int lookup_probes;
    int lookup_spills;
    int lookup_confirms;
    int lookup_false_tags;
    int lookup_rf_peak;
    int lookup_run_peak;
    int lookup_cycles;
    int lookup_rf_reads;
    int lookup_run_reads;
    int lookup_queue_peak;
    int candidate_peak;
    int batches;
    int streamed;
    int dual_bound;
    int side_streamed;
    int issue_cycles;
    int key_backlog_add [2];
    int stall_queue;
    int queue_peak;
    int home_runs;
    int insert_stalls;
    int bucket_peak;

    // quantized points and sort
    logic [23:0] key [POINTS];
    int sorted [POINTS];
    int sorted_scratch [POINTS];

    // runs
    int runs;
    logic [23:0] run_key [POINTS + 1];
    int run_start [POINTS + 1];
    int run_of [POINTS];

    // hash index: {valid, run, tag} fields
    bit field_valid [BUCKETS][FIELDS];
    int field_run [BUCKETS][FIELDS];
    int field_tag [BUCKETS][FIELDS];

    // lookup results
    int neighbor_count [POINTS];
    int neighbor_run [POINTS][ADJACENT];
    int lookup_ready [POINTS];
    bit rf_busy [HORIZON][2];
    int probe_issued [HORIZON];
    bit run_busy [HORIZON];

    // batches and their candidate runs
    int batch_first [MAX_BATCHES];
    int batch_size [MAX_BATCHES];
    int batch_home_last [MAX_BATCHES];
    int batch_entry_first [MAX_BATCHES + 1];
    int batch_ready [MAX_BATCHES];
    int batch_start [MAX_BATCHES];
    int batch_homes [MAX_BATCHES];
    int entry_run [MAX_ENTRIES];
    int entry_from [MAX_ENTRIES];
    int entry_to [MAX_ENTRIES];
    logic [MAX_LANES-1:0] entry_mask [MAX_ENTRIES];
    logic [MAX_LANES-1:0] entry_lanes [MAX_ENTRIES];
    bit entry_taken [MAX_ENTRIES];

    // union-find memory
    int parent [POINTS];
    int size [POINTS];
    int last_write [POINTS];
    int hint [POINTS];

    // union unit
    context_t context_slot [MAX_CONTEXTS];
    flight_t flight [MAX_FLIGHT];
    int halve_node [MAX_HALVES];
    int halve_value [MAX_HALVES];
    int halves;
    int new_halve_node [MAX_HALVES];
    int new_halve_value [MAX_HALVES];
    int new_halves;
    int age;
    int issue_slot;
    int issue_ready;

    // lane slots, one batch each
    int lane_point [MAX_BUFFERS][MAX_LANES];
    int lane_root [MAX_BUFFERS][MAX_LANES];
    int lane_class [MAX_BUFFERS][MAX_LANES];
    int lane_keys_read [MAX_BUFFERS];
    int lane_coords_read [MAX_BUFFERS];
    int lane_buffer_batch [MAX_BUFFERS];
    int lane_setup_done [MAX_BUFFERS];


    // row scheme
    bit row_scheme;
    int engine_count;
    bit row_resolve;
    int engine_lanes;
    int home_depth;
    int request_depth;
    int lookup_lead;
    int coord_queue_depth;
    logic [7:0] row_base [3];
    bit row_one_value;
    int row_run_of_key [logic [23:0]];
    row_entry_t row_entries [$];
    row_probe_t row_probes [$];
    row_window_t row_windows_q [$];
    row_home_t row_homes [$];
    row_home_t row_all_homes [$];
    int row_segment_first;
    int row_segment_last;
    int row_lane_root [];
    request_t row_pending [$];
    bit row_queue_snoop;
    bit row_request_snoop;
    bit row_accept_snoop;
    bit row_whole_passes;
    bit row_morton;
    int engine_windows;
    int row_dropped;
    int row_home_root [];
    int row_segments;
    int row_passes;
    int row_loads;
    int row_broadcasts;
    int row_idle_broadcasts;
    int row_stall_window;
    int row_stall_home;
    int row_stall_requests;
    int row_key_stalls;

    // hint writes
    int hint_point [MAX_HINTS];
    int hint_value [MAX_HINTS];
    int hint_count;

    // pair phase as built
    bit pairs_as_built;
    virtual pcc_union_port union_port;
    bit rf_valid [2][128][FIELDS];
    int rf_run [2][128][FIELDS];
    int rf_tag [2][128][FIELDS];
    int spill_limit [2];
    lookup_state_t lookup_now;
    stream_state_t stream_now;
    int pairs_tested;
    bit pair_seen [POINTS][POINTS];
    int parent_read [2];
    bit parent_read_valid [2];

    // the pair stream's cycles by cause, as the probes count them
    int account_pairs;
    int account_tests;
    int account_streamed;
    int account_markers;
    int account_stall [CAUSES];
    int account_open [CAUSES];
    int account_tail;
    int account_cycles;
    int account_requests;
    int account_first_requests;
    int account_backpressure;
    int account_hint_writes;
    int account_hint_reads;
    int account_hints_dropped;

    function new();
      lanes = 8;
      contexts = 3;
      flight_entries = 6;
      filter = 1'b1;
      forward = 1'b1;
      snoop = 1'b1;
      ideal_union = 1'b0;
      per_run_batches = 1'b0;
      later_runs = 1'b0;
      overlap_scan = 1'b0;
      hint_requesters = 1'b1;
      hint_lanes = 1'b0;
      hint_at_request = 1'b0;
      bounded_lookup = 1'b1;
      trace = 1'b0;
      one_request = 1'b0;
      dual_issue = 1'b0;
      sort_as_built = 1'b0;
      sort_skip = 1'b0;
      pairs_as_built = 1'b0;
      read_queue = 4;
      group_queue = 0;
      lookup_ahead = 1;
      lane_stages = 4;
      lane_buffers = 3;
      hint_depth = 8;
      phase_latency = 2;
      row_scheme = 1'b0;
      engine_count = 2;
      row_resolve = 1'b1;
      row_queue_snoop = 1'b1;
      row_request_snoop = 1'b0;
      row_accept_snoop = 1'b1;
      row_whole_passes = 1'b1;
      row_morton = 1'b1;
      engine_windows = 3;
      engine_lanes = 4;
      home_depth = 16;
      request_depth = 12;
      lookup_lead = 24;
      coord_queue_depth = 4;
      count = 0;
      shift = 4;
      threshold = 256;
    endfunction

    function automatic void set_point(input int index, input logic signed [15:0] x, input logic signed [15:0] y,
                                      input logic signed [15:0] z);
      px[index] = x;
      py[index] = y;
      pz[index] = z;
    endfunction

    function automatic logic [7:0] quantize(input logic signed [15:0] value);
      logic signed [15:0] shifted;
      shifted = value >>> shift;
      return shifted[7:0];
    endfunction

    function automatic longint distance(input int a, input int b);
      longint dx;
      longint dy;
      longint dz;
      dx = longint'(px[a]) - longint'(px[b]);
      dy = longint'(py[a]) - longint'(py[b]);
      dz = longint'(pz[a]) - longint'(pz[b]);
      return dx * dx + dy * dy + dz * dz;
    endfunction

    // quantize and three lsd passes
    function automatic void sort_keys();
      int counts [256];
      int offsets [256];
      int digit;
      for (int i = 0; i < count; i++) begin
        key[i] = morton(quantize(px[i]), quantize(py[i]), quantize(pz[i]));
        sorted[i] = i;
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int b = 0; b < 256; b++) begin
          counts[b] = 0;
        end
        for (int p = 0; p < count; p++) begin
          digit = int'(key[sorted[p]][8*pass +: 8]);
          counts[digit]++;
        end
        offsets[0] = 0;
        for (int b = 1; b < 256; b++) begin
          offsets[b] = offsets[b-1] + counts[b-1];
        end
        for (int p = 0; p < count; p++) begin
          digit = int'(key[sorted[p]][8*pass +: 8]);
          sorted_scratch[offsets[digit]] = sorted[p];
          offsets[digit]++;
        end
        for (int p = 0; p < count; p++) begin
          sorted[p] = sorted_scratch[p];
        end
      end
      cycles_ingest = (count + 1) / 2;
      cycles_prefix = 3 * PREFIX_CYCLES;
      cycles_scatter = 3 * count;

      // the RTL's sort as the unit bench measures it at 512 points
      if (sort_as_built && count > 0) begin
        bit one_value;
        one_value = 1'b1;
        for (int i = 1; i < count; i++) begin
          if (key[i][23:16] != key[0][23:16]) begin
            one_value = 1'b0;
          end
        end
        cycles_ingest = (count + 1) / 2 + 4;
        cycles_prefix = 0;
        cycles_scatter = one_value ? 1421 : 1772;

        // planned: the sort's digits taken from cells moved so that the first point sits at
        // (32, 16, 16), and a third pass of one value skipped, with the keys left in buffer A
        if (sort_skip) begin
          logic [7:0] base [3];
          logic [23:0] moved;
          logic [7:0] third;
          base[0] = quantize(px[0]) - 8'd32;
          base[1] = quantize(py[0]) - 8'd16;
          base[2] = quantize(pz[0]) - 8'd16;
          one_value = 1'b1;
          for (int i = 0; i < count; i++) begin
            moved = morton(quantize(px[i]) - base[0], quantize(py[i]) - base[1], quantize(pz[i]) - base[2]);
            if (i == 0) begin
              third = moved[23:16];
            end else if (moved[23:16] != third) begin
              one_value = 1'b0;
            end
          end
          cycles_scatter = one_value ? 1229 : 1772;
        end
      end
    endfunction

    // probe chain of one key: the buckets read until a free field is seen
    function automatic int insert_run(input int run, output int reads_even, output int reads_odd);
      int bucket;
      int tag;
      int fill;
      bucket = bucket_of(run_key[run]);
      tag = tag_of(run_key[run]);
      reads_even = 0;
      reads_odd = 0;
      for (int step = 0; step < BUCKETS; step++) begin
        if (bucket[0]) begin
          reads_odd++;
        end else begin
          reads_even++;
        end
        fill = 0;
        for (int f = 0; f < FIELDS; f++) begin
          if (field_valid[bucket][f]) begin
            fill++;
          end
        end
        if (fill < FIELDS) begin
          field_valid[bucket][fill] = 1'b1;
          field_run[bucket][fill] = run;
          field_tag[bucket][fill] = tag;
          if (fill + 1 > bucket_peak) begin
            bucket_peak = fill + 1;
          end
          return bucket;
        end
        bucket = spill_of(bucket);
      end
      return -1;
    endfunction

    // two sorted keys a cycle, one insert per register file a cycle
    function automatic void scan_runs();
      int reads_even;
      int reads_odd;
      int slot_even;
      int slot_odd;
      int slot_cycles;
      int unused;
      runs = 0;
      insert_stalls = 0;
      bucket_peak = 0;
      cycles_run_scan = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        for (int f = 0; f < FIELDS; f++) begin
          field_valid[b][f] = 1'b0;
        end
      end
      for (int slot = 0; slot < (count + 1) / 2; slot++) begin
        slot_even = 0;
        slot_odd = 0;
        for (int p = 2 * slot; p < 2 * slot + 2 && p < count; p++) begin
          if (p == 0 || key[sorted[p]] != key[sorted[p-1]]) begin
            run_key[runs] = key[sorted[p]];
            run_start[runs] = p;
            unused = insert_run(runs, reads_even, reads_odd);
            slot_even += reads_even;
            slot_odd += reads_odd;
            runs++;
          end
          run_of[p] = runs - 1;
        end
        slot_cycles = slot_even > slot_odd ? slot_even : slot_odd;
        if (slot_cycles < 1) begin
          slot_cycles = 1;
        end
        insert_stalls += slot_cycles - 1;
        cycles_run_scan += slot_cycles;
      end

      // sentinel gives the end of the last run
      run_start[runs] = count;
      run_key[runs] = '1;
    endfunction

    function automatic logic [23:0] neighbor_key(input logic [23:0] home, input int offset);
      int dx;
      int dy;
      int dz;
      logic [7:0] cx;
      logic [7:0] cy;
      logic [7:0] cz;
      int n;
      n = 0;
      dx = 0;
      dy = 0;
      dz = 0;
      for (int oz = -1; oz <= 1; oz++) begin
        for (int oy = -1; oy <= 1; oy++) begin
          for (int ox = -1; ox <= 1; ox++) begin
            if (oz > 0 || (oz == 0 && oy > 0) || (oz == 0 && oy == 0 && ox > 0)) begin
              if (n == offset) begin
                dx = ox;
                dy = oy;
                dz = oz;
              end
              if (n + FORWARD == offset) begin
                dx = -ox;
                dy = -oy;
                dz = -oz;
              end
              n++;
            end
          end
        end
      end
      cx = unmorton(home, 0) + 8'(dx);
      cy = unmorton(home, 1) + 8'(dy);
      cz = unmorton(home, 2) + 8'(dz);
      return morton(cx, cy, cz);
    endfunction

    // lookup: up to one bucket read per register file and one confirm
    // (run r and r+1 from both run-table banks) a cycle, in order
    function automatic void lookup_runs();
      int issue_at;
      int confirm_at;
      int finish;
      int done;
      int bucket;
      int tag;
      int found;
      int fill;
      int c;
      int d;
      logic [23:0] wanted;
      for (int t = 0; t < HORIZON; t++) begin
        rf_busy[t][0] = 1'b0;
        rf_busy[t][1] = 1'b0;
        probe_issued[t] = 0;
        run_busy[t] = 1'b0;
      end
      lookup_probes = 0;
      lookup_spills = 0;
      lookup_confirms = 0;
      lookup_false_tags = 0;
      lookup_rf_reads = 0;
      lookup_run_reads = 0;
      issue_at = 0;
      confirm_at = 0;

      // with the scan overlapped, inserts take the register files first, one key a cycle
      if (overlap_scan) begin
        for (int h = 0; h < runs; h++) begin
          bucket = bucket_of(run_key[h]);
          c = run_start[h] + 1;
          for (int step = 0; step < BUCKETS; step++) begin
            while (rf_busy[c][bucket & 1]) begin
              c++;
            end
            rf_busy[c][bucket & 1] = 1'b1;
            fill = 0;
            for (int f = 0; f < FIELDS; f++) begin
              if (field_valid[bucket][f] && field_run[bucket][f] < h) begin
                fill++;
              end
            end
            if (fill < FIELDS) begin
              break;
            end
            bucket = spill_of(bucket);
          end
        end
      end

      for (int h = 0; h < runs; h++) begin
        if (overlap_scan && issue_at < run_start[h + 1] + 2) begin
          issue_at = run_start[h + 1] + 2;
        end
        done = issue_at;
        neighbor_count[h] = 0;
        for (int k = 0; k < (later_runs || overlap_scan ? ADJACENT : FORWARD); k++) begin
          wanted = neighbor_key(run_key[h], k);
          if (overlap_scan && wanted > run_key[h]) begin
            continue;
          end
          bucket = bucket_of(wanted);
          tag = tag_of(wanted);
          found = -1;
          for (int step = 0; step < BUCKETS && found < 0; step++) begin
            c = issue_at;
            while (rf_busy[c][bucket & 1] || probe_issued[c] >= 2) begin
              c++;
            end
            rf_busy[c][bucket & 1] = 1'b1;
            probe_issued[c]++;
            issue_at = c;
            lookup_probes++;
            lookup_rf_reads++;
            if (step > 0) begin
              lookup_spills++;
            end
            finish = c + 1;
            fill = 0;
            for (int f = 0; f < FIELDS && found < 0; f++) begin
              if (field_valid[bucket][f]) begin
                fill++;
                if (field_tag[bucket][f] == tag) begin
                  d = finish > confirm_at ? finish : confirm_at;
                  while (run_busy[d]) begin
                    d++;
                  end
                  run_busy[d] = 1'b1;
                  confirm_at = d + 1;
                  lookup_confirms++;
                  lookup_run_reads += 2;
                  finish = d + 1;
                  if (run_key[field_run[bucket][f]] == wanted) begin
                    found = field_run[bucket][f];
                  end else begin
                    lookup_false_tags++;
                  end
                end
              end
            end
            if (finish > done) begin
              done = finish;
            end
            if (found < 0 && fill < FIELDS) begin
              break;
            end
            if (found < 0) begin
              bucket = spill_of(bucket);
              if (finish > issue_at) begin
                issue_at = finish;
              end
            end
          end
          if (found >= 0 && (!later_runs || found > h) && (!overlap_scan || found < h)) begin
            neighbor_run[h][neighbor_count[h]] = found;
            neighbor_count[h]++;
          end
        end
        lookup_ready[h] = done + 1;
        if (h > 0 && lookup_ready[h-1] > lookup_ready[h]) begin
          lookup_ready[h] = lookup_ready[h-1];
        end
      end
      lookup_cycles = runs > 0 ? lookup_ready[runs-1] : 0;
      lookup_rf_peak = 0;
      lookup_run_peak = 0;
      for (int t = 0; t < lookup_cycles + 2 && t < HORIZON; t++) begin
        if (int'(rf_busy[t][0]) + int'(rf_busy[t][1]) > lookup_rf_peak) begin
          lookup_rf_peak = int'(rf_busy[t][0]) + int'(rf_busy[t][1]);
        end
        if (run_busy[t] && lookup_run_peak < 2) begin
          lookup_run_peak = 2;
        end
      end
    endfunction

    // batches of consecutive sorted points and the runs each one streams
    function automatic void plan_batches();
      int entries;
      int first;
      int last;
      int home_first;
      int home_last;
      int lane;
      int run;
      int found;
      int list_entries;
      int members;
      entries = 0;
      batches = 0;
      home_runs = 0;
      dual_bound = 0;
      candidate_pairs = 0;
      candidate_peak = 0;
      first = 0;
      while (first < count) begin
        last = first + lanes - 1;
        if (last >= count) begin
          last = count - 1;
        end
        if (per_run_batches && run_of[last] != run_of[first]) begin
          last = run_start[run_of[first] + 1] - 1;
        end
        home_first = run_of[first];
        home_last = run_of[last];
        home_runs += home_last - home_first + 1;
        batch_first[batches] = first;
        batch_size[batches] = last - first + 1;
        batch_home_last[batches] = home_last;
        batch_entry_first[batches] = entries;
        list_entries = 0;

        // forward neighbor runs of every home run, each run once
        for (int h = home_first; h <= home_last; h++) begin
          list_entries += neighbor_count[h];
          for (int n = 0; n < neighbor_count[h]; n++) begin
            run = neighbor_run[h][n];
            found = -1;
            for (int e = batch_entry_first[batches]; e < entries; e++) begin
              if (entry_run[e] == run) begin
                found = e;
              end
            end
            if (found < 0) begin
              found = entries;
              entry_run[found] = run;
              entry_from[found] = run_start[run];
              entry_to[found] = run_start[run + 1];
              entry_mask[found] = '0;
              entries++;
            end
            entry_from[found] = run_start[run];
            for (int p = first; p <= last; p++) begin
              if (run_of[p] == h) begin
                entry_mask[found][p - first] = 1'b1;
              end
            end
          end
        end

        // home runs stream their later points
        for (int h = home_first; h <= home_last; h++) begin
          found = -1;
          for (int e = batch_entry_first[batches]; e < entries; e++) begin
            if (entry_run[e] == h) begin
              found = e;
            end
          end
          lane = first > run_start[h] ? first : run_start[h];
          if (found < 0) begin
            found = entries;
            entry_run[found] = h;
            entry_from[found] = lane + 1;
            entry_to[found] = run_start[h + 1];
            entry_mask[found] = '0;
            entries++;
          end
        end

        // stream in run order
        for (int e = batch_entry_first[batches] + 1; e < entries; e++) begin
          for (int j = e; j > batch_entry_first[batches] && entry_run[j-1] > entry_run[j]; j--) begin
            run = entry_run[j];
            entry_run[j] = entry_run[j-1];
            entry_run[j-1] = run;
            run = entry_from[j];
            entry_from[j] = entry_from[j-1];
            entry_from[j-1] = run;
            run = entry_to[j];
            entry_to[j] = entry_to[j-1];
            entry_to[j-1] = run;
            members = int'(entry_mask[j]);
            entry_mask[j] = entry_mask[j-1];
            entry_mask[j-1] = MAX_LANES'(members);
          end
        end
        // two entries with disjoint lanes could share a cycle: bound for a dual-issue stream
        begin
          int full_length;
          int partial_length;
          int partial_peak;
          logic [MAX_LANES-1:0] lanes_used;
          full_length = 0;
          partial_length = 0;
          partial_peak = 0;
          for (int e = batch_entry_first[batches]; e < entries; e++) begin
            entry_taken[e] = 1'b0;
            entry_lanes[e] = '0;
            if (entry_to[e] <= entry_from[e]) begin
              continue;
            end
            lanes_used = entry_mask[e];
            for (int p = first; p <= last; p++) begin
              if (run_of[p] == entry_run[e] && p < entry_to[e] - 1) begin
                lanes_used[p - first] = 1'b1;
              end
            end
            entry_lanes[e] = lanes_used;
            if (lanes_used == MAX_LANES'((1 << (last - first + 1)) - 1)) begin
              full_length += entry_to[e] - entry_from[e];
            end else begin
              partial_length += entry_to[e] - entry_from[e];
              if (entry_to[e] - entry_from[e] > partial_peak) begin
                partial_peak = entry_to[e] - entry_from[e];
              end
            end
          end
          dual_bound += full_length + ((partial_length + 1) / 2 > partial_peak ? (partial_length + 1) / 2 : partial_peak);
        end
        if (entries - batch_entry_first[batches] > candidate_peak) begin
          candidate_peak = entries - batch_entry_first[batches];
        end

        // the batch may start once its lists are found and merged
        batch_ready[batches] = lookup_ready[home_last] + (list_entries + 1) / 2;
        batch_homes[batches] = home_last - home_first + 1;
        batch_start[batches] = -1;
        batches++;
        first = last + 1;
      end
      batch_entry_first[batches] = entries;

      for (int h = 0; h < runs; h++) begin
        members = run_start[h + 1] - run_start[h];
        found = members * (members - 1) / 2;
        candidate_pairs += found;
        for (int n = 0; n < neighbor_count[h]; n++) begin
          run = neighbor_run[h][n];
          found = members * (run_start[run + 1] - run_start[run]);
          candidate_pairs += found;
        end
      end
    endfunction

    // union unit
    function automatic void union_reset();
      for (int i = 0; i < count; i++) begin
        parent[i] = i;
        size[i] = 1;
        last_write[i] = -1;
        hint[i] = i;
      end
      for (int s = 0; s < MAX_CONTEXTS; s++) begin
        context_slot[s].valid = 1'b0;
      end
      for (int f = 0; f < MAX_FLIGHT; f++) begin
        flight[f].valid = 1'b0;
      end
      halves = 0;
      new_halves = 0;
      age = 0;
      hint_count = 0;
    endfunction

    function automatic bit union_ready();
      if (ideal_union) begin
        return 1'b1;
      end
      for (int s = 0; s < contexts; s++) begin
        if (!context_slot[s].valid) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic bit union_idle();
      if (ideal_union) begin
        return 1'b1;
      end
      for (int s = 0; s < contexts; s++) begin
        if (context_slot[s].valid) begin
          return 1'b0;
        end
      end
      for (int f = 0; f < flight_entries; f++) begin
        if (flight[f].valid) begin
          return 1'b0;
        end
      end
      return halves == 0 && new_halves == 0;
    endfunction

    function automatic void union_accept(input request_t request, input int t);
      int ra;
      int rb;
      if (ideal_union) begin
        ra = find_root(request.a);
        rb = find_root(request.b);
        if (ra == rb) begin
          redundant++;
        end else begin
          links++;
          if (ra < rb) begin
            parent[rb] = ra;
            size[ra] += size[rb];
            retire(rb, ra);
            hint[request.point] = ra;
          end else begin
            parent[ra] = rb;
            size[rb] += size[ra];
            retire(ra, rb);
            hint[request.point] = rb;
          end
        end
        return;
      end
      for (int s = 0; s < contexts; s++) begin
        if (!context_slot[s].valid) begin
          context_slot[s].valid = 1'b1;
          context_slot[s].seq = age;
          context_slot[s].point = request.point;
          context_slot[s].request = '{request.a, request.b};
          context_slot[s].side[0] = '{node: request.a, low: 0, halve: 1'b0, state: WALK_READ, ready: t + 1,
                                       parent: 0, size: 0, read_at: 0, skipped: 1'b0};
          context_slot[s].side[1] = '{node: request.b, low: 0, halve: 1'b0, state: WALK_READ, ready: t + 1,
                                       parent: 0, size: 0, read_at: 0, skipped: 1'b0};
          age++;
          return;
        end
      end
      $fatal(1, "union request without a free context");
    endfunction

    function automatic void push_hint(input int point, input int value);
      if (hint_count < hint_depth) begin
        hint_point[hint_count] = point;
        hint_value[hint_count] = value;
        hint_count++;
      end else begin
        hints_dropped++;
      end
    endfunction

    function automatic void retire(input int child, input int root);
      if (row_scheme) begin
        row_retire(child, root);
      end
      for (int b = 0; b < MAX_BUFFERS; b++) begin
        for (int l = 0; l < lanes; l++) begin
          if (lane_root[b][l] == child) begin
            lane_root[b][l] = root;
          end
        end
      end
    endfunction

    function automatic bit in_flight(input int node);
      for (int f = 0; f < flight_entries; f++) begin
        if (flight[f].valid && (flight[f].root[0] == node || flight[f].root[1] == node)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // newest in-flight link whose merged set holds this root: a match on an
    // entry's roots or request nodes, then its absorbed-by pointer
    function automatic int covering(input int node);
      int newest;
      int owner;
      newest = -1;
      for (int f = 0; f < flight_entries; f++) begin
        if (flight[f].valid) begin
          for (int c = 0; c < flight[f].held_count; c++) begin
            if (flight[f].held[c] == node) begin
              owner = flight[f].absorbed_by >= 0 ? flight[f].absorbed_by : f;
              if (newest < 0 || flight[owner].issued > flight[newest].issued) begin
                newest = owner;
              end
            end
          end
        end
      end
      return newest;
    endfunction

    function automatic bit add_held(input int entry, input int node);
      for (int c = 0; c < flight[entry].held_count; c++) begin
        if (flight[entry].held[c] == node) begin
          return 1'b1;
        end
      end
      if (flight[entry].held_count >= COVERS) begin
        return 1'b0;
      end
      flight[entry].held[flight[entry].held_count] = node;
      flight[entry].held_count++;
      return 1'b1;
    endfunction

    // one cycle: writeback, issue, find reads, then halving writes
    function automatic void union_step(input int t);
      bit bank_used [2];
      int oldest;
      int order [MAX_CONTEXTS];
      int used;
      int free_entry;
      int node;
      int bank;
      bit conflict;
      int child_side;
      int source [2];
      int root [2];
      int root_size [2];
      if (ideal_union) begin
        return;
      end
      bank_used[0] = 1'b0;
      bank_used[1] = 1'b0;

      // writeback of the oldest linked entry
      oldest = -1;
      for (int f = 0; f < flight_entries; f++) begin
        if (flight[f].valid && flight[f].write_from <= t) begin
          if (oldest < 0 || flight[f].write_from < flight[oldest].write_from) begin
            oldest = f;
          end
        end
      end
      if (oldest >= 0) begin
        if (!flight[oldest].child_written) begin
          node = flight[oldest].child;
          if (!bank_used[node & 1]) begin
            bank_used[node & 1] = 1'b1;
            parent[node] = flight[oldest].parent;
            last_write[node] = t;
            flight[oldest].child_written = 1'b1;
          end
        end
        if (!flight[oldest].parent_written) begin
          node = flight[oldest].parent;
          if (!bank_used[node & 1]) begin
            bank_used[node & 1] = 1'b1;
            size[node] = flight[oldest].size[0] + flight[oldest].size[1];
            last_write[node] = t;
            flight[oldest].parent_written = 1'b1;
          end else begin
            parent_denied++;
          end
        end
        if (flight[oldest].child_written && flight[oldest].parent_written) begin
          flight[oldest].valid = 1'b0;
          if (snoop) begin
            for (int c = 0; c < contexts; c++) begin
              for (int k = 0; k < FIND_SIDES; k++) begin
                if (context_slot[c].valid && context_slot[c].side[k].state == WALK_DONE) begin
                  for (int h = 0; h < flight[oldest].held_count; h++) begin
                    if (context_slot[c].side[k].node == flight[oldest].held[h]) begin
                      context_slot[c].side[k].node = flight[oldest].parent;
                      context_slot[c].side[k].size = flight[oldest].size[0] + flight[oldest].size[1];
                      context_slot[c].side[k].read_at = t + 1;
                      context_slot[c].side[k].skipped = 1'b0;
                      break;
                    end
                  end
                end
              end
            end
          end
          links++;
          retire(flight[oldest].child, flight[oldest].parent);
          if (row_scheme && row_resolve) begin
            row_resolved(flight[oldest].request[0], flight[oldest].request[1], flight[oldest].parent);
          end
          if (hint_requesters) begin
            push_hint(flight[oldest].point, flight[oldest].parent);
          end
        end
      end

      // contexts by age
      used = 0;
      for (int s = 0; s < contexts; s++) begin
        if (context_slot[s].valid) begin
          order[used] = s;
          used++;
        end
      end
      for (int i = 1; i < used; i++) begin
        for (int j = i; j > 0 && context_slot[order[j-1]].seq > context_slot[order[j]].seq; j--) begin
          node = order[j];
          order[j] = order[j-1];
          order[j-1] = node;
        end
      end

      // issue: the oldest context whose two roots are registered
      if (used > 0) begin
        automatic int s = order[0];
        if (context_slot[s].side[0].state == WALK_DONE && context_slot[s].side[1].state == WALK_DONE) begin
          conflict = 1'b0;
          for (int k = 0; k < 2; k++) begin
            node = context_slot[s].side[k].node;
            source[k] = forward ? covering(node) : -1;
            root[k] = node;
            root_size[k] = context_slot[s].side[k].size;
            if (source[k] >= 0) begin
              root[k] = flight[source[k]].parent;
              root_size[k] = flight[source[k]].size[0] + flight[source[k]].size[1];
            end else if (in_flight(node) || last_write[node] >= context_slot[s].side[k].read_at
                         || context_slot[s].side[k].skipped) begin
              conflict = 1'b1;
            end
          end
          free_entry = -1;
          for (int f = flight_entries - 1; f >= 0; f--) begin
            if (!flight[f].valid) begin
              free_entry = f;
            end
          end
          if (!conflict && root[0] == root[1]) begin
            redundant++;
            if (row_scheme && row_resolve) begin
              row_resolved(context_slot[s].request[0], context_slot[s].request[1], root[0]);
            end
            if (hint_requesters) begin
              push_hint(context_slot[s].point, root[0]);
            end
            context_slot[s].valid = 1'b0;
          end else if (conflict || free_entry < 0) begin
            replays++;
            if (free_entry < 0) begin
              replays_full++;
            end
            for (int k = 0; k < 2; k++) begin
              context_slot[s].side[k].state = WALK_READ;
              context_slot[s].side[k].halve = 1'b0;
              context_slot[s].side[k].ready = t + 1;
            end
          end else begin
            child_side = root[0] > root[1] ? 0 : 1;
            flight[free_entry].valid = 1'b1;
            flight[free_entry].point = context_slot[s].point;
            flight[free_entry].request = context_slot[s].request;
            flight[free_entry].root[0] = root[0];
            flight[free_entry].root[1] = root[1];
            flight[free_entry].size[0] = root_size[0];
            flight[free_entry].size[1] = root_size[1];
            flight[free_entry].child = root[child_side];
            flight[free_entry].parent = root[1 - child_side];
            flight[free_entry].write_from = t + 2;
            flight[free_entry].child_written = 1'b0;
            flight[free_entry].parent_written = 1'b0;
            flight[free_entry].issued = t;
            flight[free_entry].held_count = 0;
            flight[free_entry].absorbed_by = -1;
            for (int k = 0; k < 2; k++) begin
              void'(add_held(free_entry, root[k]));
              void'(add_held(free_entry, context_slot[s].side[k].node));
              if (source[k] >= 0) begin
                forwards++;
                if (!flight[source[k]].parent_written) begin
                  flight[source[k]].parent_written = 1'b1;
                  writes_skipped++;
                end
                for (int f = 0; f < flight_entries; f++) begin
                  if (flight[f].valid && f != free_entry && (f == source[k] || flight[f].absorbed_by == source[k])) begin
                    flight[f].absorbed_by = free_entry;
                  end
                end
              end
            end
            context_slot[s].valid = 1'b0;
          end
        end
      end

      // find: step each side whose data is registered, then read
      for (int i = 0; i < used; i++) begin
        automatic int s = order[i];
        if (!context_slot[s].valid) begin
          continue;
        end
        for (int k = 0; k < FIND_SIDES; k++) begin
          if (context_slot[s].side[k].state == WALK_WAIT && context_slot[s].side[k].ready <= t) begin
            node = context_slot[s].side[k].node;
            if (context_slot[s].side[k].parent == node) begin
              context_slot[s].side[k].state = WALK_DONE;
            end else if (!context_slot[s].side[k].halve) begin
              context_slot[s].side[k].low = node;
              context_slot[s].side[k].node = context_slot[s].side[k].parent;
              context_slot[s].side[k].halve = 1'b1;
              context_slot[s].side[k].state = WALK_READ;
              context_slot[s].side[k].ready = t + 1;
            end else begin
              if (new_halves < MAX_HALVES) begin
                new_halve_node[new_halves] = context_slot[s].side[k].low;
                new_halve_value[new_halves] = context_slot[s].side[k].parent;
                new_halves++;
              end
              context_slot[s].side[k].node = context_slot[s].side[k].parent;
              context_slot[s].side[k].halve = 1'b0;
              context_slot[s].side[k].state = WALK_READ;
              context_slot[s].side[k].ready = t + 1;
            end
          end
        end
        if (context_slot[s].side[0].state != WALK_DONE && context_slot[s].side[0].node == context_slot[s].side[1].node) begin
          redundant++;
          if (hint_requesters) begin
            push_hint(context_slot[s].point, context_slot[s].side[0].node);
          end
          context_slot[s].valid = 1'b0;
          continue;
        end
        for (int k = 0; k < FIND_SIDES; k++) begin
          if (context_slot[s].side[k].state == WALK_READ && context_slot[s].side[k].ready <= t) begin
            node = context_slot[s].side[k].node;
            bank = node & 1;
            if (forward && !context_slot[s].side[k].halve && covering(node) >= 0) begin
              context_slot[s].side[k].read_at = t;
              context_slot[s].side[k].state = WALK_DONE;
              context_slot[s].side[k].skipped = 1'b1;
              reads_skipped++;
            end else if (!bank_used[bank]) begin
              bank_used[bank] = 1'b1;
              context_slot[s].side[k].parent = parent[node];
              context_slot[s].side[k].size = size[node];
              context_slot[s].side[k].skipped = 1'b0;
              context_slot[s].side[k].read_at = t;
              context_slot[s].side[k].state = WALK_WAIT;
              context_slot[s].side[k].ready = t + 1;
            end else begin
              parent_denied++;
            end
          end
        end
      end

      // halving writes found last cycle take what the reads left, or are dropped
      for (int i = 0; i < halves; i++) begin
        node = halve_node[i];
        if (!bank_used[node & 1]) begin
          bank_used[node & 1] = 1'b1;
          parent[node] = halve_value[i];
          last_write[node] = t;
        end else begin
          halves_dropped++;
        end
      end
      for (int i = 0; i < new_halves; i++) begin
        halve_node[i] = new_halve_node[i];
        halve_value[i] = new_halve_value[i];
      end
      halves = new_halves;
      new_halves = 0;

      used = int'(bank_used[0]) + int'(bank_used[1]);
      parent_accesses += used;
      if (used > parent_peak) begin
        parent_peak = used;
      end
    endfunction

    function automatic int find_root(input int node);
      int x;
      x = node;
      while (parent[x] != x) begin
        x = parent[x];
      end
      return x;
    endfunction

    // lanes of a batch, read from the key buffer and the coordinate words
    function automatic void lane_load(input int b, input int buffer, input bit key_busy [2], inout bit coord_busy [2]);
      int position;
      int point;
      if (lane_coords_read[buffer] < lane_keys_read[buffer]) begin
        point = lane_point[buffer][lane_coords_read[buffer]];
        if (!coord_busy[point & 1]) begin
          coord_busy[point & 1] = 1'b1;
          lane_root[buffer][lane_coords_read[buffer]] = filter ? hint[point] : point;
          lane_class[buffer][lane_coords_read[buffer]] = lane_coords_read[buffer];
          lane_coords_read[buffer]++;
        end
      end
      if (lane_keys_read[buffer] < batch_size[b]) begin
        position = batch_first[b] + lane_keys_read[buffer];
        if (overlap_scan || !key_busy[position & 1]) begin
          lane_point[buffer][lane_keys_read[buffer]] = sorted[position];
          lane_keys_read[buffer]++;
        end
      end
      if (lane_coords_read[buffer] == batch_size[b] && lane_setup_done[buffer] < 0) begin
        for (int i = 0; i < batch_size[b]; i++) begin
          for (int j = 0; j < i; j++) begin
            if (lane_root[buffer][i] == lane_root[buffer][j]) begin
              lane_class[buffer][i] = lane_class[buffer][j];
            end
          end
        end
        lane_setup_done[buffer] = 1;
      end
    endfunction

    // close lanes of one streamed point, grouped and filtered into requests
    function automatic int request_list(input stage_t point, output request_t list [MAX_LANES]);
      int buffer;
      int b;
      int q;
      int position;
      int home;
      int own_lane;
      int lane_position;
      logic [MAX_LANES-1:0] enabled;
      logic [MAX_LANES-1:0] close;
      logic [MAX_LANES-1:0] joined;
      bit done [MAX_LANES];
      int merged;
      int n;
      b = point.batch;
      buffer = b % lane_buffers;
      position = point.position;
      q = sorted[position];
      enabled = '0;
      close = '0;
      for (int l = 0; l < batch_size[b]; l++) begin
        lane_position = batch_first[b] + l;
        if (run_of[lane_position] == run_of[position]) begin
          enabled[l] = position > lane_position;
        end else begin
          enabled[l] = entry_mask[point.candidate][l];
        end
        if (enabled[l]) begin
          tests++;
          if (distance(q, lane_point[buffer][l]) <= threshold) begin
            close[l] = 1'b1;
          end
        end
      end
      if (trace) begin
        $display("lanes q %0d enabled %b close %b candidate %0d run %0d", q, enabled, close, point.candidate,
                 entry_run[point.candidate]);
      end
      own_lane = position - batch_first[b];
      if (own_lane >= batch_size[b]) begin
        own_lane = -1;
      end

      // lanes already joined with q: its own class, or a lane root equal to its hint
      joined = '0;
      for (int l = 0; l < batch_size[b]; l++) begin
        if (own_lane >= 0 && lane_class[buffer][l] == lane_class[buffer][own_lane]) begin
          joined[l] = 1'b1;
        end
        if (filter && lane_root[buffer][l] == point.hint) begin
          joined[l] = 1'b1;
        end
      end
      for (int l = 0; l < batch_size[b]; l++) begin
        if (joined[l]) begin
          for (int m = 0; m < batch_size[b]; m++) begin
            if (lane_class[buffer][m] == lane_class[buffer][l]) begin
              joined[m] = 1'b1;
            end
          end
        end
      end

      n = 0;
      for (int l = 0; l < MAX_LANES; l++) begin
        done[l] = 1'b0;
      end
      for (int l = 0; l < batch_size[b]; l++) begin
        if (close[l] && !done[l]) begin
          for (int m = l; m < batch_size[b]; m++) begin
            if (lane_class[buffer][m] == lane_class[buffer][l]) begin
              done[m] = 1'b1;
            end
          end
          if (joined[l]) begin
            filtered++;
          end else if (!one_request || n == 0) begin
            list[n].point = q;
            list[n].a = filter ? point.hint : q;
            list[n].b = filter ? lane_root[buffer][l] : lane_point[buffer][l];
            n++;
          end
        end
      end

      // every close lane is now joined through q
      if (close != '0) begin
        merged = -1;
        for (int l = 0; l < batch_size[b]; l++) begin
          if (close[l] || l == own_lane) begin
            if (merged < 0) begin
              merged = lane_class[buffer][l];
            end
          end
        end
        for (int l = 0; l < batch_size[b]; l++) begin
          if (close[l] || l == own_lane) begin
            home = lane_class[buffer][l];
            for (int m = 0; m < batch_size[b]; m++) begin
              if (lane_class[buffer][m] == home) begin
                lane_class[buffer][m] = merged;
              end
            end
          end
        end
      end
      return n;
    endfunction

    // the lookup works one batch ahead (or more): seven probe slots a home run, then the confirm pipeline
    function automatic int lookup_window(input int b);
      int opened;
      opened = 0;
      if (b >= lookup_ahead) begin
        opened = batch_start[b - lookup_ahead] < 0 ? HORIZON : batch_start[b - lookup_ahead];
      end
      return opened + 7 * batch_homes[b] + 6;
    endfunction

    // two streams over the runs of one batch, each on a run whose lanes the other's run leaves free
    function automatic void dual_issue_step(input int t, input bit queue_full, inout bit streamed_all, inout int issue_batch,
                                            inout int stream_entry [2], inout int stream_position [2],
                                            inout stage_t main_stage, inout stage_t side_stage);
      int buffer;
      int other;
      bit left;
      bit issued;
      logic [MAX_LANES-1:0] busy_lanes;

      // a batch is over once every run of it is taken and both streams have finished theirs
      while (!streamed_all && stream_entry[0] < 0 && stream_entry[1] < 0) begin
        left = 1'b0;
        for (int e = batch_entry_first[issue_batch]; e < batch_entry_first[issue_batch + 1]; e++) begin
          if (!entry_taken[e] && entry_to[e] > entry_from[e]) begin
            left = 1'b1;
          end
        end
        if (left) begin
          break;
        end
        if (batch_start[issue_batch] < 0) begin
          if (bounded_lookup && t < lookup_window(issue_batch)) begin
            break;
          end
          batch_start[issue_batch] = t;
        end
        issue_batch++;
        if (issue_batch >= batches) begin
          streamed_all = 1'b1;
        end
      end
      if (streamed_all) begin
        return;
      end

      buffer = issue_batch % lane_buffers;
      if (t < batch_ready[issue_batch] || (bounded_lookup && t < lookup_window(issue_batch))) begin
        stall_lookup++;
        return;
      end
      if (lane_buffer_batch[buffer] != issue_batch || lane_setup_done[buffer] < 0) begin
        stall_load++;
        return;
      end
      if (queue_full) begin
        stall_queue++;
        return;
      end

      issued = 1'b0;
      for (int s = 0; s < 2; s++) begin
        other = 1 - s;
        if (stream_entry[s] < 0) begin
          busy_lanes = stream_entry[other] >= 0 ? entry_lanes[stream_entry[other]] : '0;
          for (int e = batch_entry_first[issue_batch]; e < batch_entry_first[issue_batch + 1]; e++) begin
            if (!entry_taken[e] && entry_to[e] > entry_from[e] && (entry_lanes[e] & busy_lanes) == '0) begin
              stream_entry[s] = e;
              stream_position[s] = entry_from[e];
              entry_taken[e] = 1'b1;
              break;
            end
          end
        end
        if (stream_entry[s] >= 0) begin
          if (s == 0) begin
            main_stage = '{valid: 1'b1, batch: issue_batch, position: stream_position[s], candidate: stream_entry[s], hint: 0};
          end else begin
            side_stage = '{valid: 1'b1, batch: issue_batch, position: stream_position[s], candidate: stream_entry[s], hint: 0};
            side_streamed++;
          end
          issued = 1'b1;
          key_backlog_add[stream_position[s] & 1]++;
          stream_position[s]++;
          streamed++;
          if (stream_position[s] >= entry_to[stream_entry[s]]) begin
            stream_entry[s] = -1;
          end
        end
      end
      if (issued) begin
        issue_cycles++;
      end
      if (issued && batch_start[issue_batch] < 0) begin
        batch_start[issue_batch] = t;
      end
    endfunction

    // lookup and pair tests, then the union drain
    function automatic void pair_phase();
      stage_t pipe [16];
      stage_t side [16];
      stage_t empty;
      request_t pending [64];
      bit pending_first [64];
      request_t side_list [MAX_LANES];
      int side_count;
      int stream_entry [2];
      int stream_position [2];
      int key_backlog [2];
      int coord_backlog [2];
      bit queue_full;
      int pending_count;
      int pending_next;
      int depth;
      int issue_batch;
      int issue_entry;
      int issue_position;
      int load_batch;
      int t;
      int last_request;
      bit key_busy [2];
      bit coord_busy [2];
      bit next_key_busy [2];
      bit next_coord_busy [2];
      bit advance;
      bit streamed_all;
      int buffer;
      int consumed_home;
      int waiting;
      int point;

      depth = 2 + lane_stages;
      empty = '{valid: 1'b0, batch: 0, position: 0, candidate: 0, hint: 0};
      for (int s = 0; s < depth; s++) begin
        pipe[s] = empty;
        side[s] = empty;
      end
      stream_entry = '{-1, -1};
      stream_position = '{0, 0};
      side_streamed = 0;
      issue_cycles = 0;
      stall_queue = 0;
      queue_peak = 0;
      key_backlog = '{0, 0};
      coord_backlog = '{0, 0};
      tests = 0;
      streamed = 0;
      stall_requests = 0;
      stall_backpressure = 0;
      stall_lookup = 0;
      stall_load = 0;
      filtered = 0;
      redundant = 0;
      links = 0;
      replays = 0;
      forwards = 0;
      replays_full = 0;
      reads_skipped = 0;
      writes_skipped = 0;
      halves_dropped = 0;
      requests = 0;
      hints_written = 0;
      hints_dropped = 0;
      parent_accesses = 0;
      parent_peak = 0;
      parent_denied = 0;
      lookup_queue_peak = 0;
      union_reset();
      pending_count = 0;
      pending_next = 0;
      issue_batch = 0;
      issue_entry = batch_entry_first[0];
      issue_position = batches > 0 ? entry_from[issue_entry] : 0;
      load_batch = 0;
      for (int b = 0; b < MAX_BUFFERS; b++) begin
        lane_buffer_batch[b] = -1;
      end
      next_key_busy = '{1'b0, 1'b0};
      next_coord_busy = '{1'b0, 1'b0};
      last_request = 0;
      streamed_all = batches == 0;
      consumed_home = 0;
      t = 0;

      while (t < HORIZON) begin
        key_busy = next_key_busy;
        coord_busy = next_coord_busy;
        next_key_busy = '{1'b0, 1'b0};
        next_coord_busy = '{1'b0, 1'b0};

        // queued stream reads take their bank before loads and hints
        if (dual_issue) begin
          for (int k = 0; k < 2; k++) begin
            if (key_backlog[k] > 0) begin
              key_busy[k] = 1'b1;
              key_backlog[k]--;
            end
            if (coord_backlog[k] > 0) begin
              coord_busy[k] = 1'b1;
              coord_backlog[k]--;
            end
          end
        end

        union_step(t);

        // request stage: one union request a cycle
        if (pending_next < pending_count) begin
          if (union_ready()) begin
            if (trace) begin
              $display("request %0d point %0d a %0d b %0d", t, pending[pending_next].point, pending[pending_next].a,
                       pending[pending_next].b);
            end
            union_accept(pending[pending_next], t);
            if (hint_at_request && pending_first[pending_next]) begin
              push_hint(pending[pending_next].point, pending[pending_next].b);
            end
            requests++;
            if (pending_next > 0 && group_queue == 0) begin
              stall_requests++;
            end
            pending_next++;
            last_request = t;
          end else begin
            stall_backpressure++;
          end
        end
        advance = group_queue > 0 ? pending_count - pending_next < group_queue : pending_next >= pending_count;

        // lane buffers: a batch loads once the batch that last held its buffer has left the pipe
        if (load_batch < batches) begin
          automatic bit buffer_free = 1'b1;
          buffer = load_batch % lane_buffers;
          if (lane_buffer_batch[buffer] >= 0) begin
            if (issue_batch <= lane_buffer_batch[buffer]) begin
              buffer_free = 1'b0;
            end
            for (int s = 0; s < depth; s++) begin
              if ((pipe[s].valid && pipe[s].batch == lane_buffer_batch[buffer])
                  || (side[s].valid && side[s].batch == lane_buffer_batch[buffer])) begin
                buffer_free = 1'b0;
              end
            end
          end
          if (buffer_free) begin
            if (hint_lanes && lane_buffer_batch[buffer] >= 0) begin
              for (int l = 0; l < batch_size[lane_buffer_batch[buffer]]; l++) begin
                if (lane_root[buffer][l] != hint[lane_point[buffer][l]]) begin
                  push_hint(lane_point[buffer][l], lane_root[buffer][l]);
                end
              end
            end
            lane_buffer_batch[buffer] = load_batch;
            lane_keys_read[buffer] = 0;
            lane_coords_read[buffer] = 0;
            lane_setup_done[buffer] = -1;
            load_batch++;
          end
        end
        for (int b = issue_batch; b < load_batch; b++) begin
          if (lane_setup_done[b % lane_buffers] < 0) begin
            lane_load(b, b % lane_buffers, key_busy, coord_busy);
          end
        end

        // hint writes in idle cycles of their coordinate bank
        for (int i = 0; i < hint_count; i++) begin
          point = hint_point[i];
          if (!coord_busy[point & 1]) begin
            coord_busy[point & 1] = 1'b1;
            hint[point] = hint_value[i];
            hints_written++;
            for (int j = i; j < hint_count - 1; j++) begin
              hint_point[j] = hint_point[j+1];
              hint_value[j] = hint_value[j+1];
            end
            hint_count--;
            break;
          end
        end

        // pipeline advance and issue of the next streamed point
        if (advance) begin
          // with a group queue the requests not yet taken stay ahead of the new ones
          if (group_queue > 0) begin
            for (int r = pending_next; r < pending_count; r++) begin
              pending[r - pending_next] = pending[r];
              pending_first[r - pending_next] = pending_first[r];
            end
            pending_count -= pending_next;
          end else begin
            pending_count = 0;
          end
          pending_next = 0;
          if (pipe[depth-1].valid || side[depth-1].valid) begin
            if (pipe[depth-1].valid) begin
              side_count = request_list(pipe[depth-1], side_list);
              for (int r = 0; r < side_count; r++) begin
                pending[pending_count] = side_list[r];
                pending_first[pending_count] = r == 0;
                pending_count++;
              end
            end
            if (side[depth-1].valid) begin
              side_count = request_list(side[depth-1], side_list);
              for (int r = 0; r < side_count; r++) begin
                pending[pending_count] = side_list[r];
                pending_first[pending_count] = r == 0;
                pending_count++;
              end
            end
            if (trace) begin
              $display("point %0d pos %0d batch %0d hint %0d requests %0d roots %p classes %p", t,
                       pipe[depth-1].position, pipe[depth-1].batch, pipe[depth-1].hint, pending_count,
                       lane_root[pipe[depth-1].batch % lane_buffers], lane_class[pipe[depth-1].batch % lane_buffers]);
            end
            if (pending_count == 0) begin
              last_request = t;
            end
          end
          for (int s = depth - 1; s > 0; s--) begin
            pipe[s] = pipe[s-1];
            side[s] = side[s-1];
          end
          pipe[0] = empty;
          side[0] = empty;
          if (pipe[1].valid) begin
            point = sorted[pipe[1].position];
            if (dual_issue) begin
              coord_backlog[point & 1]++;
            end else begin
              next_coord_busy[point & 1] = 1'b1;
            end
            pipe[1].hint = hint[point];
          end
          if (side[1].valid) begin
            point = sorted[side[1].position];
            coord_backlog[point & 1]++;
            side[1].hint = hint[point];
          end
          queue_full = 1'b0;
          for (int k = 0; k < 2; k++) begin
            if (coord_backlog[k] > queue_peak) begin
              queue_peak = coord_backlog[k];
            end
            if (coord_backlog[k] >= read_queue || key_backlog[k] >= read_queue) begin
              queue_full = 1'b1;
            end
          end

          if (dual_issue) begin
            key_backlog_add = '{0, 0};
            dual_issue_step(t, queue_full, streamed_all, issue_batch, stream_entry, stream_position, pipe[0], side[0]);
            key_backlog[0] += key_backlog_add[0];
            key_backlog[1] += key_backlog_add[1];
          end else begin
            // skip empty ranges, then issue if the batch is ready
            while (!streamed_all && issue_position >= entry_to[issue_entry]) begin
              if (issue_entry + 1 >= batch_entry_first[issue_batch + 1] && batch_start[issue_batch] < 0) begin
                if (bounded_lookup && t < lookup_window(issue_batch)) begin
                  break;
                end
                batch_start[issue_batch] = t;
              end
              issue_entry++;
              if (issue_entry >= batch_entry_first[issue_batch + 1]) begin
                issue_batch++;
                if (issue_batch >= batches) begin
                  streamed_all = 1'b1;
                end
              end
              if (!streamed_all) begin
                issue_position = entry_from[issue_entry];
              end
            end
            if (!streamed_all) begin
              buffer = issue_batch % lane_buffers;
              if (t < batch_ready[issue_batch] || (bounded_lookup && t < lookup_window(issue_batch))
                  || issue_position >= entry_to[issue_entry]) begin
                stall_lookup++;
              end else if (lane_buffer_batch[buffer] != issue_batch || lane_setup_done[buffer] < 0) begin
                stall_load++;
              end else begin
                pipe[0] = '{valid: 1'b1, batch: issue_batch, position: issue_position, candidate: issue_entry, hint: 0};
                if (batch_start[issue_batch] < 0) begin
                  batch_start[issue_batch] = t;
                end
                next_key_busy[issue_position & 1] = 1'b1;
                issue_position++;
                streamed++;
              end
            end
          end
        end

        // queue of found runs not yet streamed
        while (!streamed_all && consumed_home < batch_home_last[issue_batch] && consumed_home < runs) begin
          consumed_home++;
        end
        waiting = 0;
        for (int h = consumed_home; h < runs && lookup_ready[h] <= t; h++) begin
          waiting += neighbor_count[h];
        end
        if (waiting > lookup_queue_peak) begin
          lookup_queue_peak = waiting;
        end

        t++;
        if (streamed_all && pending_next >= pending_count) begin
          automatic bit pipe_empty = 1'b1;
          for (int s = 0; s < depth; s++) begin
            if (pipe[s].valid || side[s].valid) begin
              pipe_empty = 1'b0;
            end
          end
          if (pipe_empty) begin
            break;
          end
        end
      end
      if (t >= HORIZON) begin
        $fatal(1, "pair phase still running after %0d cycles", HORIZON);
      end
      cycles_pairs = t > last_request + 1 ? t : last_request + 1;

      // union drain
      while (!union_idle() && t < HORIZON) begin
        union_step(t);
        t++;
      end
      if (t >= HORIZON) begin
        $fatal(1, "union unit still busy after %0d cycles", HORIZON);
      end
      cycles_drain = t - cycles_pairs;
      lane_efficiency = cycles_pairs > 0 ? real'(tests) / (real'(lanes) * real'(cycles_pairs)) : 0.0;
    endfunction

    // labels and the label unit's parent reads, overlapped with the next tile
    function automatic void emit_labels();
      int root;
      int reads [2];
      int x;
      reads[0] = 0;
      reads[1] = 0;
      for (int i = 0; i < count; i++) begin
        x = i;
        reads[x & 1]++;
        while (parent[x] != x) begin
          x = parent[x];
          reads[x & 1]++;
        end
        root = x;
        label[i] = {(size[root] > 127 ? 7'd127 : 7'(size[root])), 9'(root)};
      end
      cycles_labels = (reads[0] > reads[1] ? reads[0] : reads[1]) + POINTS / 2;
    endfunction


    function automatic void hash_as_built(input logic [23:0] cell_key, output int bucket, output int tag);
      logic [13:0] hash;
      for (int i = 0; i < 14; i++) begin
        hash[i] = ^(cell_key & RUN_HASH_MASK[i]);
      end
      bucket = int'(hash[7:0]);
      tag = int'(hash[13:8]);
    endfunction

    // hash index as the run scan fills it: each file inserts in the order its entries
    // reach the data stage, and a spilled insert reads the next word behind the entry after it
    function automatic void index_as_built();
      insert_t inserts [2][$];
      insert_t retry [2];
      insert_t entry [2];
      insert_t next_entry [2];
      bit retry_valid [2];
      bit entry_valid [2];
      bit d_valid [2];
      bit e_valid [2];
      int d_word;
      logic [23:0] e_key [2];
      logic [23:0] last_key;
      bit have_last;
      int run_next;
      int word;
      for (int f = 0; f < 2; f++) begin
        for (int w = 0; w < 128; w++) begin
          for (int s = 0; s < FIELDS; s++) begin
            rf_valid[f][w][s] = 1'b0;
          end
        end
        inserts[f].delete();
        retry_valid[f] = 1'b0;
        entry_valid[f] = 1'b0;
        d_valid[f] = 1'b0;
        e_valid[f] = 1'b0;
        spill_limit[f] = 0;
      end
      have_last = 1'b0;
      run_next = 0;
      word = 0;
      d_word = 0;

      while (2 * word < count || d_valid[0] || e_valid[0] || inserts[0].size() != 0 || inserts[1].size() != 0
             || entry_valid[0] || entry_valid[1] || retry_valid[0] || retry_valid[1]) begin
        bit new0;
        bit new1;
        int run0;
        int run1;
        int bucket [2];
        int tag [2];
        bit take [2][2];
        bit pop [2];
        int queue_next [2];
        bit issue;
        bit written [2];

        // run starts and their inserts
        new0 = e_valid[0] && (!have_last || e_key[0] != last_key);
        new1 = e_valid[1] && e_key[1] != e_key[0];
        run0 = run_next;
        run1 = run_next + int'(new0);
        for (int k = 0; k < 2; k++) begin
          hash_as_built(e_key[k], bucket[k], tag[k]);
        end
        for (int f = 0; f < 2; f++) begin
          take[f][0] = new0 && (bucket[0] & 1) == f;
          take[f][1] = new1 && (bucket[1] & 1) == f;
          pop[f] = !retry_valid[f] && inserts[f].size() != 0;
          queue_next[f] = inserts[f].size() + int'(take[f][0]) + int'(take[f][1]) - int'(pop[f]);
        end
        issue = 2 * word < count && queue_next[0] <= 4 && queue_next[1] <= 4;

        // field insert into the first empty field
        for (int f = 0; f < 2; f++) begin
          written[f] = 1'b0;
          if (entry_valid[f]) begin
            for (int s = 0; s < FIELDS && !written[f]; s++) begin
              if (!rf_valid[f][entry[f].word][s]) begin
                rf_valid[f][entry[f].word][s] = 1'b1;
                rf_run[f][entry[f].word][s] = entry[f].run;
                rf_tag[f][entry[f].word][s] = entry[f].tag;
                written[f] = 1'b1;
                if (entry[f].distance > spill_limit[f]) begin
                  spill_limit[f] = entry[f].distance;
                end
              end
            end
          end
        end

        for (int f = 0; f < 2; f++) begin
          bit next_valid;
          next_valid = retry_valid[f] || pop[f];
          next_entry[f] = retry[f];
          if (!retry_valid[f] && pop[f]) begin
            next_entry[f] = inserts[f].pop_front();
          end
          retry_valid[f] = entry_valid[f] && !written[f];
          retry[f] = '{run: entry[f].run, word: (entry[f].word + 1) % 128, tag: entry[f].tag,
                       distance: entry[f].distance + 1};
          entry_valid[f] = next_valid;
          entry[f] = next_entry[f];
          if (take[f][0]) begin
            inserts[f].push_back('{run: run0, word: bucket[0] >> 1, tag: tag[0], distance: 0});
          end
          if (take[f][1]) begin
            inserts[f].push_back('{run: run1, word: bucket[1] >> 1, tag: tag[1], distance: 0});
          end
        end
        if (e_valid[0]) begin
          have_last = 1'b1;
          run_next += int'(new0) + int'(new1);
          last_key = e_valid[1] ? e_key[1] : e_key[0];
        end
        for (int k = 0; k < 2; k++) begin
          e_valid[k] = d_valid[k];
          if (d_valid[k]) begin
            e_key[k] = key[sorted[2 * d_word + k]];
          end
        end
        d_valid[0] = issue;
        d_valid[1] = issue && 2 * word + 1 < count;
        d_word = word;
        word += int'(issue);
      end
    endfunction

    // an intra-run pair whose earlier point lies before its batch is tested again as built
    function automatic void mark_tested(input int a, input int b);
      int low;
      int high;
      low = a < b ? a : b;
      high = a < b ? b : a;
      if (!pair_seen[low][high]) begin
        pair_seen[low][high] = 1'b1;
        pairs_tested++;
      end
    endfunction

    function automatic int lowest_lane(input lane_mask_t bits);
      for (int l = 0; l < MAX_LANES; l++) begin
        if (bits[l]) begin
          return l;
        end
      end
      return 0;
    endfunction

    function automatic int ones_of(input lane_mask_t bits);
      int n;
      n = 0;
      for (int l = 0; l < MAX_LANES; l++) begin
        n += int'(bits[l]);
      end
      return n;
    endfunction

    // offsets {dx, dy, dz} of the two probes of each slot
    function automatic void slot_offsets(input int slot, output int first [3], output int second [3]);
      case (slot)
        0: begin first = '{0, 0, 1}; second = '{-1, 0, 1}; end
        1: begin first = '{-1, -1, 1}; second = '{1, 0, 1}; end
        2: begin first = '{1, -1, 1}; second = '{0, -1, 1}; end
        3: begin first = '{-1, 1, 1}; second = '{0, 1, 1}; end
        4: begin first = '{1, 1, 1}; second = '{-1, 1, 0}; end
        5: begin first = '{0, 1, 0}; second = '{1, 1, 0}; end
        default: begin first = '{1, 0, 0}; second = '{1, 1, 0}; end
      endcase
    endfunction

    function automatic logic [23:0] moved_cell(input logic [23:0] home, input int offset [3]);
      return morton(unmorton(home, 0) + 8'(offset[0]), unmorton(home, 1) + 8'(offset[1]),
                    unmorton(home, 2) + 8'(offset[2]));
    endfunction

    // axis distance from an earlier home: 0 when far, else 4 plus the difference
    function automatic int axis_delta(input logic [7:0] home, input logic [7:0] other);
      logic [7:0] difference;
      difference = home - other;
      case (difference)
        8'd254: return 2;
        8'd255: return 3;
        8'd0: return 4;
        8'd1: return 5;
        8'd2: return 6;
        default: return 0;
      endcase
    endfunction

    // the cell home + offset is the earlier home's own cell or one of its forward cells
    function automatic bit covered(input int delta [3], input int offset [3]);
      int sum [3];
      bit close_by;
      close_by = 1'b1;
      for (int a = 0; a < 3; a++) begin
        sum[a] = (delta[a] + offset[a]) & 7;
        close_by = close_by && delta[a] != 0 && sum[a] >= 3 && sum[a] <= 5;
      end
      return close_by && (sum[2] == 5 || (sum[2] == 4 && (sum[1] == 5 || (sum[1] == 4 && sum[0] != 3))));
    endfunction

    // cell x is one of the 13 forward neighbors of cell h
    function automatic bit forward_cell(input logic [23:0] x, input logic [23:0] h);
      logic [7:0] d [3];
      for (int a = 0; a < 3; a++) begin
        d[a] = unmorton(x, a) - unmorton(h, a);
      end
      return (d[0] == 8'd0 || d[0] == 8'd1 || d[0] == 8'd255) && (d[1] == 8'd0 || d[1] == 8'd1 || d[1] == 8'd255)
             && (d[2] == 8'd1 || (d[2] == 8'd0 && (d[1] == 8'd1 || (d[1] == 8'd0 && d[0] == 8'd1))));
    endfunction

    function automatic void lookup_clear(output lookup_state_t state);
      state.state = LOOKUP_FINISHED;
      for (int i = 0; i < 4; i++) begin
        state.home_queue[i] = 0;
      end
      state.home_head = 0;
      state.home_count = 0;
      state.read_index = 0;
      state.read_inflight = 0;
      state.read_return = 1'b0;
      state.read_run = 0;
      state.home_index = 0;
      state.batch_base = 0;
      state.home_key = '0;
      state.home_run = 0;
      state.home_stop = 0;
      state.slot = 0;
      for (int j = 0; j < MAX_LANES; j++) begin
        state.previous_valid[j] = 1'b0;
        state.previous_key[j] = '0;
        state.previous_delta[j] = '{0, 0, 0};
      end
      state.g_self = 1'b0;
      state.g_token = 1'b0;
      state.r_self = 1'b0;
      state.r_token = 1'b0;
      state.g_self_run = 0;
      state.r_self_run = 0;
      state.g_self_key = '0;
      state.r_self_key = '0;
      for (int f = 0; f < 2; f++) begin
        state.probe_head[f] = 0;
        state.probe_count[f] = 0;
        state.retry_head[f] = 0;
        state.retry_count[f] = 0;
        state.r_valid[f] = 1'b0;
      end
      for (int e = 0; e < 3; e++) begin
        state.q_push_valid[e] = 1'b0;
      end
      state.confirm_head = 0;
      state.confirm_count = 0;
      state.k_valid = 1'b0;
      state.k_token = 1'b0;
      state.k_single = 1'b0;
      state.k_run = 0;
      state.k_key = '0;
      state.out_head = 0;
      state.out_count = 0;
    endfunction

    function automatic void stream_clear(output stream_state_t state);
      state.running = 1'b0;
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < MAX_LANES; l++) begin
          state.lane_key[s][l] = '0;
          state.lane_index[s][l] = 0;
          state.lane_point[s][l] = 0;
          state.lane_root[s][l] = 0;
        end
        state.slot_busy[s] = 1'b0;
        state.slot_loaded[s] = 1'b0;
        state.slot_batch[s] = 0;
        state.slot_base[s] = 0;
        state.slot_present[s] = '0;
        state.key_load_back[s] = 1'b0;
        state.coord_load_back[s] = 1'b0;
        state.key_load_back_lane[s] = 0;
        state.coord_load_back_lane[s] = 0;
        state.hint_pending[s] = '0;
        state.hint_staged[s] = 1'b0;
        state.hint_point[s] = 0;
        state.hint_value[s] = 0;
        state.fix_back[s] = 1'b0;
        state.key_read[s] = 0;
        state.coord_read[s] = 0;
        state.coord_read_hint[s] = 0;
      end
      state.load_batch = 0;
      state.load_base = 0;
      state.loading = 1'b0;
      state.load_valid = '0;
      state.key_requested = '0;
      state.key_returned = '0;
      state.coord_requested = '0;
      state.coord_returned = '0;
      state.c_valid = 1'b0;
      state.c_batch_end = 1'b0;
      state.c_key = '0;
      state.c_start = 0;
      state.c_end = 0;
      state.c_batch = 0;
      state.p_valid = 1'b0;
      state.p_batch_end = 1'b0;
      state.p_slot = 1'b0;
      state.p_last = 1'b0;
      state.p_base = 0;
      state.p_from = 0;
      state.p_to = 0;
      state.p_forward = '0;
      state.p_same = '0;
      state.s_active = 1'b0;
      state.s_slot = 1'b0;
      state.s_last = 1'b0;
      state.s_base = 0;
      state.s_position = 0;
      state.s_to = 0;
      state.s_forward = '0;
      state.s_same = '0;
      state.i1_valid = 1'b0;
      state.i1_marker = 1'b0;
      state.i1_slot = 1'b0;
      state.i1_last = 1'b0;
      state.i1_own = 1'b0;
      state.i1_position = 0;
      state.i1_own_lane = 0;
      state.i1_enable = '0;
      state.i2_valid = 1'b0;
      state.i2_marker = 1'b0;
      state.i2_slot = 1'b0;
      state.i2_last = 1'b0;
      state.i2_own = 1'b0;
      state.i2_index = 0;
      state.i2_own_lane = 0;
      state.i2_enable = '0;
      state.i3_valid = 1'b0;
      state.i3_slot = 1'b0;
      state.i3_last = 1'b0;
      state.i3_own = 1'b0;
      state.i3_own_lane = 0;
      state.i3_enable = '0;
      state.i3_hint = 0;
      state.i3_index = 0;
      state.i3_point = 0;
      for (int k = 0; k < 4; k++) begin
        state.t_valid[k] = 1'b0;
        state.t_slot[k] = 1'b0;
        state.t_last[k] = 1'b0;
        state.t_own[k] = 1'b0;
        state.t_own_lane[k] = 0;
        state.t_hint[k] = 0;
        state.t_index[k] = 0;
        state.t_close[k] = '0;
        state.fix_index[k] = 0;
        state.fix_root[k] = 0;
      end
      state.inflight = 0;
      state.group_head = 0;
      state.group_count = 0;
      for (int l = 0; l < MAX_LANES; l++) begin
        state.joined[l] = lane_mask_t'(1) << l;
      end
      state.pending_mode = 1'b0;
      state.pending = '0;
      state.req_valid = 1'b0;
      state.req_first = 1'b0;
      state.head_sent = 1'b0;
      state.req_a = 0;
      state.req_b = 0;
      state.req_index = 0;
      state.batches_grouped = 0;
      state.grouped_base = 0;
      state.fix_count = 0;
      state.fix_point = 0;
      state.fix_value = 0;
      state.done_sent = 1'b0;
    endfunction

    // one cycle of the lookup, the pair stream and its lanes; returns done
    function automatic bit pair_cycle(input bit start, input bit req_ready, input bit wb_valid, input int wb_child,
                                      input int wb_parent);
      lookup_state_t lo;
      lookup_state_t ln;
      stream_state_t so;
      stream_state_t sn;

      // lookup, combinational
      bit read_issue;
      int read_bank;
      bit home_ready;
      int home_stop_next;
      bit pipeline_empty;
      int pending_pushes;
      bit lookup_credit;
      bit generate_step;
      bit home_pop;
      int first [3];
      int second [3];
      int none [3];
      bit generated_valid [2];
      logic [23:0] generated_key [2];
      int generated_bucket [2];
      int generated_tag [2];
      bit generated_self;
      bit generated_token;
      bit probe_push [2][2];
      bit issue_retry [2];
      bit issue_pop [2];
      probe_t issued [2];
      bit issued_valid [2];
      bit push_valid [3];
      confirm_t push_entry [3];
      bit retry_set [2];
      probe_t retry_next [2];
      confirm_t confirm_entry;
      bit confirm_single;
      bit confirm_issue;
      bit out_push;
      candidate_t out_entry;
      bit cand_valid;
      candidate_t cand;

      // pair stream, combinational
      int load_slot;
      bit load_start;
      bit load_finish;
      bit credit;
      bit issue_point;
      bit issue_marker;
      bit s_last_point;
      bit issue_last;
      bit p_take;
      bit p_free;
      int issue_offset;
      bit issue_own;
      lane_mask_t issue_enable;
      int i1_index;
      bit stream_key_bank [2];
      bit stream_coord_bank [2];
      bit key_load_issue [2];
      int key_load_lane [2];
      bit coord_load_issue [2];
      int coord_load_lane [2];
      bit hint_issue [2];
      bit hint_take [2];
      bit hint_found [2];
      int hint_take_slot [2];
      int hint_take_lane [2];
      bit fix_read [2];
      bit fix_push;
      int c_slot;
      bit c_ready_slot;
      lane_mask_t c_forward;
      lane_mask_t c_same;
      int c_from;
      bit c_run_move;
      bit attach_p;
      bit attach_through;
      bit attach_s;
      bit c_marker;
      bit c_consume;
      bit cand_ready;
      group_t head;
      group_t group_entry;
      bit group_push;
      bit advance;
      lane_mask_t known;
      lane_mask_t alone;
      lane_mask_t representative;
      lane_mask_t merge;
      lane_mask_t request_set;
      lane_mask_t request_first;
      int request_root;
      bit request_now;
      bit request_send;
      bit group_pop;
      bit slot_release [2];
      lane_mask_t close;
      lane_mask_t all_lanes;
      bit done;

      lo = lookup_now;
      so = stream_now;
      ln = lo;
      sn = so;
      none = '{0, 0, 0};
      all_lanes = lane_mask_t'((1 << lanes) - 1);

      // run reader and homes
      read_bank = lo.read_index & 1;
      read_issue = lo.state != LOOKUP_IDLE && lo.state != LOOKUP_FINISHED && lo.read_index < runs
                   && lo.home_count + lo.read_inflight < 4;
      home_ready = lo.home_count >= 2 || (lo.home_count == 1 && lo.home_index + 1 == runs);
      home_stop_next = lo.home_index + 1 == runs ? count : run_start[lo.home_queue[(lo.home_head + 1) % 4]];
      pipeline_empty = lo.probe_count[0] == 0 && lo.probe_count[1] == 0 && lo.retry_count[0] == 0
                       && lo.retry_count[1] == 0 && !lo.g_self && !lo.g_token && !lo.r_valid[0] && !lo.r_valid[1]
                       && !lo.r_self && !lo.r_token && !lo.q_push_valid[0] && !lo.q_push_valid[1]
                       && !lo.q_push_valid[2];
      pending_pushes = lo.confirm_count + int'(lo.q_push_valid[0]) + int'(lo.q_push_valid[1]) + int'(lo.q_push_valid[2])
                       + int'(lo.r_valid[0]) + int'(lo.r_valid[1]) + int'(lo.r_self || lo.r_token)
                       + int'(lo.g_self || lo.g_token);
      lookup_credit = pending_pushes <= 9;
      generate_step = lo.state == LOOKUP_GENERATE && lookup_credit && lo.probe_count[0] <= 2 && lo.probe_count[1] <= 2;
      home_pop = generate_step && lo.slot == 6 && lo.home_stop <= lo.batch_base + lanes;

      // two probes a slot, less those that an earlier home of the batch already made
      slot_offsets(lo.slot, first, second);
      generated_valid[0] = 1'b1;
      generated_valid[1] = lo.slot != 6;
      generated_self = lo.slot == 6;
      for (int j = 0; j < lanes - 1; j++) begin
        if (lo.previous_valid[j]) begin
          if (covered(lo.previous_delta[j], first)) generated_valid[0] = 1'b0;
          if (covered(lo.previous_delta[j], second)) generated_valid[1] = 1'b0;
          if (covered(lo.previous_delta[j], none)) generated_self = 1'b0;
        end
      end
      generated_key[0] = moved_cell(lo.home_key, first);
      generated_key[1] = moved_cell(lo.home_key, second);
      for (int p = 0; p < 2; p++) begin
        hash_as_built(generated_key[p], generated_bucket[p], generated_tag[p]);
      end
      generated_token = lo.state == LOOKUP_DRAIN && pipeline_empty && lo.confirm_count <= 4;
      for (int f = 0; f < 2; f++) begin
        for (int p = 0; p < 2; p++) begin
          probe_push[f][p] = generate_step && generated_valid[p] && (generated_bucket[p] & 1) == f;
        end
      end

      // bucket reads, a retry first
      for (int f = 0; f < 2; f++) begin
        issue_retry[f] = lookup_credit && lo.retry_count[f] != 0;
        issue_pop[f] = lookup_credit && lo.retry_count[f] == 0 && lo.probe_count[f] != 0;
        if (issue_retry[f]) begin
          issued[f] = lo.retry_queue[f][lo.retry_head[f]];
        end else begin
          issued[f] = lo.probe_queue[f][lo.probe_head[f]];
          issued[f].ignore = '0;
          issued[f].probes = 0;
        end
        issued_valid[f] = issue_retry[f] || issue_pop[f];
      end

      // tag match; a second match or a full bucket reads again
      for (int f = 0; f < 2; f++) begin
        logic [3:0] match;
        logic [3:0] lowest_match;
        bit full;
        full = 1'b1;
        for (int s = 0; s < FIELDS; s++) begin
          match[s] = rf_valid[f][lo.r_probe[f].word][s] && rf_tag[f][lo.r_probe[f].word][s] == lo.r_probe[f].tag
                     && !lo.r_probe[f].ignore[s];
          full = full && rf_valid[f][lo.r_probe[f].word][s];
        end
        lowest_match = match & (~match + 4'd1);
        push_entry[f].batch_end = 1'b0;
        push_entry[f].key = lo.r_probe[f].key;
        push_entry[f].run = 0;
        for (int s = 0; s < FIELDS; s++) begin
          if (lowest_match[s]) begin
            push_entry[f].run = rf_run[f][lo.r_probe[f].word][s];
          end
        end
        push_valid[f] = lo.r_valid[f] && match != '0;
        retry_next[f] = lo.r_probe[f];
        retry_set[f] = 1'b0;
        if (match != lowest_match) begin
          retry_set[f] = lo.r_valid[f];
          retry_next[f].ignore = lo.r_probe[f].ignore | lowest_match;
        end else if (full && lo.r_probe[f].probes != spill_limit[f]) begin
          retry_set[f] = lo.r_valid[f];
          retry_next[f].word = (lo.r_probe[f].word + 1) % 128;
          retry_next[f].ignore = '0;
          retry_next[f].probes = lo.r_probe[f].probes + 1;
        end
      end
      push_valid[2] = lo.r_self || lo.r_token;
      push_entry[2] = '{batch_end: lo.r_token, run: lo.r_self_run, key: lo.r_self_key};

      // run table confirm and the candidate queue
      confirm_entry = lo.confirm_queue[lo.confirm_head];
      confirm_single = confirm_entry.run + 1 == runs;
      confirm_issue = lo.confirm_count != 0 && lo.out_count <= 6
                      && (confirm_entry.batch_end || !read_issue || (confirm_single && read_bank != (confirm_entry.run & 1)));
      out_push = lo.k_valid && (lo.k_token || run_key[lo.k_run] == lo.k_key);
      out_entry.batch_end = lo.k_token;
      out_entry.key = lo.k_key;
      out_entry.start = lo.k_token ? 0 : run_start[lo.k_run];
      out_entry.stop = lo.k_token ? 0 : lo.k_single ? count : run_start[lo.k_run + 1];
      cand_valid = lo.out_count != 0;
      cand = lo.out_queue[lo.out_head];

      // stream credit and issue
      credit = so.inflight + so.group_count < 12;
      issue_point = so.s_active && credit;
      s_last_point = so.s_position + 1 >= so.s_to;
      issue_marker = !so.s_active && credit && so.p_valid && so.p_batch_end;
      issue_last = issue_point && s_last_point && (so.s_last || (so.p_valid && so.p_batch_end));
      p_take = (so.p_valid && so.p_batch_end) ? (issue_marker || (issue_point && s_last_point && !so.s_last))
               : (so.p_valid && (!so.s_active || (issue_point && s_last_point)));
      issue_offset = (so.s_position - so.s_base) & 1023;
      issue_own = issue_offset < lanes;
      for (int l = 0; l < MAX_LANES; l++) begin
        issue_enable[l] = so.s_forward[l] || (so.s_same[l] && l < issue_offset);
      end
      i1_index = so.i1_marker ? 0 : sorted[so.i1_position];
      for (int b = 0; b < 2; b++) begin
        stream_key_bank[b] = issue_point && (so.s_position & 1) == b;
        stream_coord_bank[b] = so.i1_valid && !so.i1_marker && (i1_index & 1) == b;
      end

      // loader
      load_slot = so.load_batch & 1;
      load_start = so.running && !so.loading && so.load_base < count && !so.slot_busy[load_slot];
      load_finish = so.loading && (so.coord_returned & so.load_valid) == so.load_valid;
      for (int b = 0; b < 2; b++) begin
        lane_mask_t wanted;
        wanted = '0;
        for (int l = 0; l < lanes; l++) begin
          wanted[l] = so.load_valid[l] && !so.key_requested[l] && !so.hint_pending[load_slot][l]
                      && ((so.load_base ^ l) & 1) == b;
        end
        key_load_issue[b] = so.loading && wanted != '0 && !stream_key_bank[b];
        key_load_lane[b] = lowest_lane(wanted);
        hint_issue[b] = so.hint_staged[b] && !stream_coord_bank[b];
        wanted = '0;
        for (int l = 0; l < lanes; l++) begin
          wanted[l] = so.key_returned[l] && !so.coord_requested[l] && (so.lane_index[load_slot][l] & 1) == b;
        end
        coord_load_issue[b] = so.loading && wanted != '0 && !stream_coord_bank[b] && !hint_issue[b];
        coord_load_lane[b] = lowest_lane(wanted);
      end

      // candidate against its batch's lanes
      c_slot = so.c_batch & 1;
      c_ready_slot = so.slot_loaded[c_slot] && so.slot_batch[c_slot] == so.c_batch;
      c_forward = '0;
      c_same = '0;
      for (int l = 0; l < lanes; l++) begin
        c_forward[l] = so.slot_present[c_slot][l] && forward_cell(so.c_key, so.lane_key[c_slot][l]);
        c_same[l] = so.slot_present[c_slot][l] && so.c_key == so.lane_key[c_slot][l];
      end
      c_from = c_forward != '0 ? so.c_start : (so.c_start > so.slot_base[c_slot] ? so.c_start : so.slot_base[c_slot]) + 1;
      p_free = !so.p_valid || p_take;
      c_run_move = so.c_valid && !so.c_batch_end && c_ready_slot && p_free;
      attach_p = so.c_valid && so.c_batch_end && so.p_valid && !so.p_batch_end && !so.p_last && !p_take;
      attach_through = so.c_valid && so.c_batch_end && so.p_valid && !so.p_batch_end && !so.p_last && p_take;
      attach_s = so.c_valid && so.c_batch_end && !so.p_valid && so.s_active && !so.s_last && !(issue_point && s_last_point);
      c_marker = so.c_valid && so.c_batch_end && !attach_p && !attach_through && !attach_s && p_free;
      c_consume = c_run_move || attach_p || attach_through || attach_s || c_marker;
      cand_ready = so.running && (!so.c_valid || c_consume);

      // lanes: the close mask of the point that entered them four cycles ago
      close = so.t_close[3];
      group_entry.slot = so.t_slot[3];
      group_entry.last = so.t_last[3];
      group_entry.hint = so.t_hint[3];
      group_entry.index = so.t_index[3];
      group_entry.close = close;
      group_entry.member = '0;
      for (int l = 0; l < lanes; l++) begin
        group_entry.member[l] = (so.t_own[3] && so.t_own_lane[3] == l)
                                || (so.slot_present[so.t_slot[3]][l] && (so.lane_root[so.t_slot[3]][l] == so.t_hint[3]
                                                                         || so.lane_index[so.t_slot[3]][l] == so.t_hint[3]));
      end
      group_push = so.t_valid[3] && (close != '0 || so.t_last[3]);

      // grouping of the head entry
      head = so.group_queue[so.group_head];
      advance = !so.req_valid || req_ready;
      merge = '0;
      for (int l = 0; l < MAX_LANES; l++) begin
        lane_mask_t lower;
        lower = lane_mask_t'((1 << l) - 1);
        known[l] = (so.joined[l] & head.member) != '0;
        alone[l] = (so.joined[l] & head.close & lower) == '0;
        if (head.close[l] || head.member[l]) begin
          merge = merge | so.joined[l];
        end
      end
      representative = head.close & ~known & alone;
      request_set = so.pending_mode ? so.pending : representative;
      request_first = request_set & (~request_set + 1'b1);
      request_root = so.lane_root[head.slot][lowest_lane(request_set)];
      request_now = so.group_count != 0 && advance && request_set != '0;
      request_send = request_now && request_root != head.hint;
      group_pop = so.group_count != 0 && advance && (request_set & ~request_first) == '0;

      // hint writes of lane roots and of streamed points
      for (int s = 0; s < 2; s++) begin
        slot_release[s] = so.slot_busy[s] && so.slot_loaded[s] && so.batches_grouped > so.slot_batch[s];
      end
      for (int b = 0; b < 2; b++) begin
        hint_found[b] = 1'b0;
        hint_take_slot[b] = 0;
        hint_take_lane[b] = 0;
        for (int s = 0; s < 2; s++) begin
          for (int l = 0; l < lanes; l++) begin
            if (!hint_found[b] && so.hint_pending[s][l] && (so.lane_index[s][l] & 1) == b) begin
              hint_found[b] = 1'b1;
              hint_take_slot[b] = s;
              hint_take_lane[b] = l;
            end
          end
        end
        hint_take[b] = hint_found[b] && !so.hint_staged[b] && !so.fix_back[b];
      end
      fix_push = so.req_valid && req_ready && so.req_first;
      for (int b = 0; b < 2; b++) begin
        fix_read[b] = so.fix_count != 0 && (so.fix_index[0] & 1) == b && !stream_coord_bank[b] && !coord_load_issue[b]
                      && !so.hint_staged[b] && !hint_found[b] && !so.fix_back[b];
      end

      done = so.running && !start && !so.done_sent && so.grouped_base >= count && !so.req_valid
             && so.hint_pending[0] == '0 && so.hint_pending[1] == '0 && !so.hint_staged[0] && !so.hint_staged[1]
             && so.fix_count == 0 && !so.fix_back[0] && !so.fix_back[1];

      // accounting as the probes count it
      if (start) begin
        account_cycles = 0;
        account_streamed = 0;
        account_tests = 0;
        account_markers = 0;
        for (int k = 0; k < CAUSES; k++) begin
          account_stall[k] = 0;
          account_open[k] = 0;
        end
        account_requests = 0;
        account_first_requests = 0;
        account_backpressure = 0;
        account_hint_writes = 0;
        account_hint_reads = 0;
        account_hints_dropped = 0;
      end else if (so.running) begin
        int cause;
        if (done) begin
          account_pairs = account_cycles + 1;
          account_tail = 1;
          for (int k = 0; k < CAUSES; k++) begin
            account_tail += account_open[k];
          end
        end
        account_cycles++;
        cause = CAUSE_OTHER;
        if ((so.s_active || (so.p_valid && so.p_batch_end)) && !credit && !issue_point && !issue_marker) begin
          cause = (so.req_valid && !req_ready) ? CAUSE_UNION : CAUSE_REQUESTS;
        end else if (!issue_point && !issue_marker && !so.s_active && so.p_valid) begin
          cause = CAUSE_RESTART;
        end else if (!issue_point && !issue_marker && !so.s_active && !so.p_valid && so.c_valid && !so.c_batch_end
                     && !c_ready_slot) begin
          cause = (!so.loading && so.slot_busy[load_slot]) ? CAUSE_SLOT_HELD : CAUSE_LOAD;
        end else if (!issue_point && !issue_marker && !so.s_active && !so.p_valid && !so.c_valid) begin
          cause = CAUSE_LOOKUP;
        end
        if (issue_point || issue_marker) begin
          for (int k = 0; k < CAUSES; k++) begin
            account_stall[k] += account_open[k];
            account_open[k] = 0;
          end
          account_streamed += int'(issue_point);
          account_markers += int'(issue_marker);
          account_tests += issue_point ? ones_of(issue_enable & all_lanes) : 0;
        end else begin
          account_open[cause]++;
        end
        account_hint_writes += int'(hint_issue[0]) + int'(hint_issue[1]);
        account_hint_reads += int'(fix_read[0] || fix_read[1]);
        if (fix_push && so.fix_count == 4 && !fix_read[0] && !fix_read[1]) begin
          account_hints_dropped++;
        end
        if (so.req_valid && req_ready) begin
          account_requests++;
          account_first_requests += int'(so.req_first);
        end
        if (so.req_valid && !req_ready) begin
          account_backpressure++;
        end
      end

      // lookup, next state
      if (start) begin
        lookup_clear(ln);
        ln.state = LOOKUP_HOME_WAIT;
      end else begin
        ln.read_return = read_issue;
        if (read_issue) begin
          ln.read_run = lo.read_index;
          ln.read_index = lo.read_index + 1;
        end
        ln.read_inflight = lo.read_inflight + int'(read_issue) - int'(lo.read_return);
        if (lo.read_return) begin
          ln.home_queue[(lo.home_head + lo.home_count) % 4] = lo.read_run;
        end
        ln.home_head = (lo.home_head + int'(home_pop)) % 4;
        ln.home_count = lo.home_count + int'(lo.read_return) - int'(home_pop);

        case (lo.state)
          LOOKUP_HOME_WAIT: begin
            if (lo.batch_base >= count) begin
              ln.state = LOOKUP_FINISHED;
            end else if (home_ready) begin
              ln.state = LOOKUP_HOME_LOAD;
            end
          end
          LOOKUP_HOME_LOAD: ln.state = LOOKUP_GENERATE;
          LOOKUP_GENERATE: begin
            if (generate_step && lo.slot == 6) begin
              ln.state = (lo.home_stop >= lo.batch_base + lanes || lo.home_stop == count) ? LOOKUP_DRAIN : LOOKUP_HOME_WAIT;
            end
          end
          LOOKUP_DRAIN: begin
            if (pipeline_empty && lo.confirm_count <= 4) begin
              ln.state = LOOKUP_HOME_WAIT;
            end
          end
          default: ;
        endcase

        if (home_pop) begin
          ln.home_index = lo.home_index + 1;
        end
        if (lo.state == LOOKUP_HOME_LOAD) begin
          ln.slot = 0;
        end else if (generate_step) begin
          ln.slot = lo.slot + 1;
        end
        if (generate_step && lo.slot == 6) begin
          for (int j = lanes - 2; j > 0; j--) begin
            ln.previous_valid[j] = lo.previous_valid[j-1];
            ln.previous_key[j] = lo.previous_key[j-1];
          end
          ln.previous_valid[0] = 1'b1;
          ln.previous_key[0] = lo.home_key;
        end
        if (lo.state == LOOKUP_DRAIN && pipeline_empty && lo.confirm_count <= 4) begin
          ln.batch_base = lo.batch_base + lanes;
          for (int j = 0; j < MAX_LANES; j++) begin
            ln.previous_valid[j] = 1'b0;
          end
        end
        if (lo.state == LOOKUP_HOME_WAIT) begin
          ln.home_key = run_key[lo.home_queue[lo.home_head]];
          ln.home_run = lo.home_index;
          ln.home_stop = home_stop_next;
        end
        if (lo.state == LOOKUP_HOME_LOAD) begin
          for (int j = 0; j < lanes - 1; j++) begin
            for (int a = 0; a < 3; a++) begin
              ln.previous_delta[j][a] = axis_delta(unmorton(lo.home_key, a), unmorton(lo.previous_key[j], a));
            end
          end
        end

        // probe queues
        for (int f = 0; f < 2; f++) begin
          int tail;
          tail = lo.probe_head[f] + lo.probe_count[f];
          for (int p = 0; p < 2; p++) begin
            if (probe_push[f][p]) begin
              ln.probe_queue[f][tail % 4] = '{key: generated_key[p], word: generated_bucket[p] >> 1,
                                               tag: generated_tag[p], ignore: '0, probes: 0};
              tail++;
            end
          end
          ln.probe_head[f] = (lo.probe_head[f] + int'(issue_pop[f])) % 4;
          ln.probe_count[f] = lo.probe_count[f] + int'(probe_push[f][0]) + int'(probe_push[f][1]) - int'(issue_pop[f]);
        end

        ln.g_self = generate_step && generated_self;
        ln.g_token = !generate_step && generated_token;
        ln.r_self = lo.g_self;
        ln.r_token = lo.g_token;
        if (generate_step) begin
          ln.g_self_run = lo.home_run;
          ln.g_self_key = lo.home_key;
        end
        ln.r_self_run = lo.g_self_run;
        ln.r_self_key = lo.g_self_key;

        for (int f = 0; f < 2; f++) begin
          ln.r_valid[f] = issued_valid[f];
          ln.r_probe[f] = issued[f];
          if (retry_set[f]) begin
            ln.retry_queue[f][(lo.retry_head[f] + lo.retry_count[f]) % 2] = retry_next[f];
          end
          ln.retry_head[f] = (lo.retry_head[f] + int'(issue_retry[f])) % 2;
          ln.retry_count[f] = lo.retry_count[f] + int'(retry_set[f]) - int'(issue_retry[f]);
        end

        for (int e = 0; e < 3; e++) begin
          ln.q_push_valid[e] = push_valid[e];
          ln.q_push_entry[e] = push_entry[e];
        end

        begin
          int tail;
          tail = lo.confirm_head + lo.confirm_count;
          for (int e = 0; e < 3; e++) begin
            if (lo.q_push_valid[e]) begin
              ln.confirm_queue[tail % 12] = lo.q_push_entry[e];
              tail++;
            end
          end
          ln.confirm_head = (lo.confirm_head + int'(confirm_issue)) % 12;
          ln.confirm_count = tail - lo.confirm_head - int'(confirm_issue);
        end

        ln.k_valid = confirm_issue;
        ln.k_token = confirm_entry.batch_end;
        ln.k_single = confirm_single;
        ln.k_run = confirm_entry.run;
        ln.k_key = confirm_entry.key;

        if (out_push) begin
          ln.out_queue[(lo.out_head + lo.out_count) % 8] = out_entry;
        end
        ln.out_head = (lo.out_head + int'(cand_valid && cand_ready)) % 8;
        ln.out_count = lo.out_count + int'(out_push) - int'(cand_valid && cand_ready);
      end

      // pair stream, next state
      if (start) begin
        stream_clear(sn);
        sn.running = 1'b1;
        for (int s = 0; s < 2; s++) begin
          sn.key_read[s] = so.key_read[s];
          sn.coord_read[s] = so.coord_read[s];
          sn.coord_read_hint[s] = so.coord_read_hint[s];
        end
      end else begin
        if (done) begin
          sn.running = 1'b0;
        end

        // bank reads and hint writes
        for (int b = 0; b < 2; b++) begin
          if (stream_key_bank[b]) begin
            sn.key_read[b] = so.s_position;
          end else if (key_load_issue[b]) begin
            sn.key_read[b] = so.load_base + key_load_lane[b];
          end
          if (stream_coord_bank[b]) begin
            sn.coord_read[b] = i1_index;
            sn.coord_read_hint[b] = hint[i1_index];
          end else if (hint_issue[b]) begin
            hint[so.hint_point[b]] = so.hint_value[b];
          end else if (coord_load_issue[b]) begin
            sn.coord_read[b] = so.lane_index[load_slot][coord_load_lane[b]];
            sn.coord_read_hint[b] = hint[sn.coord_read[b]];
          end else if (fix_read[b]) begin
            sn.coord_read[b] = so.fix_index[0];
            sn.coord_read_hint[b] = hint[so.fix_index[0]];
          end
        end

        // loader
        for (int b = 0; b < 2; b++) begin
          sn.key_load_back[b] = key_load_issue[b];
          sn.key_load_back_lane[b] = key_load_lane[b];
          sn.coord_load_back[b] = coord_load_issue[b];
          sn.coord_load_back_lane[b] = coord_load_lane[b];
        end
        if (load_start) begin
          sn.loading = 1'b1;
        end else if (load_finish) begin
          sn.loading = 1'b0;
          sn.load_batch = so.load_batch + 1;
          sn.load_base = so.load_base + lanes;
        end
        if (load_start) begin
          sn.load_valid = '0;
          for (int l = 0; l < lanes; l++) begin
            sn.load_valid[l] = so.load_base + l < count;
          end
          sn.key_requested = '0;
          sn.key_returned = '0;
          sn.coord_requested = '0;
          sn.coord_returned = '0;
        end else begin
          for (int b = 0; b < 2; b++) begin
            if (key_load_issue[b]) sn.key_requested[key_load_lane[b]] = 1'b1;
            if (so.key_load_back[b]) sn.key_returned[so.key_load_back_lane[b]] = 1'b1;
            if (coord_load_issue[b]) sn.coord_requested[coord_load_lane[b]] = 1'b1;
            if (so.coord_load_back[b]) sn.coord_returned[so.coord_load_back_lane[b]] = 1'b1;
          end
        end

        // slot contents; roots follow the union writeback
        for (int s = 0; s < 2; s++) begin
          for (int l = 0; l < lanes; l++) begin
            bit loaded_root;
            loaded_root = 1'b0;
            for (int b = 0; b < 2; b++) begin
              if (so.key_load_back[b] && load_slot == s && so.key_load_back_lane[b] == l) begin
                sn.lane_key[s][l] = key[sorted[so.key_read[b]]];
                sn.lane_index[s][l] = sorted[so.key_read[b]];
              end
              if (so.coord_load_back[b] && load_slot == s && so.coord_load_back_lane[b] == l) begin
                sn.lane_point[s][l] = so.coord_read[b];
                sn.lane_root[s][l] = so.coord_read_hint[b];
                loaded_root = 1'b1;
              end
            end
            if (!loaded_root && wb_valid && so.lane_root[s][l] == wb_child) begin
              sn.lane_root[s][l] = wb_parent;
            end
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (load_start && load_slot == s) begin
            sn.slot_busy[s] = 1'b1;
            sn.slot_loaded[s] = 1'b0;
          end else if (load_finish && load_slot == s) begin
            sn.slot_loaded[s] = 1'b1;
          end else if (slot_release[s]) begin
            sn.slot_busy[s] = 1'b0;
            sn.slot_loaded[s] = 1'b0;
          end
        end
        if (load_start) begin
          sn.slot_batch[load_slot] = so.load_batch;
          sn.slot_base[load_slot] = so.load_base;
          sn.slot_present[load_slot] = '0;
          for (int l = 0; l < lanes; l++) begin
            sn.slot_present[load_slot][l] = so.load_base + l < count;
          end
        end

        // candidate, prepared run and streamed run
        if (cand_valid && cand_ready) begin
          sn.c_valid = 1'b1;
          sn.c_batch_end = cand.batch_end;
          sn.c_key = cand.key;
          sn.c_start = cand.start;
          sn.c_end = cand.stop;
        end else if (c_consume) begin
          sn.c_valid = 1'b0;
        end
        if (c_consume && so.c_batch_end) begin
          sn.c_batch = so.c_batch + 1;
        end
        if (c_run_move) begin
          sn.p_valid = c_from < so.c_end;
          sn.p_last = 1'b0;
        end else if (c_marker) begin
          sn.p_valid = 1'b1;
          sn.p_last = 1'b0;
        end else if (p_take) begin
          sn.p_valid = 1'b0;
        end else if (attach_p) begin
          sn.p_last = 1'b1;
        end
        if (c_run_move || c_marker) begin
          sn.p_batch_end = c_marker;
          sn.p_slot = c_slot[0];
          sn.p_base = so.slot_base[c_slot];
          sn.p_forward = c_marker ? '0 : c_forward;
          sn.p_same = c_marker ? '0 : c_same;
          sn.p_from = c_from;
          sn.p_to = so.c_end;
        end
        if (p_take && !so.p_batch_end) begin
          sn.s_active = 1'b1;
          sn.s_last = so.p_last || attach_through;
        end else if (issue_point && s_last_point) begin
          sn.s_active = 1'b0;
          sn.s_last = 1'b0;
        end else if (attach_s) begin
          sn.s_last = 1'b1;
        end
        if (p_take && !so.p_batch_end) begin
          sn.s_slot = so.p_slot;
          sn.s_base = so.p_base;
          sn.s_position = so.p_from;
          sn.s_to = so.p_to;
          sn.s_forward = so.p_forward;
          sn.s_same = so.p_same;
        end else if (issue_point) begin
          sn.s_position = so.s_position + 1;
        end

        // point pipeline and lanes
        sn.i1_valid = issue_point || issue_marker;
        sn.i2_valid = so.i1_valid;
        sn.i3_valid = so.i2_valid;
        sn.t_valid[0] = so.i3_valid;
        for (int k = 1; k < 4; k++) begin
          sn.t_valid[k] = so.t_valid[k-1];
          sn.t_slot[k] = so.t_slot[k-1];
          sn.t_last[k] = so.t_last[k-1];
          sn.t_own[k] = so.t_own[k-1];
          sn.t_own_lane[k] = so.t_own_lane[k-1];
          sn.t_hint[k] = so.t_hint[k-1];
          sn.t_index[k] = so.t_index[k-1];
          sn.t_close[k] = so.t_close[k-1];
        end
        sn.inflight = so.inflight + int'(issue_point || issue_marker) - int'(so.t_valid[3]);
        sn.i1_marker = issue_marker;
        sn.i1_position = so.s_position;
        sn.i1_slot = issue_marker ? so.p_slot : so.s_slot;
        sn.i1_last = issue_marker || issue_last;
        sn.i1_own = issue_point && issue_own;
        sn.i1_own_lane = issue_offset;
        sn.i1_enable = issue_point ? (issue_enable & all_lanes) : '0;
        sn.i2_marker = so.i1_marker;
        sn.i2_index = i1_index;
        sn.i2_slot = so.i1_slot;
        sn.i2_last = so.i1_last;
        sn.i2_own = so.i1_own;
        sn.i2_own_lane = so.i1_own_lane;
        sn.i2_enable = so.i1_enable;
        sn.i3_slot = so.i2_slot;
        sn.i3_last = so.i2_last;
        sn.i3_own = so.i2_own;
        sn.i3_own_lane = so.i2_own_lane;
        sn.i3_enable = so.i2_marker ? '0 : so.i2_enable;
        sn.i3_hint = so.i2_marker ? 0 : so.coord_read_hint[so.i2_index & 1];
        sn.i3_index = so.i2_index;
        sn.i3_point = so.i2_marker ? 0 : so.coord_read[so.i2_index & 1];
        sn.t_slot[0] = so.i3_slot;
        sn.t_last[0] = so.i3_last;
        sn.t_own[0] = so.i3_own;
        sn.t_own_lane[0] = so.i3_own_lane;
        sn.t_hint[0] = so.i3_hint;
        sn.t_index[0] = so.i3_index;
        sn.t_close[0] = '0;
        for (int l = 0; l < lanes; l++) begin
          if (so.i3_valid && so.i3_enable[l]) begin
            sn.t_close[0][l] = distance(so.i3_point, so.lane_point[so.i3_slot][l]) <= threshold;
            mark_tested(so.i3_point, so.lane_point[so.i3_slot][l]);
          end
        end

        // group queue
        if (group_push) begin
          sn.group_queue[(so.group_head + so.group_count) % 12] = group_entry;
        end
        sn.group_head = (so.group_head + int'(group_pop)) % 12;
        sn.group_count = so.group_count + int'(group_push) - int'(group_pop);

        if (advance) begin
          sn.req_valid = request_send;
          sn.req_first = request_send && !so.head_sent;
        end
        if (group_pop) begin
          sn.head_sent = 1'b0;
        end else if (request_send) begin
          sn.head_sent = 1'b1;
        end
        if (so.group_count != 0 && advance) begin
          sn.pending_mode = !group_pop;
          sn.pending = request_set & ~request_first;
        end
        if (group_pop && head.last) begin
          sn.batches_grouped = so.batches_grouped + 1;
          sn.grouped_base = so.grouped_base + lanes;
        end
        if (request_now) begin
          sn.req_a = head.hint;
          sn.req_b = request_root;
          sn.req_index = head.index;
        end
        if (group_pop && head.last) begin
          for (int l = 0; l < MAX_LANES; l++) begin
            sn.joined[l] = lane_mask_t'(1) << l;
          end
        end else if (so.group_count != 0 && advance && !so.pending_mode) begin
          for (int l = 0; l < MAX_LANES; l++) begin
            if (merge[l]) begin
              sn.joined[l] = merge;
            end
          end
        end

        // streamed points' hints and lane roots written back
        sn.fix_count = so.fix_count - int'(fix_read[0] || fix_read[1])
                       + int'(fix_push && (so.fix_count != 4 || fix_read[0] || fix_read[1]));
        for (int b = 0; b < 2; b++) begin
          sn.fix_back[b] = fix_read[b];
        end
        begin
          int place;
          place = so.fix_count;
          if (fix_read[0] || fix_read[1]) begin
            for (int i = 0; i < 3; i++) begin
              sn.fix_index[i] = so.fix_index[i+1];
              sn.fix_root[i] = so.fix_root[i+1];
            end
            place--;
            sn.fix_point = so.fix_index[0];
            sn.fix_value = so.fix_root[0];
          end
          if (fix_push && place != 4) begin
            sn.fix_index[place] = so.req_index;
            sn.fix_root[place] = so.req_b;
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (hint_take[b]) begin
            sn.hint_pending[hint_take_slot[b]][hint_take_lane[b]] = 1'b0;
          end
          sn.hint_staged[b] = hint_take[b] || so.fix_back[b] || (so.hint_staged[b] && !hint_issue[b]);
          if (so.fix_back[b]) begin
            sn.hint_point[b] = so.fix_point;
            sn.hint_value[b] = so.fix_value;
          end else if (hint_take[b]) begin
            sn.hint_point[b] = so.lane_index[hint_take_slot[b]][hint_take_lane[b]];
            sn.hint_value[b] = so.lane_root[hint_take_slot[b]][hint_take_lane[b]];
          end
        end
        if (group_pop && head.last) begin
          sn.hint_pending[head.slot] = so.slot_present[head.slot];
        end
        if (done) begin
          sn.done_sent = 1'b1;
        end
      end

      lookup_now = ln;
      stream_now = sn;
      return done;
    endfunction

    // lookup and pair tests, then the union drain, on the union unit's reference
    task automatic pair_phase_as_built();
      int cycle;
      int done_at;
      bit ready;
      bit wb_valid;
      int wb_child;
      int wb_parent;
      lookup_clear(lookup_now);
      stream_clear(stream_now);
      for (int i = 0; i < POINTS; i++) begin
        parent[i] = i;
        size[i] = 1;
        hint[i] = i;
      end
      parent_read_valid = '{1'b0, 1'b0};
      pairs_tested = 0;
      for (int a = 0; a < count; a++) begin
        for (int b = a; b < count; b++) begin
          pair_seen[a][b] = 1'b0;
        end
      end

      // the unit is idle at the start of every pair phase
      for (int c = 0; c < 4; c++) begin
        @(negedge union_port.clk);
        union_port.rst_n = c >= 2;
        union_port.req_valid = 1'b0;
        union_port.req_a = '0;
        union_port.req_b = '0;
        union_port.parent_rdata = '0;
      end

      cycle = 0;
      done_at = -1;
      cycles_drain = 0;
      while (cycle < HORIZON) begin
        @(negedge union_port.clk);
        union_port.req_valid = stream_now.req_valid;
        union_port.req_a = 9'(stream_now.req_a);
        union_port.req_b = 9'(stream_now.req_b);
        for (int b = 0; b < 2; b++) begin
          union_port.parent_rdata[b] = parent_read_valid[b] ? {13'd0, 10'(size[parent_read[b]]), 9'(parent[parent_read[b]])} : '0;
        end
        ready = union_port.req_ready;
        wb_valid = union_port.wb_valid;
        wb_child = int'(union_port.wb_child);
        wb_parent = int'(union_port.wb_parent);

        if (done_at < 0) begin
          if (pair_cycle(cycle == 0, ready, wb_valid, wb_child, wb_parent)) begin
            done_at = cycle;
          end
        end else if (cycle - done_at >= 4 && union_port.idle) begin
          cycles_drain = cycle - done_at;
          break;
        end

        // parent banks
        for (int b = 0; b < 2; b++) begin
          int node;
          node = 2 * int'(union_port.parent_addr[b]) + b;
          parent_read_valid[b] = union_port.parent_ce[b] && !union_port.parent_we[b];
          parent_read[b] = node;
          if (union_port.parent_ce[b] && union_port.parent_we[b]) begin
            parent[node] = int'(union_port.parent_wdata[b][8:0]);
            size[node] = int'(union_port.parent_wdata[b][18:9]);
          end
        end
        cycle++;
      end
      if (cycle >= HORIZON) begin
        $fatal(1, "pair phase as built still running after %0d cycles", HORIZON);
      end
      cycles_pairs = done_at + 1;
      tests = account_tests;
      streamed = account_streamed;
      requests = account_requests;
      stall_backpressure = account_stall[CAUSE_UNION];
      stall_requests = account_stall[CAUSE_REQUESTS];
      stall_lookup = account_stall[CAUSE_LOOKUP];
      stall_load = account_stall[CAUSE_SLOT_HELD] + account_stall[CAUSE_LOAD];
      hints_written = account_hint_writes;
      hints_dropped = account_hints_dropped;
      lane_efficiency = cycles_pairs > 0 ? real'(tests) / (real'(lanes) * real'(cycles_pairs)) : 0.0;
    endtask

    // ---- row scheme
    // the runs in row order, each row segment's candidate list in windows of
    // engine_lanes points, and every window broadcast one home a cycle

    function automatic logic [23:0] row_key(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
      if (row_morton) begin
        return morton(x, y, z);
      end
      return {z[7:5], y[7:5], x[7:5], z[4:0], y[4:0], x[4:0]};
    endfunction

    function automatic int row_axis(input logic [23:0] cell_key, input int select);
      if (row_morton) begin
        return int'(unmorton(cell_key, select));
      end
      case (select)
        0: return int'(cell_key[4:0]) + 32 * int'(cell_key[17:15]);
        1: return int'(cell_key[9:5]) + 32 * int'(cell_key[20:18]);
        default: return int'(cell_key[14:10]) + 32 * int'(cell_key[23:21]);
      endcase
    endfunction

    // runs of one segment: same y and z, and in row order the same x block, in Morton
    // order the next x
    function automatic bit row_same_segment(input int previous, input int next);
      if (row_morton) begin
        return row_axis(run_key[next], 1) == row_axis(run_key[previous], 1)
               && row_axis(run_key[next], 2) == row_axis(run_key[previous], 2)
               && row_axis(run_key[next], 0) == row_axis(run_key[previous], 0) + 1;
      end
      return run_key[next][23:5] == run_key[previous][23:5];
    endfunction

    // cells moved at the end of ingest by multiples that keep digit 0, then three lsd passes
    function automatic void sort_rows();
      logic [7:0] quantized [3];
      logic [7:0] first [3];
      logic signed [7:0] offset;
      int low [3];
      logic [7:0] base [3];
      logic [7:0] third;
      bit one_value;
      int order [$];
      for (int a = 0; a < 3; a++) begin
        low[a] = 0;
      end
      if (count > 0) begin
        first[0] = quantize(px[0]);
        first[1] = quantize(py[0]);
        first[2] = quantize(pz[0]);
      end
      for (int i = 0; i < count; i++) begin
        quantized[0] = quantize(px[i]);
        quantized[1] = quantize(py[i]);
        quantized[2] = quantize(pz[i]);
        for (int a = 0; a < 3; a++) begin
          offset = $signed(quantized[a] - first[a]);
          if (int'(offset) < low[a]) begin
            low[a] = int'(offset);
          end
        end
      end
      if (row_morton) begin
        // digit 0 holds x[2:0], y[2:0] and z[1:0]
        base[0] = (first[0] + 8'(low[0])) & 8'hf8;
        base[1] = (first[1] + 8'(low[1])) & 8'hf8;
        base[2] = (first[2] + 8'(low[2])) & 8'hfc;
      end else begin
        base[0] = (first[0] + 8'(low[0])) & 8'he0;
        base[1] = (first[1] + 8'(low[1])) & 8'hf8;
        base[2] = first[2] + 8'(low[2]);
      end
      for (int a = 0; a < 3; a++) begin
        row_base[a] = base[a];
      end
      one_value = 1'b1;
      for (int i = 0; i < count; i++) begin
        key[i] = row_key(quantize(px[i]) - base[0], quantize(py[i]) - base[1], quantize(pz[i]) - base[2]);
        if (i == 0) begin
          third = key[i][23:16];
        end else if (key[i][23:16] != third) begin
          one_value = 1'b0;
        end
        order.push_back(i);
      end
      order.sort() with (int'(key[item]) * 1024 + item);
      for (int i = 0; i < count; i++) begin
        sorted[i] = order[i];
      end
      cycles_ingest = (count + 1) / 2 + 4;
      cycles_prefix = 0;
      cycles_scatter = one_value ? 1229 : 1772;
      row_one_value = one_value;
    endfunction

    function automatic int row_cell_run(input int x, input int y, input int z);
      logic [23:0] cell_key;
      cell_key = row_key(8'(x), 8'(y), 8'(z));
      if (row_run_of_key.exists(cell_key)) begin
        return row_run_of_key[cell_key];
      end
      return -1;
    endfunction

    function automatic void row_add_probe(input int run, input int x, input bit own, input bit table_read,
                                          input bit listed, input int file);
      row_probe_t probe;
      probe.run = run;
      probe.x = x;
      probe.own = own;
      probe.table_read = table_read;
      probe.file = file;
      probe.first_entry = row_entries.size();
      probe.ready = -1;
      probe.issued = -1;
      if (run >= 0 && listed) begin
        for (int p = run_start[run]; p < run_start[run + 1]; p++) begin
          row_entry_t entry;
          entry.position = p;
          entry.point = sorted[p];
          entry.x = x;
          entry.own = own;
          entry.probe = row_probes.size();
          entry.home = -1;
          entry.loaded = -1;
          row_entries.push_back(entry);
        end
      end
      probe.entries = row_entries.size() - probe.first_entry;
      row_probes.push_back(probe);
    endfunction

    // candidate cells of one pass: for each column, the own row's next cell, then rows A to D
    function automatic void row_plan_pass(input int y, input int z, input int home_first, input int home_last);
      int xs [$];
      bit home_x [int];
      int columns [$];
      int run;
      int c;
      int first_entry;
      int first_home;
      logic [23:0] cell_key;
      int dy [4] = '{-1, 0, 1, 1};
      int dz [4] = '{1, 1, 1, 0};
      first_home = row_homes.size();
      for (int h = home_first; h <= home_last; h++) begin
        home_x[row_all_homes[h].x] = 1'b1;
      end
      foreach (home_x[x]) begin
        xs.push_back(x);
      end
      for (int x = xs[0] - 1; x <= xs[xs.size() - 1] + 1; x++) begin
        if (home_x.exists(x - 1) || home_x.exists(x) || home_x.exists(x + 1)) begin
          columns.push_back(x);
        end
      end
      for (int h = home_first; h <= home_last; h++) begin
        row_homes.push_back(row_all_homes[h]);
      end
      first_entry = row_entries.size();
      foreach (columns[i]) begin
        c = columns[i];
        if (home_x.exists(c + 1) || home_x.exists(c)) begin
          run = row_cell_run(c + 1, y, z);
          // own row: a run of this segment comes from the run table, others need a probe
          row_add_probe(run, c + 1, 1'b1, row_segment_run(run), 1'b1,
                        bucket_of(morton(8'(c + 1), 8'(y), 8'(z))) & 1);
        end
        for (int r = 0; r < 4; r++) begin
          run = row_cell_run(c, y + dy[r], z + dz[r]);
          row_add_probe(run, c, 1'b0, 1'b0, 1'b1, bucket_of(morton(8'(c), 8'(y + dy[r]), 8'(z + dz[r]))) & 1);
        end
      end

      // homes are taken into the buffer with their own row's entries
      for (int e = first_entry; e < row_entries.size(); e++) begin
        for (int h = first_home; h < row_homes.size(); h++) begin
          if (row_homes[h].point == row_entries[e].point) begin
            row_entries[e].home = h;
          end
        end
      end

      // windows and the homes that each one broadcasts
      for (int w = first_entry; w < row_entries.size(); w += engine_lanes) begin
        row_window_t window;
        int low;
        int high;
        window.first_entry = w;
        window.size = row_entries.size() - w < engine_lanes ? row_entries.size() - w : engine_lanes;
        // homes from the lowest column any point reaches, up to the last home that any point
        // reaches: a neighbor row point reaches column x + 1, an own row point the home before it
        low = 1 << 20;
        for (int e = w; e < w + window.size; e++) begin
          if (row_entries[e].x - 1 < low) begin
            low = row_entries[e].x - 1;
          end
        end
        window.home_first = -1;
        window.home_last = -2;
        for (int h = first_home; h < row_homes.size(); h++) begin
          bit reached;
          reached = 1'b0;
          for (int e = w; e < w + window.size; e++) begin
            if (row_entries[e].own) begin
              if (row_homes[h].x < row_entries[e].x
                  || (row_homes[h].x == row_entries[e].x && row_homes[h].position < row_entries[e].position)) begin
                reached = 1'b1;
              end
            end else if (row_homes[h].x <= row_entries[e].x + 1) begin
              reached = 1'b1;
            end
          end
          if (row_homes[h].x >= low && reached) begin
            if (window.home_first < 0) begin
              window.home_first = h;
            end
            window.home_last = h;
          end
        end
        for (int h = window.home_first; h >= 0 && h <= window.home_last; h++) begin
          row_homes[h].uses++;
        end
        window.engine = -1;
        window.started = 0;
        window.done = 0;
        row_windows_q.push_back(window);
      end
      row_passes++;
    endfunction

    function automatic bit row_segment_run(input int run);
      return run >= row_segment_first && run <= row_segment_last;
    endfunction

    // segments of one row inside a block, split into passes whose homes fit the buffer
    function automatic void row_plan();
      int s;
      int e;
      int pass_first;
      int window_homes;
      logic [7:0] hx;
      row_entries.delete();
      row_probes.delete();
      row_windows_q.delete();
      row_homes.delete();
      row_run_of_key.delete();
      row_segments = 0;
      row_passes = 0;
      candidate_pairs = 0;
      for (int r = 0; r < runs; r++) begin
        row_run_of_key[run_key[r]] = r;
      end
      s = 0;
      while (s < runs) begin
        e = s;
        while (e + 1 < runs && row_same_segment(e, e + 1)) begin
          e++;
        end
        row_segment_first = s;
        row_segment_last = e;
        row_all_homes.delete();
        for (int r = s; r <= e; r++) begin
          for (int p = run_start[r]; p < run_start[r + 1]; p++) begin
            row_home_t home;
            home.point = sorted[p];
            home.position = p;
            home.x = row_axis(run_key[r], 0);
            home.uses = 0;
            home.loaded = -1;
            home.retired = 0;
            row_all_homes.push_back(home);
          end
        end

        // a pass ends before its homes would pass the buffer
        pass_first = 0;
        for (int h = 0; h < row_all_homes.size(); h++) begin
          window_homes = 0;
          for (int g = pass_first; g <= h; g++) begin
            if (row_whole_passes || row_all_homes[h].x - row_all_homes[g].x <= 3) begin
              window_homes++;
            end
          end
          if (window_homes > home_depth) begin
            row_plan_pass(row_axis(run_key[s], 1), row_axis(run_key[s], 2), pass_first, h - 1);
            pass_first = h;
          end
        end
        row_plan_pass(row_axis(run_key[s], 1), row_axis(run_key[s], 2), pass_first, row_all_homes.size() - 1);
        row_segments++;
        s = e + 1;
      end

      // pairs that the relation gives, counted from the cells
      for (int r = 0; r < runs; r++) begin
        int members;
        int x;
        int y;
        int z;
        int other;
        members = run_start[r + 1] - run_start[r];
        candidate_pairs += members * (members - 1) / 2;
        x = row_axis(run_key[r], 0);
        y = row_axis(run_key[r], 1);
        z = row_axis(run_key[r], 2);
        for (int oz = 0; oz <= 1; oz++) begin
          for (int oy = -1; oy <= 1; oy++) begin
            for (int ox = -1; ox <= 1; ox++) begin
              if (oz > 0 || oy > 0 || (oy == 0 && ox > 0)) begin
                other = row_cell_run(x + ox, y + oy, z + oz);
                if (other >= 0) begin
                  candidate_pairs += members * (run_start[other + 1] - run_start[other]);
                end
              end
            end
          end
        end
      end
    endfunction

    function automatic bit row_valid(input int window, input int lane, input int home);
      row_entry_t entry;
      entry = row_entries[row_windows_q[window].first_entry + lane];
      if (entry.own) begin
        return entry.x == row_homes[home].x + 1 || (entry.x == row_homes[home].x && entry.position > row_homes[home].position);
      end
      return entry.x - row_homes[home].x <= 1 && row_homes[home].x - entry.x <= 1;
    endfunction

    // requests of one broadcast at the end of the lane pipeline
    function automatic int row_requests(input row_stage_t stage, input bit commit, output request_t list [MAX_LANES]);
      int w;
      int h;
      int root;
      int n;
      int lane_entry;
      int old_root [MAX_LANES];
      logic [MAX_LANES-1:0] close;
      bit joined;
      bit seen;
      w = stage.window;
      h = stage.home;
      root = row_home_root[h];
      n = 0;
      close = '0;
      for (int l = 0; l < row_windows_q[w].size; l++) begin
        lane_entry = row_windows_q[w].first_entry + l;
        old_root[l] = row_lane_root[lane_entry];
        if (row_valid(w, l, h)) begin
          if (commit) begin
            tests++;
          end
          if (distance(row_homes[h].point, row_entries[lane_entry].point) <= threshold) begin
            close[l] = 1'b1;
          end
        end
      end
      for (int l = 0; l < row_windows_q[w].size; l++) begin
        if (close[l]) begin
          lane_entry = row_windows_q[w].first_entry + l;
          joined = old_root[l] == root || old_root[l] == row_homes[h].point
                   || row_entries[lane_entry].point == root;
          seen = 1'b0;
          for (int m = 0; m < l; m++) begin
            if (close[m] && old_root[m] == old_root[l]) begin
              seen = 1'b1;
            end
          end
          if (joined || seen) begin
            if (commit) begin
              filtered++;
            end
          end else begin
            list[n].point = row_homes[h].point;
            list[n].a = root;
            list[n].b = old_root[l];
            n++;
          end
        end
      end

      // every close lane and its class now join the home's set
      if (!commit) begin
        return n;
      end
      if (row_request_snoop) begin
        for (int r = 0; r < n; r++) begin
          row_resolved(list[r].b, list[r].b, root);
        end
      end
      for (int l = 0; l < row_windows_q[w].size; l++) begin
        if (close[l]) begin
          for (int m = 0; m < row_windows_q[w].size; m++) begin
            if (row_lane_root[row_windows_q[w].first_entry + m] == old_root[l]) begin
              row_lane_root[row_windows_q[w].first_entry + m] = root;
            end
          end
        end
      end
      return n;
    endfunction

    function automatic void row_retire(input int child, input int root);
      if (row_queue_snoop) begin
        foreach (row_pending[r]) begin
          if (row_pending[r].a == child) begin
            row_pending[r].a = root;
          end
          if (row_pending[r].b == child) begin
            row_pending[r].b = root;
          end
        end
      end
      foreach (row_lane_root[e]) begin
        if (row_lane_root[e] == child) begin
          row_lane_root[e] = root;
        end
      end
      foreach (row_home_root[h]) begin
        if (row_home_root[h] == child) begin
          row_home_root[h] = root;
        end
      end
    endfunction

    // the union unit's result for a request: entries that hold either node take the root
    function automatic void row_resolved(input int a, input int b, input int root);
      if (row_queue_snoop) begin
        foreach (row_pending[r]) begin
          if (row_pending[r].a == a || row_pending[r].a == b) begin
            row_pending[r].a = root;
          end
          if (row_pending[r].b == a || row_pending[r].b == b) begin
            row_pending[r].b = root;
          end
        end
      end
      foreach (row_lane_root[e]) begin
        if (row_lane_root[e] == a || row_lane_root[e] == b) begin
          row_lane_root[e] = root;
        end
      end
      foreach (row_home_root[h]) begin
        if (row_home_root[h] == a || row_home_root[h] == b) begin
          row_home_root[h] = root;
        end
      end
    endfunction

    task automatic row_pair_phase();
      row_stage_t pipe [MAX_ENGINES][16];
      row_stage_t empty;
      request_t list [MAX_LANES];
      int depth;
      int t;
      int last_request;
      int probe_next;
      int confirm_queue [$];
      int load_next;
      int coord_queue [2][$];
      bit coord_busy [2];
      bit key_busy [2];
      bit file_busy [2];
      int window_next;
      int engine_queue [MAX_ENGINES][$];
      int engine_window [MAX_ENGINES];
      int engine_home [MAX_ENGINES];
      int homes_held;
      int n;
      int windows_done;
      int w;
      int e;
      bit advance;
      bit engines_idle;

      depth = 2 + lane_stages;
      empty.valid = 1'b0;
      empty.window = 0;
      empty.home = 0;
      for (int k = 0; k < engine_count; k++) begin
        for (int s = 0; s < depth; s++) begin
          pipe[k][s] = empty;
        end
        engine_window[k] = -1;
        engine_home[k] = 0;
      end
      tests = 0;
      requests = 0;
      filtered = 0;
      redundant = 0;
      links = 0;
      replays = 0;
      forwards = 0;
      replays_full = 0;
      reads_skipped = 0;
      writes_skipped = 0;
      halves_dropped = 0;
      hints_written = 0;
      hints_dropped = 0;
      parent_accesses = 0;
      parent_peak = 0;
      parent_denied = 0;
      stall_backpressure = 0;
      stall_requests = 0;
      stall_lookup = 0;
      stall_load = 0;
      row_broadcasts = 0;
      row_idle_broadcasts = 0;
      row_stall_window = 0;
      row_stall_home = 0;
      row_stall_requests = 0;
      row_key_stalls = 0;
      row_dropped = 0;
      row_pending.delete();
      union_reset();
      parent_read_valid = '{1'b0, 1'b0};
      for (int c = 0; c < 4; c++) begin
        @(negedge union_port.clk);
        union_port.rst_n = c >= 2;
        union_port.req_valid = 1'b0;
        union_port.req_a = '0;
        union_port.req_b = '0;
        union_port.parent_rdata = '0;
      end
      row_lane_root = new[row_entries.size()];
      row_home_root = new[row_homes.size()];
      probe_next = 0;
      load_next = 0;
      window_next = 0;
      homes_held = 0;
      windows_done = 0;
      last_request = 0;
      t = 0;

      while (t < HORIZON) begin
        coord_busy = '{1'b0, 1'b0};
        key_busy = '{1'b0, 1'b0};
        file_busy = '{1'b0, 1'b0};

        // the union unit's reference: its links and results snoop the roots held here,
        // then the queue's head is offered
        @(negedge union_port.clk);
        for (int b = 0; b < 2; b++) begin
          union_port.parent_rdata[b] = parent_read_valid[b] ? {13'd0, 10'(size[parent_read[b]]), 9'(parent[parent_read[b]])} : '0;
        end
        if (union_port.wb_valid) begin
          row_retire(int'(union_port.wb_child), int'(union_port.wb_parent));
          links++;
        end
        if (union_port.result_valid && row_resolve) begin
          row_resolved(int'(union_port.result_a), int'(union_port.result_b), int'(union_port.result_root));
        end

        // a request whose two nodes the results have made equal leaves the queue unsent
        while (row_pending.size() > 0 && row_pending[0].a == row_pending[0].b) begin
          void'(row_pending.pop_front());
          row_dropped++;
        end
        union_port.req_valid = 1'b0;
        if (row_pending.size() > 0) begin
          union_port.req_valid = 1'b1;
          union_port.req_a = 9'(row_pending[0].a);
          union_port.req_b = 9'(row_pending[0].b);
          if (union_port.req_ready) begin
            request_t taken;
            taken = row_pending.pop_front();
            if (row_accept_snoop) begin
              row_resolved(taken.b, taken.b, taken.a);
            end
            requests++;
            last_request = t;
          end else begin
            stall_backpressure++;
          end
        end

        // parent banks
        for (int b = 0; b < 2; b++) begin
          int node;
          node = 2 * int'(union_port.parent_addr[b]) + b;
          parent_read_valid[b] = union_port.parent_ce[b] && !union_port.parent_we[b];
          parent_read[b] = node;
          if (union_port.parent_ce[b] && union_port.parent_we[b]) begin
            parent[node] = int'(union_port.parent_wdata[b][8:0]);
            size[node] = int'(union_port.parent_wdata[b][18:9]);
          end
        end

        // engines: the pipeline's last stage hands its requests to the queue, or holds
        for (int k = 0; k < engine_count; k++) begin
          advance = 1'b1;
          if (pipe[k][depth-1].valid) begin
            n = row_requests(pipe[k][depth-1], 1'b0, list);
            if (row_pending.size() + n > request_depth) begin
              advance = 1'b0;
              row_stall_requests++;
            end else begin
              n = row_requests(pipe[k][depth-1], 1'b1, list);
              for (int r = 0; r < n; r++) begin
                row_pending.push_back(list[r]);
              end
              if (pipe[k][depth-1].last) begin
                row_window_done(pipe[k][depth-1].window);
                windows_done++;
              end
            end
          end
          if (advance) begin
            for (int s = depth - 1; s > 0; s--) begin
              pipe[k][s] = pipe[k][s-1];
            end
            pipe[k][0] = empty;

            // next window of this engine once its points are in
            if (engine_window[k] < 0 && engine_queue[k].size() > 0) begin
              w = engine_queue[k][0];
              if (row_window_loaded(w, t)) begin
                engine_window[k] = engine_queue[k].pop_front();
                engine_home[k] = row_windows_q[w].home_first;
                row_windows_q[w].started = 1;
              end else begin
                row_stall_window++;
              end
            end else if (engine_window[k] < 0) begin
              row_stall_window++;
            end
            if (engine_window[k] >= 0) begin
              w = engine_window[k];
              if (row_windows_q[w].home_first < 0) begin
                // a window with no home: nothing to broadcast
                row_window_done(w);
                windows_done++;
                engine_window[k] = -1;
              end else if (row_homes[engine_home[k]].loaded < 0 || row_homes[engine_home[k]].loaded > t) begin
                row_stall_home++;
              end else begin
                pipe[k][0].valid = 1'b1;
                pipe[k][0].window = w;
                pipe[k][0].home = engine_home[k];
                pipe[k][0].last = engine_home[k] == row_windows_q[w].home_last;
                row_broadcasts++;
                if (!row_any_valid(w, engine_home[k])) begin
                  row_idle_broadcasts++;
                end
                if (engine_home[k] == row_windows_q[w].home_last) begin
                  engine_window[k] = -1;
                end else begin
                  engine_home[k]++;
                end
              end
            end
          end
        end

        // queued coordinate reads take their bank first
        for (int b = 0; b < 2; b++) begin
          if (coord_queue[b].size() > 0) begin
            int entry;
            entry = coord_queue[b].pop_front();
            coord_busy[b] = 1'b1;
            row_entries[entry].loaded = t + 2;
            row_lane_root[entry] = hint[row_entries[entry].point];
            if (row_entries[entry].home >= 0) begin
              row_homes[row_entries[entry].home].loaded = t + 2;
              row_home_root[row_entries[entry].home] = hint[row_entries[entry].point];
            end
          end
        end

        // loader: two key reads a cycle in list order once the cell is found
        for (int slot = 0; slot < 2 && load_next < row_entries.size(); slot++) begin
          int probe;
          int position;
          int point;
          probe = row_entries[load_next].probe;
          position = row_entries[load_next].position;
          point = row_entries[load_next].point;
          w = window_next;
          if (row_probes[probe].ready < 0 || row_probes[probe].ready > t) begin
            break;
          end
          if (key_busy[position & 1] || coord_queue[point & 1].size() >= coord_queue_depth) begin
            row_key_stalls++;
            break;
          end
          if (row_entries[load_next].home >= 0 && homes_held >= home_depth) begin
            break;
          end

          // a window goes to the engine with room for it when its first point is read
          if (load_next == row_windows_q[w].first_entry) begin
            e = -1;
            for (int k = 0; k < engine_count; k++) begin
              if (engine_queue[k].size() + (engine_window[k] >= 0 ? 1 : 0) < engine_windows) begin
                if (e < 0 || engine_queue[k].size() + (engine_window[k] >= 0 ? 1 : 0)
                             < engine_queue[e].size() + (engine_window[e] >= 0 ? 1 : 0)) begin
                  e = k;
                end
              end
            end
            if (e < 0) begin
              break;
            end
            row_windows_q[w].engine = e;
            engine_queue[e].push_back(w);
          end
          key_busy[position & 1] = 1'b1;
          coord_queue[point & 1].push_back(load_next);
          if (row_entries[load_next].home >= 0) begin
            homes_held++;
          end
          row_loads++;
          load_next++;
          if (window_next + 1 < row_windows_q.size() && load_next == row_windows_q[window_next + 1].first_entry) begin
            window_next++;
          end
        end

        // hint writes in idle cycles of their coordinate bank
        for (int i = 0; i < hint_count; i++) begin
          int point;
          point = hint_point[i];
          if (!coord_busy[point & 1]) begin
            coord_busy[point & 1] = 1'b1;
            hint[point] = hint_value[i];
            hints_written++;
            for (int j = i; j < hint_count - 1; j++) begin
              hint_point[j] = hint_point[j+1];
              hint_value[j] = hint_value[j+1];
            end
            hint_count--;
            break;
          end
        end

        // lookup: one bucket read per register file, the own row's runs from the run table,
        // and one confirm a cycle, at most lookup_lead cells ahead of the loader
        if (confirm_queue.size() > 0) begin
          int p;
          p = confirm_queue[0];
          if (row_probes[p].issued + 2 <= t) begin
            void'(confirm_queue.pop_front());
            row_probes[p].ready = t + 2;
          end
        end
        for (int slot = 0; slot < 2 && probe_next < row_probes.size(); slot++) begin
          int p;
          p = probe_next;
          if (load_next < row_entries.size() && p - row_entries[load_next].probe > lookup_lead) begin
            break;
          end
          if (row_probes[p].table_read) begin
            if (slot > 0) begin
              break;
            end
            row_probes[p].issued = t - 2;
            confirm_queue.push_back(p);
          end else begin
            if (file_busy[row_probes[p].file]) begin
              break;
            end
            file_busy[row_probes[p].file] = 1'b1;
            row_probes[p].issued = t;
            if (row_probes[p].run >= 0) begin
              confirm_queue.push_back(p);
            end else begin
              row_probes[p].ready = t + 2;
            end
          end
          probe_next++;
        end

        // homes leave the buffer once every window that broadcasts them is done
        for (int h = 0; h < row_homes.size(); h++) begin
          if (row_homes[h].loaded >= 0 && !row_homes[h].retired && row_homes[h].uses == 0) begin
            row_homes[h].retired = 1;
            homes_held--;
          end
        end

        t++;
        if (windows_done == row_windows_q.size() && row_pending.size() == 0) begin
          break;
        end
      end
      if (t >= HORIZON) begin
        $display("loader at entry %0d of %0d, %0d homes held, %0d of %0d windows done", load_next, row_entries.size(),
                 homes_held, windows_done, row_windows_q.size());
        $fatal(1, "row pair phase still running after %0d cycles", HORIZON);
      end
      cycles_pairs = t > last_request + 1 ? t : last_request + 1;

      // drain: the unit is idle a few cycles after its last request, which the
      // last negedge may still have offered
      while (t < HORIZON) begin
        @(negedge union_port.clk);
        union_port.req_valid = 1'b0;
        for (int b = 0; b < 2; b++) begin
          union_port.parent_rdata[b] = parent_read_valid[b] ? {13'd0, 10'(size[parent_read[b]]), 9'(parent[parent_read[b]])} : '0;
        end
        if (union_port.wb_valid) begin
          links++;
        end
        if (t - cycles_pairs >= 4 && union_port.idle) begin
          break;
        end
        for (int b = 0; b < 2; b++) begin
          int node;
          node = 2 * int'(union_port.parent_addr[b]) + b;
          parent_read_valid[b] = union_port.parent_ce[b] && !union_port.parent_we[b];
          parent_read[b] = node;
          if (union_port.parent_ce[b] && union_port.parent_we[b]) begin
            parent[node] = int'(union_port.parent_wdata[b][8:0]);
            size[node] = int'(union_port.parent_wdata[b][18:9]);
          end
        end
        t++;
      end
      cycles_drain = t - cycles_pairs;
      lane_efficiency = cycles_pairs > 0 ? real'(tests) / (real'(lanes) * real'(cycles_pairs)) : 0.0;
    endtask

    function automatic bit row_window_loaded(input int w, input int t);
      for (int e = row_windows_q[w].first_entry; e < row_windows_q[w].first_entry + row_windows_q[w].size; e++) begin
        if (row_entries[e].loaded < 0 || row_entries[e].loaded > t) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic bit row_any_valid(input int w, input int h);
      for (int l = 0; l < row_windows_q[w].size; l++) begin
        if (row_valid(w, l, h)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic void row_window_done(input int w);
      int entry;
      for (int h = row_windows_q[w].home_first; h >= 0 && h <= row_windows_q[w].home_last; h++) begin
        row_homes[h].uses--;
      end
      for (int l = 0; l < row_windows_q[w].size; l++) begin
        entry = row_windows_q[w].first_entry + l;
        if (row_lane_root[entry] != hint[row_entries[entry].point]) begin
          push_hint(row_entries[entry].point, row_lane_root[entry]);
        end
      end
      row_windows_q[w].done = 1;
    endfunction

    task automatic run_tile();
      if (row_scheme) begin
        sort_rows();
        scan_runs();
        row_loads = 0;
        row_plan();
        row_pair_phase();
        pairs_tested = tests;
        emit_labels();
        cycles_latency = 8 * phase_latency;
        cycles_interval = cycles_ingest + cycles_prefix + cycles_scatter + cycles_run_scan + cycles_pairs
                          + cycles_drain + cycles_latency;
        return;
      end
      sort_keys();
      scan_runs();
      lookup_runs();
      plan_batches();
      if (pairs_as_built) begin
        index_as_built();
        pair_phase_as_built();
      end else begin
        pair_phase();
        pairs_tested = tests;

        // the transaction model's causes, for comparison with the probes
        account_tests = tests;
        account_streamed = streamed;
        for (int k = 0; k < CAUSES; k++) begin
          account_stall[k] = 0;
        end
        account_stall[CAUSE_UNION] = stall_backpressure;
        account_stall[CAUSE_REQUESTS] = stall_requests;
        account_stall[CAUSE_LOOKUP] = stall_lookup;
        account_stall[CAUSE_LOAD] = stall_load;
        account_tail = cycles_pairs - streamed - stall_backpressure - stall_requests - stall_lookup - stall_load;
        account_requests = requests;
        account_hint_writes = hints_written;
        account_hints_dropped = hints_dropped;
      end
      emit_labels();
      cycles_latency = 8 * phase_latency;
      cycles_interval = cycles_ingest + cycles_prefix + cycles_scatter + (overlap_scan ? 0 : cycles_run_scan)
                        + cycles_pairs + cycles_drain + cycles_latency;
    endtask

  endclass

endpackage
