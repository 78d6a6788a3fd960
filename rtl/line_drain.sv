// Reads decoded groups into drain registers and sends their tiles in order.
module line_drain (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // slot control
  input  logic drain_start,
  input  logic drain_start_slot,
  output logic drain_busy,                  // groups of the slot still to read
  output logic [7:0] drain_count,           // groups read so far

  // group read
  output logic drain_req,
  output logic drain_slot,
  output logic [6:0] drain_group,
  input  logic drain_grant,

  // stage M data
  input  logic m_drain,
  input  logic [7:0][63:0] m_data,

  // line output
  input  logic line_out_ready,
  output logic line_out_valid,
  output logic [63:0] line_out_data,
  output logic line_out_last
);

  // GROUP READS
  // A group read is made while up to five tiles still wait, so that at full
  // output rate the group lands just as the last tile leaves. Once the sink
  // has refused a tile of the current group, the read waits until two tiles
  // are left, since a slower sink would still hold tiles when the group lands.
  // A group that lands on waiting tiles is dropped and read again, and
  // drain_count counts landed groups only, so that fill never overwrites a
  // group not yet kept.
  logic armed;                              // groups of the slot still to read
  logic read_pending;
  logic held;                               // drain registers hold tiles to send
  logic [6:0] held_group;                   // group of the read in flight
  logic [6:0] sent_group;                   // group in the drain registers
  logic [6:0] next_group;
  logic [2:0] send_index;
  logic land;
  logic drop;
  logic count_clk;
  logic next_clk;
  logic sink_refused;                       // the sink refused a tile since the last landing
  logic early_read;

  assign drain_busy = armed | read_pending;
  assign drain_group = next_group;
  assign early_read = ~sink_refused & (send_index >= 3'd3);
  assign drain_req = armed & ~read_pending & (~held | early_read | (send_index >= 3'd6));

  clock_gate u_cg_count (
    .clk(clk),
    .enable(drain_start | land | rst),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      drain_count <= 8'd0;
    end else if (drain_start) begin
      drain_count <= 8'd0;
    end else begin
      drain_count <= drain_count + 8'd1;
    end
  end

  clock_gate u_cg_next (
    .clk(clk),
    .enable(drain_start | drain_grant | drop | rst),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_group <= 7'd0;
    end else if (drain_start) begin
      next_group <= 7'd0;
    end else if (drop) begin
      next_group <= held_group;
    end else begin
      next_group <= next_group + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      drain_slot <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (drain_start) begin
        armed <= 1'b1;
        drain_slot <= drain_start_slot;
      end else if (drop) begin
        armed <= 1'b1;
      end else if (drain_grant && next_group == 7'd127) begin
        armed <= 1'b0;
      end
      if (drain_grant) begin
        read_pending <= 1'b1;
      end else if (m_drain) begin
        read_pending <= 1'b0;
      end
    end
  end

  // DRAIN REGISTERS
  logic [7:0][63:0] drain_data;
  logic data_clk;

  clock_gate u_cg_data (
    .clk(clk),
    .enable(land),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    drain_data <= m_data;
    sent_group <= held_group;
  end

  logic group_clk;

  clock_gate u_cg_group (
    .clk(clk),
    .enable(drain_grant),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    held_group <= next_group;
  end

  // SEND ORDER
  // tile j = 8q + k of group (i, q) sits in bank (i + k) mod 8
  logic [2:0] send_bank;
  logic push;
  logic [63:0] push_data;
  logic push_last;
  logic skid_ready;

  assign push = held & skid_ready;
  assign push_data = drain_data[send_bank];
  assign push_last = (sent_group == 7'd127) & (send_index == 3'd7);
  assign land = m_drain & (~held | (push & (send_index == 3'd7)));
  assign drop = m_drain & ~land;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      send_index <= 3'd0;
      send_bank <= 3'd0;
    end else if (land) begin
      held <= 1'b1;
      send_index <= 3'd0;
      send_bank <= held_group[4:2];
    end else if (push) begin
      held <= send_index != 3'd7;
      send_index <= send_index + 3'd1;
      send_bank <= send_bank + 3'd1;
    end
  end

  // OUTPUT BUFFER
  // The output register and three spare entries. A group read waits on reserved
  // writes and fill for up to three cycles, and the spares carry a sink that
  // takes a tile every other cycle across that wait.
  localparam int SPARES = 3;
  logic out_valid;
  logic [1:0] spare_count;
  logic [SPARES-1:0][63:0] spare_data;
  logic [SPARES-1:0] spare_last;
  logic out_load;
  logic shift;
  logic push_spare;
  logic [1:0] push_slot;
  logic out_clk;

  assign skid_ready = spare_count != 2'(SPARES);
  assign line_out_valid = out_valid & ~rst;
  assign out_load = ~out_valid | line_out_ready;
  assign shift = out_load & (spare_count != 2'd0);
  assign push_spare = push & ~(out_load & (spare_count == 2'd0));
  assign push_slot = spare_count - 2'(shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= (spare_count != 2'd0) | push;
      end
      spare_count <= spare_count - 2'(shift) + 2'(push_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sink_refused <= 1'b0;
    end else if (out_valid && !line_out_ready) begin
      sink_refused <= 1'b1;
    end else if (land) begin
      sink_refused <= 1'b0;
    end
  end

  clock_gate u_cg_out (
    .clk(clk),
    .enable(out_load & ((spare_count != 2'd0) | push)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_count != 2'd0) begin
      line_out_data <= spare_data[0];
    end else begin
      line_out_data <= push_data;
    end
  end

  // the last flag is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      line_out_last <= 1'b0;
    end else if (out_load && (spare_count != 2'd0 || push)) begin
      line_out_last <= (spare_count != 2'd0) ? spare_last[0] : push_last;
    end
  end

  // spare k takes spare k + 1 on a shift, or the pushed tile at the free end
  for (genvar k = 0; k < SPARES; k++) begin : g_spare
    logic load_next;
    logic load_push;
    logic [63:0] next_data;
    logic next_last;
    logic spare_clk;

    assign load_push = push_spare & (push_slot == 2'(k));
    if (k < SPARES - 1) begin : g_shift
      assign load_next = shift & (spare_count > 2'(k + 1));
      assign next_data = spare_data[k + 1];
      assign next_last = spare_last[k + 1];
    end else begin : g_end
      assign load_next = 1'b0;
      assign next_data = push_data;
      assign next_last = push_last;
    end

    clock_gate u_cg_spare (
      .clk(clk),
      .enable(load_next | load_push),
      .test_enable(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      if (load_push) begin
        spare_data[k] <= push_data;
        spare_last[k] <= push_last;
      end else begin
        spare_data[k] <= next_data;
        spare_last[k] <= next_last;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) m_drain |-> read_pending);
  assert property (@(posedge clk) disable iff (rst) drain_start |-> !drain_busy);

endmodule
