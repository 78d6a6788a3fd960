// Decoder of one row or column component of each band.
module bch_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        post_grant,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_chunk,
  input  logic        in_dir,
  input  logic [4:0]  in_band,
  input  logic        in_slot,
  output logic        in_ready,
  output logic        post_valid,
  output logic        post_slot,
  output logic [4:0]  post_ti,
  output logic [4:0]  post_tj,
  output logic [63:0] post_mask,
  output logic        report_valid,
  output logic        report_fail,
  output logic [1:0]  report_flips,
  output logic        idle
);

  // FIELD CONSTANTS

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] element;
    element = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
    return element;
  endfunction

  // row b, bit j: bit b of alpha^(exponent + j)
  function automatic logic [63:0] power_rows(input int exponent);
    logic [63:0] rows;
    logic [7:0]  column;
    for (int j = 0; j < 8; j++) begin
      column = alpha_power(exponent + j);
      for (int b = 0; b < 8; b++) begin
        rows[8 * b + j] = column[b];
      end
    end
    return rows;
  endfunction

  // row b, bit k: bit b of alpha^(stride k)
  function automatic logic [511:0] stride_rows(input int stride);
    logic [511:0] rows;
    logic [7:0]   column;
    for (int k = 0; k < 64; k++) begin
      column = alpha_power(stride * k);
      for (int b = 0; b < 8; b++) begin
        rows[64 * b + k] = column[b];
      end
    end
    return rows;
  endfunction

  function automatic logic [7:0] multiply_rows(input logic [7:0] value, input logic [63:0] rows);
    logic [7:0] product;
    for (int b = 0; b < 8; b++) begin
      product[b] = ^(value & rows[8 * b +: 8]);
    end
    return product;
  endfunction

  localparam logic [511:0] S1_ROWS = stride_rows(1);
  localparam logic [511:0] SQUARE_ROWS = stride_rows(2);
  localparam logic [511:0] S3_ROWS = stride_rows(3);
  localparam logic [63:0]  FOLD_ROWS = power_rows(8);

  // product of two field elements, partial products summed by balanced trees
  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [14:0] wide;
    logic [7:0]  terms;
    logic [7:0]  product;
    for (int degree = 0; degree < 15; degree++) begin
      terms = '0;
      for (int i = 0; i < 8; i++) begin
        if (degree - i >= 0 && degree - i < 8) begin
          terms[i] = left[i] & right[degree - i];
        end
      end
      wide[degree] = ^terms;
    end
    for (int b = 0; b < 8; b++) begin
      product[b] = wide[b] ^ (^(wide[14:8] & FOLD_ROWS[8 * b +: 7]));
    end
    return product;
  endfunction

  // STAGE ADVANCE

  // Each stage moves on when its successor is empty or moving on too. Only the post
  // stage waits for the flip buffer, so the stages behind a refused post keep filling.
  // Every move is formed for both grant outcomes from registers alone, and the late
  // grant picks one, so that it passes a single multiplexer.
  logic        chunk_valid;
  logic        syndrome_valid;          // a whole band sits in the syndrome registers
  logic        search_valid;
  logic [1:0]  search_chunk;
  logic        search_last;
  logic        root_valid;
  logic        tally_valid;
  logic        post_first;              // first post cycle of a band
  logic        post_second;             // second post cycle of a band
  logic [1:0][6:0] moves;
  logic        post_leave;
  logic        post_take;
  logic        root_move;
  logic        search_step;
  logic        search_start;
  logic        chunk_move;

  assign search_last = search_chunk == 2'd3;

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      logic leave;
      logic take;
      logic root_out;
      logic step;
      logic start;
      logic chunk_out;
      leave = post_second & (granted == 1);
      take = tally_valid & (~(post_first | post_second) | leave);
      root_out = root_valid & (~tally_valid | take);
      step = search_valid & (~root_valid | root_out);
      start = syndrome_valid & (~search_valid | (search_last & step));
      chunk_out = chunk_valid & (~syndrome_valid | start);
      moves[granted] = {leave, take, root_out, step, start, chunk_out, ~chunk_valid | chunk_out};
    end
  end

  assign {post_leave, post_take, root_move, search_step, search_start, chunk_move, in_ready} = moves[post_grant];

  // CHUNK REGISTER

  logic [63:0] chunk_data;
  logic [1:0]  chunk_index;
  logic        chunk_dir;
  logic [4:0]  chunk_band;
  logic        chunk_slot;
  logic        chunk_load;
  logic        chunk_clock;

  assign chunk_load = in_valid & in_ready;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_load),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_data <= in_data;
    chunk_index <= in_chunk;
    chunk_dir <= in_dir;
    chunk_band <= in_band;
    chunk_slot <= in_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (in_ready) begin
      chunk_valid <= in_valid;
    end
  end

  // SYNDROMES

  logic [63:0] code_bits;               // chunk without position 255
  logic [7:0]  chunk_s1;
  logic [7:0]  chunk_s3;
  logic [7:0]  weighted_s1;
  logic [7:0]  weighted_s3;
  logic        first_chunk;
  logic        last_chunk;
  logic        syndrome_load;
  logic        syndrome_clock;
  logic [7:0]  syndrome1;
  logic [7:0]  syndrome3;
  logic        syndrome_parity;
  logic        syndrome_dir;
  logic [4:0]  syndrome_band;
  logic        syndrome_slot;
  logic        band_open;               // a band has taken some but not all chunks

  assign first_chunk = chunk_index == 2'd0;
  assign last_chunk = chunk_index == 2'd3;
  assign code_bits = {chunk_data[63] & ~last_chunk, chunk_data[62:0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      chunk_s1[b] = ^(code_bits & S1_ROWS[64 * b +: 64]);
      chunk_s3[b] = ^(code_bits & S3_ROWS[64 * b +: 64]);
    end
  end

  // chunk q weighs alpha^(64 q) in S1 and alpha^(192 q) in S3
  always_comb begin
    case (chunk_index)
      2'd0: begin
        weighted_s1 = chunk_s1;
        weighted_s3 = chunk_s3;
      end
      2'd1: begin
        weighted_s1 = multiply_rows(chunk_s1, power_rows(64));
        weighted_s3 = multiply_rows(chunk_s3, power_rows(192));
      end
      2'd2: begin
        weighted_s1 = multiply_rows(chunk_s1, power_rows(128));
        weighted_s3 = multiply_rows(chunk_s3, power_rows(384));
      end
      default: begin
        weighted_s1 = multiply_rows(chunk_s1, power_rows(192));
        weighted_s3 = multiply_rows(chunk_s3, power_rows(576));
      end
    endcase
  end

  assign syndrome_load = chunk_move;

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (syndrome_load),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    syndrome1 <= weighted_s1 ^ (syndrome1 & {8{~first_chunk}});
    syndrome3 <= weighted_s3 ^ (syndrome3 & {8{~first_chunk}});
    syndrome_parity <= (^chunk_data) ^ (syndrome_parity & ~first_chunk);
    syndrome_dir <= chunk_dir;
    syndrome_band <= chunk_band;
    syndrome_slot <= chunk_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
      band_open <= 1'b0;
    end else if (chunk_move) begin
      syndrome_valid <= last_chunk;
      band_open <= ~last_chunk;
    end else if (search_start) begin
      syndrome_valid <= 1'b0;
    end
  end

  // LOCATOR

  // S1 x^2 + S1^2 x + (S3 + S1^3), evaluated at x = alpha^p
  logic [7:0] s1_square;
  logic [7:0] s1_cube;
  logic [7:0] locator_constant;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      s1_square[b] = ^(syndrome1 & SQUARE_ROWS[64 * b +: 8]);
    end
  end

  assign s1_cube = field_multiply(syndrome1, s1_square);
  assign locator_constant = syndrome3 ^ s1_cube;

  // SEARCH REGISTERS

  // The terms go to all 64 positions, so each group of sixteen positions gets its own
  // copy, and no net of a copy drives more than sixteen loads. Each copy steps from
  // its own value for the same reason.
  localparam int COPIES = 4;
  localparam int GROUP = 64 / COPIES;

  logic                   term_clock;
  logic [COPIES-1:0][7:0] term_square;  // S1 alpha^(128 q)
  logic [COPIES-1:0][7:0] term_linear;  // S1^2 alpha^(64 q)
  logic [COPIES-1:0][7:0] term_constant;
  logic                   term_load;    // the search starts, or its last step ends
  logic                   search_clock;
  logic                   search_s1_zero;
  logic                   search_parity;
  logic                   search_dir;
  logic [4:0]             search_band;
  logic                   search_slot;

  assign term_load = ~search_valid | search_last;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (search_start | search_step),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock) begin
    for (int c = 0; c < COPIES; c++) begin
      if (term_load) begin
        term_square[c] <= syndrome1;
        term_linear[c] <= s1_square;
      end else begin
        term_square[c] <= multiply_rows(term_square[c], power_rows(128));
        term_linear[c] <= multiply_rows(term_linear[c], power_rows(64));
      end
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_start),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock) begin
    term_constant <= {COPIES{locator_constant}};
    search_s1_zero <= syndrome1 == 8'd0;
    search_parity <= syndrome_parity;
    search_dir <= syndrome_dir;
    search_band <= syndrome_band;
    search_slot <= syndrome_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
      search_chunk <= 2'd0;
    end else if (search_start) begin
      search_valid <= 1'b1;
      search_chunk <= 2'd0;
    end else if (search_step) begin
      search_valid <= ~search_last;
      search_chunk <= search_chunk + 2'd1;
    end
  end

  // CHIEN SEARCH

  // Every bit of a product by a constant is a sum of some bits of the variable. We form each
  // needed sum once from two nibble sums, so the sixteen positions of a copy share them.
  logic [63:0][7:0] position_value;
  logic [63:0]      roots;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [15:0]  square_low;
    logic [15:0]  square_high;
    logic [15:0]  linear_low;
    logic [15:0]  linear_high;
    logic [255:0] square_sums;
    logic [255:0] linear_sums;

    always_comb begin
      for (int m = 0; m < 16; m++) begin
        square_low[m] = ^(term_square[c][3:0] & m[3:0]);
        square_high[m] = ^(term_square[c][7:4] & m[3:0]);
        linear_low[m] = ^(term_linear[c][3:0] & m[3:0]);
        linear_high[m] = ^(term_linear[c][7:4] & m[3:0]);
      end
      for (int m = 0; m < 256; m++) begin
        square_sums[m] = square_low[m % 16] ^ square_high[m / 16];
        linear_sums[m] = linear_low[m % 16] ^ linear_high[m / 16];
      end
    end

    for (genvar n = 0; n < GROUP; n++) begin : g_position
      localparam int K = GROUP * c + n;
      localparam logic [63:0] SQUARE_STEP = power_rows(2 * K);
      localparam logic [63:0] LINEAR_STEP = power_rows(K);

      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign position_value[K][b] = square_sums[SQUARE_STEP[8 * b +: 8]] ^ linear_sums[LINEAR_STEP[8 * b +: 8]] ^ term_constant[c][b];
      end

      // position 255 is the parity bit, not a locator position
      if (K == 63) begin : g_parity_position
        assign roots[K] = ~|position_value[K] & ~search_last;
      end else begin : g_code_position
        assign roots[K] = ~|position_value[K];
      end
    end
  end

  // ROOT REGISTER

  logic        root_clock;
  logic [63:0] root_flags;
  logic [1:0]  root_chunk;
  logic        root_ignore;             // S1 is zero, so every position reads as a root

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (search_step),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    root_flags <= roots;
    root_chunk <= search_chunk;
    root_ignore <= search_s1_zero;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else if (search_step) begin
      root_valid <= 1'b1;
    end else if (root_move) begin
      root_valid <= 1'b0;
    end
  end

  // ROOT TALLY

  // The locator is quadratic and every position is a distinct field element, so a band has at
  // most two roots while S1 is not zero, and the count needs no saturation. A tile is eight
  // positions, so one post entry holds every root of one tile.
  logic [7:0] tile_any;
  logic [7:0] low_onehot;
  logic [7:0] high_onehot;
  logic [2:0] low_tile;
  logic [2:0] high_tile;
  logic [7:0] low_flags;
  logic [7:0] high_flags;
  logic       low_many;
  logic       one_tile;
  logic [1:0] chunk_count;
  logic [1:0] earlier_count;
  logic       tally_clock;
  logic [1:0] tally_count;
  logic [4:0] first_tile;
  logic [7:0] first_flags;
  logic [4:0] second_tile;
  logic [7:0] second_flags;
  logic       second_present;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_any[t] = |root_flags[8 * t +: 8];
    end
    for (int t = 0; t < 8; t++) begin
      low_onehot[t] = tile_any[t] & ~|(tile_any & ((8'd1 << t) - 8'd1));
      high_onehot[t] = tile_any[t] & ~|(tile_any & ~((8'd2 << t) - 8'd1));
    end
    low_tile = '0;
    high_tile = '0;
    low_flags = '0;
    high_flags = '0;
    for (int t = 0; t < 8; t++) begin
      low_tile = low_tile | ({3{low_onehot[t]}} & t[2:0]);
      high_tile = high_tile | ({3{high_onehot[t]}} & t[2:0]);
      low_flags = low_flags | ({8{low_onehot[t]}} & root_flags[8 * t +: 8]);
      high_flags = high_flags | ({8{high_onehot[t]}} & root_flags[8 * t +: 8]);
    end
  end

  // more than one root in the low tile
  always_comb begin
    logic seen;
    seen = 1'b0;
    low_many = 1'b0;
    for (int m = 0; m < 8; m++) begin
      low_many = low_many | (seen & low_flags[m]);
      seen = seen | low_flags[m];
    end
  end

  assign one_tile = low_onehot == high_onehot;

  // roots of this chunk; every position reads as a root while S1 is zero
  always_comb begin
    if (root_ignore || tile_any == 8'd0) begin
      chunk_count = 2'd0;
    end else if (one_tile && !low_many) begin
      chunk_count = 2'd1;
    end else begin
      chunk_count = 2'd2;
    end
  end

  assign earlier_count = root_chunk == 2'd0 ? 2'd0 : tally_count;

  clock_gate u_tally_gate (
    .clk         (clk),
    .enable      (root_move),
    .test_enable (scan_en),
    .gated_clk   (tally_clock)
  );

  always_ff @(posedge tally_clock) begin
    tally_count <= earlier_count + chunk_count;
  end

  // the first tile with roots, then the second
  logic first_clock;
  logic second_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (root_move & (earlier_count == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_tile <= {root_chunk, low_tile};
    first_flags <= low_flags;
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (root_move & ~earlier_count[1]),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    if (earlier_count == 2'd0) begin
      second_tile <= {root_chunk, high_tile};
      second_flags <= high_flags;
      second_present <= chunk_count != 2'd0 && !one_tile;
    end else begin
      second_tile <= {root_chunk, low_tile};
      second_flags <= low_flags;
      second_present <= chunk_count != 2'd0;
    end
  end

  // band facts for the accept test, taken in the last search cycle
  logic       tally_info_clock;
  logic [1:0] tally_expected;
  logic       tally_locator_fail;
  logic       tally_parity;
  logic       tally_dir;
  logic [4:0] tally_band;
  logic       tally_slot;
  logic       constant_zero;

  assign constant_zero = term_constant[0] == 8'd0;

  clock_gate u_tally_info_gate (
    .clk         (clk),
    .enable      (search_step & search_last),
    .test_enable (scan_en),
    .gated_clk   (tally_info_clock)
  );

  always_ff @(posedge tally_info_clock) begin
    if (search_s1_zero) begin
      tally_expected <= 2'd0;
    end else begin
      tally_expected <= constant_zero ? 2'd1 : 2'd2;
    end
    tally_locator_fail <= search_s1_zero & ~constant_zero;
    tally_parity <= search_parity;
    tally_dir <= search_dir;
    tally_band <= search_band;
    tally_slot <= search_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tally_valid <= 1'b0;
    end else if (root_move) begin
      tally_valid <= root_chunk == 2'd3;
    end else if (post_take) begin
      tally_valid <= 1'b0;
    end
  end

  // ACCEPT TEST

  logic       accepted;
  logic [1:0] accepted_flips;
  logic       first_entry;
  logic [4:0] first_entry_tile;
  logic [7:0] first_entry_flags;
  logic       second_entry;

  // S1 = S3 = 0 takes parity 1 as one error in position 255 (tile 31, bit 7)
  always_comb begin
    if (tally_locator_fail) begin
      accepted = 1'b0;
    end else if (tally_expected == 2'd0) begin
      accepted = 1'b1;
    end else begin
      accepted = tally_count == tally_expected && tally_parity == tally_expected[0];
    end
    if (!accepted) begin
      accepted_flips = 2'd0;
    end else if (tally_expected == 2'd0) begin
      accepted_flips = {1'b0, tally_parity};
    end else begin
      accepted_flips = tally_expected;
    end
    first_entry = accepted_flips != 2'd0;
    second_entry = accepted & tally_expected == 2'd2 & second_present;
    if (tally_expected == 2'd0) begin
      first_entry_tile = 5'd31;
      first_entry_flags = 8'h80;
    end else begin
      first_entry_tile = first_tile;
      first_entry_flags = first_flags;
    end
  end

  // POSTS

  // A band takes two post cycles, the first entry and then the second. Only the fifteen mask bits
  // that an engine can set are registers: row byte ENGINE and bit ENGINE of the other bytes.
  logic        pending_clock;
  logic        pending_valid;
  logic [4:0]  pending_tile;
  logic [7:0]  pending_flags;
  logic        band_dir;
  logic [4:0]  band_index;
  logic        entry_clock;
  logic        band_next;               // the post registers load a new band when enabled
  logic        next_valid;
  logic [4:0]  next_tile;
  logic [7:0]  next_flags;
  logic        next_dir;
  logic [4:0]  next_band;
  logic [14:0] next_bits;
  logic [14:0] post_bits;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (post_take),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_valid <= second_entry;
    pending_tile <= second_tile;
    pending_flags <= second_flags;
    band_dir <= tally_dir;
    band_index <= tally_band;
    report_fail <= ~accepted;
    report_flips <= accepted_flips;
  end

  // a new band from the accept test, unless a band is in its first post cycle
  assign band_next = tally_valid & ~post_first;

  always_comb begin
    if (band_next) begin
      next_valid = first_entry;
      next_tile = first_entry_tile;
      next_flags = first_entry_flags;
      next_dir = tally_dir;
      next_band = tally_band;
    end else begin
      next_valid = post_first & pending_valid;
      next_tile = pending_tile;
      next_flags = pending_flags;
      next_dir = band_dir;
      next_band = band_index;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      next_bits[m] = next_flags[m] & (~next_dir | (m == ENGINE));
    end
    for (int m = 0; m < 8; m++) begin
      if (m < ENGINE) begin
        next_bits[8 + m] = next_flags[m] & next_dir;
      end else if (m > ENGINE) begin
        next_bits[7 + m] = next_flags[m] & next_dir;
      end
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (post_take | (post_first & post_grant)),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    post_bits <= next_bits;
    post_ti <= next_dir ? next_tile : next_band;
    post_tj <= next_dir ? next_band : next_tile;
    post_slot <= band_next ? tally_slot : post_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= 1'b0;
      post_first <= 1'b0;
      post_second <= 1'b0;
    end else if (post_take || post_grant) begin
      post_valid <= next_valid;
      post_first <= post_take;
      post_second <= post_first & ~post_take;
    end
  end

  always_comb begin
    post_mask = '0;
    for (int m = 0; m < 8; m++) begin
      post_mask[8 * ENGINE + m] = post_bits[m];
    end
    for (int m = 0; m < 8; m++) begin
      if (m < ENGINE) begin
        post_mask[8 * m + ENGINE] = post_bits[8 + m];
      end else if (m > ENGINE) begin
        post_mask[8 * m + ENGINE] = post_bits[7 + m];
      end
    end
  end

  assign report_valid = post_leave;

  assign idle = ~(chunk_valid | band_open | syndrome_valid | search_valid | root_valid | tally_valid | post_first | post_second);

  // ASSERTIONS

  logic band_pending;

  assign band_pending = chunk_valid ? ~last_chunk : band_open;

  chunk_order: assert property (@(posedge clk) disable iff (rst)
    !chunk_load || (band_pending
      ? in_chunk == chunk_index + 2'd1 && in_dir == chunk_dir && in_band == chunk_band && in_slot == chunk_slot
      : in_chunk == 2'd0));

  // a waiting stage keeps its band
  search_wait: assert property (@(posedge clk) disable iff (rst)
    search_valid && !search_step |=> search_valid && $stable(search_chunk) && $stable(term_square));

  post_wait: assert property (@(posedge clk) disable iff (rst)
    (post_first || post_second) && !post_grant |=> $stable({post_first, post_second, post_valid, post_ti, post_tj, post_mask}));

  tally_wait: assert property (@(posedge clk) disable iff (rst)
    tally_valid && !post_take |=> tally_valid && $stable({tally_count, first_tile, first_flags, second_tile, second_flags, tally_expected}));

  quadratic_roots: assert property (@(posedge clk) disable iff (rst)
    !search_valid || search_s1_zero || $countones(roots) <= 2);

endmodule
