// Register port master that runs queued four-phase accesses and checks read data.
`timescale 1ns/1ps

module cfg_master
  import fec_slice_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [3:0]  address,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam real DRIVE_NS = 0.3;
  localparam int ACK_LIMIT = 2000;

  cfg_request_t current;
  string message = "";
  int edges = 0;
  bit abandoned = 1'b0;

  // Every access starts at a drive point, DRIVE_NS after a clk_cfg edge. A queued access
  // starts at the drive point where the previous one ended, the cycle after cfg_ack was
  // seen low, so accesses run back to back. A reset drops the request at once and the
  // access is abandoned.
  initial begin
    req = 1'b0;
    write = 1'b0;
    address = 4'h0;
    wdata = 32'h0;
    forever begin
      if (!rst_n) begin
        wait (rst_n);
      end else if (cfg_queue.size() == 0) begin
        cfg_busy = 1'b0;
        @(posedge clk);
        #(DRIVE_NS);
      end else begin
        cfg_busy = 1'b1;
        current = cfg_queue.pop_front();
        message = cfg_messages.pop_front();
        write = current.write;
        address = current.address;
        wdata = current.data;
        req = 1'b1;
        abandoned = 1'b0;

        // ACKNOWLEDGE
        edges = 0;
        while (!abandoned && ack !== 1'b1 && edges < ACK_LIMIT) begin
          @(posedge clk or negedge rst_n);
          if (!rst_n) begin
            abandoned = 1'b1;
          end else begin
            edges++;
          end
        end
        if (!abandoned && ack !== 1'b1) begin
          report_error($sformatf("no cfg_ack for %s of address %0d", current.write ? "write" : "read",
                                 current.address));
          cfg_stuck = 1'b1;
        end
        if (!abandoned) begin
          cfg_read_data = rdata;
          if (current.check && rdata !== current.expected) begin
            report_error($sformatf("%s: register %0d reads %0h, expected %0h", message, current.address,
                                   rdata, current.expected));
          end
          #(DRIVE_NS);
          abandoned = !rst_n;
        end
        req = 1'b0;
        // the bridge must have taken address and data while the request was open
        write = !current.write;
        address = ~current.address;
        wdata = ~current.data;

        // RELEASE
        edges = 0;
        while (!abandoned && ack !== 1'b0 && edges < ACK_LIMIT) begin
          @(posedge clk or negedge rst_n);
          if (!rst_n) begin
            abandoned = 1'b1;
          end else begin
            edges++;
          end
        end
        if (!abandoned && ack !== 1'b0) begin
          report_error($sformatf("cfg_ack stuck high after the access to address %0d", current.address));
          cfg_stuck = 1'b1;
        end
        if (abandoned) begin
          cfg_abandoned++;
          wait (rst_n);
        end else begin
          #(DRIVE_NS);
        end
        progress_cycle = dec_cycle;
      end
    end
  end

endmodule
