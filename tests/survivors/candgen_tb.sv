// Candidate generator: region buffer ownership and the rows of window reads
module candgen_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [6:0]  width = 7'd5;
  logic [6:0]  height = 7'd3;
  logic [15:0] global_vector = 16'h0000;
  logic        first_field = 1'b1;
  logic        final_valid = 1'b0;
  logic [15:0] final_fwd_clamped = 16'h0000;
  logic [7:0]  final_prev_offset = 8'h00;
  logic [7:0]  final_next_offset = 8'h00;
  logic        release_valid = 1'b0;
  logic        release_buf = 1'b0;
  logic [31:0] vec_fwd_dout = 32'h0;
  logic [31:0] vec_bwd_dout = 32'h0;

  logic [15:0] meta_vector [2];
  logic [1:0]  meta_prev_phase [2];
  logic [1:0]  meta_next_phase [2];
  logic [6:0]  meta_limit_x [2];
  logic [6:0]  meta_limit_y [2];
  logic [1:0]  meta_flags [2];
  logic        meta_cur_sel [2];
  logic        win_request_next;
  logic        win_read;
  logic [8:0]  prev_even_addr;
  logic [8:0]  prev_odd_addr;
  logic [8:0]  next_even_addr;
  logic [8:0]  next_odd_addr;
  logic        load_buf;
  logic [2:0]  load_line;
  logic        load_half;
  logic        load_prev_swap;
  logic        load_next_swap;
  logic        load_last;
  logic        left_issue;
  logic        cur_request_next;
  logic        cur_read;
  logic [8:0]  cur_addr;
  logic        cur_sel;
  logic [1:0]  cur_line;
  logic        cur_half;
  logic        vec_read;
  logic [7:0]  vec_fwd_addr;
  logic [7:0]  vec_bwd_addr;
  logic [15:0] upper_fwd [2];
  logic [15:0] upper_bwd [2];

  // The search is never behind, so only buffer releases and the left winner pace the loads.
  mcdi_candgen dut (
    .clk, .rst_n, .scan_en (1'b0), .start, .width, .height, .parity (1'b0), .global_vector, .first_field,
    .groups_done (13'h1fff), .vec_room (1'b1), .interp_block (13'h1fff),
    .final_valid, .final_fwd_clamped, .final_prev_offset, .final_next_offset, .release_valid, .release_buf,
    .meta_vector, .meta_prev_phase, .meta_next_phase, .meta_limit_x, .meta_limit_y, .meta_flags, .meta_cur_sel,
    .win_request_next, .win_read, .prev_even_addr, .prev_odd_addr, .next_even_addr, .next_odd_addr, .load_buf,
    .load_line, .load_half, .load_prev_swap, .load_next_swap, .load_last, .left_issue, .cur_request_next,
    .cur_read, .cur_addr, .cur_sel, .cur_line, .cur_half, .vec_read, .vec_fwd_addr, .vec_bwd_addr,
    .vec_fwd_dout, .vec_bwd_dout, .upper_fwd, .upper_bwd
  );

  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("CHECK FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 5) begin
      $display("CHECK FAIL: candgen_tb stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [15:0] clamped(input logic [15:0] vector);
    logic signed [7:0] dx;
    logic signed [7:0] dy;
    dx = vector[7:0];
    dy = vector[15:8];
    if (dx > 8'sd62) dx = 8'sd62;
    if (dx < -8'sd62) dx = -8'sd62;
    if (dy > 8'sd5) dy = 8'sd5;
    if (dy < -8'sd5) dy = -8'sd5;
    return {dy, dx};
  endfunction

  // Vectors lean to the window's ends, where the reads leave the row and are clamped.
  function automatic logic [15:0] draw_vector();
    logic [7:0] dx;
    case ($urandom_range(3))
      0: dx = 8'd62;
      1: dx = -8'sd62;
      2: dx = -8'sd40;
      default: dx = 8'($urandom);
    endcase
    return {8'($urandom_range(12) - 6), dx};
  endfunction

  // vector memories, read data a cycle after the read
  always @(posedge clk) begin
    vec_fwd_dout <= {draw_vector(), draw_vector()};
    vec_bwd_dout <= {draw_vector(), draw_vector()};
  end

  // buffer ownership: a buffer is held from the end of its load until the search releases it
  logic held [2] = '{1'b0, 1'b0};
  logic loading = 1'b0;
  logic loading_buf = 1'b0;
  int   release_wait [$];
  int   release_of [$];
  int   loads_done = 0;
  int   block = 0;
  int   final_wait = -1;
  int   reads = 0;
  int   loads = 0;
  int   waits = 0;

  // rows of the field, for the window read check
  function automatic bit in_row(input logic [4:0] slot, input int row);
    logic [4:0] row_slot;
    row_slot = 5'(row * width);
    return !$isunknown(slot) && (5'(slot - row_slot) < 5'(width));
  endfunction

  always @(posedge clk) begin
    if (rst_n && !start) begin
      // reads of a load
      if (win_read) begin
        reads++;
        if (!loading) begin
          loads++;
          if (held[load_buf]) begin
            fail($sformatf("load into region buffer %0d before its release (block %0d, load %0d)", load_buf, block,
                           loads_done % 6));
          end
          loading = 1'b1;
          loading_buf = load_buf;
        end else if (load_buf !== loading_buf) begin
          fail($sformatf("load changed buffer from %0d to %0d", loading_buf, load_buf));
        end
        if (!in_row(prev_even_addr[4:0], block / width) || !in_row(prev_odd_addr[4:0], block / width) ||
            !in_row(next_even_addr[4:0], block / width) || !in_row(next_odd_addr[4:0], block / width)) begin
          fail($sformatf("window read outside row %0d (width %0d, block %0d): slots %h %h %h %h", block / width, width,
                         block, prev_even_addr[4:0], prev_odd_addr[4:0], next_even_addr[4:0], next_odd_addr[4:0]));
        end
        if (load_last) begin
          loading = 1'b0;
          held[loading_buf] = 1'b1;
          release_of.push_back(loading_buf);
          release_wait.push_back($urandom_range(40));
          loads_done++;
          if (loads_done % 6 == 0) begin
            block++;
            final_wait = $urandom_range(20);
          end
        end
      end

      if (dut.state == 3'd3 && dut.buf_busy[dut.buf_next]) begin
        waits++;
      end

      // releases in load order, each after its own wait
      release_valid <= 1'b0;
      if (release_wait.size() != 0) begin
        if (release_wait[0] == 0) begin
          release_valid <= 1'b1;
          release_buf <= release_of[0];
          held[release_of[0]] = 1'b0;
          void'(release_wait.pop_front());
          void'(release_of.pop_front());
        end else begin
          release_wait[0]--;
        end
      end

      // the block's forward winner, the next block's left predictor
      final_valid <= 1'b0;
      if (final_wait == 0) begin
        final_valid <= 1'b1;
        final_fwd_clamped <= clamped(draw_vector());
        final_prev_offset <= -8'sd2 - $signed(final_fwd_clamped[7:0]);
        final_next_offset <= $signed(final_fwd_clamped[7:0]) - 8'sd2;
      end
      if (final_wait >= 0) begin
        final_wait--;
      end
    end
  end

  // fields of several sizes
  initial begin
    int fields;
    int timeout;
    fields = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int field = 0; field < 6; field++) begin
      @(posedge clk);
      width <= 7'($urandom_range(12, 3));
      height <= 7'($urandom_range(3, 2));
      global_vector <= draw_vector();
      first_field <= (field == 0);
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      block = 0;
      loads_done = 0;
      loading = 1'b0;
      held = '{1'b0, 1'b0};
      release_wait.delete();
      release_of.delete();
      final_wait = -1;
      timeout = 0;
      while (block < width * height && timeout < 20000) begin
        @(posedge clk);
        timeout++;
      end
      if (block < width * height) begin
        fail($sformatf("field %0d (%0d x %0d) stopped after %0d blocks", field, width, height, block));
      end
      repeat (50) @(posedge clk);
      fields++;
    end
    if (errors == 0) begin
      $display("candgen_tb: %0d fields, %0d loads, %0d window reads, %0d cycles with a load held back by a buffer",
               fields, loads, reads, waits);
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
