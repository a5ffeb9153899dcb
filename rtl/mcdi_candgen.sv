// Candidate generator
//
// Walks the blocks of a field in raster order. For each block it reads the
// vector memories (upper, right and below predictors) and the block's field n
// pixels, then loads the window region of each of the six predictors into the
// free region buffer, with the clamped predictor and the block's distance to
// the field edges for the validity test. The left predictor's load waits for the previous block's
// forward winner. The load of a block's last predictor is the only admission
// point, where the search waits for the rings, the vector output and the
// interpolator.
module mcdi_candgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  width,
  input  logic [6:0]  height,
  input  logic        parity,
  input  logic [15:0] global_vector,
  input  logic        first_field,

  // admission
  input  logic [12:0] groups_done,
  input  logic        vec_room,
  input  logic [12:0] interp_block,

  // previous block's forward winner, clamped, with its region offsets
  input  logic        final_valid,
  input  logic [15:0] final_fwd_clamped,
  input  logic [7:0]  final_prev_offset,
  input  logic [7:0]  final_next_offset,

  // region buffer release by the scorer
  input  logic        release_valid,
  input  logic        release_buf,

  // region descriptions
  output logic [15:0] meta_vector [2],
  output logic [1:0]  meta_prev_phase [2],
  output logic [1:0]  meta_next_phase [2],
  output logic [6:0]  meta_limit_x [2],
  output logic [6:0]  meta_limit_y [2],
  output logic [1:0]  meta_flags [2],
  output logic        meta_cur_sel [2],

  // window port 1
  output logic        win_request_next,
  output logic        win_read,
  output logic [8:0]  prev_even_addr,
  output logic [8:0]  prev_odd_addr,
  output logic [8:0]  next_even_addr,
  output logic [8:0]  next_odd_addr,
  output logic        load_buf,
  output logic [2:0]  load_line,
  output logic        load_half,
  output logic        load_prev_swap,
  output logic        load_next_swap,
  output logic        load_last,
  output logic        left_issue,

  // field n port 1
  output logic        cur_request_next,
  output logic        cur_read,
  output logic [8:0]  cur_addr,
  output logic        cur_sel,
  output logic [1:0]  cur_line,
  output logic        cur_half,

  // vector memories port 1
  output logic        vec_read,
  output logic [7:0]  vec_fwd_addr,
  output logic [7:0]  vec_bwd_addr,
  input  logic [31:0] vec_fwd_dout,
  input  logic [31:0] vec_bwd_dout,

  // upper neighbour winners, by block parity
  output logic [15:0] upper_fwd [2],
  output logic [15:0] upper_bwd [2]
);

  typedef enum logic [2:0] {
    IDLE,
    ROW_WAIT,
    PREP,
    LOAD_WAIT,
    LOAD
  } state_t;

  state_t      state;
  logic [12:0] block_linear;
  logic [6:0]  block_row;
  logic [6:0]  block_col;
  logic [12:0] row_base;
  logic [2:0]  predictor;
  logic [3:0]  cycle;
  logic        buf_next;
  logic        buf_busy [2];
  logic        block_set;
  logic        first_col;
  logic        last_col;
  logic        last_row;

  // ring position of the block
  logic [4:0]  row_slot;
  logic [4:0]  block_slot;
  logic [4:0]  last_slot;
  logic [4:0]  left_room;
  logic [4:0]  right_room;

  // block limits for the validity test
  logic [6:0]  limit_x;
  logic [6:0]  limit_y;

  // vectors read for each block parity
  logic [15:0] right_vector [2];
  logic [15:0] below_vector [2];

  // left predictor
  logic        left_ready;
  logic [15:0] left_vector;
  logic [7:0]  left_prev_offset;
  logic [7:0]  left_next_offset;

  // other predictors, clamped a cycle ahead of their load
  logic        prepared;
  logic [15:0] prepared_vector;
  logic [7:0]  prepared_prev_offset;
  logic [7:0]  prepared_next_offset;

  // region under load
  logic signed [5:0] prev_group_offset;
  logic signed [5:0] next_group_offset;
  logic [3:0]  prev_line_base;
  logic [3:0]  next_line_base;

  // vector read return
  logic        vec_read_d;
  logic        vec_kind;
  logic        vec_kind_d;
  logic        vec_set;
  logic        vec_set_d;

  logic        admit_last;
  logic        row_ready;
  logic        left_case;
  logic        load_go;
  logic [15:0] raw_vector;
  logic signed [7:0] raw_dx;
  logic signed [7:0] raw_dy;
  logic signed [7:0] clamp_dx;
  logic signed [7:0] clamp_dy;
  logic [15:0] select_vector;
  logic [7:0]  select_prev_offset;
  logic [7:0]  select_next_offset;
  logic [3:0]  select_dy;
  logic signed [5:0] prev_offset_issue;
  logic signed [5:0] next_offset_issue;
  logic [3:0]  prev_line_issue;
  logic [3:0]  next_line_issue;
  logic [3:0]  issue_cycle;
  logic [8:0]  prev_even_issue;
  logic [8:0]  prev_odd_issue;
  logic [8:0]  next_even_issue;
  logic [8:0]  next_odd_issue;
  logic [6:0]  remaining_x;
  logic [6:0]  remaining_y;
  logic [6:0]  edge_x;
  logic [6:0]  edge_y;
  logic [6:0]  reach_col;
  logic [6:0]  row_span;
  logic [12:0] reach_group;
  logic [12:0] row_reach;
  logic [12:0] reach_threshold;
  logic [12:0] row_threshold;
  logic [12:0] interp_threshold;
  logic        row_waited;

  // Block-constant flags are registered. They are first used a few cycles
  // after the block position changes (at its loads), never in its PREP.
  always_ff @(posedge clk) begin
    last_col <= (block_col == width - 7'd1);
    last_row <= (block_row == height - 7'd1);
  end

  assign block_set = block_linear[0];
  assign row_slot = row_base[4:0];

  // distance to the nearer field edge, in blocks
  assign remaining_x = width - 7'd1 - block_col;
  assign remaining_y = height - 7'd1 - block_row;
  assign edge_x = (block_col < remaining_x) ? block_col : remaining_x;
  assign edge_y = (block_row < remaining_y) ? block_row : remaining_y;

  // groups the next block reads, for the admission of the last predictor
  always_ff @(posedge clk) begin
    reach_col <= (block_col + 7'd10 > width - 7'd1) ? width - 7'd1 : block_col + 7'd10;
    row_span <= (width > 7'd10) ? 7'd9 : width - 7'd1;
  end

  assign reach_group = row_base + {6'd0, reach_col};
  assign row_reach = row_base + {6'd0, row_span};

  // The thresholds are registered from the block position, and admission is
  // registered too. The row threshold only depends on row_base (row_span is
  // constant in a field), and row_ready waits a cycle for it (row_waited). The
  // inputs then only move towards admitting, except vec_room, which only a
  // final block can take, and none is due while the last predictor waits.
  always_ff @(posedge clk) begin
    reach_threshold <= reach_group;
    row_threshold <= row_reach;
    interp_threshold <= (block_linear > 13'd3) ? block_linear - 13'd3 : 13'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_last <= 1'b0;
      row_ready <= 1'b0;
      row_waited <= 1'b0;
    end else begin
      admit_last <= (state == LOAD_WAIT) && (predictor == 3'd5) && (last_col || (groups_done > reach_threshold)) &&
                    vec_room && (interp_block >= interp_threshold);
      row_waited <= (state == ROW_WAIT);
      row_ready <= (state == ROW_WAIT) && row_waited && (groups_done > row_threshold);
    end
  end

  // predictor sources other than left
  always_comb begin
    case (predictor)
      3'd2: raw_vector = global_vector;
      3'd3: raw_vector = (block_row == 7'd0) ? 16'h0000 : upper_bwd[block_set];
      3'd4: raw_vector = (last_col || first_field) ? 16'h0000 : right_vector[block_set];
      3'd5: raw_vector = (last_row || first_field) ? 16'h0000 : below_vector[block_set];
      default: raw_vector = 16'h0000;
    endcase
  end

  assign raw_dx = raw_vector[7:0];
  assign raw_dy = raw_vector[15:8];

  // clamp
  always_comb begin
    if (raw_dx > 8'sd62) begin
      clamp_dx = 8'sd62;
    end else if (raw_dx < -8'sd62) begin
      clamp_dx = -8'sd62;
    end else begin
      clamp_dx = raw_dx;
    end
    if (raw_dy > 8'sd5) begin
      clamp_dy = 8'sd5;
    end else if (raw_dy < -8'sd5) begin
      clamp_dy = -8'sd5;
    end else begin
      clamp_dy = raw_dy;
    end
  end

  // The left predictor comes straight from the winner, already clamped and
  // with its region offsets, so its first read can issue the next cycle.
  assign left_case = (predictor == 3'd1) && !first_col;
  assign select_vector = !left_case ? prepared_vector : (final_valid ? final_fwd_clamped : left_vector);
  assign select_prev_offset = !left_case ? prepared_prev_offset : (final_valid ? final_prev_offset : left_prev_offset);
  assign select_next_offset = !left_case ? prepared_next_offset : (final_valid ? final_next_offset : left_next_offset);
  assign select_dy = select_vector[11:8];

  assign load_go = (state == LOAD_WAIT) && !buf_busy[buf_next] &&
                   (left_case ? (left_ready || final_valid) : prepared) &&
                   ((predictor != 3'd5) || admit_last);

  // read addresses of the next cycle
  always_comb begin
    if (state == LOAD_WAIT) begin
      issue_cycle = 4'd0;
      prev_offset_issue = 6'($signed(select_prev_offset) >>> 2);
      next_offset_issue = 6'($signed(select_next_offset) >>> 2);
      prev_line_issue = 4'd5 - select_dy;
      next_line_issue = 4'd5 + select_dy;
    end else begin
      issue_cycle = cycle;
      prev_offset_issue = prev_group_offset + (cycle[0] ? 6'sd2 : 6'sd0);
      next_offset_issue = next_group_offset + (cycle[0] ? 6'sd2 : 6'sd0);
      prev_line_issue = prev_line_base + {1'b0, cycle[3:1]};
      next_line_issue = next_line_base + {1'b0, cycle[3:1]};
    end
  end

  mcdi_win_addr u_prev_addr (
    .offset     (prev_offset_issue),
    .block_slot (block_slot),
    .row_slot   (row_slot),
    .last_slot  (last_slot),
    .left_room  (left_room),
    .right_room (right_room),
    .line       (prev_line_issue),
    .even_addr  (prev_even_issue),
    .odd_addr   (prev_odd_issue)
  );

  mcdi_win_addr u_next_addr (
    .offset     (next_offset_issue),
    .block_slot (block_slot),
    .row_slot   (row_slot),
    .last_slot  (last_slot),
    .left_room  (left_room),
    .right_room (right_room),
    .line       (next_line_issue),
    .even_addr  (next_even_issue),
    .odd_addr   (next_odd_issue)
  );

  assign win_request_next = load_go || (state == LOAD);
  assign cur_request_next = (state == PREP);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      block_linear <= 13'd0;
      block_row <= 7'd0;
      block_col <= 7'd0;
      row_base <= 13'd0;
      predictor <= 3'd0;
      cycle <= 4'd0;
      buf_next <= 1'b0;
      left_ready <= 1'b0;
      prepared <= 1'b0;
      first_col <= 1'b1;
    end else if (start) begin
      state <= ROW_WAIT;
      block_linear <= 13'd0;
      block_row <= 7'd0;
      block_col <= 7'd0;
      row_base <= 13'd0;
      predictor <= 3'd0;
      cycle <= 4'd0;
      buf_next <= 1'b0;
      left_ready <= 1'b0;
      prepared <= 1'b0;
      first_col <= 1'b1;
    end else begin
      if (final_valid) begin
        left_ready <= 1'b1;
      end
      case (state)
        ROW_WAIT: begin
          if (row_ready) begin
            state <= PREP;
            cycle <= 4'd0;
          end
        end
        PREP: begin
          cycle <= cycle + 4'd1;
          if (cycle == 4'd7) begin
            state <= LOAD_WAIT;
            predictor <= 3'd0;
          end
        end
        LOAD_WAIT: begin
          prepared <= 1'b1;
          if (load_go) begin
            state <= LOAD;
            cycle <= 4'd1;
            buf_next <= !buf_next;
            prepared <= 1'b0;
            if (predictor == 3'd1) begin
              left_ready <= 1'b0;
            end
          end
        end
        LOAD: begin
          cycle <= cycle + 4'd1;
          if (cycle == 4'd11) begin
            if (predictor != 3'd5) begin
              state <= LOAD_WAIT;
              predictor <= predictor + 3'd1;
            end else if (last_col && last_row) begin
              state <= IDLE;
            end else begin
              block_linear <= block_linear + 13'd1;
              cycle <= 4'd0;
              if (last_col) begin
                state <= ROW_WAIT;
                block_col <= 7'd0;
                first_col <= 1'b1;
                block_row <= block_row + 7'd1;
                row_base <= row_base + {6'd0, width};
              end else begin
                state <= PREP;
                block_col <= block_col + 7'd1;
                first_col <= 1'b0;
              end
            end
          end
        end
        default: ;
      endcase
    end
  end

  // block settings, settled during its preparation
  logic prep_clk;

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_prep_gate
    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (state == PREP),
      .scan_en (scan_en),
      .gclk    (prep_clk)
    );

    always_ff @(posedge prep_clk) begin
      limit_x <= (edge_x > 7'd15) ? 7'd127 : {edge_x[3:0], 3'b000};
      limit_y <= (edge_y > 7'd31) ? 7'd127 : {edge_y[4:0], 2'b00};
      block_slot <= row_slot + block_col[4:0];
      last_slot <= row_slot + 5'(width - 7'd1);
      left_room <= (block_col > 7'd31) ? 5'd31 : block_col[4:0];
      right_room <= (remaining_x > 7'd31) ? 5'd31 : remaining_x[4:0];
    end
  end else begin : g_prep_free
    always_ff @(posedge clk) begin
      if (state == PREP) begin
        limit_x <= (edge_x > 7'd15) ? 7'd127 : {edge_x[3:0], 3'b000};
        limit_y <= (edge_y > 7'd31) ? 7'd127 : {edge_y[4:0], 2'b00};
        block_slot <= row_slot + block_col[4:0];
        last_slot <= row_slot + 5'(width - 7'd1);
        left_room <= (block_col > 7'd31) ? 5'd31 : block_col[4:0];
        right_room <= (remaining_x > 7'd31) ? 5'd31 : remaining_x[4:0];
      end
    end
  end

  // predictor values
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_predictor_gates
    logic left_clk;
    logic prepared_clk;

    mcdi_clock_gate u_left_gate (
      .clk     (clk),
      .en      (final_valid),
      .scan_en (scan_en),
      .gclk    (left_clk)
    );

    mcdi_clock_gate u_prepared_gate (
      .clk     (clk),
      .en      (state == LOAD_WAIT && !prepared),
      .scan_en (scan_en),
      .gclk    (prepared_clk)
    );

    always_ff @(posedge left_clk) begin
      left_vector <= final_fwd_clamped;
      left_prev_offset <= final_prev_offset;
      left_next_offset <= final_next_offset;
    end

    always_ff @(posedge prepared_clk) begin
      prepared_vector <= {clamp_dy, clamp_dx};
      prepared_prev_offset <= -8'sd2 - clamp_dx;
      prepared_next_offset <= clamp_dx - 8'sd2;
    end
  end else begin : g_predictor_free
    always_ff @(posedge clk) begin
      if (final_valid) begin
        left_vector <= final_fwd_clamped;
        left_prev_offset <= final_prev_offset;
        left_next_offset <= final_next_offset;
      end
      if (state == LOAD_WAIT && !prepared) begin
        prepared_vector <= {clamp_dy, clamp_dx};
        prepared_prev_offset <= -8'sd2 - clamp_dx;
        prepared_next_offset <= clamp_dx - 8'sd2;
      end
    end
  end

  // region buffer ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_busy[0] <= 1'b0;
      buf_busy[1] <= 1'b0;
    end else if (start) begin
      buf_busy[0] <= 1'b0;
      buf_busy[1] <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (load_go && buf_next == i[0]) begin
          buf_busy[i] <= 1'b1;
        end else if (release_valid && release_buf == i[0]) begin
          buf_busy[i] <= 1'b0;
        end
      end
    end
  end

  // region description, written as its load starts
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_region_gates
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic        enable;
      logic        gated_clk;
      logic [15:0] vector_store;
      logic [1:0]  prev_phase_store;
      logic [1:0]  next_phase_store;
      logic [6:0]  limit_x_store;
      logic [6:0]  limit_y_store;
      logic [1:0]  flags_store;
      logic        cur_sel_store;

      assign enable = load_go && (buf_next == buffer[0]);

      mcdi_clock_gate u_gate (
        .clk     (clk),
        .en      (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        vector_store <= select_vector;
        prev_phase_store <= select_prev_offset[1:0];
        next_phase_store <= select_next_offset[1:0];
        limit_x_store <= limit_x;
        limit_y_store <= limit_y;
        flags_store <= {last_col, predictor == 3'd5};
        cur_sel_store <= block_set;
      end

      assign meta_vector[buffer] = vector_store;
      assign meta_prev_phase[buffer] = prev_phase_store;
      assign meta_next_phase[buffer] = next_phase_store;
      assign meta_limit_x[buffer] = limit_x_store;
      assign meta_limit_y[buffer] = limit_y_store;
      assign meta_flags[buffer] = flags_store;
      assign meta_cur_sel[buffer] = cur_sel_store;
    end

    logic load_clk;

    mcdi_clock_gate u_load_gate (
      .clk     (clk),
      .en      (load_go),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge load_clk) begin
      prev_group_offset <= prev_offset_issue;
      next_group_offset <= next_offset_issue;
      prev_line_base <= prev_line_issue;
      next_line_base <= next_line_issue;
    end
  end else begin : g_region_free
    always_ff @(posedge clk) begin
      if (load_go) begin
        meta_vector[buf_next] <= select_vector;
        meta_prev_phase[buf_next] <= select_prev_offset[1:0];
        meta_next_phase[buf_next] <= select_next_offset[1:0];
        meta_limit_x[buf_next] <= limit_x;
        meta_limit_y[buf_next] <= limit_y;
        meta_flags[buf_next] <= {last_col, predictor == 3'd5};
        meta_cur_sel[buf_next] <= block_set;
        prev_group_offset <= prev_offset_issue;
        next_group_offset <= next_offset_issue;
        prev_line_base <= prev_line_issue;
        next_line_base <= next_line_issue;
      end
    end
  end

  // window reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_read <= 1'b0;
      left_issue <= 1'b0;
      load_last <= 1'b0;
    end else begin
      win_read <= win_request_next;
      left_issue <= load_go && (predictor == 3'd1);
      load_last <= (state == LOAD) && (cycle == 4'd11);
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_win_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (win_request_next),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      prev_even_addr <= prev_even_issue;
      prev_odd_addr <= prev_odd_issue;
      next_even_addr <= next_even_issue;
      next_odd_addr <= next_odd_issue;
      load_buf <= (state == LOAD_WAIT) ? buf_next : !buf_next;
      load_line <= issue_cycle[3:1];
      load_half <= issue_cycle[0];
      load_prev_swap <= prev_offset_issue[0];
      load_next_swap <= next_offset_issue[0];
    end
  end else begin : g_win_free
    always_ff @(posedge clk) begin
      if (win_request_next) begin
        prev_even_addr <= prev_even_issue;
        prev_odd_addr <= prev_odd_issue;
        next_even_addr <= next_even_issue;
        next_odd_addr <= next_odd_issue;
        load_buf <= (state == LOAD_WAIT) ? buf_next : !buf_next;
        load_line <= issue_cycle[3:1];
        load_half <= issue_cycle[0];
        load_prev_swap <= prev_offset_issue[0];
        load_next_swap <= next_offset_issue[0];
      end
    end
  end

  // field n reads of the block's pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_read <= 1'b0;
    end else begin
      cur_read <= cur_request_next;
    end
  end

  // cur_request_next is the PREP state, so these share the block settings' gate
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_cur_gated
    always_ff @(posedge prep_clk) begin
      cur_addr <= {3'(cycle[2:1]) + {2'b00, parity}, row_slot + block_col[4:0], cycle[0]};
      cur_sel <= block_set;
      cur_line <= cycle[2:1];
      cur_half <= cycle[0];
    end
  end else begin : g_cur_free
    always_ff @(posedge clk) begin
      if (cur_request_next) begin
        cur_addr <= {3'(cycle[2:1]) + {2'b00, parity}, row_slot + block_col[4:0], cycle[0]};
        cur_sel <= block_set;
        cur_line <= cycle[2:1];
        cur_half <= cycle[0];
      end
    end
  end

  // vector memory reads: upper first, then right and below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_read <= 1'b0;
      vec_read_d <= 1'b0;
    end else begin
      vec_read <= (state == PREP) && (cycle < 4'd2);
      vec_read_d <= vec_read;
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_vec_gates
    logic read_clk;

    mcdi_clock_gate u_read_gate (
      .clk     (clk),
      .en      ((state == PREP) && (cycle < 4'd2)),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      vec_kind <= cycle[0];
      vec_set <= block_set;
      vec_fwd_addr <= cycle[0] ? {block_row[0], block_col + 7'd1} : {!block_row[0], block_col};
      vec_bwd_addr <= {!block_row[0], block_col};
    end

    always_ff @(posedge clk) begin
      vec_kind_d <= vec_kind;
      vec_set_d <= vec_set;
    end

    // returned vectors, by block parity
    for (genvar set = 0; set < 2; set++) begin : g_set
      logic        side_enable;
      logic        upper_enable;
      logic        side_clk;
      logic        upper_clk;
      logic [15:0] right_store;
      logic [15:0] below_store;
      logic [15:0] upper_fwd_store;
      logic [15:0] upper_bwd_store;

      assign side_enable = vec_read_d && vec_kind_d && (vec_set_d == set[0]);
      assign upper_enable = vec_read_d && !vec_kind_d && (vec_set_d == set[0]);

      mcdi_clock_gate u_side_gate (
        .clk     (clk),
        .en      (side_enable),
        .scan_en (scan_en),
        .gclk    (side_clk)
      );

      mcdi_clock_gate u_upper_gate (
        .clk     (clk),
        .en      (upper_enable),
        .scan_en (scan_en),
        .gclk    (upper_clk)
      );

      always_ff @(posedge side_clk) begin
        right_store <= vec_fwd_dout[15:0];
        below_store <= vec_bwd_dout[15:0];
      end

      always_ff @(posedge upper_clk) begin
        upper_fwd_store <= vec_fwd_dout[31:16];
        upper_bwd_store <= vec_bwd_dout[31:16];
      end

      assign right_vector[set] = right_store;
      assign below_vector[set] = below_store;
      assign upper_fwd[set] = upper_fwd_store;
      assign upper_bwd[set] = upper_bwd_store;
    end
  end else begin : g_vec_free
    always_ff @(posedge clk) begin
      if ((state == PREP) && (cycle < 4'd2)) begin
        vec_kind <= cycle[0];
        vec_set <= block_set;
        vec_fwd_addr <= cycle[0] ? {block_row[0], block_col + 7'd1} : {!block_row[0], block_col};
        vec_bwd_addr <= {!block_row[0], block_col};
      end
      vec_kind_d <= vec_kind;
      vec_set_d <= vec_set;
    end

    always_ff @(posedge clk) begin
      if (vec_read_d) begin
        if (vec_kind_d) begin
          right_vector[vec_set_d] <= vec_fwd_dout[15:0];
          below_vector[vec_set_d] <= vec_bwd_dout[15:0];
        end else begin
          upper_fwd[vec_set_d] <= vec_fwd_dout[31:16];
          upper_bwd[vec_set_d] <= vec_bwd_dout[31:16];
        end
      end
    end
  end

endmodule
