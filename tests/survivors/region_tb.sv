// Region buffer: each load writes its own line half, and the lanes read back what was loaded
module region_tb;

  localparam int LANES = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] prev_even_dout = 32'h0;
  logic [31:0] prev_odd_dout = 32'h0;
  logic [31:0] next_even_dout = 32'h0;
  logic [31:0] next_odd_dout = 32'h0;
  logic        load_valid = 1'b0;
  logic        load_buf = 1'b0;
  logic [2:0]  load_line = 3'd0;
  logic        load_half = 1'b0;
  logic        load_prev_swap = 1'b0;
  logic        load_next_swap = 1'b0;
  logic        read_buf = 1'b0;
  logic [1:0]  read_row = 2'd0;
  logic [2:0]  lane_prev_offset [LANES];
  logic [2:0]  lane_next_offset [LANES];
  logic [1:0]  lane_prev_line [LANES];
  logic [1:0]  lane_next_line [LANES];

  logic [31:0] prev_even_data;
  logic [31:0] prev_odd_data;
  logic [31:0] next_even_data;
  logic [31:0] next_odd_data;
  logic [31:0] cur_data;
  logic        region_filled;
  logic        region_filled_buf;
  logic [63:0] lane_prev_row [LANES];
  logic [63:0] lane_next_row [LANES];
  logic [63:0] cur_row;

  mcdi_region #(.LANES (LANES)) dut (
    .clk, .rst_n, .scan_en (1'b0), .prev_even_dout, .prev_odd_dout, .next_even_dout, .next_odd_dout,
    .cur_dout (32'h0), .prev_even_data, .prev_odd_data, .next_even_data, .next_odd_data, .cur_data,
    .load_valid, .load_buf, .load_line, .load_half, .load_prev_swap, .load_next_swap, .load_last (1'b0),
    .region_filled, .region_filled_buf, .cur_valid (1'b0), .cur_sel (1'b0), .cur_line (2'd0), .cur_half (1'b0),
    .read_buf, .read_row, .read_cur_sel (1'b0), .lane_prev_offset, .lane_next_offset, .lane_prev_line,
    .lane_next_line, .lane_prev_row, .lane_next_row, .cur_row
  );

  always #5 clk = !clk;

  // what each line half should hold: [buffer][line], pixel i in [8i+7:8i]
  logic [127:0] prev_model [2][6];
  logic [127:0] next_model [2][6];
  bit           written [2][6][2];

  int errors = 0;
  int compares = 0;

  task automatic fail(input string message);
    $display("CHECK FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 5) begin
      $display("CHECK FAIL: region_tb stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // One load word: issued in one cycle, its macro data at the pins in the next.
  task automatic load(input logic buffer, input logic [2:0] line, input logic half);
    logic [31:0] prev_even;
    logic [31:0] prev_odd;
    logic [31:0] next_even;
    logic [31:0] next_odd;
    logic        prev_swap;
    logic        next_swap;
    prev_even = $urandom;
    prev_odd = $urandom;
    next_even = $urandom;
    next_odd = $urandom;
    prev_swap = 1'($urandom);
    next_swap = 1'($urandom);
    load_valid <= 1'b1;
    load_buf <= buffer;
    load_line <= line;
    load_half <= half;
    load_prev_swap <= prev_swap;
    load_next_swap <= next_swap;
    @(posedge clk);
    load_valid <= 1'b0;
    prev_even_dout <= prev_even;
    prev_odd_dout <= prev_odd;
    next_even_dout <= next_even;
    next_odd_dout <= next_odd;
    prev_model[buffer][line][64*half +: 64] = prev_swap ? {prev_even, prev_odd} : {prev_odd, prev_even};
    next_model[buffer][line][64*half +: 64] = next_swap ? {next_even, next_odd} : {next_odd, next_even};
    written[buffer][line][half] = 1'b1;
  endtask

  // Every lane reads every line and offset of one buffer once the writes have landed.
  task automatic read_back(input logic buffer);
    repeat (3) @(posedge clk);
    for (int line = 0; line < 6; line++) begin
      for (int offset = 0; offset < 8; offset++) begin
        int row;
        int base;
        row = (line > 3) ? 3 : line;
        base = line - row;
        read_buf <= buffer;
        read_row <= 2'(row);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_prev_line[lane] <= 2'(base);
          lane_next_line[lane] <= 2'(base);
          lane_prev_offset[lane] <= 3'((offset + lane) % 8);
          lane_next_offset[lane] <= 3'((offset + 8 - lane) % 8);
        end
        @(posedge clk);
        #1;
        if (!written[buffer][line][0] || !written[buffer][line][1]) continue;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [63:0] prev_expected;
          logic [63:0] next_expected;
          prev_expected = prev_model[buffer][line][8*((offset + lane) % 8) +: 64];
          next_expected = next_model[buffer][line][8*((offset + 8 - lane) % 8) +: 64];
          compares++;
          if (lane_prev_row[lane] !== prev_expected) begin
            fail($sformatf("buffer %0d line %0d, lane %0d n-1 row at pixel %0d: got %h, expected %h", buffer, line,
                           lane, (offset + lane) % 8, lane_prev_row[lane], prev_expected));
          end
          if (lane_next_row[lane] !== next_expected) begin
            fail($sformatf("buffer %0d line %0d, lane %0d n+1 row at pixel %0d: got %h, expected %h", buffer, line,
                           lane, (offset + 8 - lane) % 8, lane_next_row[lane], next_expected));
          end
        end
      end
    end
  endtask

  // Fill both buffers half by half in a random order, then overwrite single halves.
  initial begin
    int order [12];
    int loads;
    loads = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_prev_line[lane] = 2'd0;
      lane_next_line[lane] = 2'd0;
      lane_prev_offset[lane] = 3'd0;
      lane_next_offset[lane] = 3'd0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int round = 0; round < 8; round++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int i = 0; i < 12; i++) order[i] = i;
        order.shuffle();
        for (int i = 0; i < 12; i++) begin
          load(1'(buffer), 3'(order[i] / 2), 1'(order[i] % 2));
          loads++;
        end
        read_back(1'(buffer));
      end
      repeat (4) begin
        load(1'($urandom), 3'($urandom_range(5)), 1'($urandom));
        loads++;
        read_back(1'b0);
        read_back(1'b1);
      end
    end
    if (errors == 0 && compares > 0) begin
      $display("region_tb: %0d line-half loads, %0d lane rows compared", loads, compares);
      $display("CHECK PASS");
    end else if (compares == 0) begin
      $display("CHECK FAIL: region_tb compared no lane row");
    end
    $finish;
  end

endmodule
