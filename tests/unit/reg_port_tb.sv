// Unit testbench of the register bridge and register file on two asynchronous clocks.
`timescale 1ps / 1ps

module reg_port_tb;

  localparam int DEC_HIGH_PS = 470;   // 941 ps period
  localparam int DEC_LOW_PS = 471;
  localparam int CFG_HALF_PS = 2000;  // 4 ns period
  localparam int ACCESS_TIMEOUT = 400;

  // CLOCKS AND RESETS
  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_dec;
  logic rst_cfg;

  // REGISTER PORT
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = 4'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        status_busy;
  logic        status_fail;

  // CROSSING
  logic        req;
  logic        req_write;
  logic [3:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ans;
  logic [31:0] ans_rdata;
  logic        ready;
  logic        busy_level;
  logic        fail_level;

  // Wire delay of every crossing signal, as a bound on the crossing paths allows
  int          crossing_ps = 0;
  logic        req_at_file = 1'b0;
  logic        req_write_at_file;
  logic [3:0]  req_addr_at_file;
  logic [31:0] req_wdata_at_file;
  logic        ans_at_bridge = 1'b0;
  logic [31:0] ans_rdata_at_bridge;
  logic        ready_at_bridge = 1'b0;
  logic        busy_at_bridge = 1'b0;
  logic        fail_at_bridge = 1'b0;

  always @(req) req_at_file <= #(crossing_ps) req;
  always @(req_write) req_write_at_file <= #(crossing_ps) req_write;
  always @(req_addr) req_addr_at_file <= #(crossing_ps) req_addr;
  always @(req_wdata) req_wdata_at_file <= #(crossing_ps) req_wdata;
  always @(ans) ans_at_bridge <= #(crossing_ps) ans;
  always @(ans_rdata) ans_rdata_at_bridge <= #(crossing_ps) ans_rdata;
  always @(ready) ready_at_bridge <= #(crossing_ps) ready;
  always @(busy_level) busy_at_bridge <= #(crossing_ps) busy_level;
  always @(fail_level) fail_at_bridge <= #(crossing_ps) fail_level;

  // DECODER SIDE
  logic        flips_valid = 1'b0;
  logic [4:0]  flips = 5'd0;
  logic        block_done = 1'b0;
  logic        block_failed = 1'b0;
  logic        busy = 1'b0;
  logic [4:0]  flip_peak = 5'd0;
  logic        flip_peak_clear;
  logic [2:0]  iterations;

  int unsigned seed;
  int errors = 0;
  logic checking = 1'b0;   // nothing is judged before the first reset has acted
  time dec_reset_fell_at = 0;
  time cfg_reset_fell_at = 0;

  initial begin
    #137;
    forever begin
      clk_dec = 1'b1;
      #DEC_HIGH_PS;
      clk_dec = 1'b0;
      #DEC_LOW_PS;
    end
  end

  initial begin
    forever begin
      #CFG_HALF_PS;
      clk_cfg = ~clk_cfg;
    end
  end

  reset_sync u_reset_dec (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .rst   (rst_dec)
  );

  reset_sync u_reset_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  reg_bridge u_bridge (
    .clk         (clk_cfg),
    .rst         (rst_cfg),
    .scan_en     (1'b0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dec_ready   (ready_at_bridge),
    .ans         (ans_at_bridge),
    .ans_rdata   (ans_rdata_at_bridge),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .busy_level  (busy_at_bridge),
    .fail_level  (fail_at_bridge),
    .status_busy (status_busy),
    .status_fail (status_fail)
  );

  reg_file u_file (
    .clk             (clk_dec),
    .rst             (rst_dec),
    .scan_en         (1'b0),
    .req             (req_at_file),
    .req_write       (req_write_at_file),
    .req_addr        (req_addr_at_file),
    .req_wdata       (req_wdata_at_file),
    .ans             (ans),
    .ans_rdata       (ans_rdata),
    .ready           (ready),
    .flips_valid     (flips_valid),
    .flips           (flips),
    .block_done      (block_done),
    .block_failed    (block_failed),
    .busy            (busy),
    .flip_peak       (flip_peak),
    .flip_peak_clear (flip_peak_clear),
    .iterations      (iterations),
    .busy_level      (busy_level),
    .fail_level      (fail_level)
  );

  string phase = "start";

  task automatic fail(input string message);
    errors++;
    $error("%0t ps, %s: %s", $time, phase, message);
  endtask

  // REFERENCE MODEL (clk_dec)
  // The model follows every access that the register file carries out, at the cycle it does so.
  logic [2:0]  model_iterations = 3'd4;
  logic [31:0] model_corrected = 32'd0;
  logic [31:0] model_failed = 32'd0;
  logic        model_busy = 1'b0;
  logic        check_answer = 1'b0;
  logic [31:0] expected_answer;
  logic [31:0] last_answer;
  logic        last_exec_write;
  logic [3:0]  last_exec_addr;
  logic [31:0] last_exec_wdata;
  int          exec_count = 0;
  int          clear_collisions = 0;
  int          dec_reset_count = 0;

  function automatic logic [31:0] model_read(input logic [3:0] addr);
    case (addr)
      4'd0:    return {29'd0, model_iterations};
      4'd1:    return {30'd0, model_failed != 0, model_busy};
      4'd2:    return model_corrected;
      4'd3:    return model_failed;
      4'd4:    return {27'd0, flip_peak};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [31:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, step};
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  always @(posedge clk_dec) begin
    logic exec;
    logic exec_write;
    logic [3:0] exec_addr;
    logic [31:0] exec_wdata;
    logic clear_corrected;
    logic clear_failed;

    exec = u_file.command_valid & ~rst_dec;
    exec_write = u_file.command_write;
    exec_addr = u_file.command_addr;
    exec_wdata = u_file.command_wdata;

    if (check_answer && ans_rdata !== expected_answer) begin
      fail($sformatf("answer data %h, expected %h", ans_rdata, expected_answer));
    end
    check_answer <= 1'b0;

    if (checking && iterations !== model_iterations) begin
      fail($sformatf("iterations output %0d, expected %0d", iterations, model_iterations));
    end
    if (checking && fail_level !== (model_failed != 0)) begin
      fail("fail_level differs from FAILED_BLOCKS != 0");
    end
    if (checking && busy_level !== model_busy) begin
      fail("busy_level is not busy registered");
    end
    // An access already under way when the reset rises may still pulse flip_peak_clear
    if (checking && flip_peak_clear !== (u_file.command_valid && exec_write && exec_addr == 4'd4)) begin
      fail("flip_peak_clear differs from a write of FLIP_PEAK");
    end

    if (rst_dec) begin
      model_iterations <= 3'd4;
      model_corrected <= 32'd0;
      model_failed <= 32'd0;
      model_busy <= 1'b0;
    end else begin
      model_busy <= busy;
      clear_corrected = exec && exec_write && exec_addr == 4'd2;
      clear_failed = exec && exec_write && exec_addr == 4'd3;

      if (exec) begin
        exec_count++;
        expected_answer <= exec_write ? 32'd0 : model_read(exec_addr);
        last_answer <= exec_write ? 32'd0 : model_read(exec_addr);
        check_answer <= 1'b1;
        last_exec_write <= exec_write;
        last_exec_addr <= exec_addr;
        last_exec_wdata <= exec_wdata;
        if (exec_write && exec_addr == 4'd0 && exec_wdata >= 1 && exec_wdata <= 4) begin
          model_iterations <= exec_wdata[2:0];
        end
      end

      if (clear_corrected) begin
        model_corrected <= 32'd0;
        if (flips_valid && flips != 0) begin
          clear_collisions++;
        end
      end else if (flips_valid) begin
        model_corrected <= saturating_add(model_corrected, {27'd0, flips});
      end

      if (clear_failed) begin
        model_failed <= 32'd0;
        if (block_done && block_failed) begin
          clear_collisions++;
        end
      end else if (block_done && block_failed) begin
        model_failed <= saturating_add(model_failed, 32'd1);
      end
    end
  end

  // DECODER STIMULUS (clk_dec)
  int traffic_percent = 0;   // chance of a flips pulse in a cycle
  logic flips_every_cycle = 1'b0;

  always @(posedge clk_dec) begin
    flips_valid <= flips_every_cycle || ($urandom_range(99) < traffic_percent);
    flips <= 5'($urandom_range(31));
    block_done <= ($urandom_range(99) < traffic_percent / 4);
    block_failed <= $urandom_range(1);
    if (flip_peak_clear) begin
      flip_peak <= 5'd0;
    end else if (traffic_percent > 0 && flip_peak != 5'd24 && $urandom_range(15) == 0) begin
      flip_peak <= flip_peak + 5'd1;
    end
  end

  // PROTOCOL MONITORS
  logic        ack_seen_in_request = 1'b0;
  logic        previous_ack = 1'b0;
  logic        previous_req = 1'b0;
  logic [36:0] previous_request_fields;
  logic [31:0] previous_rdata;
  logic        previous_ready_sync = 1'b0;
  int          ack_rises = 0;

  always @(negedge clk_cfg) begin
    if (cfg_ack && !previous_ack) begin
      ack_rises++;
      if (!cfg_req) begin
        fail("cfg_ack rose without cfg_req");
      end
      if (ack_seen_in_request) begin
        fail("cfg_ack rose twice in one request");
      end
      ack_seen_in_request <= 1'b1;
    end
    // A clk_cfg reset abandons the open request, so a request after it is a new one
    if (!cfg_req || rst_cfg) begin
      ack_seen_in_request <= 1'b0;
    end
    if (cfg_ack && previous_ack && cfg_rdata !== previous_rdata) begin
      fail("cfg_rdata changed while cfg_ack is high");
    end
    if (checking && req && !previous_req && !previous_ready_sync) begin
      fail("request forwarded while the synchronized ready is low");
    end
    if (req && previous_req && {req_write, req_addr, req_wdata} !== previous_request_fields) begin
      fail("request fields changed while req is high");
    end
    if (rst_cfg && cfg_ack && $time != cfg_reset_fell_at) begin
      fail("cfg_ack high in clk_cfg reset");
    end
    previous_ack <= cfg_ack;
    previous_req <= req;
    previous_request_fields <= {req_write, req_addr, req_wdata};
    previous_rdata <= cfg_rdata;
    previous_ready_sync <= u_bridge.ready_sync;
  end

  int exec_at_forward = 0;
  int cfg_reset_count = 0;

  // CASES REACHED
  int withdrawn = 0;             // forwarded request taken back during a clk_dec reset
  int answers_before_reset = 0;  // answer accepted although a clk_dec reset followed it
  int late_execs = 0;            // access of a request that a clk_cfg reset abandoned
  int exec_reset_mark = 0;
  int forward_reset_mark = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg && u_bridge.withdraw) begin
      withdrawn++;
    end
    if (!rst_cfg && u_bridge.accept && exec_reset_mark != dec_reset_count) begin
      answers_before_reset++;
    end
  end

  always @(posedge clk_dec) begin
    if (u_file.command_valid && !rst_dec) begin
      exec_reset_mark = dec_reset_count;
      if (forward_reset_mark != cfg_reset_count) begin
        late_execs++;
      end
    end
  end

  always @(posedge req) begin
    exec_at_forward = exec_count;
    forward_reset_mark = cfg_reset_count;
  end

  logic       previous_ans = 1'b0;
  logic [7:0] req_history = 8'd0;
  logic [31:0] previous_ans_rdata;

  always @(posedge clk_dec) begin
    // Skipped when rst_dec_n falls in this very time step, where the order of events is free
    if (!rst_dec_n && ready && $time != dec_reset_fell_at) begin
      fail("ready high while rst_dec_n is low");
    end
    if (ans && !previous_ans && req_history == 8'd0) begin
      fail("ans rose without a request");
    end
    if (ans && previous_ans && ans_rdata !== previous_ans_rdata) begin
      fail("ans_rdata changed while ans is high");
    end
    previous_ans <= ans;
    previous_ans_rdata <= ans_rdata;
    req_history <= {req_history[6:0], req_at_file};
  end

  // The ready level must drop as soon as rst_dec_n falls, before any clock edge
  always @(negedge rst_dec_n) begin
    dec_reset_fell_at = $time;
    dec_reset_count++;
    #1;
    if (ready) begin
      fail("ready still high 1 ps after rst_dec_n fell");
    end
  end

  // The master shares the clk_cfg reset and drops its request at once
  always @(negedge rst_cfg_n) begin
    cfg_reset_fell_at = $time;
    cfg_reset_count++;
    cfg_req = 1'b0;
    #1;
    if (cfg_ack) begin
      fail("cfg_ack still high 1 ps after rst_cfg_n fell");
    end
  end

  // QUALIFIED CROSSINGS
  // Held data must settle a whole period of the sampling clock before the edge that takes it, and must
  // not move for a period after it
  time rdata_changed_at = 0;
  time rdata_sampled_at = 0;
  time fields_changed_at = 0;
  time fields_sampled_at = 0;

  always @(ans_rdata_at_bridge) begin
    if (checking && rdata_sampled_at != 0 && $time - rdata_sampled_at < 2 * CFG_HALF_PS) begin
      fail("ans_rdata changed within a clk_cfg period after the bridge took it");
    end
    rdata_changed_at = $time;
  end

  always @(posedge clk_cfg) begin
    if (checking && !rst_cfg && u_bridge.accept) begin
      if ($time - rdata_changed_at < 2 * CFG_HALF_PS) begin
        fail("the bridge took ans_rdata within a clk_cfg period of its change");
      end
      rdata_sampled_at = $time;
    end
  end

  always @(req_write_at_file or req_addr_at_file or req_wdata_at_file) begin
    if (checking && fields_sampled_at != 0 && $time - fields_sampled_at < DEC_HIGH_PS + DEC_LOW_PS) begin
      fail("request fields changed within a clk_dec period after the register file took them");
    end
    fields_changed_at = $time;
  end

  always @(posedge clk_dec) begin
    if (checking && !rst_dec && u_file.capture) begin
      if ($time - fields_changed_at < DEC_HIGH_PS + DEC_LOW_PS) begin
        fail("the register file took request fields within a clk_dec period of their change");
      end
      fields_sampled_at = $time;
    end
  end

  // MASTER
  int   accesses = 0;
  int   abandoned = 0;

  // One four-phase access; done stays low if a clk_cfg reset, which also resets the master, abandoned it
  task automatic access(input logic write, input logic [3:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic done);
    int wait_cycles;
    int resets_at_start;

    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    resets_at_start = cfg_reset_count;
    wait_cycles = 0;
    done = 1'b0;
    rdata = 'x;

    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (!cfg_ack && cfg_reset_count == resets_at_start && wait_cycles < ACCESS_TIMEOUT);

    if (cfg_reset_count != resets_at_start) begin
      cfg_req <= 1'b0;
      abandoned++;
      return;
    end
    if (wait_cycles >= ACCESS_TIMEOUT) begin
      fail($sformatf("no cfg_ack for access to %0d", addr));
      cfg_req <= 1'b0;
      return;
    end

    rdata = cfg_rdata;
    done = 1'b1;
    accesses++;

    // The answer must come from an access of exactly this request
    if (last_exec_write !== write || last_exec_addr !== addr || (write && last_exec_wdata !== wdata)) begin
      fail($sformatf("answer for address %0d came from another request", addr));
    end
    if (rdata !== last_answer) begin
      fail($sformatf("cfg_rdata %h, expected %h", rdata, last_answer));
    end
    if (exec_count - exec_at_forward != 1) begin
      fail($sformatf("request to %0d carried out %0d times since it was last forwarded", addr,
                     exec_count - exec_at_forward));
    end

    cfg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_ack && cfg_reset_count == resets_at_start && wait_cycles < ACCESS_TIMEOUT);
    if (wait_cycles >= ACCESS_TIMEOUT) begin
      fail("cfg_ack stuck high");
    end
  endtask

  task automatic write_register(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic done;
    access(1'b1, addr, wdata, rdata, done);
  endtask

  task automatic read_expect(input logic [3:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic done;
    access(1'b0, addr, 32'd0, rdata, done);
    if (done && rdata !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, rdata, expected));
    end
  endtask

  // Compares every register against the model, once the decoder side is quiet
  task automatic read_all(input string what);
    logic [31:0] rdata;
    logic done;
    for (int addr = 0; addr < 16; addr++) begin
      access(1'b0, 4'(addr), 32'd0, rdata, done);
    end
    read_expect(4'd0, {29'd0, model_iterations}, what);
  endtask

  task automatic quiet_decoder();
    traffic_percent = 0;
    flips_every_cycle = 1'b0;
    repeat (4) @(posedge clk_dec);
  endtask

  // RESET PULSES
  task automatic pulse_dec_reset(input int delay_ps, input int width_ps);
    #(delay_ps);
    rst_dec_n = 1'b0;
    #(width_ps);
    rst_dec_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int delay_ps, input int width_ps);
    #(delay_ps);
    rst_cfg_n = 1'b0;
    #(width_ps);
    rst_cfg_n = 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    read_expect(4'd0, 32'd4, "ITERATIONS after reset");
    read_expect(4'd1, 32'd0, "STATUS after reset");
    read_expect(4'd2, 32'd0, "CORRECTED_BITS after reset");
    read_expect(4'd3, 32'd0, "FAILED_BLOCKS after reset");
    read_expect(4'd4, 32'd0, "FLIP_PEAK after reset");
  endtask

  task automatic test_iterations();
    logic [31:0] illegal [8] = '{32'd0, 32'd5, 32'd7, 32'd8, 32'h0000_0101, 32'h8000_0002,
                                 32'hffff_ffff, 32'h0001_0004};
    for (int value = 1; value <= 4; value++) begin
      write_register(4'd0, 32'(value));
      read_expect(4'd0, 32'(value), "ITERATIONS legal write");
      if (iterations !== 3'(value)) begin
        fail("iterations port does not follow ITERATIONS");
      end
    end
    write_register(4'd0, 32'd2);
    foreach (illegal[index]) begin
      write_register(4'd0, illegal[index]);
      read_expect(4'd0, 32'd2, $sformatf("ITERATIONS after illegal write %h", illegal[index]));
    end
  endtask

  task automatic test_unused_addresses();
    logic [31:0] previous_values [5];
    for (int addr = 0; addr < 5; addr++) begin
      previous_values[addr] = model_read(4'(addr));
    end
    for (int addr = 5; addr < 16; addr++) begin
      write_register(4'(addr), $urandom);
      read_expect(4'(addr), 32'd0, $sformatf("unused address %0d", addr));
    end
    for (int addr = 0; addr < 5; addr++) begin
      read_expect(4'(addr), previous_values[addr], $sformatf("register %0d after writes to unused addresses", addr));
    end
    write_register(4'd1, 32'hffff_ffff);
    read_expect(4'd1, model_read(4'd1), "STATUS is read-only");
  endtask

  task automatic test_counters();
    logic [31:0] rdata;
    logic done;

    // Counters under traffic, with clears landing on increments
    traffic_percent = 60;
    for (int round = 0; round < 40; round++) begin
      access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
      if ($urandom_range(3) == 0) begin
        write_register(4'($urandom_range(2, 4)), $urandom);
      end
    end

    flips_every_cycle = 1'b1;
    for (int round = 0; round < 8; round++) begin
      write_register(4'd2, 32'd0);
      access(1'b0, 4'd2, 32'd0, rdata, done);
    end
    flips_every_cycle = 1'b0;

    // Many failed blocks, then a clear
    traffic_percent = 100;
    repeat (200) @(posedge clk_dec);
    quiet_decoder();
    read_expect(4'd3, model_failed, "FAILED_BLOCKS");
    read_expect(4'd2, model_corrected, "CORRECTED_BITS");
    repeat (4) @(posedge clk_cfg);
    if (status_fail !== (model_failed != 0)) begin
      fail("status_fail does not follow FAILED_BLOCKS");
    end
    read_expect(4'd1, {30'd0, model_failed != 0, model_busy}, "STATUS");
    write_register(4'd3, 32'd0);
    read_expect(4'd3, 32'd0, "FAILED_BLOCKS after clear");
    repeat (4) @(posedge clk_cfg);
    if (status_fail !== 1'b0) begin
      fail("status_fail high after FAILED_BLOCKS was cleared");
    end

    // FLIP_PEAK clear
    traffic_percent = 10;
    repeat (300) @(posedge clk_dec);
    quiet_decoder();
    if (flip_peak == 5'd0) begin
      fail("flip_peak stimulus did not run");
    end
    read_expect(4'd4, {27'd0, flip_peak}, "FLIP_PEAK");
    write_register(4'd4, 32'd0);
    read_expect(4'd4, 32'd0, "FLIP_PEAK after clear");
  endtask

  task automatic test_status();
    busy = 1'b1;
    repeat (4) @(posedge clk_cfg);
    if (status_busy !== 1'b1) begin
      fail("status_busy does not follow busy");
    end
    read_expect(4'd1, {30'd0, model_failed != 0, 1'b1}, "STATUS busy");
    busy = 1'b0;
    repeat (4) @(posedge clk_cfg);
    if (status_busy !== 1'b0) begin
      fail("status_busy does not fall");
    end
  endtask

  // clk_dec reset at many points of a handshake, with back-to-back accesses around it
  task automatic test_dec_reset_sweep(input int rounds);
    logic [31:0] rdata;
    logic done;
    for (int round = 0; round < rounds; round++) begin
      int offset_ps;
      int width_ps;
      logic write;
      logic [3:0] addr;

      phase = $sformatf("%s round %0d", phase.substr(0, 19), round);
      write_register(4'd0, 32'($urandom_range(1, 3)));
      traffic_percent = 30;
      offset_ps = 200 + round * 613;
      width_ps = (round % 3 == 0) ? 150 : $urandom_range(300, 20000);
      write = $urandom_range(1);
      addr = write ? 4'd0 : 4'($urandom_range(4));
      fork
        pulse_dec_reset(offset_ps, width_ps);
        begin
          access(write, addr, 32'd1, rdata, done);
          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
        end
      join
      quiet_decoder();
      read_all("after clk_dec reset");
    end
  endtask

  // clk_cfg reset at many points of a handshake; the master abandons its request
  task automatic test_cfg_reset_sweep(input int rounds);
    logic [31:0] rdata;
    logic done;
    for (int round = 0; round < rounds; round++) begin
      int offset_ps;
      int width_ps;
      logic write;
      logic [3:0] addr;

      phase = $sformatf("%s round %0d", phase.substr(0, 19), round);
      traffic_percent = 30;
      offset_ps = 300 + round * 911;
      width_ps = (round % 3 == 0) ? 200 : $urandom_range(300, 20000);
      write = $urandom_range(1);
      addr = write ? 4'($urandom_range(4)) : 4'($urandom_range(4));
      fork
        pulse_cfg_reset(offset_ps, width_ps);
        begin
          access(write, addr, 32'($urandom_range(1, 4)), rdata, done);
          if (done) begin
            access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
          end
          // First cycle after the reset ends
          while (!rst_cfg_n) begin
            @(posedge clk_cfg);
          end
          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
        end
      join
      quiet_decoder();
      read_all("after clk_cfg reset");
    end
  endtask

  // Access in the first clk_cfg cycle after each reset ends, reads and writes
  task automatic test_first_cycle_after_reset();
    logic [31:0] rdata;
    logic done;
    for (int round = 0; round < 8; round++) begin
      logic write;
      write = round[0];

      #(round * 97);
      rst_dec_n = 1'b0;
      #(2000 + round * 300);
      rst_dec_n = 1'b1;
      @(posedge clk_cfg);
      access(write, 4'd0, 32'd3, rdata, done);
      if (!done) begin
        fail("access after clk_dec reset not done");
      end
      read_expect(4'd0, write ? 32'd3 : 32'd4, "ITERATIONS after clk_dec reset");

      #(round * 53);
      rst_cfg_n = 1'b0;
      #(3000 + round * 500);
      rst_cfg_n = 1'b1;
      @(posedge clk_cfg);
      access(write, 4'd0, 32'd1, rdata, done);
      if (!done) begin
        fail("access after clk_cfg reset not done");
      end
      read_expect(4'd0, write ? 32'd1 : model_iterations, "ITERATIONS after clk_cfg reset");
    end
  endtask

  // WATCHDOG
  initial begin
    #200_000_000;
    fail("watchdog");
    $fatal(1, "REG_PORT FAIL: watchdog");
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("crossing_ps=%d", crossing_ps)) begin
      crossing_ps = 0;
    end
    void'($urandom(seed));

    #1;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    #10_000;
    rst_cfg_n = 1'b1;
    #3_000;
    rst_dec_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk_cfg);

    phase = "test_reset_values";
    test_reset_values();
    phase = "test_iterations";
    test_iterations();
    phase = "test_unused_addresses";
    test_unused_addresses();
    phase = "test_counters";
    test_counters();
    phase = "test_status";
    test_status();
    phase = "test_dec_reset_sweep";
    test_dec_reset_sweep(40);
    phase = "test_cfg_reset_sweep";
    test_cfg_reset_sweep(40);
    phase = "test_first_cycle_after_reset";
    test_first_cycle_after_reset();

    if (clear_collisions == 0 || withdrawn == 0 || answers_before_reset == 0 || late_execs == 0) begin
      fail("a reset or collision case was not reached");
    end
    $display("accesses %0d, abandoned %0d, acknowledges %0d, clear collisions %0d, clk_dec resets %0d",
             accesses, abandoned, ack_rises, clear_collisions, dec_reset_count);
    $display("withdrawn %0d, answers accepted before a clk_dec reset %0d, abandoned requests carried out %0d",
             withdrawn, answers_before_reset, late_execs);
    if (errors == 0) begin
      $display("REG_PORT PASS");
    end else begin
      $display("REG_PORT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
