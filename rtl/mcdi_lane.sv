// Search lane
//
// Scores one candidate a slot: a row of eight pixels a cycle gives three sets
// of absolute differences (field n against n-1, n against n+1, n-1 against
// n+1), which three SAD trees add to their running sums over the four rows.
// The costs of the slot are registered after the last row (0xFFFF for an
// invalid candidate) with the candidate. Its clamped copy and that copy's
// region offsets come along, ready to be the next block's left predictor.
module mcdi_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] prev_row,
  input  logic [63:0] next_row,
  input  logic [63:0] cur_row,
  input  logic        slot_capture,
  input  logic [15:0] slot_vector,
  input  logic        slot_valid,
  input  logic [6:0]  limit_x,
  input  logic [6:0]  limit_y,
  input  logic        accumulate_first_early,
  input  logic        cost_load,
  output logic [15:0] cost_fwd,
  output logic [15:0] cost_bwd,
  output logic [15:0] vector,
  output logic [15:0] vector_clamped,
  output logic [7:0]  prev_offset,
  output logic [7:0]  next_offset
);

  // absolute differences
  logic [63:0] diff_fwd;
  logic [63:0] diff_bwd;
  logic [63:0] diff_cross;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    absolute_difference = (a > b) ? a - b : b - a;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      diff_fwd[8*k +: 8] <= absolute_difference(cur_row[8*k +: 8], next_row[8*k +: 8]);
      diff_bwd[8*k +: 8] <= absolute_difference(cur_row[8*k +: 8], prev_row[8*k +: 8]);
      diff_cross[8*k +: 8] <= absolute_difference(prev_row[8*k +: 8], next_row[8*k +: 8]);
    end
  end

  // running sums over the four rows, restarted at a slot's first row; each
  // lane keeps its own copy of that strobe to split its fanout
  logic accumulate_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_first <= 1'b0;
    end else begin
      accumulate_first <= accumulate_first_early;
    end
  end

  logic [12:0] sad_fwd;
  logic [12:0] sad_bwd;
  logic [12:0] sad_cross;
  logic [12:0] sum_fwd;
  logic [12:0] sum_bwd;
  logic [12:0] sum_cross;

  mcdi_sad_tree u_tree_fwd (
    .diff    (diff_fwd),
    .sum_in  (accumulate_first ? 13'd0 : sad_fwd),
    .sum_out (sum_fwd)
  );

  mcdi_sad_tree u_tree_bwd (
    .diff    (diff_bwd),
    .sum_in  (accumulate_first ? 13'd0 : sad_bwd),
    .sum_out (sum_bwd)
  );

  mcdi_sad_tree u_tree_cross (
    .diff    (diff_cross),
    .sum_in  (accumulate_first ? 13'd0 : sad_cross),
    .sum_out (sum_cross)
  );

  always_ff @(posedge clk) begin
    sad_fwd <= sum_fwd;
    sad_bwd <= sum_bwd;
    sad_cross <= sum_cross;
  end

  // candidate of the slot
  logic       in_schedule;
  logic [6:0] block_limit_x;
  logic [6:0] block_limit_y;

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_slot_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_capture),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      vector <= slot_vector;
      in_schedule <= slot_valid;
      block_limit_x <= limit_x;
      block_limit_y <= limit_y;
    end
  end else begin : g_slot_free
    always_ff @(posedge clk) begin
      if (slot_capture) begin
        vector <= slot_vector;
        in_schedule <= slot_valid;
        block_limit_x <= limit_x;
        block_limit_y <= limit_y;
      end
    end
  end

  // costs
  logic signed [7:0] dx;
  logic signed [7:0] dy;
  logic signed [7:0] clamped_dx;
  logic signed [7:0] clamped_dy;

  assign dx = vector[7:0];
  assign dy = vector[15:8];
  assign clamped_dx = (dx > 8'sd62) ? 8'sd62 : ((dx < -8'sd62) ? -8'sd62 : dx);
  assign clamped_dy = (dy > 8'sd5) ? 8'sd5 : ((dy < -8'sd5) ? -8'sd5 : dy);

  // both footprints inside the field: |dx| and |dy| within the block's
  // distance to the nearer edge
  logic [7:0] magnitude_x;
  logic [7:0] magnitude_y;
  logic       valid;

  assign magnitude_x = dx[7] ? -dx : dx;
  assign magnitude_y = dy[7] ? -dy : dy;
  assign valid = in_schedule && (magnitude_x <= {1'b0, block_limit_x}) && (magnitude_y <= {1'b0, block_limit_y});

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_cost_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (cost_load),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      cost_fwd <= valid ? {3'b000, sad_fwd} + {3'b000, sad_cross} : 16'hFFFF;
      cost_bwd <= valid ? {3'b000, sad_bwd} + {3'b000, sad_cross} : 16'hFFFF;
      vector_clamped <= {clamped_dy, clamped_dx};
      prev_offset <= -8'sd2 - clamped_dx;
      next_offset <= clamped_dx - 8'sd2;
    end
  end else begin : g_cost_free
    always_ff @(posedge clk) begin
      if (cost_load) begin
        cost_fwd <= valid ? {3'b000, sad_fwd} + {3'b000, sad_cross} : 16'hFFFF;
        cost_bwd <= valid ? {3'b000, sad_bwd} + {3'b000, sad_cross} : 16'hFFFF;
        vector_clamped <= {clamped_dy, clamped_dx};
        prev_offset <= -8'sd2 - clamped_dx;
        next_offset <= clamped_dx - 8'sd2;
      end
    end
  end

endmodule
