// Search controller
//
// Scores the loaded regions in order. A region is scored in slots of four
// cycles, one SAD row a cycle, and every lane takes one of the predictor's 15
// refinements a slot. The lane settings of a slot (pixel offsets, line bases,
// candidate vector, block limits) are registered as the slot starts. The
// strobes that the lanes and the winner need are delayed here to match the
// lane pipeline: region read, differences, SAD accumulation, costs, winner.
module mcdi_search_ctrl #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  // regions
  input  logic        region_filled,
  input  logic        region_filled_buf,
  input  logic [15:0] meta_vector [2],
  input  logic [1:0]  meta_prev_phase [2],
  input  logic [1:0]  meta_next_phase [2],
  input  logic [6:0]  meta_limit_x [2],
  input  logic [6:0]  meta_limit_y [2],
  input  logic [1:0]  meta_flags [2],
  input  logic        meta_cur_sel [2],
  output logic        release_valid,
  output logic        release_buf,
  output logic        release_last,
  output logic        release_row_end,

  // region read
  output logic        read_buf,
  output logic [1:0]  read_row,
  output logic        read_cur_sel,
  output logic [2:0]  lane_prev_offset [LANES],
  output logic [2:0]  lane_next_offset [LANES],
  output logic [1:0]  lane_prev_line [LANES],
  output logic [1:0]  lane_next_line [LANES],
  output logic [15:0] lane_vector [LANES],
  output logic        lane_valid [LANES],
  output logic [6:0]  limit_x,
  output logic [6:0]  limit_y,

  // lane and winner strobes
  output logic        slot_capture,
  output logic        accumulate_first_early,
  output logic        cost_load,
  output logic        winner_valid,
  output logic        winner_last
);

  localparam int SLOTS = (15 + LANES - 1) / LANES;
  localparam int LAST_BIT = 0;
  localparam int ROW_END_BIT = 1;

  logic       read_valid;
  logic       ready [2];
  logic       next_buf;
  logic [2:0] slot;
  logic [1:0] item_flags;

  logic       ending;
  logic       begin_item;
  logic       active_next;
  logic       buf_next;
  logic [2:0] slot_next;
  logic [1:0] row_next;
  logic       load_config;

  assign ending = read_valid && (read_row == 2'd3) && (slot == 3'(SLOTS - 1));
  assign begin_item = (!read_valid || ending) && ready[next_buf];

  always_comb begin
    active_next = read_valid;
    buf_next = read_buf;
    slot_next = slot;
    row_next = read_row;
    if (!read_valid || ending) begin
      active_next = ready[next_buf];
      buf_next = next_buf;
      slot_next = 3'd0;
      row_next = 2'd0;
    end else begin
      row_next = read_row + 2'd1;
      if (read_row == 2'd3) begin
        slot_next = slot + 3'd1;
      end
    end
  end

  assign load_config = active_next && (row_next == 2'd0);

  // scoring state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_buf <= 1'b0;
      read_row <= 2'd0;
      read_cur_sel <= 1'b0;
      slot <= 3'd0;
      next_buf <= 1'b0;
      item_flags <= 2'd0;
      ready[0] <= 1'b0;
      ready[1] <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b0;
      read_row <= 2'd0;
      slot <= 3'd0;
      next_buf <= 1'b0;
      ready[0] <= 1'b0;
      ready[1] <= 1'b0;
    end else begin
      read_valid <= active_next;
      read_buf <= buf_next;
      read_row <= row_next;
      slot <= slot_next;
      if (begin_item) begin
        next_buf <= !next_buf;
        item_flags <= meta_flags[next_buf];
        read_cur_sel <= meta_cur_sel[next_buf];
      end
      for (int i = 0; i < 2; i++) begin
        if (begin_item && next_buf == i[0]) begin
          ready[i] <= 1'b0;
        end else if (region_filled && region_filled_buf == i[0]) begin
          ready[i] <= 1'b1;
        end
      end
    end
  end

  // lane settings of the next slot
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_config_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (load_config),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] k;
        logic [1:0] e_index;
        logic [2:0] h_index;
        logic signed [7:0] dx;
        logic signed [7:0] dy;
        k = 4'(slot_next * 3'(LANES) + 3'(lane));
        e_index = (k >= 4'd10) ? 2'd2 : ((k >= 4'd5) ? 2'd1 : 2'd0);
        h_index = 3'(k - 4'd5 * {2'b00, e_index});
        dx = meta_vector[buf_next][7:0] + 8'(h_index) - 8'sd2;
        dy = meta_vector[buf_next][15:8] + 8'(e_index) - 8'sd1;
        lane_prev_offset[lane] <= 3'({1'b0, meta_prev_phase[buf_next]} + 3'd4 - h_index);
        lane_next_offset[lane] <= 3'({1'b0, meta_next_phase[buf_next]} + h_index);
        lane_prev_line[lane] <= 2'd2 - e_index;
        lane_next_line[lane] <= e_index;
        lane_vector[lane] <= {dy, dx};
        lane_valid[lane] <= k < 4'd15;
      end
      limit_x <= meta_limit_x[buf_next];
      limit_y <= meta_limit_y[buf_next];
    end
  end else begin : g_config_free
    always_ff @(posedge clk) begin
      if (load_config) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [3:0] k;
          logic [1:0] e_index;
          logic [2:0] h_index;
          logic signed [7:0] dx;
          logic signed [7:0] dy;
          k = 4'(slot_next * 3'(LANES) + 3'(lane));
          e_index = (k >= 4'd10) ? 2'd2 : ((k >= 4'd5) ? 2'd1 : 2'd0);
          h_index = 3'(k - 4'd5 * {2'b00, e_index});
          dx = meta_vector[buf_next][7:0] + 8'(h_index) - 8'sd2;
          dy = meta_vector[buf_next][15:8] + 8'(e_index) - 8'sd1;
          lane_prev_offset[lane] <= 3'({1'b0, meta_prev_phase[buf_next]} + 3'd4 - h_index);
          lane_next_offset[lane] <= 3'({1'b0, meta_next_phase[buf_next]} + h_index);
          lane_prev_line[lane] <= 2'd2 - e_index;
          lane_next_line[lane] <= e_index;
          lane_vector[lane] <= {dy, dx};
          lane_valid[lane] <= k < 4'd15;
        end
        limit_x <= meta_limit_x[buf_next];
        limit_y <= meta_limit_y[buf_next];
      end
    end
  end

  // region release as its last row is read
  assign release_valid = ending;
  assign release_buf = read_buf;
  assign release_last = ending && item_flags[LAST_BIT];
  assign release_row_end = item_flags[ROW_END_BIT];

  // pipeline strobes
  logic       row_last_d1;
  logic       row_last_d2;
  logic       block_last_d1;
  logic       block_last_d2;
  logic       block_last_d3;

  assign slot_capture = read_valid && (read_row == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_first_early <= 1'b0;
      row_last_d1 <= 1'b0;
      row_last_d2 <= 1'b0;
      cost_load <= 1'b0;
      winner_valid <= 1'b0;
      block_last_d1 <= 1'b0;
      block_last_d2 <= 1'b0;
      block_last_d3 <= 1'b0;
      winner_last <= 1'b0;
    end else begin
      accumulate_first_early <= read_valid && (read_row == 2'd0);
      row_last_d1 <= slot_capture;
      row_last_d2 <= row_last_d1;
      cost_load <= row_last_d2;
      winner_valid <= cost_load;
      block_last_d1 <= ending && item_flags[LAST_BIT];
      block_last_d2 <= block_last_d1;
      block_last_d3 <= block_last_d2;
      winner_last <= block_last_d3;
    end
  end

endmodule
