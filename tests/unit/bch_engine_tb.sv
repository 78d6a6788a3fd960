// Unit testbench of the BCH engine: eight engines in lockstep against a reference decoder.
module bch_engine_tb;

  localparam int ENGINES = 8;
  localparam int LATENCY_BOUND = 13;   // last chunk loaded at the end of cycle 3, last post by cycle 16

  // PATTERNS
  typedef enum int {
    CLEAN,
    ONE_ERROR,
    TWO_ERRORS,
    TWO_IN_TILE,
    BIT_255,
    BIT_255_AND_ONE,
    THREE_ERRORS,
    S1_ZERO,
    HEAVY,
    RANDOM_WORD,
    PATTERNS
  } pattern_t;

  typedef enum logic [1:0] {
    PASSED,
    SYNDROME_FAIL,
    ROOT_COUNT_FAIL,
    PARITY_FAIL
  } reason_t;

  typedef struct packed {
    reason_t    reason;                 // for the outcome table only
    logic       fail;
    logic [1:0] flips;
    logic [1:0] entries;
    logic [4:0] tile0;
    logic [7:0] flags0;
    logic [4:0] tile1;
    logic [7:0] flags1;
  } outcome_t;

  typedef struct {
    logic                       dir;
    logic [4:0]                 band;
    logic                       slot;
    logic [ENGINES-1:0][255:0]  words;
    outcome_t                   outcomes [ENGINES];
  } band_t;

  // DUT
  logic                      clk;
  logic                      rst;
  logic                      scan_en;
  logic                      hold;                 // the flip buffer refuses this cycle's posts
  logic [ENGINES-1:0]        in_ready;
  logic                      ready_sample;         // in_ready before the edge
  logic                      in_valid;
  logic [ENGINES-1:0][63:0]  in_data;
  logic [1:0]                in_chunk;
  logic                      in_dir;
  logic [4:0]                in_band;
  logic                      in_slot;
  logic [ENGINES-1:0]        post_valid;
  logic [ENGINES-1:0]        post_slot;
  logic [ENGINES-1:0][4:0]   post_ti;
  logic [ENGINES-1:0][4:0]   post_tj;
  logic [ENGINES-1:0][63:0]  post_mask;
  logic [ENGINES-1:0]        report_valid;
  logic [ENGINES-1:0]        report_fail;
  logic [ENGINES-1:0][1:0]   report_flips;
  logic [ENGINES-1:0]        idle;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    bch_engine #(.ENGINE(e)) u_engine (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .post_grant   (~hold),
      .in_valid     (in_valid),
      .in_data      (in_data[e]),
      .in_chunk     (in_chunk),
      .in_dir       (in_dir),
      .in_band      (in_band),
      .in_slot      (in_slot),
      .in_ready     (in_ready[e]),
      .post_valid   (post_valid[e]),
      .post_slot    (post_slot[e]),
      .post_ti      (post_ti[e]),
      .post_tj      (post_tj[e]),
      .post_mask    (post_mask[e]),
      .report_valid (report_valid[e]),
      .report_fail  (report_fail[e]),
      .report_flips (report_flips[e]),
      .idle         (idle[e])
    );
  end

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // in_ready follows the grant, which changes at the falling edge
  always begin
    @(negedge clk);
    #0.5;
    ready_sample = in_ready[0];
  end

  // REFERENCE DECODER

  int exp_table [0:254];
  int log_table [0:255];
  logic [255:0] generator;              // g(x) of BCH(255,239), degree 16

  function automatic int field_multiply(int left, int right);
    if (left == 0 || right == 0) begin
      return 0;
    end
    return exp_table[(log_table[left] + log_table[right]) % 255];
  endfunction

  function automatic void build_field();
    int element;
    int minimal [0:8];
    int next [0:8];
    int exponent;
    element = 1;
    for (int power = 0; power < 255; power++) begin
      exp_table[power] = element;
      log_table[element] = power;
      element = element << 1;
      if ((element & 256) != 0) begin
        element = element ^ 'h11d;
      end
    end

    // minimal polynomial of alpha^3 from its conjugates
    minimal = '{1, 0, 0, 0, 0, 0, 0, 0, 0};
    exponent = 3;
    for (int root = 0; root < 8; root++) begin
      next = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
      for (int i = 0; i < 8; i++) begin
        next[i + 1] = next[i + 1] ^ minimal[i];
        next[i] = next[i] ^ field_multiply(minimal[i], exp_table[exponent]);
      end
      minimal = next;
      exponent = (2 * exponent) % 255;
    end

    // g(x) = m1(x) m3(x) over GF(2)
    generator = '0;
    for (int i = 0; i <= 8; i++) begin
      if (minimal[i] != 0) begin
        generator = generator ^ (256'h11d << i);
      end
    end
  endfunction

  function automatic outcome_t reference_decode(logic [255:0] word);
    outcome_t result;
    int s1;
    int s3;
    int parity;
    int constant;
    int expected;
    int value;
    int roots [$];
    result = '0;
    s1 = 0;
    s3 = 0;
    parity = int'(^word);
    for (int p = 0; p < 255; p++) begin
      if (word[p]) begin
        s1 = s1 ^ exp_table[p];
        s3 = s3 ^ exp_table[(3 * p) % 255];
      end
    end

    if (s1 == 0) begin
      if (s3 != 0) begin
        result.fail = 1'b1;
        result.reason = SYNDROME_FAIL;
      end else if (parity != 0) begin
        result.flips = 2'd1;
        result.entries = 2'd1;
        result.tile0 = 5'd31;
        result.flags0 = 8'h80;
      end
      return result;
    end

    constant = s3 ^ field_multiply(s1, field_multiply(s1, s1));
    expected = constant == 0 ? 1 : 2;
    for (int p = 0; p < 255; p++) begin
      value = field_multiply(s1, exp_table[(2 * p) % 255]) ^ field_multiply(field_multiply(s1, s1), exp_table[p]) ^ constant;
      if (value == 0) begin
        roots.push_back(p);
      end
    end
    if (roots.size() != expected) begin
      result.fail = 1'b1;
      result.reason = ROOT_COUNT_FAIL;
      return result;
    end
    if (parity != expected % 2) begin
      result.fail = 1'b1;
      result.reason = PARITY_FAIL;
      return result;
    end

    result.flips = 2'(expected);
    result.entries = 2'd1;
    result.tile0 = 5'(roots[0] >> 3);
    result.flags0 = 8'd1 << (roots[0] % 8);
    if (expected == 2) begin
      if ((roots[1] >> 3) == (roots[0] >> 3)) begin
        result.flags0 = result.flags0 | (8'd1 << (roots[1] % 8));
      end else begin
        result.entries = 2'd2;
        result.tile1 = 5'(roots[1] >> 3);
        result.flags1 = 8'd1 << (roots[1] % 8);
      end
    end
    return result;
  endfunction

  // WORDS

  function automatic logic [255:0] random_codeword();
    logic [255:0] word;
    word = '0;
    if ($urandom_range(7) == 0) begin
      return word;
    end
    for (int i = 0; i < 239; i++) begin
      if ($urandom_range(1) == 1) begin
        word = word ^ (generator << i);
      end
    end
    word[255] = ^word[254:0];
    return word;
  endfunction

  function automatic int distinct_position(logic [255:0] used, int limit);
    int position;
    do begin
      position = $urandom_range(limit);
    end while (used[position]);
    return position;
  endfunction

  function automatic logic [255:0] make_word(pattern_t pattern);
    logic [255:0] word;
    logic [255:0] errors;
    int first;
    int second;
    int third;
    int count;
    word = random_codeword();
    errors = '0;
    case (pattern)
      CLEAN: begin
      end
      ONE_ERROR: begin
        errors[$urandom_range(254)] = 1'b1;
      end
      TWO_ERRORS: begin
        first = distinct_position(errors, 254);
        errors[first] = 1'b1;
        errors[distinct_position(errors, 254)] = 1'b1;
      end
      TWO_IN_TILE: begin
        first = $urandom_range(253);
        second = 8 * (first / 8) + $urandom_range(7);
        while (second == first || second > 254) begin
          second = 8 * (first / 8) + $urandom_range(7);
        end
        errors[first] = 1'b1;
        errors[second] = 1'b1;
      end
      BIT_255: begin
        errors[255] = 1'b1;
      end
      BIT_255_AND_ONE: begin
        errors[255] = 1'b1;
        errors[$urandom_range(254)] = 1'b1;
      end
      THREE_ERRORS: begin
        for (int i = 0; i < 3; i++) begin
          errors[distinct_position(errors, 255)] = 1'b1;
        end
      end
      S1_ZERO: begin
        // alpha^i + alpha^j + alpha^k = 0, so S1 = 0 while S3 is not
        first = $urandom_range(254);
        do begin
          second = $urandom_range(254);
        end while (second == first);
        third = log_table[exp_table[first] ^ exp_table[second]];
        errors[first] = 1'b1;
        errors[second] = 1'b1;
        errors[third] = 1'b1;
        if ($urandom_range(1) == 1) begin
          errors[255] = 1'b1;
        end
      end
      HEAVY: begin
        count = 4 + $urandom_range(8);
        for (int i = 0; i < count; i++) begin
          errors[distinct_position(errors, 255)] = 1'b1;
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          word[32 * i +: 32] = $urandom();
        end
      end
    endcase
    return word ^ errors;
  endfunction

  function automatic logic [63:0] expected_mask(int engine, logic dir, logic [7:0] flags);
    logic [63:0] mask;
    mask = '0;
    for (int m = 0; m < 8; m++) begin
      if (dir) begin
        mask[8 * m + engine] = flags[m];
      end else begin
        mask[8 * engine + m] = flags[m];
      end
    end
    return mask;
  endfunction

  // CHECKS

  int passed;
  int failed;
  int messages;

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (messages < 40) begin
        $display("MISS at %0t: %s", $time, text);
      end
      messages++;
    end
  endtask

  // STIMULUS AND SCOREBOARD

  band_t pending [$];
  int    load_cycles [$];               // active cycle of each band's last chunk
  int    active_cycle;                  // cycles without hold since the start
  int    in_flight;
  int    hold_percent;
  bit    abort;
  int    seen [ENGINES];
  int    post_cycle [ENGINES][2];
  int    latency_max;
  int    idle_misses;
  int    class_count [string];

  int    abort_countdown;               // cycles until a reset phase stops its traffic

  always @(negedge clk) begin
    hold = hold_percent > 0 && $urandom_range(99) < hold_percent;
    if (abort_countdown > 0) begin
      abort_countdown--;
      abort = abort_countdown == 0;
    end
  end

  always @(posedge clk) begin
    band_t head;
    outcome_t expected;
    int latency;
    logic [4:0] tile;
    logic [7:0] flags;

    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        seen[e] = 0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (idle[e] != (in_flight == 0)) begin
          idle_misses++;
          check(1'b0, $sformatf("engine %0d idle %0d with %0d bands in flight", e, idle[e], in_flight));
        end
      end

      // posts
      for (int e = 0; e < ENGINES; e++) begin
        if (post_valid[e] && !hold) begin
          if (pending.size() == 0) begin
            check(1'b0, $sformatf("engine %0d posts with no band pending", e));
          end else begin
            expected = pending[0].outcomes[e];
            if (seen[e] >= int'(expected.entries)) begin
              check(1'b0, $sformatf("engine %0d posts entry %0d of band %0d, expected %0d entries", e, seen[e], pending[0].band, expected.entries));
            end else begin
              tile = seen[e] == 0 ? expected.tile0 : expected.tile1;
              flags = seen[e] == 0 ? expected.flags0 : expected.flags1;
              check(post_slot[e] == pending[0].slot, $sformatf("engine %0d post slot", e));
              check(post_ti[e] == (pending[0].dir ? tile : pending[0].band), $sformatf("engine %0d post ti %0d", e, post_ti[e]));
              check(post_tj[e] == (pending[0].dir ? pending[0].band : tile), $sformatf("engine %0d post tj %0d", e, post_tj[e]));
              check(post_mask[e] == expected_mask(e, pending[0].dir, flags), $sformatf("engine %0d post mask %h flags %h", e, post_mask[e], flags));
              post_cycle[e][seen[e]] = active_cycle;
            end
            seen[e]++;
          end
        end
      end

      // reports, in lockstep
      if (|report_valid) begin
        check(&report_valid, $sformatf("report_valid not in lockstep: %b", report_valid));
        if (pending.size() == 0) begin
          check(1'b0, "report with no band pending");
        end else begin
          head = pending.pop_front();
          latency = load_cycles.size() > 0 ? active_cycle - load_cycles.pop_front() : LATENCY_BOUND + 1;
          check(latency <= LATENCY_BOUND, $sformatf("band %0d last post %0d cycles after its last chunk", head.band, latency));
          if (latency > latency_max) begin
            latency_max = latency;
          end
          for (int e = 0; e < ENGINES; e++) begin
            expected = head.outcomes[e];
            check(report_fail[e] == expected.fail && report_flips[e] == expected.flips,
                  $sformatf("engine %0d band %0d report fail %0d flips %0d, expected %0d %0d", e, head.band, report_fail[e], report_flips[e], expected.fail, expected.flips));
            check(seen[e] == int'(expected.entries), $sformatf("engine %0d band %0d posted %0d entries, expected %0d", e, head.band, seen[e], expected.entries));
            if (expected.entries >= 1 && seen[e] >= 1) begin
              check(post_cycle[e][0] == active_cycle - 1, $sformatf("engine %0d first entry not in the first post cycle", e));
            end
            if (expected.entries == 2 && seen[e] == 2) begin
              check(post_cycle[e][1] == active_cycle, $sformatf("engine %0d second entry not in the second post cycle", e));
            end
            seen[e] = 0;
          end
          in_flight--;
        end
      end

      // loads
      if (in_ready != '0 && in_ready != '1) begin
        check(1'b0, $sformatf("in_ready not in lockstep: %b", in_ready));
      end
      if (in_valid && ready_sample) begin
        if (in_chunk == 2'd0) begin
          in_flight++;
        end
        if (in_chunk == 2'd3) begin
          load_cycles.push_back(active_cycle);
        end
      end

      if (!hold) begin
        active_cycle++;
      end
    end
  end

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      @(posedge clk);
    end
  endtask

  // offers a chunk until the engines take it; a refused chunk is dropped and read again later
  task automatic offer(band_t item, int chunk);
    forever begin
      @(negedge clk);
      in_valid = 1'b1;
      in_chunk = 2'(chunk);
      in_dir = item.dir;
      in_band = item.band;
      in_slot = item.slot;
      for (int e = 0; e < ENGINES; e++) begin
        in_data[e] = item.words[e][64 * chunk +: 64];
      end
      @(posedge clk);
      if (ready_sample || abort) begin
        break;
      end
      idle_cycles($urandom_range(3));
    end
  endtask

  function automatic string outcome_class(outcome_t outcome);
    if (outcome.reason == SYNDROME_FAIL) begin
      return "failed, S1 = 0 and S3 != 0";
    end
    if (outcome.reason == ROOT_COUNT_FAIL) begin
      return "failed, root count";
    end
    if (outcome.reason == PARITY_FAIL) begin
      return "failed, parity";
    end
    if (outcome.flips == 0) begin
      return "accepted, no flip";
    end
    if (outcome.tile0 == 5'd31 && outcome.flags0 == 8'h80) begin
      return "accepted, flip of bit 255";
    end
    if (outcome.flips == 2 && outcome.entries == 1) begin
      return "accepted, two flips in one tile";
    end
    return $sformatf("accepted, %0d flips", outcome.flips);
  endfunction

  function automatic band_t make_band(pattern_t pattern, bit mixed);
    band_t item;
    pattern_t chosen;
    item.dir = 1'($urandom_range(1));
    item.band = 5'($urandom_range(31));
    item.slot = 1'($urandom_range(1));
    for (int e = 0; e < ENGINES; e++) begin
      chosen = mixed ? pattern_t'($urandom_range(PATTERNS - 1)) : pattern;
      item.words[e] = make_word(chosen);
      item.outcomes[e] = reference_decode(item.words[e]);
      class_count[$sformatf("%-16s %s", chosen.name(), outcome_class(item.outcomes[e]))]++;
    end
    return item;
  endfunction

  task automatic send_band(band_t item, int chunk_gap, int band_gap);
    pending.push_back(item);
    for (int q = 0; q < 4 && !abort; q++) begin
      idle_cycles(q == 0 ? $urandom_range(band_gap) : $urandom_range(chunk_gap));
      offer(item, q);
    end
  endtask

  task automatic drain();
    int wait_cycles;
    idle_cycles(1);
    wait_cycles = 0;
    while ((pending.size() > 0 || in_flight > 0) && wait_cycles < 2000) begin
      idle_cycles(1);
      wait_cycles++;
    end
    hold_percent = 0;
    idle_cycles(2);
    check(pending.size() == 0 && in_flight == 0, "bands still pending after the drain");
    check(&idle, "engines not idle after the drain");
  endtask

  task automatic run_phase(string name, int bands, bit mixed, pattern_t pattern, int chunk_gap, int band_gap, int hold_level);
    int failed_before;
    failed_before = failed;
    hold_percent = hold_level;
    for (int i = 0; i < bands; i++) begin
      send_band(make_band(pattern, mixed), chunk_gap, band_gap);
    end
    drain();
    $display("PHASE %s: %0d bands, %0d components, %0s", name, bands, bands * ENGINES, failed == failed_before ? "pass" : "FAIL");
  endtask

  task automatic reset_phase();
    int failed_before;
    band_t item;
    failed_before = failed;
    hold_percent = 20;
    abort = 1'b0;
    abort_countdown = 20 + $urandom_range(15);
    for (int i = 0; i < 12 && !abort; i++) begin
      send_band(make_band(CLEAN, 1'b1), 1, 1);
    end

    // reset in mid-band, then a chunk in the first cycle after it
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    hold_percent = 0;
    repeat (3) @(negedge clk);
    pending.delete();
    load_cycles.delete();
    in_flight = 0;
    abort = 1'b0;
    item = make_band(ONE_ERROR, 1'b1);
    pending.push_back(item);
    rst = 1'b0;
    in_valid = 1'b1;
    in_chunk = 2'd0;
    in_dir = item.dir;
    in_band = item.band;
    in_slot = item.slot;
    for (int e = 0; e < ENGINES; e++) begin
      in_data[e] = item.words[e][63:0];
    end
    @(posedge clk);
    for (int q = 1; q < 4; q++) begin
      offer(item, q);
    end
    for (int i = 0; i < 8; i++) begin
      send_band(make_band(ONE_ERROR, 1'b1), 0, 0);
    end
    drain();
    $display("PHASE reset in mid-traffic: %0s", failed == failed_before ? "pass" : "FAIL");
  endtask

  // SEQUENCE

  initial begin
    int seed;
    pattern_t pattern;
    outcome_t sample;
    logic [255:0] word;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    passed = 0;
    failed = 0;
    messages = 0;
    hold_percent = 0;
    abort = 1'b0;
    abort_countdown = 0;
    active_cycle = 0;
    in_flight = 0;
    latency_max = 0;
    idle_misses = 0;
    scan_en = 1'b0;
    hold = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_chunk = 2'd0;
    in_dir = 1'b0;
    in_band = 5'd0;
    in_slot = 1'b0;
    build_field();

    // reference self-check
    for (int i = 0; i < 20; i++) begin
      word = random_codeword();
      sample = reference_decode(word);
      check(!sample.fail && sample.flips == 0, "reference: codeword not clean");
    end
    word = random_codeword();
    word[77] = ~word[77];
    sample = reference_decode(word);
    check(!sample.fail && sample.flips == 1 && sample.tile0 == 9 && sample.flags0 == 8'h20, "reference: single error at 77");

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle_cycles(2);

    // directed patterns, back to back
    for (int p = 0; p < PATTERNS; p++) begin
      pattern = pattern_t'(p);
      run_phase($sformatf("pattern %s", pattern.name()), 24, 1'b0, pattern, 0, 0, 0);
    end

    // traffic shapes with mixed patterns
    run_phase("back to back", 200, 1'b1, CLEAN, 0, 0, 0);
    run_phase("gaps", 200, 1'b1, CLEAN, 3, 6, 0);
    run_phase("hold", 200, 1'b1, CLEAN, 0, 0, 25);
    run_phase("gaps and hold", 200, 1'b1, CLEAN, 2, 4, 40);
    reset_phase();

    foreach (class_count[name]) begin
      $display("OUTCOME %s: %0d components", name, class_count[name]);
    end
    $display("FIGURE post_latency_cycles %0d", latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS bch_engine");
    end else begin
      $display("BENCH FAIL bch_engine");
      $fatal(1, "bch_engine bench failed");
    end
    $finish;
  end

endmodule
