package pcc_pkg;

  // tile and point sizes
  localparam int POINTS = 512;
  localparam int INDEX_W = 9;
  localparam int COUNT_W = 10;
  localparam int COORD_W = 16;
  localparam int POINT_W = 3 * COORD_W;
  localparam int KEY_W = 24;
  localparam int THRESHOLD_W = 34;
  localparam int SHIFT_W = 4;

  // ring frame
  localparam int FRAME_W = 46;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // memory words
  // key buffers: {1'b0, key[23:0], index[8:0]}, position p in bank p[0], word p[8:1]
  // run table: {1'b0, key[23:0], start[8:0]}, run r in bank r[0], word r[8:1]
  // coordinates: {7'b0, hint[8:0], z, y, x}, point i in bank i[0], word i[8:1]
  // parent: {13'b0, size[9:0], parent[8:0]}, point i in bank i[0], word i[8:1]
  localparam int KEY_WORD_W = 34;
  localparam int RUN_WORD_W = 34;
  localparam int COORD_WORD_W = 64;
  localparam int PARENT_WORD_W = 32;
  localparam int HIST_WORD_W = 64;
  localparam int HIST_ADDR_W = 7;

  // run hash: bit i is the parity of the key bits in mask i, bits 7:0 the bucket, 13:8 the tag
  localparam logic [13:0][23:0] RUN_HASH_MASK = {
    24'h1e605c, 24'h65a0b4, 24'h412d78, 24'h079cc8, 24'h00dcea, 24'hc45ca1,
    24'hb22782, 24'h9209ba, 24'h9721a1, 24'he13905, 24'h95c8b0, 24'h0f7144, 24'ha65644, 24'h277442
  };

  // cell coordinate of one axis: arithmetic shift, then modulo 256
  function automatic logic [7:0] cell_of(input logic signed [COORD_W-1:0] value, input logic [SHIFT_W-1:0] shift);
    logic signed [COORD_W-1:0] shifted;
    shifted = value >>> shift;
    return shifted[7:0];
  endfunction

  // morton interleave: key[3b] = x[b], key[3b+1] = y[b], key[3b+2] = z[b]
  function automatic logic [KEY_W-1:0] morton(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    logic [KEY_W-1:0] key;
    for (int b = 0; b < 8; b++) begin
      key[3*b] = x[b];
      key[3*b+1] = y[b];
      key[3*b+2] = z[b];
    end
    return key;
  endfunction

  // cells of a key, x in [0], y in [1], z in [2]
  function automatic logic [2:0][7:0] unmorton(input logic [KEY_W-1:0] key);
    logic [2:0][7:0] cells;
    for (int b = 0; b < 8; b++) begin
      cells[0][b] = key[3*b];
      cells[1][b] = key[3*b+1];
      cells[2][b] = key[3*b+2];
    end
    return cells;
  endfunction

  // A tile's move is a multiple of 8 in x and y and of 4 in z, so that digit 0
  // of every key stays as it was counted, and only the bits above it are added.
  function automatic logic [KEY_W-1:0] moved_key(input logic [KEY_W-1:0] key, input logic [2:0][7:0] move);
    logic [2:0][7:0] cells;
    cells = unmorton(key);
    return morton({cells[0][7:3] - move[0][7:3], cells[0][2:0]},
                  {cells[1][7:3] - move[1][7:3], cells[1][2:0]},
                  {cells[2][7:2] - move[2][7:2], cells[2][1:0]});
  endfunction

  function automatic logic [KEY_W-1:0] unmoved_key(input logic [KEY_W-1:0] key, input logic [2:0][7:0] move);
    logic [2:0][7:0] cells;
    cells = unmorton(key);
    return morton({cells[0][7:3] + move[0][7:3], cells[0][2:0]},
                  {cells[1][7:3] + move[1][7:3], cells[1][2:0]},
                  {cells[2][7:2] + move[2][7:2], cells[2][1:0]});
  endfunction

endpackage
