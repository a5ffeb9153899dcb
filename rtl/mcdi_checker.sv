// Consistency checker
//
// Labels a block once its right neighbour's winners are known: each final
// block labels the one before it in the row, and the last block of a row is
// labelled in the next cycle without a right neighbour. The upper neighbour's
// winners come with the block from the vector memories. A label takes three
// register stages (component differences, distance tests, decision).
module mcdi_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  width,
  input  logic [7:0]  agree,
  input  logic [15:0] cost_limit,

  input  logic        final_valid,
  input  logic [15:0] fwd,
  input  logic [15:0] bwd,
  input  logic [15:0] fwd_cost,
  input  logic [15:0] bwd_cost,
  input  logic [6:0]  block_row,
  input  logic [6:0]  block_col,
  input  logic [15:0] upper_fwd,
  input  logic [15:0] upper_bwd,

  output logic        label_valid,
  output logic [15:0] label_fwd,
  output logic [15:0] label_bwd,
  output logic [1:0]  label
);

  localparam logic [1:0] CONSISTENT = 2'd0;
  localparam logic [1:0] COVERED = 2'd1;
  localparam logic [1:0] UNCOVERED = 2'd2;
  localparam logic [1:0] UNRELIABLE = 2'd3;

  // block waiting for its right neighbour
  logic        pending_valid;
  logic [15:0] pending_fwd;
  logic [15:0] pending_bwd;
  logic [15:0] pending_fwd_cost;
  logic [15:0] pending_bwd_cost;
  logic        pending_has_left;
  logic [15:0] pending_left_fwd;
  logic [15:0] pending_left_bwd;
  logic        pending_has_upper;
  logic [15:0] pending_upper_fwd;
  logic [15:0] pending_upper_bwd;
  logic        row_end;

  // block being labelled
  logic        job_valid;
  logic [15:0] job_fwd;
  logic [15:0] job_bwd;
  logic [15:0] job_fwd_cost;
  logic [15:0] job_bwd_cost;
  logic        job_has_left;
  logic [15:0] job_left_fwd;
  logic [15:0] job_left_bwd;
  logic        job_has_right;
  logic [15:0] job_right_fwd;
  logic [15:0] job_right_bwd;
  logic        job_has_upper;
  logic [15:0] job_upper_fwd;
  logic [15:0] job_upper_bwd;

  logic        last_col;

  assign last_col = (block_col == width - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      row_end <= 1'b0;
      job_valid <= 1'b0;
    end else if (start) begin
      pending_valid <= 1'b0;
      row_end <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      job_valid <= 1'b0;
      row_end <= 1'b0;
      if (final_valid) begin
        job_valid <= pending_valid;
        pending_valid <= 1'b1;
        row_end <= last_col;
      end else if (row_end) begin
        job_valid <= 1'b1;
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      pending_fwd <= fwd;
      pending_bwd <= bwd;
      pending_fwd_cost <= fwd_cost;
      pending_bwd_cost <= bwd_cost;
      pending_has_left <= pending_valid;
      pending_left_fwd <= pending_fwd;
      pending_left_bwd <= pending_bwd;
      pending_has_upper <= (block_row != 7'd0);
      pending_upper_fwd <= upper_fwd;
      pending_upper_bwd <= upper_bwd;
    end
    if (final_valid || row_end) begin
      job_fwd <= pending_fwd;
      job_bwd <= pending_bwd;
      job_fwd_cost <= pending_fwd_cost;
      job_bwd_cost <= pending_bwd_cost;
      job_has_left <= pending_has_left;
      job_left_fwd <= pending_left_fwd;
      job_left_bwd <= pending_left_bwd;
      job_has_upper <= pending_has_upper;
      job_upper_fwd <= pending_upper_fwd;
      job_upper_bwd <= pending_upper_bwd;
      job_has_right <= final_valid;
      job_right_fwd <= fwd;
      job_right_bwd <= bwd;
    end
  end

  // component differences of the seven vector pairs: F-B, then F and B
  // against the left, right and upper neighbours
  function automatic logic [7:0] component_difference(input logic [7:0] u, input logic [7:0] v);
    logic signed [8:0] diff;
    logic [8:0] magnitude;
    diff = $signed({u[7], u}) - $signed({v[7], v});
    magnitude = diff[8] ? -diff : diff;
    component_difference = (magnitude > 9'd255) ? 8'd255 : magnitude[7:0];
  endfunction

  logic        parts_valid;
  logic [15:0] parts_fwd;
  logic [15:0] parts_bwd;
  logic        parts_unreliable;
  logic        parts_bwd_cheaper;
  logic [6:0]  parts_present;
  logic [7:0]  parts_x [7];
  logic [7:0]  parts_y [7];
  logic [15:0] pair_u [7];
  logic [15:0] pair_v [7];

  assign pair_u[0] = job_fwd;
  assign pair_v[0] = job_bwd;
  assign pair_u[1] = job_fwd;
  assign pair_v[1] = job_left_fwd;
  assign pair_u[2] = job_fwd;
  assign pair_v[2] = job_right_fwd;
  assign pair_u[3] = job_fwd;
  assign pair_v[3] = job_upper_fwd;
  assign pair_u[4] = job_bwd;
  assign pair_v[4] = job_left_bwd;
  assign pair_u[5] = job_bwd;
  assign pair_v[5] = job_right_bwd;
  assign pair_u[6] = job_bwd;
  assign pair_v[6] = job_upper_bwd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parts_valid <= 1'b0;
    end else begin
      parts_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      parts_fwd <= job_fwd;
      parts_bwd <= job_bwd;
      parts_unreliable <= (job_fwd_cost > cost_limit) && (job_bwd_cost > cost_limit);
      parts_bwd_cheaper <= job_bwd_cost <= job_fwd_cost;
      parts_present <= {job_has_upper, job_has_right, job_has_left, job_has_upper, job_has_right, job_has_left, 1'b1};
      for (int k = 0; k < 7; k++) begin
        parts_x[k] <= component_difference(pair_u[k][7:0], pair_v[k][7:0]);
        parts_y[k] <= component_difference(pair_u[k][15:8], pair_v[k][15:8]);
      end
    end
  end

  // distance tests
  logic        test_valid;
  logic        test_unreliable;
  logic        test_consistent;
  logic        test_bwd_cheaper;
  logic [2:0]  test_fwd_agree;
  logic [2:0]  test_bwd_agree;
  logic [15:0] test_fwd;
  logic [15:0] test_bwd;
  logic [6:0]  agrees;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      agrees[k] = parts_present[k] && ({1'b0, parts_x[k]} + {1'b0, parts_y[k]} <= {1'b0, agree});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= parts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (parts_valid) begin
      test_fwd <= parts_fwd;
      test_bwd <= parts_bwd;
      test_unreliable <= parts_unreliable;
      test_bwd_cheaper <= parts_bwd_cheaper;
      test_consistent <= agrees[0];
      test_fwd_agree <= agrees[3:1];
      test_bwd_agree <= agrees[6:4];
    end
  end

  // decision
  logic [1:0] count_fwd;
  logic [1:0] count_bwd;

  assign count_fwd = {1'b0, test_fwd_agree[0]} + {1'b0, test_fwd_agree[1]} + {1'b0, test_fwd_agree[2]};
  assign count_bwd = {1'b0, test_bwd_agree[0]} + {1'b0, test_bwd_agree[1]} + {1'b0, test_bwd_agree[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
    end else begin
      label_valid <= test_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (test_valid) begin
      label_fwd <= test_fwd;
      label_bwd <= test_bwd;
      if (test_unreliable) begin
        label <= UNRELIABLE;
      end else if (test_consistent) begin
        label <= CONSISTENT;
      end else if (count_bwd > count_fwd) begin
        label <= COVERED;
      end else if (count_fwd > count_bwd) begin
        label <= UNCOVERED;
      end else if (test_bwd_cheaper) begin
        label <= COVERED;
      end else begin
        label <= UNCOVERED;
      end
    end
  end

endmodule
