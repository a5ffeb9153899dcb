// Winner
//
// Keeps the least forward and backward costs over a block's candidates. The
// lanes of a slot are taken in lane order after the running minimum, and only
// a strictly lower cost replaces it, so ties go to the lower schedule index.
// final_valid marks the cycle after the block's last slot.
module mcdi_winner #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        winner_valid,
  input  logic        winner_first,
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

  logic [15:0] next_fwd;
  logic [15:0] next_bwd;
  logic [15:0] next_fwd_cost;
  logic [15:0] next_bwd_cost;
  logic [15:0] next_fwd_clamped;
  logic [7:0]  next_fwd_prev_offset;
  logic [7:0]  next_fwd_next_offset;

  always_comb begin
    if (winner_first) begin
      next_fwd_cost = 16'hFFFF;
      next_bwd_cost = 16'hFFFF;
    end else begin
      next_fwd_cost = fwd_cost;
      next_bwd_cost = bwd_cost;
    end
    next_fwd = fwd;
    next_bwd = bwd;
    next_fwd_clamped = fwd_clamped;
    next_fwd_prev_offset = fwd_prev_offset;
    next_fwd_next_offset = fwd_next_offset;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_cost_fwd[lane] < next_fwd_cost) begin
        next_fwd_cost = lane_cost_fwd[lane];
        next_fwd = lane_vector[lane];
        next_fwd_clamped = lane_vector_clamped[lane];
        next_fwd_prev_offset = lane_prev_offset[lane];
        next_fwd_next_offset = lane_next_offset[lane];
      end
      if (lane_cost_bwd[lane] < next_bwd_cost) begin
        next_bwd_cost = lane_cost_bwd[lane];
        next_bwd = lane_vector[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= winner_valid && winner_last;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_valid) begin
      fwd <= next_fwd;
      bwd <= next_bwd;
      fwd_cost <= next_fwd_cost;
      bwd_cost <= next_bwd_cost;
      fwd_clamped <= next_fwd_clamped;
      fwd_prev_offset <= next_fwd_prev_offset;
      fwd_next_offset <= next_fwd_next_offset;
    end
  end

endmodule
