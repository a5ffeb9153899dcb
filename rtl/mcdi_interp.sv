// Interpolator
//
// Takes labelled blocks in raster order from a four-entry queue, reads what a block's missing pixels
// can need into local buffers (the n-1 and n+1 rows displaced by the winners, five field n lines
// with a pixel either side, five n-2 lines) whenever the search leaves a port free, and sends the
// block's 32 pixel pairs, one a cycle, through two register stages. The buffers are kept by line.
// Output row r reads lines r and r+1, so we load line k of the next block once the send has passed
// row k, and a row waits only for its own two lines.
module mcdi_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  width,
  input  logic [6:0]  height,
  input  logic        parity,
  input  logic [7:0]  still,

  // labelled blocks
  input  logic        label_valid,
  input  logic [15:0] label_fwd,
  input  logic [15:0] label_bwd,
  input  logic [1:0]  label,

  // window port 1, when the search leaves it free
  input  logic        win_busy_next,
  output logic        win_read,
  output logic [8:0]  prev_even_addr,
  output logic [8:0]  prev_odd_addr,
  output logic [8:0]  next_even_addr,
  output logic [8:0]  next_odd_addr,
  input  logic [31:0] prev_even_data,
  input  logic [31:0] prev_odd_data,
  input  logic [31:0] next_even_data,
  input  logic [31:0] next_odd_data,

  // field n port 1, when the search leaves it free
  input  logic        cur_busy_next,
  output logic        cur_read,
  output logic [8:0]  cur_addr,
  input  logic [31:0] cur_data,

  // field n-2 port 1
  output logic        old_read,
  output logic [8:0]  old_addr,
  input  logic [31:0] old_dout,

  // progress
  output logic [12:0] block_linear,
  output logic [12:0] ring_limit,
  output logic        finished,
  output logic        drained,

  // pixel pairs
  input  logic        out_ready,
  output logic        out_valid,
  output logic [17:0] out_data
);

  localparam logic [1:0] CONSISTENT = 2'd0;
  localparam logic [1:0] COVERED = 2'd1;
  localparam logic [1:0] UNCOVERED = 2'd2;
  localparam logic [1:0] UNRELIABLE = 2'd3;

  // label queue
  logic [33:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else if (start) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (label_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, label_valid} - {2'b00, queue_pop};
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_queue_gates
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic        enable;
      logic        gated_clk;
      logic [33:0] store;

      assign enable = label_valid && (queue_write == 2'(entry));

      mcdi_clock_gate u_gate (
        .clk     (clk),
        .en      (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        store <= {label, label_fwd, label_bwd};
      end

      assign queue[entry] = store;
    end
  end else begin : g_queue_free
    always_ff @(posedge clk) begin
      if (label_valid) begin
        queue[queue_write] <= {label, label_fwd, label_bwd};
      end
    end
  end

  // block position
  logic [6:0]  block_row;
  logic [6:0]  block_col;
  logic [12:0] row_base;
  logic [4:0]  block_slot;
  logic        last_col;
  logic        last_row;

  assign block_slot = row_base[4:0] + block_col[4:0];
  assign last_col = (block_col == width - 7'd1);
  assign last_row = (block_row == height - 7'd1);

  // loader state
  logic        load_active;
  logic        handed;
  logic [2:0]  win_line;
  logic        win_part;
  logic [2:0]  cur_line;
  logic [1:0]  cur_part;
  logic [2:0]  old_line;
  logic        old_part;
  logic [2:0]  lines_done;
  logic [4:0]  line_full;

  // settings of the popped block that the send needs
  logic [1:0]  block_label;
  logic signed [5:0] prev_group_offset;
  logic signed [5:0] next_group_offset;
  logic [1:0]  prev_phase;
  logic [1:0]  next_phase;
  logic [3:0]  prev_line_base;
  logic [3:0]  next_line_base;
  logic        block_first_col;
  logic        block_last_col;
  logic        block_last;

  // send state and the settings of the block being sent
  logic        send_active;
  logic [4:0]  pixel;
  logic        row_ready;
  logic        send_fire;
  logic        block_done;
  logic        take;
  logic [1:0]  send_label;
  logic [1:0]  send_prev_phase;
  logic [1:0]  send_next_phase;
  logic        send_first_col;
  logic        send_last_col;
  logic        send_last;

  // vectors of the popped block
  logic [1:0]  pop_label;
  logic [15:0] pop_fwd;
  logic [15:0] pop_bwd;
  logic signed [7:0] prev_dx;
  logic signed [7:0] prev_dy;
  logic signed [7:0] next_dx;
  logic signed [7:0] next_dy;
  logic signed [7:0] prev_shift;

  assign {pop_label, pop_fwd, pop_bwd} = queue[queue_read];
  assign prev_dx = (pop_label == UNRELIABLE) ? 8'sd0 : pop_bwd[7:0];
  assign prev_dy = (pop_label == UNRELIABLE) ? 8'sd0 : pop_bwd[15:8];
  assign next_dx = pop_fwd[7:0];
  assign next_dy = pop_fwd[15:8];
  assign prev_shift = -prev_dx;

  // A block is popped when the loader is free and the block before has passed to the send.
  assign queue_pop = !load_active && handed && (queue_count != 3'd0);

  // Each port reads the block line by line, each line once it is free: the window rows 0 to 3 (two
  // words, then the third), field n lines 0 to 4 (four reads) and field n-2 lines 0 to 4 (two
  // words). A line is complete when every port has passed it, one line a cycle at most, since
  // each port passes at most one line a cycle.
  logic        win_issue;
  logic        cur_issue;
  logic        old_issue;
  logic [2:0]  win_line_next;
  logic [2:0]  win_passed;
  logic [2:0]  cur_line_next;
  logic [2:0]  old_line_next;
  logic [2:0]  lines_passed;
  logic        line_end;
  logic        load_end;

  assign win_issue = load_active && (win_line != 3'd4) && !line_full[win_line] && !win_busy_next;
  assign cur_issue = load_active && (cur_line != 3'd5) && !line_full[cur_line] && !cur_busy_next;
  assign old_issue = load_active && (old_line != 3'd5) && !line_full[old_line];
  assign win_line_next = win_line + {2'b00, win_issue && win_part};
  assign cur_line_next = cur_line + {2'b00, cur_issue && (cur_part == 2'd3)};
  assign old_line_next = old_line + {2'b00, old_issue && old_part};
  // the window has no line 4
  assign win_passed = (win_line_next == 3'd4) ? 3'd5 : win_line_next;

  always_comb begin
    lines_passed = win_passed;
    if (cur_line_next < lines_passed) begin
      lines_passed = cur_line_next;
    end
    if (old_line_next < lines_passed) begin
      lines_passed = old_line_next;
    end
  end

  assign line_end = load_active && (lines_passed != lines_done);
  assign load_end = line_end && (lines_done == 3'd4);

  // return tags
  logic        win_tag_d1;
  logic        win_tag_d2;
  logic [1:0]  win_swap_d0;
  logic [1:0]  win_swap_d1;
  logic [1:0]  win_swap_d2;
  logic [2:0]  win_index_d0;
  logic [2:0]  win_index_d1;
  logic [2:0]  win_index_d2;
  logic        cur_tag_d1;
  logic        cur_tag_d2;
  logic [4:0]  cur_index_d0;
  logic [4:0]  cur_index_d1;
  logic [4:0]  cur_index_d2;
  logic        old_tag_d1;
  logic        old_tag_d2;
  logic [3:0]  old_index_d0;
  logic [3:0]  old_index_d1;
  logic [3:0]  old_index_d2;

  // A line is full at the edge that writes its last read, three edges after that read issued.
  logic        line_done_d0;
  logic        line_done_d1;
  logic        line_done_d2;
  logic [2:0]  line_index_d0;
  logic [2:0]  line_index_d1;
  logic [2:0]  line_index_d2;

  // output pipeline
  logic        stage_valid;
  logic        measure_valid;
  logic        advance;
  logic [1:0]  pixel_row;
  logic        row_end;

  assign advance = !measure_valid || out_ready;
  assign pixel_row = pixel[4:3];
  assign row_ready = line_full[{1'b0, pixel_row}] && line_full[{1'b0, pixel_row} + 3'd1];
  assign send_fire = send_active && row_ready && advance;
  assign row_end = send_fire && (pixel[2:0] == 3'd7);
  assign block_done = send_fire && (pixel == 5'd31);
  assign take = !handed && (!send_active || block_done);

  // loader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      handed <= 1'b1;
      win_line <= 3'd0;
      win_part <= 1'b0;
      cur_line <= 3'd0;
      cur_part <= 2'd0;
      old_line <= 3'd0;
      old_part <= 1'b0;
      lines_done <= 3'd0;
      block_row <= 7'd0;
      block_col <= 7'd0;
      row_base <= 13'd0;
    end else if (start) begin
      load_active <= 1'b0;
      handed <= 1'b1;
      win_line <= 3'd0;
      win_part <= 1'b0;
      cur_line <= 3'd0;
      cur_part <= 2'd0;
      old_line <= 3'd0;
      old_part <= 1'b0;
      lines_done <= 3'd0;
      block_row <= 7'd0;
      block_col <= 7'd0;
      row_base <= 13'd0;
    end else begin
      if (queue_pop) begin
        load_active <= 1'b1;
        handed <= 1'b0;
        win_line <= 3'd0;
        win_part <= 1'b0;
        cur_line <= 3'd0;
        cur_part <= 2'd0;
        old_line <= 3'd0;
        old_part <= 1'b0;
        lines_done <= 3'd0;
      end else begin
        if (take) begin
          handed <= 1'b1;
        end
        if (win_issue) begin
          win_line <= win_line_next;
          win_part <= !win_part;
        end
        if (cur_issue) begin
          cur_line <= cur_line_next;
          cur_part <= cur_part + 2'd1;
        end
        if (old_issue) begin
          old_line <= old_line_next;
          old_part <= !old_part;
        end
        if (line_end) begin
          lines_done <= lines_done + 3'd1;
        end
      end
      if (load_end) begin
        load_active <= 1'b0;
        if (last_col) begin
          block_col <= 7'd0;
          block_row <= block_row + 7'd1;
          row_base <= row_base + {6'd0, width};
        end else begin
          block_col <= block_col + 7'd1;
        end
      end
    end
  end

  // line state: full from the write of its last read to the end of the last output row that reads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_full <= 5'd0;
      line_done_d0 <= 1'b0;
      line_done_d1 <= 1'b0;
      line_done_d2 <= 1'b0;
    end else if (start) begin
      line_full <= 5'd0;
      line_done_d0 <= 1'b0;
      line_done_d1 <= 1'b0;
      line_done_d2 <= 1'b0;
    end else begin
      line_done_d0 <= line_end;
      line_done_d1 <= line_done_d0;
      line_done_d2 <= line_done_d1;
      for (int line = 0; line < 5; line++) begin
        if (line_done_d2 && (line_index_d2 == 3'(line))) begin
          line_full[line] <= 1'b1;
        end else if (row_end && (({1'b0, pixel_row} == 3'(line)) || ((pixel_row == 2'd3) && (line == 4)))) begin
          line_full[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    line_index_d0 <= lines_done;
    line_index_d1 <= line_index_d0;
    line_index_d2 <= line_index_d1;
  end

  // send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      pixel <= 5'd0;
      block_linear <= 13'd0;
      finished <= 1'b0;
    end else if (start) begin
      send_active <= 1'b0;
      pixel <= 5'd0;
      block_linear <= 13'd0;
      finished <= 1'b0;
    end else begin
      if (send_fire) begin
        pixel <= pixel + 5'd1;
      end
      if (take) begin
        send_active <= 1'b1;
      end else if (block_done) begin
        send_active <= 1'b0;
      end
      if (block_done) begin
        block_linear <= block_linear + 13'd1;
        if (send_last) begin
          finished <= 1'b1;
        end
      end
    end
  end

  // lines whose last read is on the way
  logic [4:0] lines_pending;

  always_comb begin
    lines_pending = 5'd0;
    if (line_done_d0) lines_pending[line_index_d0] = 1'b1;
    if (line_done_d1) lines_pending[line_index_d1] = 1'b1;
    if (line_done_d2) lines_pending[line_index_d2] = 1'b1;
  end

  // line hazards
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      // A line's last read never lands at the edge that ends the last row reading that line.
      if (line_done_d2 && row_end) begin
        assert ((line_index_d2 != {1'b0, pixel_row}) && !((pixel_row == 2'd3) && (line_index_d2 == 3'd4)));
      end
      // No port reads a line whose last read for the block before is still on the way, and no
      // return lands in a full line, so the send's lines never change under it.
      assert (!((win_issue && lines_pending[win_line]) || (cur_issue && lines_pending[cur_line]) ||
                (old_issue && lines_pending[old_line])));
      assert (!((win_tag_d2 && line_full[{1'b0, win_index_d2[2:1]}]) || (cur_tag_d2 && line_full[cur_index_d2[4:2]]) ||
                (old_tag_d2 && line_full[old_index_d2[3:1]])));
      // The send never waits on a line that the loader cannot reach.
      if (send_active && !row_ready) begin
        assert (load_active || line_done_d0 || line_done_d1 || line_done_d2);
      end
    end
  end

  // lowest group still read, plus the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_limit <= 13'd0;
    end else begin
      ring_limit <= row_base + ((block_col > 7'd8) ? {6'd0, block_col - 7'd8} : 13'd0) + 13'd31;
    end
  end

  // block settings
  logic settings_clk;

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_settings_gate
    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_pop),
      .scan_en (scan_en),
      .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      block_label <= pop_label;
      prev_group_offset <= 6'(prev_shift >>> 2);
      next_group_offset <= 6'(next_dx >>> 2);
      prev_phase <= prev_shift[1:0];
      next_phase <= next_dx[1:0];
      prev_line_base <= 4'(8'sd6 - prev_dy);
      next_line_base <= 4'(8'sd6 + next_dy);
      block_first_col <= (block_col == 7'd0);
      block_last_col <= last_col;
      block_last <= last_col && last_row;
    end
  end else begin : g_settings_free
    always_ff @(posedge clk) begin
      if (queue_pop) begin
        block_label <= pop_label;
        prev_group_offset <= 6'(prev_shift >>> 2);
        next_group_offset <= 6'(next_dx >>> 2);
        prev_phase <= prev_shift[1:0];
        next_phase <= next_dx[1:0];
        prev_line_base <= 4'(8'sd6 - prev_dy);
        next_line_base <= 4'(8'sd6 + next_dy);
        block_first_col <= (block_col == 7'd0);
        block_last_col <= last_col;
        block_last <= last_col && last_row;
      end
    end
  end

  // settings of the block being sent, taken when the send takes the popped block
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_send_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (take),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      send_label <= block_label;
      send_prev_phase <= prev_phase;
      send_next_phase <= next_phase;
      send_first_col <= block_first_col;
      send_last_col <= block_last_col;
      send_last <= block_last;
    end
  end else begin : g_send_free
    always_ff @(posedge clk) begin
      if (take) begin
        send_label <= block_label;
        send_prev_phase <= prev_phase;
        send_next_phase <= next_phase;
        send_first_col <= block_first_col;
        send_last_col <= block_last_col;
        send_last <= block_last;
      end
    end
  end

  // the first word of a row is odd when its start word is; the choice travels with the read
  logic prev_swap;
  logic next_swap;

  assign prev_swap = prev_group_offset[0];
  assign next_swap = next_group_offset[0];

  // window reads: two words a row, then the third
  logic signed [5:0] prev_offset_issue;
  logic signed [5:0] next_offset_issue;
  logic [4:0]  last_slot;
  logic [4:0]  left_room;
  logic [4:0]  right_room;
  logic [6:0]  remaining_x;
  logic [8:0]  prev_even_issue;
  logic [8:0]  prev_odd_issue;
  logic [8:0]  next_even_issue;
  logic [8:0]  next_odd_issue;

  assign prev_offset_issue = prev_group_offset + (win_part ? 6'sd2 : 6'sd0);
  assign next_offset_issue = next_group_offset + (win_part ? 6'sd2 : 6'sd0);
  assign remaining_x = width - 7'd1 - block_col;

  // ring position of the block
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_ring_gated
    always_ff @(posedge settings_clk) begin
      last_slot <= row_base[4:0] + 5'(width - 7'd1);
      left_room <= (block_col > 7'd31) ? 5'd31 : block_col[4:0];
      right_room <= (remaining_x > 7'd31) ? 5'd31 : remaining_x[4:0];
    end
  end else begin : g_ring_free
    always_ff @(posedge clk) begin
      if (queue_pop) begin
        last_slot <= row_base[4:0] + 5'(width - 7'd1);
        left_room <= (block_col > 7'd31) ? 5'd31 : block_col[4:0];
        right_room <= (remaining_x > 7'd31) ? 5'd31 : remaining_x[4:0];
      end
    end
  end

  mcdi_win_addr u_prev_addr (
    .offset     (prev_offset_issue),
    .block_slot (block_slot),
    .row_slot   (row_base[4:0]),
    .last_slot  (last_slot),
    .left_room  (left_room),
    .right_room (right_room),
    .line       (prev_line_base + {2'b00, win_line[1:0]}),
    .even_addr  (prev_even_issue),
    .odd_addr   (prev_odd_issue)
  );

  mcdi_win_addr u_next_addr (
    .offset     (next_offset_issue),
    .block_slot (block_slot),
    .row_slot   (row_base[4:0]),
    .last_slot  (last_slot),
    .left_room  (left_room),
    .right_room (right_room),
    .line       (next_line_base + {2'b00, win_line[1:0]}),
    .even_addr  (next_even_issue),
    .odd_addr   (next_odd_issue)
  );

  // field n reads: line i, then the group's two halves and the neighbours' nearest halves
  logic [2:0] cur_line_issue;
  logic [1:0] cur_part_issue;
  logic [4:0] cur_group;
  logic [4:0] cur_slot;

  assign cur_line_issue = cur_line;
  assign cur_part_issue = cur_part;

  always_comb begin
    case (cur_part_issue)
      2'd2: cur_group = (block_col == 7'd0) ? 5'd0 : block_col[4:0] - 5'd1;
      2'd3: cur_group = last_col ? block_col[4:0] : block_col[4:0] + 5'd1;
      default: cur_group = block_col[4:0];
    endcase
  end

  assign cur_slot = row_base[4:0] + cur_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_read <= 1'b0;
      cur_read <= 1'b0;
      old_read <= 1'b0;
      win_tag_d1 <= 1'b0;
      win_tag_d2 <= 1'b0;
      cur_tag_d1 <= 1'b0;
      cur_tag_d2 <= 1'b0;
      old_tag_d1 <= 1'b0;
      old_tag_d2 <= 1'b0;
    end else begin
      win_read <= win_issue;
      cur_read <= cur_issue;
      old_read <= old_issue;
      win_tag_d1 <= win_read;
      win_tag_d2 <= win_tag_d1;
      cur_tag_d1 <= cur_read;
      cur_tag_d2 <= cur_tag_d1;
      old_tag_d1 <= old_read;
      old_tag_d2 <= old_tag_d1;
    end
  end

  // The window addresses run on their own gated clock. The field reads keep
  // their enables, as too few flops share them to pay for a gate.
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_win_issue_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (win_issue),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      prev_even_addr <= prev_even_issue;
      prev_odd_addr <= prev_odd_issue;
      next_even_addr <= next_even_issue;
      next_odd_addr <= next_odd_issue;
      win_index_d0 <= {win_line[1:0], win_part};
      win_swap_d0 <= {prev_swap, next_swap};
    end

    always_ff @(posedge clk) begin
      if (cur_issue) begin
        cur_addr <= {cur_line_issue, cur_slot, cur_part_issue == 2'd1 || cur_part_issue == 2'd2};
        cur_index_d0 <= {cur_line, cur_part};
      end
      if (old_issue) begin
        old_addr <= {old_line, block_slot, old_part};
        old_index_d0 <= {old_line, old_part};
      end
      win_index_d1 <= win_index_d0;
      win_index_d2 <= win_index_d1;
      win_swap_d1 <= win_swap_d0;
      win_swap_d2 <= win_swap_d1;
      cur_index_d1 <= cur_index_d0;
      cur_index_d2 <= cur_index_d1;
      old_index_d1 <= old_index_d0;
      old_index_d2 <= old_index_d1;
    end
  end else begin : g_win_issue_free
    always_ff @(posedge clk) begin
      if (win_issue) begin
        prev_even_addr <= prev_even_issue;
        prev_odd_addr <= prev_odd_issue;
        next_even_addr <= next_even_issue;
        next_odd_addr <= next_odd_issue;
        win_index_d0 <= {win_line[1:0], win_part};
      win_swap_d0 <= {prev_swap, next_swap};
      end
      if (cur_issue) begin
        cur_addr <= {cur_line_issue, cur_slot, cur_part_issue == 2'd1 || cur_part_issue == 2'd2};
        cur_index_d0 <= {cur_line, cur_part};
      end
      if (old_issue) begin
        old_addr <= {old_line, block_slot, old_part};
        old_index_d0 <= {old_line, old_part};
      end
      win_index_d1 <= win_index_d0;
      win_index_d2 <= win_index_d1;
      win_swap_d1 <= win_swap_d0;
      win_swap_d2 <= win_swap_d1;
      cur_index_d1 <= cur_index_d0;
      cur_index_d2 <= cur_index_d1;
      old_index_d1 <= old_index_d0;
      old_index_d2 <= old_index_d1;
    end
  end

  // field n-2 read data, taken at the first edge after it appears
  logic [31:0] old_data;

  always_ff @(posedge clk) begin
    old_data <= old_dout;
  end

  // local buffers
  logic [95:0] prev_rows [4];
  logic [95:0] next_rows [4];
  logic [79:0] cur_lines [5];
  logic [63:0] old_lines [5];

  // Every slice that one return writes has a clock gate of its own in mcdi_lp,
  // enabled by that write's tag and index.
  if (mcdi_power_pkg::CLOCK_GATES) begin : g_buffer_gates
    logic [63:0] prev_pair;
    logic [63:0] next_pair;
    logic [31:0] prev_third;
    logic [31:0] next_third;

    assign prev_pair = win_swap_d2[1] ? {prev_even_data, prev_odd_data} : {prev_odd_data, prev_even_data};
    assign next_pair = win_swap_d2[0] ? {next_even_data, next_odd_data} : {next_odd_data, next_even_data};
    assign prev_third = win_swap_d2[1] ? prev_odd_data : prev_even_data;
    assign next_third = win_swap_d2[0] ? next_odd_data : next_even_data;

    // window rows: two words, then the third
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic        pair_enable;
      logic        third_enable;
      logic        pair_clk;
      logic        third_clk;
      logic [63:0] prev_low;
      logic [63:0] next_low;
      logic [31:0] prev_high;
      logic [31:0] next_high;

      assign pair_enable = win_tag_d2 && !win_index_d2[0] && (win_index_d2[2:1] == 2'(row));
      assign third_enable = win_tag_d2 && win_index_d2[0] && (win_index_d2[2:1] == 2'(row));

      mcdi_clock_gate u_pair_gate (
        .clk     (clk),
        .en      (pair_enable),
        .scan_en (scan_en),
        .gclk    (pair_clk)
      );

      mcdi_clock_gate u_third_gate (
        .clk     (clk),
        .en      (third_enable),
        .scan_en (scan_en),
        .gclk    (third_clk)
      );

      always_ff @(posedge pair_clk) begin
        prev_low <= prev_pair;
        next_low <= next_pair;
      end

      always_ff @(posedge third_clk) begin
        prev_high <= prev_third;
        next_high <= next_third;
      end

      assign prev_rows[row] = {prev_high, prev_low};
      assign next_rows[row] = {next_high, next_low};
    end

    // field n lines: the group's two words, then one pixel of each neighbour
    for (genvar line = 0; line < 5; line++) begin : g_cur_line
      logic [3:0]  part_clk;
      logic [31:0] first_word;
      logic [31:0] second_word;
      logic [7:0]  left_pixel;
      logic [7:0]  right_pixel;

      for (genvar part = 0; part < 4; part++) begin : g_part
        logic enable;

        assign enable = cur_tag_d2 && (cur_index_d2[1:0] == 2'(part)) && (cur_index_d2[4:2] == 3'(line));

        mcdi_clock_gate u_gate (
          .clk     (clk),
          .en      (enable),
          .scan_en (scan_en),
          .gclk    (part_clk[part])
        );
      end

      always_ff @(posedge part_clk[0]) begin
        first_word <= cur_data;
      end

      always_ff @(posedge part_clk[1]) begin
        second_word <= cur_data;
      end

      always_ff @(posedge part_clk[2]) begin
        left_pixel <= cur_data[31:24];
      end

      always_ff @(posedge part_clk[3]) begin
        right_pixel <= cur_data[7:0];
      end

      assign cur_lines[line] = {right_pixel, second_word, first_word, left_pixel};
    end

    // field n-2 lines, one word at a time
    for (genvar line = 0; line < 5; line++) begin : g_old_line
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic        enable;
        logic        gated_clk;
        logic [31:0] store;

        assign enable = old_tag_d2 && (old_index_d2[0] == half[0]) && (old_index_d2[3:1] == 3'(line));

        mcdi_clock_gate u_gate (
          .clk     (clk),
          .en      (enable),
          .scan_en (scan_en),
          .gclk    (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          store <= old_data;
        end

        assign old_lines[line][32*half +: 32] = store;
      end
    end
  end else begin : g_buffer_free
    always_ff @(posedge clk) begin
      if (win_tag_d2) begin
        if (!win_index_d2[0]) begin
          prev_rows[win_index_d2[2:1]][63:0] <= win_swap_d2[1] ? {prev_even_data, prev_odd_data} : {prev_odd_data, prev_even_data};
          next_rows[win_index_d2[2:1]][63:0] <= win_swap_d2[0] ? {next_even_data, next_odd_data} : {next_odd_data, next_even_data};
        end else begin
          prev_rows[win_index_d2[2:1]][95:64] <= win_swap_d2[1] ? prev_odd_data : prev_even_data;
          next_rows[win_index_d2[2:1]][95:64] <= win_swap_d2[0] ? next_odd_data : next_even_data;
        end
      end
      if (cur_tag_d2) begin
        case (cur_index_d2[1:0])
          2'd0: cur_lines[cur_index_d2[4:2]][39:8] <= cur_data;
          2'd1: cur_lines[cur_index_d2[4:2]][71:40] <= cur_data;
          2'd2: cur_lines[cur_index_d2[4:2]][7:0] <= cur_data[31:24];
          default: cur_lines[cur_index_d2[4:2]][79:72] <= cur_data[7:0];
        endcase
      end
      if (old_tag_d2) begin
        if (!old_index_d2[0]) begin
          old_lines[old_index_d2[3:1]][31:0] <= old_data;
        end else begin
          old_lines[old_index_d2[3:1]][63:32] <= old_data;
        end
      end
    end
  end

  // pixel selection
  logic [2:0]  pixel_col;
  logic [79:0] line_a;
  logic [79:0] line_e;
  logic [79:0] line_cur;

  assign pixel_col = pixel[2:0];

  // clamp x-1 and x+1 at the field edges
  function automatic logic [79:0] clamp_line(input logic [79:0] line, input logic left_edge, input logic right_edge);
    clamp_line = line;
    if (left_edge) begin
      clamp_line[7:0] = line[15:8];
    end
    if (right_edge) begin
      clamp_line[79:72] = line[71:64];
    end
  endfunction

  assign line_a = clamp_line(cur_lines[{1'b0, pixel_row}], send_first_col, send_last_col);
  assign line_e = clamp_line(cur_lines[{1'b0, pixel_row} + 3'd1], send_first_col, send_last_col);
  assign line_cur = cur_lines[{1'b0, pixel_row} + {2'b00, parity}];

  logic [7:0]  stage_cur;
  logic [7:0]  stage_u0;
  logic [7:0]  stage_w0;
  logic [7:0]  stage_um;
  logic [7:0]  stage_wm;
  logic [7:0]  stage_up;
  logic [7:0]  stage_wp;
  logic [7:0]  stage_old_a;
  logic [7:0]  stage_old_e;
  logic [7:0]  stage_prev;
  logic [7:0]  stage_next;
  logic [1:0]  stage_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (start) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= send_active && row_ready;
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_stage_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (send_fire),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stage_cur <= line_cur[8*({1'b0, pixel_col} + 4'd1) +: 8];
      stage_u0 <= line_a[8*({1'b0, pixel_col} + 4'd1) +: 8];
      stage_w0 <= line_e[8*({1'b0, pixel_col} + 4'd1) +: 8];
      stage_um <= line_a[8*pixel_col +: 8];
      stage_wm <= line_e[8*({1'b0, pixel_col} + 4'd2) +: 8];
      stage_up <= line_a[8*({1'b0, pixel_col} + 4'd2) +: 8];
      stage_wp <= line_e[8*pixel_col +: 8];
      stage_old_a <= old_lines[{1'b0, pixel_row}][8*pixel_col +: 8];
      stage_old_e <= old_lines[{1'b0, pixel_row} + 3'd1][8*pixel_col +: 8];
      stage_prev <= prev_rows[pixel_row][8*({1'b0, pixel_col} + {2'b00, send_prev_phase}) +: 8];
      stage_next <= next_rows[pixel_row][8*({1'b0, pixel_col} + {2'b00, send_next_phase}) +: 8];
      stage_label <= send_label;
    end
  end else begin : g_stage_free
    always_ff @(posedge clk) begin
      if (send_fire) begin
        stage_cur <= line_cur[8*({1'b0, pixel_col} + 4'd1) +: 8];
        stage_u0 <= line_a[8*({1'b0, pixel_col} + 4'd1) +: 8];
        stage_w0 <= line_e[8*({1'b0, pixel_col} + 4'd1) +: 8];
        stage_um <= line_a[8*pixel_col +: 8];
        stage_wm <= line_e[8*({1'b0, pixel_col} + 4'd2) +: 8];
        stage_up <= line_a[8*({1'b0, pixel_col} + 4'd2) +: 8];
        stage_wp <= line_e[8*pixel_col +: 8];
        stage_old_a <= old_lines[{1'b0, pixel_row}][8*pixel_col +: 8];
        stage_old_e <= old_lines[{1'b0, pixel_row} + 3'd1][8*pixel_col +: 8];
        stage_prev <= prev_rows[pixel_row][8*({1'b0, pixel_col} + {2'b00, send_prev_phase}) +: 8];
        stage_next <= next_rows[pixel_row][8*({1'b0, pixel_col} + {2'b00, send_next_phase}) +: 8];
        stage_label <= send_label;
      end
    end
  end

  // differences and means
  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    absolute_difference = (a > b) ? a - b : b - a;
  endfunction

  function automatic logic [7:0] rounded_mean(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {1'b0, a} + {1'b0, b} + 9'd1;
    rounded_mean = 8'(total >> 1);
  endfunction

  logic [7:0] measure_cur;
  logic [1:0] measure_label;
  logic       measure_still;
  logic [7:0] measure_prev;
  logic [7:0] measure_next;
  logic [7:0] measure_blend;
  logic [7:0] diff_0;
  logic [7:0] diff_m;
  logic [7:0] diff_p;
  logic [7:0] mean_0;
  logic [7:0] mean_m;
  logic [7:0] mean_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else if (start) begin
      measure_valid <= 1'b0;
    end else if (advance) begin
      measure_valid <= stage_valid;
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_measure_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (advance && stage_valid),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      measure_cur <= stage_cur;
      measure_label <= stage_label;
      measure_still <= (absolute_difference(stage_u0, stage_old_a) <= still) &&
                       (absolute_difference(stage_w0, stage_old_e) <= still);
      measure_prev <= stage_prev;
      measure_next <= stage_next;
      measure_blend <= rounded_mean(stage_prev, stage_next);
      diff_0 <= absolute_difference(stage_u0, stage_w0);
      diff_m <= absolute_difference(stage_um, stage_wm);
      diff_p <= absolute_difference(stage_up, stage_wp);
      mean_0 <= rounded_mean(stage_u0, stage_w0);
      mean_m <= rounded_mean(stage_um, stage_wm);
      mean_p <= rounded_mean(stage_up, stage_wp);
    end
  end else begin : g_measure_free
    always_ff @(posedge clk) begin
      if (advance && stage_valid) begin
        measure_cur <= stage_cur;
        measure_label <= stage_label;
        measure_still <= (absolute_difference(stage_u0, stage_old_a) <= still) &&
                         (absolute_difference(stage_w0, stage_old_e) <= still);
        measure_prev <= stage_prev;
        measure_next <= stage_next;
        measure_blend <= rounded_mean(stage_prev, stage_next);
        diff_0 <= absolute_difference(stage_u0, stage_w0);
        diff_m <= absolute_difference(stage_um, stage_wm);
        diff_p <= absolute_difference(stage_up, stage_wp);
        mean_0 <= rounded_mean(stage_u0, stage_w0);
        mean_m <= rounded_mean(stage_um, stage_wm);
        mean_p <= rounded_mean(stage_up, stage_wp);
      end
    end
  end

  // interpolated pixel
  logic [7:0] edge_pixel;
  logic [7:0] interpolated;

  // directions in the order 0, -1, +1, where a later one needs a strictly smaller difference
  always_comb begin
    logic [7:0] best;
    best = diff_0;
    edge_pixel = mean_0;
    if (diff_m < best) begin
      best = diff_m;
      edge_pixel = mean_m;
    end
    if (diff_p < best) begin
      edge_pixel = mean_p;
    end
  end

  always_comb begin
    case (measure_label)
      CONSISTENT: interpolated = measure_blend;
      COVERED: interpolated = measure_prev;
      UNCOVERED: interpolated = measure_next;
      default: interpolated = measure_still ? measure_prev : edge_pixel;
    endcase
  end

  assign out_valid = measure_valid;
  assign out_data = {measure_cur, interpolated, measure_label};
  assign drained = !stage_valid && !measure_valid;

endmodule
