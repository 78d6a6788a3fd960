// Check that no control output of the slice is unknown once its resets are released.
module control_x_monitor #(
  parameter int SETTLE_EDGES = 4   // reset synchronizer, output register and one spare edge
) (
  input logic clk_dec,
  input logic rst_dec_n,
  input logic clk_cfg,
  input logic rst_cfg_n,
  input logic line_in_ready,
  input logic line_out_valid,
  input logic line_out_last,
  input logic cfg_ack,
  input logic status_busy,
  input logic status_fail
);

  localparam int REPORTED = 10;    // failures printed in full

  int dec_edges = 0;       // clk_dec edges since rst_dec_n last rose
  int cfg_edges = 0;       // clk_cfg edges since both resets were released
  bit dec_reset_seen = 1'b0;
  bit cfg_reset_seen = 1'b0;
  int dec_checks = 0;
  int cfg_checks = 0;
  int failures = 0;

  // DECODER CLOCK OUTPUTS
  always @(posedge clk_dec) begin
    if (rst_dec_n !== 1'b1) begin
      dec_reset_seen = 1'b1;
      dec_edges = 0;
    end else if (dec_reset_seen) begin
      dec_edges++;
    end
    if (dec_reset_seen && dec_edges > SETTLE_EDGES) begin
      dec_checks++;
      if ($isunknown({line_in_ready, line_out_valid, line_out_last})) begin
        failures++;
        if (failures <= REPORTED) begin
          $error("control x: line_in_ready %b line_out_valid %b line_out_last %b at %0t",
                 line_in_ready, line_out_valid, line_out_last, $realtime);
        end
      end
    end
  end

  // REGISTER CLOCK OUTPUTS
  // The status levels come from clk_dec registers, so both resets must be over.
  always @(posedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1) begin
      cfg_reset_seen = 1'b1;
    end
    if (rst_cfg_n !== 1'b1 || !dec_reset_seen || dec_edges == 0) begin
      cfg_edges = 0;
    end else if (cfg_reset_seen) begin
      cfg_edges++;
    end
    if (cfg_reset_seen && cfg_edges > SETTLE_EDGES) begin
      cfg_checks++;
      if ($isunknown({cfg_ack, status_busy, status_fail})) begin
        failures++;
        if (failures <= REPORTED) begin
          $error("control x: cfg_ack %b status_busy %b status_fail %b at %0t",
                 cfg_ack, status_busy, status_fail, $realtime);
        end
      end
    end
  end

  // SUMMARY
  final begin
    if (failures == 0 && dec_checks > 0 && cfg_checks > 0) begin
      $display("CONTROL X PASS: %0d clk_dec and %0d clk_cfg edges checked", dec_checks, cfg_checks);
    end else begin
      $display("CONTROL X FAIL: %0d unknown outputs, %0d clk_dec and %0d clk_cfg edges checked",
               failures, dec_checks, cfg_checks);
    end
  end

endmodule

bind fec_slice_tb control_x_monitor u_control_x_monitor (.*);
