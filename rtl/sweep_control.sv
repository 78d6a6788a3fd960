// Slot states, sweeps and decode read pointers of the slice.
module sweep_control
  import fec_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [2:0] iterations,
  input  logic drop,                        // the engines refused a decode chunk
  input  logic post_wait,                   // the flip buffer refused posts

  // engines
  input  logic engines_idle,
  input  logic report_valid,
  input  logic [7:0] report_fail,
  input  logic [7:0][1:0] report_flips,

  // decode reads
  output logic dec_req,
  output logic dec_dir,
  output logic [4:0] dec_band,
  output logic [1:0] dec_chunk,
  output logic dec_slot,
  input  logic dec_grant,
  input  logic m_dec,
  input  logic [4:0] m_band,
  input  logic [1:0] m_chunk,

  // fill
  input  logic fill_grant,
  input  logic fill_slot,
  input  logic [6:0] fill_group,
  output logic fill_writable,

  // drain
  input  logic drain_busy,
  input  logic [7:0] drain_count,
  input  logic drain_grant,
  input  logic drain_slot,
  output logic drain_start,
  output logic drain_start_slot,

  // pending work of each slot
  input  logic [1:0] slot_busy,
  input  logic [1:0] slot_wb_busy,

  // counters
  output logic flips_valid,
  output logic [4:0] flips,
  output logic block_done,
  output logic block_failed,
  output logic busy,

  // flip-buffer figures for the posting check
  input  logic [4:0] free_count,
  input  logic [3:0] post_count
);

  // DECODE SEQUENCE
  logic dec_active;
  logic dec_next;                           // slot of the next block to decode
  logic [1:0] iter_last;                    // iterations - 1
  logic [2:0] sweep;
  logic [7:0] read_ptr;
  logic [7:0] need_ptr;
  logic sweep_fail;
  logic dec_start;
  logic sweep_end;
  logic last_sweep;
  logic band_fail;

  slot_state_t slot_state [2];

  assign dec_start = ~dec_active & (slot_state[dec_next] == SLOT_FULL) & engines_idle;

  // the next sweep reads only after every chunk entered the engines and every post was granted
  assign sweep_end = dec_active & need_ptr[7] & engines_idle;
  assign last_sweep = (sweep[2:1] == iter_last) & sweep[0];
  assign band_fail = report_valid & (|report_fail);

  assign dec_req = dec_active & ~read_ptr[7];
  assign dec_dir = sweep[0];
  assign dec_band = read_ptr[6:2];
  assign dec_chunk = read_ptr[1:0];
  assign busy = dec_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_active <= 1'b0;
      dec_next <= 1'b0;
      dec_slot <= 1'b0;
      iter_last <= 2'd3;
      sweep <= 3'd0;
      sweep_fail <= 1'b0;
    end else if (dec_start) begin
      dec_active <= 1'b1;
      dec_next <= ~dec_next;
      dec_slot <= dec_next;
      iter_last <= 2'(iterations - 3'd1);
      sweep <= 3'd0;
      sweep_fail <= 1'b0;
    end else if (sweep_end) begin
      dec_active <= ~last_sweep;
      sweep <= sweep + 3'd1;
      sweep_fail <= 1'b0;
    end else begin
      sweep_fail <= sweep_fail | band_fail;
    end
  end

  // READ POINTERS
  // When the engines refuse a chunk, every decode chunk short of the engine input
  // registers is dropped, so the read pointer goes back to the chunk they need next.
  logic need_step;
  logic read_clk;
  logic need_clk;

  assign need_step = m_dec & ~drop;

  clock_gate u_cg_read (
    .clk(clk),
    .enable(dec_start | sweep_end | drop | dec_grant | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst || dec_start || sweep_end) begin
      read_ptr <= 8'd0;
    end else if (drop) begin
      read_ptr <= need_ptr;
    end else begin
      read_ptr <= read_ptr + 8'd1;
    end
  end

  clock_gate u_cg_need (
    .clk(clk),
    .enable(dec_start | sweep_end | need_step | rst),
    .test_enable(scan_en),
    .gated_clk(need_clk)
  );

  always_ff @(posedge need_clk) begin
    if (rst || dec_start || sweep_end) begin
      need_ptr <= 8'd0;
    end else begin
      need_ptr <= need_ptr + 8'd1;
    end
  end

  // REPORTS
  logic [4:0] band_flips;

  always_comb begin
    band_flips = 5'd0;
    for (int e = 0; e < 8; e++) begin
      band_flips = band_flips + 5'(report_flips[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flips_valid <= 1'b0;
      flips <= 5'd0;
      block_done <= 1'b0;
      block_failed <= 1'b0;
    end else begin
      flips_valid <= report_valid;
      flips <= report_valid ? band_flips : 5'd0;
      block_done <= sweep_end & last_sweep;
      block_failed <= sweep_end & last_sweep & (sweep_fail | band_fail);
    end
  end

  // SLOT STATES
  logic drain_next;                         // slot of the next block to drain
  logic [1:0] fill_seen;                    // a fill group went into the draining slot

  assign drain_start = ~drain_busy
                     & (slot_state[drain_next] == SLOT_DONE)
                     & ~slot_busy[drain_next]
                     & ~slot_wb_busy[drain_next];
  assign drain_start_slot = drain_next;

  // a group goes into a draining slot once drain has read that group
  always_comb begin
    case (slot_state[fill_slot])
      SLOT_EMPTY: fill_writable = 1'b1;
      SLOT_FILLING: fill_writable = 1'b1;
      SLOT_DRAINING: fill_writable = drain_count > {1'b0, fill_group};
      default: fill_writable = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_next <= 1'b0;
    end else if (drain_start) begin
      drain_next <= ~drain_next;
    end
  end

  logic [1:0] fill_hit;
  logic fill_last;

  assign fill_hit = {fill_grant & fill_slot, fill_grant & ~fill_slot};
  assign fill_last = fill_group == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state[0] <= SLOT_EMPTY;
      slot_state[1] <= SLOT_EMPTY;
      fill_seen <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (slot_state[s])
          SLOT_EMPTY, SLOT_FILLING: begin
            if (fill_hit[s]) begin
              slot_state[s] <= fill_last ? SLOT_FULL : SLOT_FILLING;
            end
          end
          SLOT_FULL: begin
            if (dec_start && dec_next == 1'(s)) begin
              slot_state[s] <= SLOT_DECODING;
            end
          end
          SLOT_DECODING: begin
            if (sweep_end && last_sweep && dec_slot == 1'(s)) begin
              slot_state[s] <= SLOT_DONE;
            end
          end
          SLOT_DONE: begin
            if (drain_start && drain_next == 1'(s)) begin
              slot_state[s] <= SLOT_DRAINING;
            end
          end
          SLOT_DRAINING: begin
            if (!drain_busy) begin
              if (fill_hit[s] && fill_last) begin
                slot_state[s] <= SLOT_FULL;
              end else if (fill_hit[s] || fill_seen[s]) begin
                slot_state[s] <= SLOT_FILLING;
              end else begin
                slot_state[s] <= SLOT_EMPTY;
              end
              fill_seen[s] <= 1'b0;
            end else if (fill_hit[s]) begin
              fill_seen[s] <= 1'b1;
            end
          end
          default: begin
            slot_state[s] <= SLOT_EMPTY;
          end
        endcase
      end
    end
  end

  // a slot is never filled or drained while it has flips or write-backs
  for (genvar s = 0; s < 2; s++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (rst)
      (fill_hit[s] || (drain_grant && drain_slot == 1'(s))) |-> !slot_busy[s] && !slot_wb_busy[s]);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) m_dec |-> {m_band, m_chunk} == need_ptr[6:0]);
  assert property (@(posedge clk) disable iff (rst) read_ptr >= need_ptr);

  // Posting bound: a band's posts are all granted within POST_BOUND cycles of its
  // last chunk read, unless the buffer lacked room for some refused post meanwhile.
  // These registers feed only the assertion, and synthesis removes them.
  logic [15:0] check_cycle;
  logic [7:0][15:0] band_time;
  logic [7:0] band_contended;
  logic [2:0] band_head;
  logic [2:0] band_tail;
  logic [3:0] band_count;
  logic last_chunk_in;
  logic contention;
  logic [15:0] band_age;

  assign last_chunk_in = m_dec & ~drop & (m_chunk == 2'd3);
  assign contention = post_wait & (free_count < 5'(post_count));
  assign band_age = check_cycle - band_time[band_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_cycle <= 16'd0;
      band_contended <= '0;
      band_head <= 3'd0;
      band_tail <= 3'd0;
      band_count <= 4'd0;
    end else begin
      check_cycle <= check_cycle + 16'd1;
      if (contention) begin
        band_contended <= '1;
      end
      if (last_chunk_in) begin
        band_time[band_tail] <= check_cycle;
        band_contended[band_tail] <= 1'b0;
        band_tail <= band_tail + 3'd1;
      end
      if (report_valid) begin
        band_head <= band_head + 3'd1;
      end
      band_count <= band_count + 4'(last_chunk_in) - 4'(report_valid);
    end
  end

  // the chunk read presented in cycle t enters the engines at the end of cycle t + 3
  assert property (@(posedge clk) disable iff (rst)
    report_valid |-> band_count != 4'd0 && (band_contended[band_head] || band_age <= 16'(POST_BOUND - 3)));
  assert property (@(posedge clk) disable iff (rst) band_count < 4'd8);

endmodule
