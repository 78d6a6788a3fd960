// Proof wrapper of the register bridge and register file on two unrelated clocks, with both resets free.
module reg_port_props (
  input logic        rst_dec_n,
  input logic        rst_cfg_n,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        flips_valid,
  input logic [4:0]  flips,
  input logic        block_done,
  input logic        block_failed,
  input logic        busy,
  input logic [4:0]  flip_peak,
  input logic        cfg_half_long
);

  // CLOCKS
  // One time step is half a clk_dec period. A clk_cfg half period lasts four or five steps, chosen
  // freely each time, so the clock ratio moves between 4 and 5 (the design runs at 4.25).
  logic       clk_dec = 1'b0;
  logic       clk_cfg = 1'b0;
  logic [2:0] cfg_steps = 3'd0;

  always_ff @($global_clock) begin
    clk_dec <= ~clk_dec;
    if (cfg_steps >= 3'd3 && (~cfg_half_long || cfg_steps == 3'd4)) begin
      clk_cfg <= ~clk_cfg;
      cfg_steps <= 3'd0;
    end else begin
      cfg_steps <= cfg_steps + 3'd1;
    end
  end

  // DESIGN
  logic        rst_dec;
  logic        rst_cfg;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        req;
  logic        req_write;
  logic [3:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ans;
  logic [31:0] ans_rdata;
  logic        ready;
  logic        fail_level;
  logic        forward;
  logic        request_clk;
  logic        read_data_clk;
  logic        command_clk;
  logic        answer_clk;
  logic        accept;
  logic        withdraw;
  logic        capture;
  logic        command_valid;
  logic [36:0] command_fields;
  logic [31:0] corrected_bits;
  logic [31:0] failed_blocks;
  logic        corrected_clear;
  logic        failed_clear;

  reg_port_probe u_probe (
    .clk_dec         (clk_dec),
    .clk_cfg         (clk_cfg),
    .rst_dec_n       (rst_dec_n),
    .rst_cfg_n       (rst_cfg_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .flips_valid     (flips_valid),
    .flips           (flips),
    .block_done      (block_done),
    .block_failed    (block_failed),
    .busy            (busy),
    .flip_peak       (flip_peak),
    .rst_dec         (rst_dec),
    .rst_cfg         (rst_cfg),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ans             (ans),
    .ans_rdata       (ans_rdata),
    .ready           (ready),
    .fail_level      (fail_level),
    .forward         (forward),
    .request_clk     (request_clk),
    .read_data_clk   (read_data_clk),
    .command_clk     (command_clk),
    .answer_clk      (answer_clk),
    .accept          (accept),
    .withdraw        (withdraw),
    .capture         (capture),
    .command_valid   (command_valid),
    .command_fields  (command_fields),
    .corrected_bits  (corrected_bits),
    .failed_blocks   (failed_blocks),
    .corrected_clear (corrected_clear),
    .failed_clear    (failed_clear)
  );

  // STEP HISTORY
  logic        started = 1'b0;       // both resets seen, so every register holds a known value
  logic        dec_reset_seen = 1'b0;
  logic        cfg_reset_seen = 1'b0;
  logic        clk_cfg_before;
  logic        clk_dec_before;
  logic        cfg_ack_before;
  logic        cfg_req_before;
  logic        req_before;
  logic        ans_before;
  logic [36:0] cfg_fields_before;
  logic [36:0] req_fields_before;
  logic [31:0] ans_rdata_before;

  always_ff @($global_clock) begin
    dec_reset_seen <= dec_reset_seen | ~rst_dec_n;
    cfg_reset_seen <= cfg_reset_seen | ~rst_cfg_n;
    started <= started | (dec_reset_seen & cfg_reset_seen & ~rst_dec & ~rst_cfg);
    clk_cfg_before <= clk_cfg;
    clk_dec_before <= clk_dec;
    cfg_ack_before <= cfg_ack;
    cfg_req_before <= cfg_req;
    req_before <= req;
    ans_before <= ans;
    cfg_fields_before <= {cfg_write, cfg_addr, cfg_wdata};
    req_fields_before <= {req_write, req_addr, req_wdata};
    ans_rdata_before <= ans_rdata;
  end

  logic cfg_edge;    // clk_cfg rose in this step
  logic dec_edge;
  assign cfg_edge = clk_cfg & ~clk_cfg_before;
  assign dec_edge = clk_dec & ~clk_dec_before;

  // MASTER
  // The master is clocked by clk_cfg, shares its reset and keeps the four-phase rules
  always_ff @($global_clock) begin
    if (~rst_cfg_n) begin
      assume (~cfg_req);
    end else if (~cfg_edge) begin
      assume (cfg_req == cfg_req_before);
      assume ({cfg_write, cfg_addr, cfg_wdata} == cfg_fields_before);
    end else begin
      // At a clk_cfg edge the master acts on what it sampled just before the edge
      if (cfg_req & ~cfg_req_before) begin
        assume (~cfg_ack_before);
      end
      if (cfg_req_before & ~cfg_ack_before) begin
        assume (cfg_req);
      end
      if (cfg_req_before) begin
        assume ({cfg_write, cfg_addr, cfg_wdata} == cfg_fields_before);
      end
    end
  end

  // Reset inputs are free, decoder inputs change only after a clk_dec edge
  logic [13:0] decoder_inputs_before;

  always_ff @($global_clock) begin
    decoder_inputs_before <= {flips_valid, flips, block_done, block_failed, busy, flip_peak};
    if (~dec_edge) begin
      assume ({flips_valid, flips, block_done, block_failed, busy, flip_peak} == decoder_inputs_before);
    end
  end

`ifdef CHECK_HANDSHAKE
  // ONE ACKNOWLEDGE PER REQUEST
  logic acknowledged = 1'b0;

  always_ff @($global_clock) begin
    if (~cfg_req | rst_cfg) begin
      acknowledged <= 1'b0;
    end else if (cfg_ack) begin
      acknowledged <= 1'b1;
    end
    if (started & cfg_ack & ~cfg_ack_before) begin
      assert (cfg_req);
      assert (~acknowledged);
    end
    if (rst_cfg) begin
      assert (~cfg_ack);
    end
    if (~rst_dec_n) begin
      assert (~ready);
    end
  end

  // ANSWER ONLY AFTER A FORWARDED REQUEST
  logic forward_open = 1'b0;

  always_ff @($global_clock) begin
    if (req & ~req_before) begin
      forward_open <= 1'b1;
    end else if (ans & ~ans_before) begin
      forward_open <= 1'b0;
    end
    if (started & ans & ~ans_before) begin
      assert (forward_open);
    end
  end

  // ANSWER TAKEN ONLY FROM AN ACCESS AFTER THE LAST FORWARD
  logic answered_since_forward = 1'b0;
  logic dec_reset_since_forward = 1'b0;
  logic abandoned = 1'b0;

  always_ff @($global_clock) begin
    if (req & ~req_before) begin
      answered_since_forward <= 1'b0;
    end else if (dec_edge & command_valid & ~rst_dec) begin
      answered_since_forward <= 1'b1;
    end
    if (started & cfg_edge & accept & ~rst_cfg) begin
      assert (answered_since_forward);
    end

    // Reset cases that the proof must reach
    if (req & ~req_before) begin
      dec_reset_since_forward <= 1'b0;
    end else if (~rst_dec_n) begin
      dec_reset_since_forward <= 1'b1;
    end
    if (req & ~req_before) begin
      abandoned <= 1'b0;
    end else if (rst_cfg & req) begin
      abandoned <= 1'b1;
    end
    if (started) begin
      cover (cfg_edge & accept & ~rst_cfg & dec_reset_since_forward);
      cover (dec_edge & command_valid & ~rst_dec & abandoned);
    end
  end

  // QUALIFIED CROSSINGS
  // Held data is loaded at least a clk_cfg period (eight steps) before the bridge takes it and not
  // again for that long after, and at least a clk_dec period (two steps) around the register file
  // taking the request fields. A rising edge of a register's gated clock stands for any change of it.
  logic       rst_cfg_before;
  logic       request_clk_before;
  logic       read_data_clk_before;
  logic       command_clk_before;
  logic       answer_clk_before;
  logic       rdata_load;
  logic       rdata_take;
  logic       fields_load;
  logic       fields_take;
  logic [3:0] rdata_age = 4'd0;
  logic [3:0] since_rdata_take = 4'd15;
  logic [3:0] fields_age = 4'd0;
  logic [3:0] since_fields_take = 4'd15;

  assign rdata_load = answer_clk & ~answer_clk_before;
  assign rdata_take = read_data_clk & ~read_data_clk_before & ~rst_cfg_before;
  assign fields_load = request_clk & ~request_clk_before;
  assign fields_take = command_clk & ~command_clk_before;

  always_ff @($global_clock) begin
    if (rdata_load) begin
      rdata_age <= 4'd0;
    end else if (rdata_age != 4'd15) begin
      rdata_age <= rdata_age + 4'd1;
    end
    rst_cfg_before <= rst_cfg;
    request_clk_before <= request_clk;
    read_data_clk_before <= read_data_clk;
    command_clk_before <= command_clk;
    answer_clk_before <= answer_clk;
    if (rdata_take) begin
      since_rdata_take <= 4'd0;
    end else if (since_rdata_take != 4'd15) begin
      since_rdata_take <= since_rdata_take + 4'd1;
    end
    if (fields_load) begin
      fields_age <= 4'd0;
    end else if (fields_age != 4'd15) begin
      fields_age <= fields_age + 4'd1;
    end
    if (fields_take) begin
      since_fields_take <= 4'd0;
    end else if (since_fields_take != 4'd15) begin
      since_fields_take <= since_fields_take + 4'd1;
    end

    if (started & rdata_take) begin
      assert (rdata_age >= 4'd8);
    end
    if (started & rdata_load) begin
      assert (since_rdata_take >= 4'd8);
    end
    if (started & fields_take) begin
      assert (fields_age >= 4'd2);
    end
    if (started & fields_load) begin
      assert (since_fields_take >= 4'd2);
    end
  end
`endif

`ifdef CHECK_DATA
  // ANSWER DATA BELONGS TO THE FORWARDED REQUEST
  logic [36:0] answered_fields;
  logic [31:0] answered_data;
  logic        cfg_rdata_check = 1'b0;

  always_ff @(posedge clk_dec) begin
    if (command_valid & ~rst_dec) begin
      answered_fields <= command_fields;
    end
  end

  always_ff @(posedge clk_cfg) begin
    cfg_rdata_check <= 1'b0;
    if (started & ~rst_cfg & accept) begin
      assert (answered_fields == {req_write, req_addr, req_wdata});
      answered_data <= ans_rdata;
      cfg_rdata_check <= 1'b1;
    end
    if (cfg_rdata_check & ~rst_cfg) begin
      assert (cfg_rdata == answered_data);
    end
  end

  // Held data really stays put around the edges that take it
  always_ff @($global_clock) begin
    if (started & cfg_edge & accept & ~rst_cfg) begin
      assert (ans_rdata == ans_rdata_before);
    end
    if (started & dec_edge & capture & ~rst_dec) begin
      assert ({req_write, req_addr, req_wdata} == req_fields_before);
    end
  end
`endif

`ifdef CHECK_COUNTERS
  // COUNTERS
  // Checked against the values one clk_dec edge earlier: a counter never wraps and sticks at the top
  logic        counters_known = 1'b0;
  logic        counters_reset = 1'b0;   // a clk_dec edge in reset has been seen
  logic [31:0] corrected_before;
  logic [31:0] failed_before;
  logic        corrected_cleared;
  logic        failed_cleared;
  logic        flips_before;
  logic [4:0]  flips_count_before;
  logic        failed_increment_before;

  always_ff @(posedge clk_dec) begin
    counters_known <= 1'b1;
    counters_reset <= counters_reset | rst_dec;
    corrected_before <= corrected_bits;
    failed_before <= failed_blocks;
    corrected_cleared <= rst_dec | corrected_clear;
    failed_cleared <= rst_dec | failed_clear;
    flips_before <= flips_valid;
    flips_count_before <= flips;
    failed_increment_before <= block_done & block_failed;

    if (counters_known) begin
      if (corrected_cleared) begin
        assert (corrected_bits == 32'd0);
      end else if (flips_before) begin
        if ({1'b0, corrected_before} + {28'd0, flips_count_before} > 33'h0_ffff_ffff) begin
          assert (corrected_bits == 32'hffff_ffff);
        end else begin
          assert (corrected_bits == corrected_before + {27'd0, flips_count_before});
        end
      end else begin
        assert (corrected_bits == corrected_before);
      end

      if (failed_cleared) begin
        assert (failed_blocks == 32'd0);
      end else if (failed_increment_before) begin
        if (failed_before == 32'hffff_ffff) begin
          assert (failed_blocks == 32'hffff_ffff);
        end else begin
          assert (failed_blocks == failed_before + 32'd1);
        end
      end else begin
        assert (failed_blocks == failed_before);
      end
    end

    if (counters_reset) begin
      assert (fail_level == (failed_blocks != 32'd0));
    end

    // The counting cases are reached, so that no assumption hides them
    if (counters_known) begin
      cover (flips_before & ~corrected_cleared & flips_count_before != 5'd0);
      cover (failed_increment_before & ~failed_cleared);
      cover (flips_before & corrected_cleared & ~rst_dec);
    end
  end

`endif

  // REACHED CASES
  always_ff @($global_clock) begin
    if (started) begin
      cover (cfg_ack & ~cfg_ack_before);
      cover (cfg_edge & withdraw & ~rst_cfg);
    end
  end

endmodule
