// Winner
//
// Keeps the least forward and backward costs over a block's candidates. The
// running minimum and the lanes of a slot are compared pairwise in parallel,
// and the earliest of the least costs wins, so ties go to the lower schedule
// index. final_valid marks the cycle after the block's last slot, after which
// the minimum restarts at 0xFFFF.
module mcdi_winner #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        winner_valid,
  input  logic        winner_last,
  input  logic [15:0] lane_cost_fwd [LANES],
  input  logic [15:0] lane_cost_bwd [LANES],
  input  logic [15:0] lane_vector [LANES],
  input  logic [15:0] lane_vector_clamped [LANES],
  input  logic [7:0]  lane_prev_offset [LANES],
  input  logic [7:0]  lane_next_offset [LANES],
  output logic        final_valid,
  output logic [15:0] fwd,
  output logic [15:0] bwd,
  output logic [15:0] fwd_cost,
  output logic [15:0] bwd_cost,
  output logic [15:0] fwd_clamped,
  output logic [7:0]  fwd_prev_offset,
  output logic [7:0]  fwd_next_offset
);

  localparam int ENTRIES = LANES + 1;

  // entry 0 is the running minimum, entry 1 + lane a lane of the slot
  logic [15:0] cost_f [ENTRIES];
  logic [15:0] cost_b [ENTRIES];
  logic [47:0] payload_f [ENTRIES];
  logic [15:0] payload_b [ENTRIES];
  logic [ENTRIES-1:0] wins_f;
  logic [ENTRIES-1:0] wins_b;
  logic [15:0] next_fwd_cost;
  logic [15:0] next_bwd_cost;
  logic [47:0] next_payload_f;
  logic [15:0] next_bwd;

  always_comb begin
    cost_f[0] = fwd_cost;
    cost_b[0] = bwd_cost;
    payload_f[0] = {fwd, fwd_clamped, fwd_prev_offset, fwd_next_offset};
    payload_b[0] = bwd;
    for (int lane = 0; lane < LANES; lane++) begin
      cost_f[lane + 1] = lane_cost_fwd[lane];
      cost_b[lane + 1] = lane_cost_bwd[lane];
      payload_f[lane + 1] = {lane_vector[lane], lane_vector_clamped[lane], lane_prev_offset[lane], lane_next_offset[lane]};
      payload_b[lane + 1] = lane_vector[lane];
    end
  end

  // an entry wins when it is below every earlier entry and not above any later one
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wins_f[i] = 1'b1;
      wins_b[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          wins_f[i] = wins_f[i] && (cost_f[i] < cost_f[j]);
          wins_b[i] = wins_b[i] && (cost_b[i] < cost_b[j]);
        end else if (j > i) begin
          wins_f[i] = wins_f[i] && (cost_f[i] <= cost_f[j]);
          wins_b[i] = wins_b[i] && (cost_b[i] <= cost_b[j]);
        end
      end
    end
  end

  always_comb begin
    next_fwd_cost = 16'h0000;
    next_bwd_cost = 16'h0000;
    next_payload_f = 48'h0;
    next_bwd = 16'h0000;
    for (int i = 0; i < ENTRIES; i++) begin
      next_fwd_cost = next_fwd_cost | (wins_f[i] ? cost_f[i] : 16'h0000);
      next_payload_f = next_payload_f | (wins_f[i] ? payload_f[i] : 48'h0);
      next_bwd_cost = next_bwd_cost | (wins_b[i] ? cost_b[i] : 16'h0000);
      next_bwd = next_bwd | (wins_b[i] ? payload_b[i] : 16'h0000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      fwd_cost <= 16'hFFFF;
      bwd_cost <= 16'hFFFF;
    end else begin
      final_valid <= winner_valid && winner_last;
      if (final_valid) begin
        fwd_cost <= 16'hFFFF;
        bwd_cost <= 16'hFFFF;
      end else if (winner_valid) begin
        fwd_cost <= next_fwd_cost;
        bwd_cost <= next_bwd_cost;
      end
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_payload_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (winner_valid),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      {fwd, fwd_clamped, fwd_prev_offset, fwd_next_offset} <= next_payload_f;
      bwd <= next_bwd;
    end
  end else begin : g_payload_free
    always_ff @(posedge clk) begin
      if (winner_valid) begin
        {fwd, fwd_clamped, fwd_prev_offset, fwd_next_offset} <= next_payload_f;
        bwd <= next_bwd;
      end
    end
  end

endmodule
