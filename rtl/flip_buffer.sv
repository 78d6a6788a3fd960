// Register file of pending flips with eight post ports and one write-back port.
module flip_buffer #(
  parameter int FB_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // post ports, one per engine
  input  logic [7:0] post_valid,
  input  logic [7:0][10:0] post_tile,       // {slot, tile row, tile column}
  input  logic [7:0][63:0] post_mask,
  output logic post_grant,

  // entries for the lookups
  output logic [FB_ENTRIES-1:0] fb_valid,
  output logic [FB_ENTRIES-1:0][10:0] fb_tile,
  output logic [FB_ENTRIES-1:0][63:0] fb_mask,

  // write-back read port
  input  logic [7:0] bank_free,
  input  logic [FB_ENTRIES-1:0] dying,      // merged by a write-back, freed soon
  output logic offer_valid,
  output logic [4:0] offer_index,
  output logic [7:0] offer_addr,             // {slot, tile row, tile column / 8}
  output logic [2:0] offer_bank,

  // frees
  input  logic [FB_ENTRIES-1:0] free_mask,

  // status
  output logic [1:0] slot_busy,
  output logic over_half,
  output logic [4:0] peak,
  input  logic peak_clear,
  output logic [4:0] free_count,
  output logic [3:0] post_count
);

  // COUNT HELPERS
  // bit k of a count word is set when the count is at least k, up to 8
  function automatic logic [8:0] count_add(logic [8:0] a, logic [8:0] b);
    logic [8:0] sum;
    sum = 9'd0;
    for (int k = 0; k < 9; k++) begin
      for (int i = 0; i <= k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k - i]);
      end
    end
    return sum;
  endfunction

  // count words of avail[0..e], by a parallel prefix
  function automatic logic [FB_ENTRIES-1:0][8:0] prefix_counts(logic [FB_ENTRIES-1:0] avail);
    logic [FB_ENTRIES-1:0][8:0] level;
    logic [FB_ENTRIES-1:0][8:0] next;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      level[e] = {7'd0, avail[e], 1'b1};
    end
    for (int d = 1; d < FB_ENTRIES; d = d * 2) begin
      for (int e = 0; e < FB_ENTRIES; e++) begin
        if (e >= d) begin
          next[e] = count_add(level[e], level[e - d]);
        end else begin
          next[e] = level[e];
        end
      end
      level = next;
    end
    return level;
  endfunction

  // ENTRY STATE
  logic [FB_ENTRIES-1:0] valid;
  logic [FB_ENTRIES-1:0] claimed;
  logic [FB_ENTRIES-1:0][10:0] tile;
  logic [FB_ENTRIES-1:0][2:0] bank;
  logic [FB_ENTRIES-1:0][63:0] mask;

  assign fb_valid = valid;
  assign fb_tile = tile;
  assign fb_mask = mask;

  // CANDIDATES
  // cand[k] is a one-hot of the entry that the k-th post of this cycle takes
  logic [7:0][FB_ENTRIES-1:0] cand;
  logic [7:0] cand_ok;
  logic [FB_ENTRIES-1:0] cand_union;

  // POST PORT RANKS
  logic [7:0][2:0] port_rank;
  logic [2:0] posts_below;
  logic [7:0][7:0] port_slot;               // port p takes candidate k
  logic [7:0] need;                         // at least k+1 posts this cycle

  always_comb begin
    posts_below = 3'd0;
    for (int p = 0; p < 8; p++) begin
      port_rank[p] = posts_below;
      posts_below = posts_below + 3'(post_valid[p]);
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 8; k++) begin
        port_slot[p][k] = post_valid[p] & (port_rank[p] == 3'(k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      need[k] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        need[k] = need[k] | port_slot[p][k];
      end
    end
  end

  // all posts of a cycle or none
  assign post_grant = &(~need | cand_ok);

  // WRITE SELECT
  logic [FB_ENTRIES-1:0][7:0] write_port;
  logic [FB_ENTRIES-1:0] write;
  logic [7:0][2:0] post_bank;

  always_comb begin
    for (int e = 0; e < FB_ENTRIES; e++) begin
      for (int p = 0; p < 8; p++) begin
        write_port[e][p] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          write_port[e][p] = write_port[e][p] | (port_slot[p][k] & cand[k][e]);
        end
      end
      write[e] = post_grant & (|write_port[e]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      post_bank[p] = post_tile[p][7:5] + post_tile[p][2:0];
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < FB_ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [10:0] tile_in;
    logic [2:0] bank_in;
    logic [63:0] mask_in;
    logic [10:0] tile_q;
    logic [2:0] bank_q;
    logic [63:0] mask_q;

    always_comb begin
      tile_in = 11'd0;
      bank_in = 3'd0;
      mask_in = 64'd0;
      for (int p = 0; p < 8; p++) begin
        tile_in = tile_in | ({11{write_port[e][p]}} & post_tile[p]);
        bank_in = bank_in | ({3{write_port[e][p]}} & post_bank[p]);
        mask_in = mask_in | ({64{write_port[e][p]}} & post_mask[p]);
      end
    end

    clock_gate u_cg_entry (
      .clk(clk),
      .enable(write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile_q <= tile_in;
      bank_q <= bank_in;
      mask_q <= mask_in;
    end

    assign tile[e] = tile_q;
    assign bank[e] = bank_q;
    assign mask[e] = mask_q;
  end

  // WRITE-BACK OFFER
  // lowest entry not yet claimed whose bank has room
  logic [FB_ENTRIES-1:0] offer_ready;
  logic [FB_ENTRIES-1:0] offer_first;
  logic offer_seen;

  always_comb begin
    offer_seen = 1'b0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      offer_ready[e] = valid[e] & ~claimed[e] & ~dying[e] & bank_free[bank[e]];
      offer_first[e] = offer_ready[e] & ~offer_seen;
      offer_seen = offer_seen | offer_ready[e];
    end
  end

  always_comb begin
    offer_valid = |offer_ready;
    offer_index = 5'd0;
    offer_addr = 8'd0;
    offer_bank = 3'd0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      offer_index = offer_index | ({5{offer_first[e]}} & 5'(e));
      offer_addr = offer_addr | ({8{offer_first[e]}} & tile[e][10:3]);
      offer_bank = offer_bank | ({3{offer_first[e]}} & bank[e]);
    end
  end

  // VALID AND CLAIMED
  // an offer is always taken, since it goes only to a bank with room
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      claimed <= '0;
    end else begin
      valid <= (valid & ~free_mask) | write;
      claimed <= (claimed | offer_first) & ~free_mask & ~write;
    end
  end

  // NEXT CANDIDATES
  // Without a post the candidates are the lowest entries that are free or freed in
  // this cycle. After a granted post of n entries the list moves on by n: the
  // untaken candidates come first, then the lowest entries beyond them, so the
  // second post cycle of a band finds its entries. The post count only selects
  // between ready lists, which keeps it off the prefix path.
  logic [FB_ENTRIES-1:0] free_now;
  logic [FB_ENTRIES-1:0] free_left;
  logic [FB_ENTRIES-1:0][8:0] count_now;
  logic [FB_ENTRIES-1:0][8:0] count_left;
  logic [FB_ENTRIES-1:0][8:0] before_now;
  logic [FB_ENTRIES-1:0][8:0] before_left;
  logic [7:0][FB_ENTRIES-1:0] cand_now;
  logic [7:0][FB_ENTRIES-1:0] cand_left;
  logic [FB_ENTRIES-1:0] union_now;
  logic posted;

  assign free_now = ~valid | free_mask;
  assign free_left = free_now & ~cand_union;
  assign count_now = prefix_counts(free_now);
  assign count_left = prefix_counts(free_left);
  assign posted = post_grant & (|post_valid);

  always_comb begin
    before_now[0] = 9'd1;
    before_left[0] = 9'd1;
    for (int e = 1; e < FB_ENTRIES; e++) begin
      before_now[e] = count_now[e - 1];
      before_left[e] = count_left[e - 1];
    end
    for (int e = 0; e < FB_ENTRIES; e++) begin
      for (int k = 0; k < 8; k++) begin
        cand_now[k][e] = free_now[e] & before_now[e][k] & ~before_now[e][k + 1];
        cand_left[k][e] = free_left[e] & before_left[e][k] & ~before_left[e][k + 1];
      end
      union_now[e] = free_now[e] & ~before_now[e][8];
    end
  end

  // list of sixteen: this cycle's candidates, then the next ones
  logic [15:0][FB_ENTRIES-1:0] cand_list;
  logic [15:0] ok_list;
  logic [8:0] taken;                        // one-hot post count
  logic [7:0][FB_ENTRIES-1:0] cand_moved;
  logic [7:0] ok_moved;
  logic [FB_ENTRIES-1:0] union_moved;

  assign cand_list = {cand_left, cand};
  assign ok_list = {count_left[FB_ENTRIES - 1][8:1], cand_ok};

  always_comb begin
    taken[0] = ~need[0];
    for (int j = 1; j < 8; j++) begin
      taken[j] = need[j - 1] & ~need[j];
    end
    taken[8] = need[7];
    union_moved = '0;
    for (int k = 0; k < 8; k++) begin
      cand_moved[k] = '0;
      ok_moved[k] = 1'b0;
      for (int j = 0; j < 9; j++) begin
        cand_moved[k] = cand_moved[k] | ({FB_ENTRIES{taken[j]}} & cand_list[k + j]);
        ok_moved[k] = ok_moved[k] | (taken[j] & ok_list[k + j]);
      end
      union_moved = union_moved | cand_moved[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand <= '0;
      cand_ok <= '0;
      cand_union <= '0;
    end else if (posted) begin
      cand <= cand_moved;
      cand_ok <= ok_moved;
      cand_union <= union_moved;
    end else begin
      cand <= cand_now;
      cand_ok <= count_now[FB_ENTRIES - 1][8:1];
      cand_union <= union_now;
    end
  end

  // STATUS
  logic [4:0] occupancy_now;
  logic [4:0] occupancy;

  always_comb begin
    occupancy_now = 5'd0;
    free_count = 5'd0;
    slot_busy = 2'b00;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      occupancy_now = occupancy_now + 5'(valid[e]);
      free_count = free_count + {4'd0, ~valid[e]};
      slot_busy[0] = slot_busy[0] | (valid[e] & ~tile[e][10]);
      slot_busy[1] = slot_busy[1] | (valid[e] & tile[e][10]);
    end
  end

  always_comb begin
    post_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      post_count = post_count + 4'(post_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 5'd0;
      over_half <= 1'b0;
      peak <= 5'd0;
    end else begin
      occupancy <= occupancy_now;
      over_half <= occupancy_now > 5'(FB_ENTRIES / 2);
      if (peak_clear) begin
        peak <= 5'd0;
      end else if (occupancy > peak) begin
        peak <= occupancy;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (write & valid) == '0);
  assert property (@(posedge clk) disable iff (rst) (free_mask & ~valid) == '0);
  assert property (@(posedge clk) disable iff (rst) offer_valid |-> bank_free[offer_bank]);

  // posts refused while the buffer has room for them are granted a cycle later
  assert property (@(posedge clk) disable iff (rst)
    (!post_grant && free_count >= 5'(post_count)) |=> post_grant);

endmodule
