// Core domain of the deinterlacer
//
// The filler writes the fetch stream into the window, field and vector
// memories. The candidate generator loads predictor regions from the windows,
// the lanes score them under the search controller, and the winner keeps each
// block's least-cost forward and backward vectors. Winners go to the vector
// memories, the vector output and the checker, and the interpolator sends the
// pixel pairs of the labelled blocks.
module mcdi_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_start,
  input  logic [6:0]  cfg_width,
  input  logic [6:0]  cfg_height,
  input  logic        cfg_parity,
  input  logic [15:0] cfg_global,
  input  logic [7:0]  cfg_still,
  input  logic [7:0]  cfg_agree,
  input  logic [15:0] cfg_cost,
  output logic        core_idle,
  output logic        field_ending,
  output logic [13:0] field_count,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [63:0] fetch_data,
  input  logic [2:0]  fetch_tag,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [15:0] pix_data,
  output logic [1:0]  pix_source,
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [31:0] vec_data
);

  // field state
  logic        running;
  logic        first_field;
  logic        search_finished;
  logic [6:0]  final_row;
  logic [6:0]  final_col;
  logic [12:0] final_linear;

  // filler
  logic [12:0] groups_done;
  logic [12:0] ring_limit;
  logic        fill_prev_csb;
  logic        fill_next_csb;
  logic [8:0]  fill_window_addr;
  logic [31:0] fill_even_din;
  logic [31:0] fill_odd_din;
  logic        fill_cur_csb;
  logic        fill_old_csb;
  logic [8:0]  fill_field_addr;
  logic [31:0] fill_field_din;
  logic        fill_vec_csb;
  logic [7:0]  fill_vec_addr;
  logic [3:0]  fill_vec_wmask;
  logic [31:0] fill_vec_fwd_din;
  logic [31:0] fill_vec_bwd_din;

  // memory read data
  logic [31:0] prev_even_dout;
  logic [31:0] prev_odd_dout;
  logic [31:0] next_even_dout;
  logic [31:0] next_odd_dout;
  logic [31:0] cur_dout;
  logic [31:0] old_dout;
  logic [31:0] vec_fwd_dout;
  logic [31:0] vec_bwd_dout;

  // candidate generator
  logic [15:0] meta_vector [2];
  logic [1:0]  meta_prev_phase [2];
  logic [1:0]  meta_next_phase [2];
  logic [6:0]  meta_limit_x [2];
  logic [6:0]  meta_limit_y [2];
  logic [6:0]  slot_limit_x;
  logic [6:0]  slot_limit_y;
  logic        meta_cur_sel [2];
  logic [1:0]  meta_flags [2];
  logic        search_win_request_next;
  logic        search_win_read;
  logic [8:0]  search_prev_even_addr;
  logic [8:0]  search_prev_odd_addr;
  logic [8:0]  search_next_even_addr;
  logic [8:0]  search_next_odd_addr;
  logic        load_buf;
  logic [2:0]  load_line;
  logic        load_half;
  logic        load_prev_swap;
  logic        load_next_swap;
  logic        load_last;
  logic        left_issue;
  logic        search_cur_request_next;
  logic        search_cur_read;
  logic [8:0]  search_cur_addr;
  logic        block_cur_sel;
  logic [1:0]  block_cur_line;
  logic        block_cur_half;
  logic        vec_read;
  logic [7:0]  vec_fwd_addr;
  logic [7:0]  vec_bwd_addr;
  logic [15:0] upper_fwd [2];
  logic [15:0] upper_bwd [2];

  // search controller
  logic        region_filled;
  logic        region_filled_buf;
  logic        release_valid;
  logic        release_buf;
  logic        release_last;
  logic        release_row_end;
  logic        read_buf;
  logic [1:0]  read_row;
  logic        read_cur_sel;
  logic [2:0]  lane_prev_offset [LANES];
  logic [2:0]  lane_next_offset [LANES];
  logic [1:0]  lane_prev_line [LANES];
  logic [1:0]  lane_next_line [LANES];
  logic [15:0] lane_slot_vector [LANES];
  logic        lane_slot_valid [LANES];
  logic        slot_capture;
  logic        accumulate_first_early;
  logic        cost_load;
  logic        winner_valid;
  logic        winner_last;

  // region and lanes
  logic [31:0] prev_even_data;
  logic [31:0] prev_odd_data;
  logic [31:0] next_even_data;
  logic [31:0] next_odd_data;
  logic [31:0] cur_data;
  logic [63:0] lane_prev_row [LANES];
  logic [63:0] lane_next_row [LANES];
  logic [63:0] cur_row;
  logic [15:0] lane_cost_fwd [LANES];
  logic [15:0] lane_cost_bwd [LANES];
  logic [15:0] lane_vector [LANES];
  logic [15:0] lane_vector_clamped [LANES];
  logic [7:0]  lane_prev_offset_left [LANES];
  logic [7:0]  lane_next_offset_left [LANES];

  // winner and checker
  logic        final_valid;
  logic [15:0] final_fwd;
  logic [15:0] final_bwd;
  logic [15:0] final_fwd_cost;
  logic [15:0] final_bwd_cost;
  logic [15:0] final_fwd_clamped;
  logic [7:0]  final_prev_offset;
  logic [7:0]  final_next_offset;
  logic        label_valid;
  logic [15:0] label_fwd;
  logic [15:0] label_bwd;
  logic [1:0]  label;

  // interpolator and outputs
  logic        interp_win_read;
  logic [8:0]  interp_prev_even_addr;
  logic [8:0]  interp_prev_odd_addr;
  logic [8:0]  interp_next_even_addr;
  logic [8:0]  interp_next_odd_addr;
  logic        interp_cur_read;
  logic [8:0]  interp_cur_addr;
  logic        interp_old_read;
  logic [8:0]  interp_old_addr;
  logic [12:0] interp_block;
  logic        interp_finished;
  logic        interp_drained;
  logic        pixel_valid;
  logic        pixel_ready;
  logic [17:0] pixel_data;
  logic        pix_empty;
  logic        pix_empty_next;
  logic        vec_room;
  logic        vec_empty;
  logic        vec_empty_next;
  logic        field_complete;

  // field control
  assign field_complete = running && search_finished && interp_finished && interp_drained && pix_empty && vec_empty;

  // The field ends at the edge that takes its last pixel pair or vector word.
  // The status return registers that edge itself, so a core reset right
  // after it cannot lose the field's done.
  assign field_ending = running && search_finished && interp_finished && interp_drained &&
                        pix_empty_next && vec_empty_next && !(pix_empty && vec_empty);
  assign field_count = {1'b0, final_linear};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_field <= 1'b1;
      core_idle <= 1'b1;
    end else begin
      if (cfg_start) begin
        running <= 1'b1;
        core_idle <= 1'b0;
      end else if (field_complete) begin
        running <= 1'b0;
        core_idle <= 1'b1;
        first_field <= 1'b0;
      end
    end
  end

  // position of the block whose winners are final, so final_row also counts
  // the rows the search has scored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_row <= 7'd0;
      final_col <= 7'd0;
      final_linear <= 13'd0;
      search_finished <= 1'b0;
    end else if (cfg_start) begin
      final_row <= 7'd0;
      final_col <= 7'd0;
      final_linear <= 13'd0;
      search_finished <= 1'b0;
    end else if (final_valid) begin
      final_linear <= final_linear + 13'd1;
      if (final_col == cfg_width - 7'd1) begin
        final_col <= 7'd0;
        final_row <= final_row + 7'd1;
        if (final_row == cfg_height - 7'd1) begin
          search_finished <= 1'b1;
        end
      end else begin
        final_col <= final_col + 7'd1;
      end
    end
  end

  // filler
  mcdi_filler u_filler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (cfg_start),
    .running        (running),
    .width          (cfg_width),
    .height         (cfg_height),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .fetch_tag      (fetch_tag),
    .ring_limit     (ring_limit),
    .rows_scored    (final_row),
    .groups_done    (groups_done),
    .winner_request (final_valid),
    .winner_addr    ({final_row[0], final_col}),
    .winner_fwd     (final_fwd),
    .winner_bwd     (final_bwd),
    .prev_csb       (fill_prev_csb),
    .next_csb       (fill_next_csb),
    .window_addr    (fill_window_addr),
    .even_din       (fill_even_din),
    .odd_din        (fill_odd_din),
    .cur_csb        (fill_cur_csb),
    .old_csb        (fill_old_csb),
    .field_addr     (fill_field_addr),
    .field_din      (fill_field_din),
    .vec_csb        (fill_vec_csb),
    .vec_addr       (fill_vec_addr),
    .vec_wmask      (fill_vec_wmask),
    .vec_fwd_din    (fill_vec_fwd_din),
    .vec_bwd_din    (fill_vec_bwd_din)
  );

  // memories
  mcdi_sram_512x32 u_win_prev_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_prev_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_window_addr),
    .din0    (fill_even_din),
    .csb1    (!(search_win_read || interp_win_read)),
    .addr1   (search_win_read ? search_prev_even_addr : interp_prev_even_addr),
    .dout1   (prev_even_dout)
  );

  mcdi_sram_512x32 u_win_prev_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_prev_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_window_addr),
    .din0    (fill_odd_din),
    .csb1    (!(search_win_read || interp_win_read)),
    .addr1   (search_win_read ? search_prev_odd_addr : interp_prev_odd_addr),
    .dout1   (prev_odd_dout)
  );

  mcdi_sram_512x32 u_win_next_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_next_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_window_addr),
    .din0    (fill_even_din),
    .csb1    (!(search_win_read || interp_win_read)),
    .addr1   (search_win_read ? search_next_even_addr : interp_next_even_addr),
    .dout1   (next_even_dout)
  );

  mcdi_sram_512x32 u_win_next_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_next_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_window_addr),
    .din0    (fill_odd_din),
    .csb1    (!(search_win_read || interp_win_read)),
    .addr1   (search_win_read ? search_next_odd_addr : interp_next_odd_addr),
    .dout1   (next_odd_dout)
  );

  mcdi_sram_512x32 u_field_cur (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_cur_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_field_addr),
    .din0    (fill_field_din),
    .csb1    (!(search_cur_read || interp_cur_read)),
    .addr1   (search_cur_read ? search_cur_addr : interp_cur_addr),
    .dout1   (cur_dout)
  );

  mcdi_sram_512x32 u_field_old (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_old_csb),
    .web0    (1'b0),
    .wmask0  (4'b1111),
    .addr0   (fill_field_addr),
    .din0    (fill_field_din),
    .csb1    (!interp_old_read),
    .addr1   (interp_old_addr),
    .dout1   (old_dout)
  );

  mcdi_sram_256x32 u_vec_fwd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_vec_csb),
    .web0    (1'b0),
    .wmask0  (fill_vec_wmask),
    .addr0   (fill_vec_addr),
    .din0    (fill_vec_fwd_din),
    .csb1    (!vec_read),
    .addr1   (vec_fwd_addr),
    .dout1   (vec_fwd_dout)
  );

  mcdi_sram_256x32 u_vec_bwd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (fill_vec_csb),
    .web0    (1'b0),
    .wmask0  (fill_vec_wmask),
    .addr0   (fill_vec_addr),
    .din0    (fill_vec_bwd_din),
    .csb1    (!vec_read),
    .addr1   (vec_bwd_addr),
    .dout1   (vec_bwd_dout)
  );

  // candidate generator
  mcdi_candgen u_candgen (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (cfg_start),
    .width             (cfg_width),
    .height            (cfg_height),
    .parity            (cfg_parity),
    .global_vector     (cfg_global),
    .first_field       (first_field),
    .groups_done       (groups_done),
    .vec_room          (vec_room),
    .interp_block      (interp_block),
    .final_valid       (final_valid),
    .final_fwd_clamped (final_fwd_clamped),
    .final_prev_offset (final_prev_offset),
    .final_next_offset (final_next_offset),
    .release_valid     (release_valid),
    .release_buf       (release_buf),
    .meta_vector       (meta_vector),
    .meta_prev_phase   (meta_prev_phase),
    .meta_next_phase   (meta_next_phase),
    .meta_limit_x      (meta_limit_x),
    .meta_limit_y      (meta_limit_y),
    .meta_flags        (meta_flags),
    .meta_cur_sel      (meta_cur_sel),
    .win_request_next  (search_win_request_next),
    .win_read          (search_win_read),
    .prev_even_addr    (search_prev_even_addr),
    .prev_odd_addr     (search_prev_odd_addr),
    .next_even_addr    (search_next_even_addr),
    .next_odd_addr     (search_next_odd_addr),
    .load_buf          (load_buf),
    .load_line         (load_line),
    .load_half         (load_half),
    .load_prev_swap    (load_prev_swap),
    .load_next_swap    (load_next_swap),
    .load_last         (load_last),
    .left_issue        (left_issue),
    .cur_request_next  (search_cur_request_next),
    .cur_read          (search_cur_read),
    .cur_addr          (search_cur_addr),
    .cur_sel           (block_cur_sel),
    .cur_line          (block_cur_line),
    .cur_half          (block_cur_half),
    .vec_read          (vec_read),
    .vec_fwd_addr      (vec_fwd_addr),
    .vec_bwd_addr      (vec_bwd_addr),
    .vec_fwd_dout      (vec_fwd_dout),
    .vec_bwd_dout      (vec_bwd_dout),
    .upper_fwd         (upper_fwd),
    .upper_bwd         (upper_bwd)
  );

  // search controller
  mcdi_search_ctrl #(
    .LANES (LANES)
  ) u_search_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (cfg_start),
    .region_filled     (region_filled),
    .region_filled_buf (region_filled_buf),
    .meta_vector       (meta_vector),
    .meta_prev_phase   (meta_prev_phase),
    .meta_next_phase   (meta_next_phase),
    .meta_limit_x      (meta_limit_x),
    .meta_limit_y      (meta_limit_y),
    .meta_flags        (meta_flags),
    .meta_cur_sel      (meta_cur_sel),
    .release_valid     (release_valid),
    .release_buf       (release_buf),
    .release_last      (release_last),
    .release_row_end   (release_row_end),
    .read_buf          (read_buf),
    .read_row          (read_row),
    .read_cur_sel      (read_cur_sel),
    .lane_prev_offset  (lane_prev_offset),
    .lane_next_offset  (lane_next_offset),
    .lane_prev_line    (lane_prev_line),
    .lane_next_line    (lane_next_line),
    .lane_vector       (lane_slot_vector),
    .lane_valid        (lane_slot_valid),
    .limit_x           (slot_limit_x),
    .limit_y           (slot_limit_y),
    .slot_capture      (slot_capture),
    .accumulate_first_early (accumulate_first_early),
    .cost_load         (cost_load),
    .winner_valid      (winner_valid),
    .winner_last       (winner_last)
  );

  // region buffer
  mcdi_region #(
    .LANES (LANES)
  ) u_region (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .prev_even_dout    (prev_even_dout),
    .prev_odd_dout     (prev_odd_dout),
    .next_even_dout    (next_even_dout),
    .next_odd_dout     (next_odd_dout),
    .cur_dout          (cur_dout),
    .prev_even_data    (prev_even_data),
    .prev_odd_data     (prev_odd_data),
    .next_even_data    (next_even_data),
    .next_odd_data     (next_odd_data),
    .cur_data          (cur_data),
    .load_valid        (search_win_read),
    .load_buf          (load_buf),
    .load_line         (load_line),
    .load_half         (load_half),
    .load_prev_swap    (load_prev_swap),
    .load_next_swap    (load_next_swap),
    .load_last         (load_last),
    .region_filled     (region_filled),
    .region_filled_buf (region_filled_buf),
    .cur_valid         (search_cur_read),
    .cur_sel           (block_cur_sel),
    .cur_line          (block_cur_line),
    .cur_half          (block_cur_half),
    .read_buf          (read_buf),
    .read_row          (read_row),
    .read_cur_sel      (read_cur_sel),
    .lane_prev_offset  (lane_prev_offset),
    .lane_next_offset  (lane_next_offset),
    .lane_prev_line    (lane_prev_line),
    .lane_next_line    (lane_next_line),
    .lane_prev_row     (lane_prev_row),
    .lane_next_row     (lane_next_row),
    .cur_row           (cur_row)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcdi_lane u_lane (
      .clk              (clk),
      .prev_row         (lane_prev_row[lane]),
      .next_row         (lane_next_row[lane]),
      .cur_row          (cur_row),
      .slot_capture     (slot_capture),
      .slot_vector      (lane_slot_vector[lane]),
      .slot_valid       (lane_slot_valid[lane]),
      .limit_x          (slot_limit_x),
      .limit_y          (slot_limit_y),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .accumulate_first_early (accumulate_first_early),
      .cost_load        (cost_load),
      .cost_fwd         (lane_cost_fwd[lane]),
      .cost_bwd         (lane_cost_bwd[lane]),
      .vector           (lane_vector[lane]),
      .vector_clamped   (lane_vector_clamped[lane]),
      .prev_offset      (lane_prev_offset_left[lane]),
      .next_offset      (lane_next_offset_left[lane])
    );
  end

  // winner
  mcdi_winner #(
    .LANES (LANES)
  ) u_winner (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .winner_valid        (winner_valid),
    .winner_last         (winner_last),
    .lane_cost_fwd       (lane_cost_fwd),
    .lane_cost_bwd       (lane_cost_bwd),
    .lane_vector         (lane_vector),
    .lane_vector_clamped (lane_vector_clamped),
    .lane_prev_offset    (lane_prev_offset_left),
    .lane_next_offset    (lane_next_offset_left),
    .final_valid         (final_valid),
    .fwd                 (final_fwd),
    .bwd                 (final_bwd),
    .fwd_cost            (final_fwd_cost),
    .bwd_cost            (final_bwd_cost),
    .fwd_clamped         (final_fwd_clamped),
    .fwd_prev_offset     (final_prev_offset),
    .fwd_next_offset     (final_next_offset)
  );

  // checker
  mcdi_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (cfg_start),
    .width       (cfg_width),
    .agree       (cfg_agree),
    .cost_limit  (cfg_cost),
    .final_valid (final_valid),
    .fwd         (final_fwd),
    .bwd         (final_bwd),
    .fwd_cost    (final_fwd_cost),
    .bwd_cost    (final_bwd_cost),
    .block_row   (final_row),
    .block_col   (final_col),
    .upper_fwd   (upper_fwd[final_linear[0]]),
    .upper_bwd   (upper_bwd[final_linear[0]]),
    .label_valid (label_valid),
    .label_fwd   (label_fwd),
    .label_bwd   (label_bwd),
    .label       (label)
  );

  // interpolator
  mcdi_interp u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (cfg_start),
    .width          (cfg_width),
    .height         (cfg_height),
    .parity         (cfg_parity),
    .still          (cfg_still),
    .label_valid    (label_valid),
    .label_fwd      (label_fwd),
    .label_bwd      (label_bwd),
    .label          (label),
    .win_busy_next  (search_win_request_next),
    .win_read       (interp_win_read),
    .prev_even_addr (interp_prev_even_addr),
    .prev_odd_addr  (interp_prev_odd_addr),
    .next_even_addr (interp_next_even_addr),
    .next_odd_addr  (interp_next_odd_addr),
    .prev_even_data (prev_even_data),
    .prev_odd_data  (prev_odd_data),
    .next_even_data (next_even_data),
    .next_odd_data  (next_odd_data),
    .cur_busy_next  (search_cur_request_next),
    .cur_read       (interp_cur_read),
    .cur_addr       (interp_cur_addr),
    .cur_data       (cur_data),
    .old_read       (interp_old_read),
    .old_addr       (interp_old_addr),
    .old_dout       (old_dout),
    .block_linear   (interp_block),
    .ring_limit     (ring_limit),
    .finished       (interp_finished),
    .drained        (interp_drained),
    .out_ready      (pixel_ready),
    .out_valid      (pixel_valid),
    .out_data       (pixel_data)
  );

  // outputs
  mcdi_pix_out u_pix_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (pixel_valid),
    .in_ready   (pixel_ready),
    .in_data    (pixel_data),
    .empty      (pix_empty),
    .empty_next (pix_empty_next),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_source (pix_source)
  );

  mcdi_vec_out u_vec_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (final_valid),
    .in_data    ({final_fwd, final_bwd}),
    .room       (vec_room),
    .empty      (vec_empty),
    .empty_next (vec_empty_next),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data)
  );

  // The left predictor's region load must follow the previous block's last
  // SAD row within six cycles. Written with $past, six cycles on.
  logic recurrence_start;

  assign recurrence_start = release_last && !release_row_end;

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(recurrence_start, 6) |-> (left_issue || $past(left_issue, 1) || $past(left_issue, 2) ||
                                     $past(left_issue, 3) || $past(left_issue, 4) || $past(left_issue, 5)));

  // Every completion was announced by field_ending at the edge before.
  assert property (@(posedge clk) disable iff (!rst_n)
    (field_complete && !$past(field_complete)) |-> $past(field_ending));

endmodule
