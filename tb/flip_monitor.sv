// Measures posting latency, flip-buffer full cycles and engine refusals of the slice.
`timescale 1ns/1ps

module flip_monitor
  import fec_slice_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic a_dec,                        // decode read presented to the banks
  input logic [4:0] a_band,
  input logic [1:0] a_chunk,
  input logic m_dec,
  input logic [4:0] m_band,
  input logic [1:0] m_chunk,
  input logic drop,
  input logic post_wait,
  input logic [7:0] post_valid,
  input logic report_valid,                 // second post cycle of a band granted
  input logic [4:0] free_count,
  input logic [3:0] post_count,
  input logic full
);

  typedef struct {
    longint read_cycle;                     // last chunk read presented
    longint post_cycle;                     // last granted post, -1 before the first
    bit contended;
  } band_t;

  band_t bands [$];
  longint cycle = 0;
  bit [3:1] read_last;                      // last chunk read presented k cycles ago
  logic [3:1][4:0] read_band;
  bit [3:1] contended_before;
  bit contended_now;
  band_t band;
  int latency;

  initial begin
    fec_slice_tb.flip_monitor_on = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      bands.delete();
      read_last = '0;
      contended_before = '0;
    end else begin

      // WHOLE-RUN COUNTS
      if (full === 1'b1) begin
        fec_slice_tb.flip_full_cycles++;
      end
      if (drop === 1'b1) begin
        fec_slice_tb.engine_refusals++;
      end
      if (post_wait === 1'b1) begin
        fec_slice_tb.post_wait_cycles++;
      end

      // CONTENTION
      // The same rule as the RTL's posting check: posts refused while the buffer lacks room for them.
      contended_now = post_wait === 1'b1 && free_count < 5'(post_count);
      if (contended_now) begin
        foreach (bands[n]) begin
          bands[n].contended = 1'b1;
        end
      end

      // POSTS OF THE OLDEST BAND
      if (post_wait === 1'b0 && post_valid != 8'd0) begin
        if (bands.size() == 0) begin
          report_error("flip monitor: posts granted with no band in the engines");
        end else begin
          bands[0].post_cycle = cycle;
        end
      end
      if (report_valid === 1'b1) begin
        if (bands.size() == 0) begin
          report_error("flip monitor: band report with no band in the engines");
        end else begin
          band = bands.pop_front();
          if (band.post_cycle < 0) begin
            fec_slice_tb.flip_bands_unposted++;
          end else begin
            latency = int'(band.post_cycle - band.read_cycle);
            if (band.contended) begin
              fec_slice_tb.flip_bands_contended++;
              if (latency > fec_slice_tb.post_latency_contended_max) begin
                fec_slice_tb.post_latency_contended_max = latency;
              end
            end else begin
              fec_slice_tb.flip_bands_measured++;
              if (latency > fec_slice_tb.post_latency_max) begin
                fec_slice_tb.post_latency_max = latency;
              end
              if (latency > fec_slice_tb.post_latency_case_max) begin
                fec_slice_tb.post_latency_case_max = latency;
              end
            end
          end
        end
      end

      // LAST CHUNK INTO THE ENGINES
      // Stage M is three cycles after the read was presented, whatever the traffic.
      if (m_dec === 1'b1 && drop === 1'b0 && m_chunk == 2'd3) begin
        if (!read_last[3] || read_band[3] != m_band) begin
          report_error($sformatf("flip monitor: last chunk of band %0d in stage M without its read three cycles before",
                                 m_band));
        end
        band.read_cycle = cycle - 3;
        band.post_cycle = -1;
        band.contended = contended_now || contended_before != '0;
        bands.push_back(band);
      end

      read_last = {read_last[2:1], a_dec === 1'b1 && a_chunk == 2'd3};
      read_band = {read_band[2:1], a_band};
      contended_before = {contended_before[2:1], contended_now};
    end
  end

endmodule

// Sign-off builds the bench without this file, since its bench may not reach inside the design.
bind fec_slice flip_monitor u_flip_monitor (
  .clk          (clk_dec),
  .rst          (rst),
  .a_dec        (a_dec),
  .a_band       (a_band),
  .a_chunk      (a_chunk),
  .m_dec        (m_dec),
  .m_band       (m_band),
  .m_chunk      (m_chunk),
  .drop         (drop),
  .post_wait    (post_wait),
  .post_valid   (post_valid),
  .report_valid (report_valid[0]),
  .free_count   (free_count),
  .post_count   (post_count),
  .full         (&fb_valid)
);
