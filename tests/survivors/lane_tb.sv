// Search lane: the costs of a slot against its own candidate and limits
module lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] prev_row = 64'h0;
  logic [63:0] next_row = 64'h0;
  logic [63:0] cur_row = 64'h0;
  logic        slot_capture = 1'b0;
  logic [15:0] slot_vector = 16'h0;
  logic        slot_valid = 1'b0;
  logic [6:0]  limit_x = 7'd0;
  logic [6:0]  limit_y = 7'd0;
  logic        accumulate_first_early = 1'b0;
  logic        cost_load = 1'b0;
  logic [15:0] cost_fwd;
  logic [15:0] cost_bwd;
  logic [15:0] vector;
  logic [15:0] vector_clamped;
  logic [7:0]  prev_offset;
  logic [7:0]  next_offset;

  mcdi_lane dut (
    .clk, .rst_n, .scan_en (1'b0), .prev_row, .next_row, .cur_row, .slot_capture, .slot_vector, .slot_valid,
    .limit_x, .limit_y, .accumulate_first_early, .cost_load, .cost_fwd, .cost_bwd, .vector, .vector_clamped,
    .prev_offset, .next_offset
  );

  always #5 clk = !clk;

  int errors = 0;
  int valid_slots = 0;
  int invalid_slots = 0;

  task automatic fail(input string message);
    $display("CHECK FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 5) begin
      $display("CHECK FAIL: lane_tb stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int row_sad(input logic [63:0] a, input logic [63:0] b);
    int sum;
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      sum += (a[8*k +: 8] > b[8*k +: 8]) ? a[8*k +: 8] - b[8*k +: 8] : b[8*k +: 8] - a[8*k +: 8];
    end
    return sum;
  endfunction

  function automatic int magnitude(input logic [7:0] value);
    return value[7] ? 256 - int'(value) : int'(value);
  endfunction

  // Limits near the candidate's size, so that a slot is valid or not by a pixel or two.
  function automatic logic [6:0] draw_limit(input int size);
    int limit;
    limit = size + $urandom_range(4) - 2;
    return (limit < 0) ? 7'd0 : 7'(limit);
  endfunction

  // One slot: captured with its candidate and limits, four rows, costs loaded after the last row.
  // The limit inputs move on after the capture, as the next region's description arrives.
  task automatic score_slot();
    logic [15:0] candidate;
    logic        in_schedule;
    logic [6:0]  slot_limit_x;
    logic [6:0]  slot_limit_y;
    int          sad_fwd;
    int          sad_bwd;
    int          sad_cross;
    bit          valid;
    logic [15:0] expected_fwd;
    logic [15:0] expected_bwd;

    candidate = {8'($urandom_range(12) - 6), 8'($urandom_range(140) - 70)};
    in_schedule = ($urandom_range(7) != 0);
    slot_limit_x = draw_limit(magnitude(candidate[7:0]));
    slot_limit_y = draw_limit(magnitude(candidate[15:8]));
    sad_fwd = 0;
    sad_bwd = 0;
    sad_cross = 0;

    for (int cycle = 0; cycle < 7; cycle++) begin
      slot_capture <= (cycle == 0);
      accumulate_first_early <= (cycle == 0);
      cost_load <= (cycle == 5);
      slot_vector <= (cycle == 0) ? candidate : 16'($urandom);
      slot_valid <= (cycle == 0) ? in_schedule : 1'($urandom);
      limit_x <= (cycle == 0) ? slot_limit_x : 7'($urandom);
      limit_y <= (cycle == 0) ? slot_limit_y : 7'($urandom);
      if (cycle < 4) begin
        logic [63:0] prev;
        logic [63:0] next;
        logic [63:0] cur;
        prev = {$urandom, $urandom};
        next = {$urandom, $urandom};
        cur = {$urandom, $urandom};
        prev_row <= prev;
        next_row <= next;
        cur_row <= cur;
        sad_fwd += row_sad(cur, next);
        sad_bwd += row_sad(cur, prev);
        sad_cross += row_sad(prev, next);
      end else begin
        prev_row <= {$urandom, $urandom};
        next_row <= {$urandom, $urandom};
        cur_row <= {$urandom, $urandom};
      end
      @(posedge clk);
    end
    slot_capture <= 1'b0;
    accumulate_first_early <= 1'b0;
    cost_load <= 1'b0;
    #1;

    valid = in_schedule && (magnitude(candidate[7:0]) <= slot_limit_x) && (magnitude(candidate[15:8]) <= slot_limit_y);
    expected_fwd = valid ? 16'(sad_fwd + sad_cross) : 16'hFFFF;
    expected_bwd = valid ? 16'(sad_bwd + sad_cross) : 16'hFFFF;
    if (valid) valid_slots++;
    else invalid_slots++;
    if (cost_fwd !== expected_fwd || cost_bwd !== expected_bwd) begin
      fail($sformatf("candidate %h with limits x %0d y %0d (%s): costs %h %h, expected %h %h", candidate, slot_limit_x,
                     slot_limit_y, valid ? "valid" : "invalid", cost_fwd, cost_bwd, expected_fwd, expected_bwd));
    end
    if (vector !== candidate) begin
      fail($sformatf("slot vector %h, expected %h", vector, candidate));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    repeat (2000) score_slot();
    if (errors == 0) begin
      $display("lane_tb: %0d valid and %0d invalid slots scored", valid_slots, invalid_slots);
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
