// The interpolator's own assertions from reset with every input free, and the invariants that make
// them inductive
module interp_lines (
  input  logic        clk,
  input  logic        start,
  input  logic [6:0]  width,
  input  logic [6:0]  height,
  input  logic        parity,
  input  logic [7:0]  still,
  input  logic        label_valid,
  input  logic [15:0] label_fwd,
  input  logic [15:0] label_bwd,
  input  logic [1:0]  label,
  input  logic        win_busy_next,
  input  logic [31:0] prev_even_data,
  input  logic [31:0] prev_odd_data,
  input  logic [31:0] next_even_data,
  input  logic [31:0] next_odd_data,
  input  logic        cur_busy_next,
  input  logic [31:0] cur_data,
  input  logic [31:0] old_dout,
  input  logic        out_ready
);

  logic        rst_n;
  logic        win_read;
  logic [8:0]  prev_even_addr;
  logic [8:0]  prev_odd_addr;
  logic [8:0]  next_even_addr;
  logic [8:0]  next_odd_addr;
  logic        cur_read;
  logic [8:0]  cur_addr;
  logic        old_read;
  logic [8:0]  old_addr;
  logic [12:0] block_linear;
  logic [12:0] ring_limit;
  logic        finished;
  logic        drained;
  logic        out_valid;
  logic [17:0] out_data;

  mcdi_interp u_interp (
    .scan_en (1'b0),
    .*
  );

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  assign rst_n = !first_cycle;

  // reads in flight and pending line events never meet a full line
  logic [4:0] full;
  assign full = u_interp.line_full;

  always_comb begin
    if (rst_n && !start) begin
      assert (!(u_interp.win_read && full[{1'b0, u_interp.win_index_d0[2:1]}]));
      assert (!(u_interp.win_tag_d1 && full[{1'b0, u_interp.win_index_d1[2:1]}]));
      assert (!(u_interp.cur_read && full[u_interp.cur_index_d0[4:2]]));
      assert (!(u_interp.cur_tag_d1 && full[u_interp.cur_index_d1[4:2]]));
      assert (!(u_interp.old_read && full[u_interp.old_index_d0[3:1]]));
      assert (!(u_interp.old_tag_d1 && full[u_interp.old_index_d1[3:1]]));
      assert (!(u_interp.line_done_d0 && full[u_interp.line_index_d0]));
      assert (!(u_interp.line_done_d1 && full[u_interp.line_index_d1]));
      assert (!(u_interp.line_done_d2 && full[u_interp.line_index_d2]));
      // a read in flight is never younger than the last-read event of its line
      assert (!(u_interp.line_done_d1 && (
        (u_interp.win_read && ({1'b0, u_interp.win_index_d0[2:1]} == u_interp.line_index_d1)) ||
        (u_interp.cur_read && (u_interp.cur_index_d0[4:2] == u_interp.line_index_d1)) ||
        (u_interp.old_read && (u_interp.old_index_d0[3:1] == u_interp.line_index_d1)))));
      assert (!(u_interp.line_done_d2 && (
        (u_interp.win_read && ({1'b0, u_interp.win_index_d0[2:1]} == u_interp.line_index_d2)) ||
        (u_interp.cur_read && (u_interp.cur_index_d0[4:2] == u_interp.line_index_d2)) ||
        (u_interp.old_read && (u_interp.old_index_d0[3:1] == u_interp.line_index_d2)) ||
        (u_interp.win_tag_d1 && ({1'b0, u_interp.win_index_d1[2:1]} == u_interp.line_index_d2)) ||
        (u_interp.cur_tag_d1 && (u_interp.cur_index_d1[4:2] == u_interp.line_index_d2)) ||
        (u_interp.old_tag_d1 && (u_interp.old_index_d1[3:1] == u_interp.line_index_d2)))));
    end
  end

  // counters and indices in range
  always_comb begin
    if (rst_n) begin
      assert (u_interp.win_line <= 3'd4 && u_interp.cur_line <= 3'd5 && u_interp.old_line <= 3'd5 && u_interp.lines_done <= 3'd5);
      assert (!u_interp.cur_read || u_interp.cur_index_d0[4:2] <= 3'd4);
      assert (!u_interp.cur_tag_d1 || u_interp.cur_index_d1[4:2] <= 3'd4);
      assert (!u_interp.cur_tag_d2 || u_interp.cur_index_d2[4:2] <= 3'd4);
      assert (!u_interp.old_read || u_interp.old_index_d0[3:1] <= 3'd4);
      assert (!u_interp.old_tag_d1 || u_interp.old_index_d1[3:1] <= 3'd4);
      assert (!u_interp.old_tag_d2 || u_interp.old_index_d2[3:1] <= 3'd4);
      assert (!u_interp.line_done_d0 || u_interp.line_index_d0 <= 3'd4);
      assert (!u_interp.line_done_d1 || u_interp.line_index_d1 <= 3'd4);
      assert (!u_interp.line_done_d2 || u_interp.line_index_d2 <= 3'd4);
    end
  end

  // lines that a port has started for the block being loaded stay free until their event
  logic [2:0] passed;
  assign passed = ((u_interp.win_line == 3'd4) ? 3'd5 : u_interp.win_line) < u_interp.cur_line ?
                  (((u_interp.win_line == 3'd4) ? 3'd5 : u_interp.win_line) < u_interp.old_line ? ((u_interp.win_line == 3'd4) ? 3'd5 : u_interp.win_line) : u_interp.old_line) :
                  (u_interp.cur_line < u_interp.old_line ? u_interp.cur_line : u_interp.old_line);

  always_comb begin
    if (rst_n && !start) begin
      if (u_interp.load_active) begin
        assert (u_interp.lines_done <= passed && passed <= u_interp.lines_done + 3'd1);
        for (int k = 0; k < 5; k++) begin
          if (3'(k) >= u_interp.lines_done &&
              ((u_interp.win_line > 3'(k)) || (u_interp.win_line == 3'(k) && u_interp.win_part) ||
               (u_interp.cur_line > 3'(k)) || (u_interp.cur_line == 3'(k) && u_interp.cur_part != 2'd0) ||
               (u_interp.old_line > 3'(k)) || (u_interp.old_line == 3'(k) && u_interp.old_part))) begin
            assert (!full[k]);
          end
        end
      end else begin
        assert (u_interp.lines_done == 3'd5 || u_interp.lines_done == 3'd0);
      end
    end
  end

  function automatic logic started(input logic [2:0] k, input logic [2:0] win_line, input logic win_part,
                                   input logic [2:0] cur_line, input logic [1:0] cur_part,
                                   input logic [2:0] old_line, input logic old_part);
    started = (win_line > k) || (win_line == k && win_part) || (cur_line > k) || (cur_line == k && cur_part != 2'd0) ||
              (old_line > k) || (old_line == k && old_part);
  endfunction

  logic [4:0] begun;
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      begun[k] = started(3'(k), u_interp.win_line, u_interp.win_part, u_interp.cur_line, u_interp.cur_part,
                         u_interp.old_line, u_interp.old_part);
    end
  end

  always_comb begin
    if (rst_n && !start) begin
      assert (!u_interp.win_part || u_interp.win_line < 3'd4);
      if (u_interp.load_active) begin
        assert (!(u_interp.line_done_d0 && u_interp.lines_done <= u_interp.line_index_d0 && begun[u_interp.line_index_d0]));
        assert (!(u_interp.line_done_d1 && u_interp.lines_done <= u_interp.line_index_d1 && begun[u_interp.line_index_d1]));
        assert (!(u_interp.line_done_d2 && u_interp.lines_done <= u_interp.line_index_d2 && begun[u_interp.line_index_d2]));
      end
    end
  end

  // the lines of the block being sent, from its current row on, are full or on their way
  logic [4:0] pending;
  always_comb begin
    pending = 5'd0;
    if (u_interp.line_done_d0) pending[u_interp.line_index_d0] = 1'b1;
    if (u_interp.line_done_d1) pending[u_interp.line_index_d1] = 1'b1;
    if (u_interp.line_done_d2) pending[u_interp.line_index_d2] = 1'b1;
  end

  always_comb begin
    if (rst_n && !start) begin
      assert (u_interp.load_active || u_interp.handed);
      assert (!(u_interp.load_active && u_interp.handed) || u_interp.send_active);
      // with no block in the send, no line is held
      if (!u_interp.send_active) begin
        assert (full == 5'd0 && pending == 5'd0 && u_interp.pixel == 5'd0);
      end
      assert (!u_interp.load_active || u_interp.lines_done <= 3'd4);
      // the next block takes only the lines that the send has passed
      if (u_interp.load_active && !u_interp.handed) begin
        assert (u_interp.send_active ? (u_interp.lines_done <= {1'b0, u_interp.pixel[4:3]}) : (u_interp.lines_done == 3'd0));
      end
      // while the block being sent still loads, its send stays behind its loaded lines
      if (u_interp.handed && u_interp.load_active && u_interp.send_active) begin
        assert (u_interp.pixel[4:3] == 2'd0 || {1'b0, u_interp.pixel[4:3]} < u_interp.lines_done);
      end
      for (int k = 0; k < 5; k++) begin
        if (u_interp.send_active && 3'(k) >= {1'b0, u_interp.pixel[4:3]}) begin
          if (!u_interp.handed || !u_interp.load_active) begin
            assert (full[k] || pending[k]);
          end
        end
        // a line that the send has passed is full only for the next block
        if (u_interp.send_active && 3'(k) < {1'b0, u_interp.pixel[4:3]} && full[k]) begin
          assert (u_interp.load_active && !u_interp.handed && 3'(k) < u_interp.lines_done);
        end
        if (u_interp.load_active && u_interp.handed && 3'(k) >= u_interp.lines_done) begin
          assert (!full[k]);
        end
        if (u_interp.load_active && 3'(k) < u_interp.lines_done) begin
          assert (full[k] || pending[k] ||
                  (u_interp.handed && u_interp.send_active && 3'(k) < {1'b0, u_interp.pixel[4:3]}));
        end
      end
    end
  end

  // the next block's loads beside the send, and the second block's send
  always_comb begin
    if (rst_n && !start) begin
      cover (u_interp.load_active && !u_interp.handed && u_interp.send_active &&
             (u_interp.win_tag_d2 || u_interp.cur_tag_d2 || u_interp.old_tag_d2));
      cover (u_interp.send_fire && (u_interp.block_linear == 13'd1));
    end
  end

endmodule
