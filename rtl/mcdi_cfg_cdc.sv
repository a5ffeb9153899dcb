// Start handshake and status return between the fabric and core clocks
//
// An accepted START raises a request that the core sees through a
// synchronizer. When idle, the core captures the fabric's shadow, raises its
// acknowledge, and starts the field two cycles after it sees the request fall.
// Status returns as a synchronized idle flag and a done toggle, whose edge
// also loads the block count. Each side samples the other's reset level
// through a two-stage synchronizer and abandons a handshake that it cuts.
module mcdi_cfg_cdc (
  input  logic        test_mode,
  input  logic        scan_en,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        start_request,
  input  logic [6:0]  shadow_width,
  input  logic [6:0]  shadow_height,
  input  logic        shadow_parity,
  input  logic [15:0] shadow_global,
  input  logic [7:0]  shadow_still,
  input  logic [7:0]  shadow_agree,
  input  logic [15:0] shadow_cost,
  output logic        pending,
  output logic        busy,
  output logic        core_in_reset,
  output logic        abort_event,
  output logic        done_event,
  output logic [13:0] blocks,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_async_n,
  input  logic        core_rst_sync_n,
  input  logic        core_idle,
  input  logic        field_ending,
  input  logic [13:0] field_count,
  output logic        cfg_start,
  output logic [6:0]  cfg_width,
  output logic [6:0]  cfg_height,
  output logic        cfg_parity,
  output logic [15:0] cfg_global,
  output logic [7:0]  cfg_still,
  output logic [7:0]  cfg_agree,
  output logic [15:0] cfg_cost
);

  logic        request;
  logic        acknowledge;
  logic        settle;
  logic        done_toggle;
  logic [13:0] done_blocks;

  logic core_running_seen;
  logic fab_running;
  logic core_reset_late;
  logic acknowledge_seen;
  logic idle_seen;
  logic busy_last;
  logic done_seen;
  logic done_seen_last;
  logic handed_over;
  logic field_open;

  logic fab_reset_clear_n;
  logic fab_running_seen;
  logic request_seen;
  logic accept;
  logic cfg_clk;

  // fabric side synchronizers
  // The core reset's level is sampled like any other signal, so every fabric
  // register sees its assertion in the same fab_clk cycle.
  mcdi_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_level (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_rst_async_n),
    .q     (core_running_seen)
  );

  mcdi_sync u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  mcdi_sync #(
    .RESET_VALUE (1'b1)
  ) u_idle_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_idle),
    .q     (idle_seen)
  );

  mcdi_sync u_done_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  assign core_in_reset = ~core_running_seen;
  assign busy = ~idle_seen;
  assign done_event = done_seen ^ done_seen_last;
  assign handed_over = pending & ~request & ~acknowledge_seen & ~start_request & ~core_in_reset;

  // A running field is judged one cycle after the core reset is seen. The
  // done toggle changes before the reset pin falls and has one stage fewer,
  // so a field that completed shows its done by then and is not aborted.
  assign abort_event = (core_in_reset & pending) | (core_reset_late & field_open & ~done_event);

  // request and pending
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (core_in_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
      pending <= 1'b1;
    end else begin
      if (acknowledge_seen) begin
        request <= 1'b0;
      end
      if (~request & ~acknowledge_seen) begin
        pending <= 1'b0;
      end
    end
  end

  // field handed to the core and not yet ended
  // A field that runs on through a fabric reset is picked up by its busy.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      core_reset_late <= 1'b0;
      busy_last <= 1'b0;
      field_open <= 1'b0;
    end else begin
      core_reset_late <= core_in_reset;
      busy_last <= busy;
      if (handed_over | (busy & ~busy_last)) begin
        field_open <= 1'b1;
      end else if (done_event | core_reset_late) begin
        field_open <= 1'b0;
      end
    end
  end

  // block count
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      done_seen_last <= 1'b0;
      blocks <= 14'd0;
    end else begin
      done_seen_last <= done_seen;
      if (done_event) begin
        blocks <= done_blocks;
      end
    end
  end

  // fabric reset level for the core
  // A register, not the pin, so that the crossing starts at a fab_clk edge.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  // core side synchronizers
  mcdi_reset_sync u_fab_reset_copy (
    .clk        (core_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_reset_clear_n)
  );

  mcdi_sync u_fab_reset_level (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (fab_running),
    .q     (fab_running_seen)
  );

  mcdi_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (request),
    .q     (request_seen)
  );

  // acknowledge and start
  assign accept = request_seen & core_idle & fab_running_seen & ~acknowledge & ~settle & ~cfg_start;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      acknowledge <= 1'b0;
      settle <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      if (~fab_running_seen) begin
        acknowledge <= 1'b0;
      end else if (accept) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
      settle <= acknowledge & ~request_seen & fab_running_seen;
      cfg_start <= settle & fab_running_seen;
    end
  end

  // done toggle and block count
  // Only a fabric reset clears them, together with the fabric's synchronizer,
  // so a core reset after the field's last transfer keeps its done.
  always_ff @(posedge core_clk or negedge fab_reset_clear_n) begin
    if (!fab_reset_clear_n) begin
      done_toggle <= 1'b0;
      done_blocks <= 14'd0;
    end else if (field_ending) begin
      done_toggle <= ~done_toggle;
      done_blocks <= field_count;
    end
  end

  // configuration capture
  // The shadow is still from START to the end of the handshake, so it is
  // taken as it stands when the core accepts the request.
  mcdi_clock_gate u_cfg_gate (
    .clk     (core_clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_width <= shadow_width;
    cfg_height <= shadow_height;
    cfg_parity <= shadow_parity;
    cfg_global <= shadow_global;
    cfg_still <= shadow_still;
    cfg_agree <= shadow_agree;
    cfg_cost <= shadow_cost;
  end

endmodule
