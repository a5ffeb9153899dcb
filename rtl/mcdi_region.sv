// Region buffer
//
// Captures the window and field n read data at the first edge after it
// appears, then writes it into two region buffers (6 lines x 16 pixels of each
// window) and into the two current-block buffers (4 lines x 8 pixels). Every
// line half of a buffer sits behind its own clock gate. Each lane selects its
// own line and pixel offset from the region being scored, and the selected
// rows and the current block's row are registered here.
module mcdi_region #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read data at the macro pins
  input  logic [31:0] prev_even_dout,
  input  logic [31:0] prev_odd_dout,
  input  logic [31:0] next_even_dout,
  input  logic [31:0] next_odd_dout,
  input  logic [31:0] cur_dout,

  // captured read data, also used by the interpolator
  output logic [31:0] prev_even_data,
  output logic [31:0] prev_odd_data,
  output logic [31:0] next_even_data,
  output logic [31:0] next_odd_data,
  output logic [31:0] cur_data,

  // region loads, tagged as issued
  input  logic        load_valid,
  input  logic        load_buf,
  input  logic [2:0]  load_line,
  input  logic        load_half,
  input  logic        load_prev_swap,
  input  logic        load_next_swap,
  input  logic        load_last,
  output logic        region_filled,
  output logic        region_filled_buf,

  // current-block loads, tagged as issued
  input  logic        cur_valid,
  input  logic        cur_sel,
  input  logic [1:0]  cur_line,
  input  logic        cur_half,

  // region read
  input  logic        read_buf,
  input  logic [1:0]  read_row,
  input  logic        read_cur_sel,
  input  logic [2:0]  lane_prev_offset [LANES],
  input  logic [2:0]  lane_next_offset [LANES],
  input  logic [1:0]  lane_prev_line [LANES],
  input  logic [1:0]  lane_next_line [LANES],
  output logic [63:0] lane_prev_row [LANES],
  output logic [63:0] lane_next_row [LANES],
  output logic [63:0] cur_row
);

  // capture at the macros
  always_ff @(posedge clk) begin
    prev_even_data <= prev_even_dout;
    prev_odd_data <= prev_odd_dout;
    next_even_data <= next_even_dout;
    next_odd_data <= next_odd_dout;
    cur_data <= cur_dout;
  end

  // tags, two cycles after issue
  logic       load_valid_d1;
  logic       load_valid_d2;
  logic       load_last_d1;
  logic       load_last_d2;
  logic       load_buf_d1;
  logic       load_buf_d2;
  logic [2:0] load_line_d1;
  logic [2:0] load_line_d2;
  logic       load_half_d1;
  logic       load_half_d2;
  logic       load_prev_swap_d1;
  logic       load_prev_swap_d2;
  logic       load_next_swap_d1;
  logic       load_next_swap_d2;
  logic       cur_valid_d1;
  logic       cur_valid_d2;
  logic       cur_sel_d1;
  logic       cur_sel_d2;
  logic [1:0] cur_line_d1;
  logic [1:0] cur_line_d2;
  logic       cur_half_d1;
  logic       cur_half_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_d1 <= 1'b0;
      load_valid_d2 <= 1'b0;
      load_last_d1 <= 1'b0;
      load_last_d2 <= 1'b0;
      cur_valid_d1 <= 1'b0;
      cur_valid_d2 <= 1'b0;
    end else begin
      load_valid_d1 <= load_valid;
      load_valid_d2 <= load_valid_d1;
      load_last_d1 <= load_valid && load_last;
      load_last_d2 <= load_last_d1;
      cur_valid_d1 <= cur_valid;
      cur_valid_d2 <= cur_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    load_buf_d1 <= load_buf;
    load_buf_d2 <= load_buf_d1;
    load_line_d1 <= load_line;
    load_line_d2 <= load_line_d1;
    load_half_d1 <= load_half;
    load_half_d2 <= load_half_d1;
    load_prev_swap_d1 <= load_prev_swap;
    load_prev_swap_d2 <= load_prev_swap_d1;
    load_next_swap_d1 <= load_next_swap;
    load_next_swap_d2 <= load_next_swap_d1;
    cur_sel_d1 <= cur_sel;
    cur_sel_d2 <= cur_sel_d1;
    cur_line_d1 <= cur_line;
    cur_line_d2 <= cur_line_d1;
    cur_half_d1 <= cur_half;
    cur_half_d2 <= cur_half_d1;
  end

  // the scorer may read the region from the cycle after its last write
  assign region_filled = load_last_d2;
  assign region_filled_buf = load_buf_d2;

  // two words of each window in region order
  logic [63:0] prev_pair;
  logic [63:0] next_pair;

  assign prev_pair = load_prev_swap_d2 ? {prev_even_data, prev_odd_data} : {prev_odd_data, prev_even_data};
  assign next_pair = load_next_swap_d2 ? {next_even_data, next_odd_data} : {next_odd_data, next_even_data};

  // region storage: [buffer][line], 16 pixels a line, pixel i in [8i+7:8i]
  logic [127:0] region_prev [2][6];
  logic [127:0] region_next [2][6];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar line = 0; line < 6; line++) begin : g_line
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic enable;
        logic gated_clk;

        assign enable = load_valid_d2 && (load_buf_d2 == buffer[0]) && (load_line_d2 == 3'(line)) && (load_half_d2 == half[0]);

        mcdi_clock_gate u_gate (
          .clk     (clk),
          .en      (enable),
          .scan_en (scan_en),
          .gclk    (gated_clk)
        );

        logic [63:0] prev_store;
        logic [63:0] next_store;

        always_ff @(posedge gated_clk) begin
          prev_store <= prev_pair;
          next_store <= next_pair;
        end

        assign region_prev[buffer][line][64*half +: 64] = prev_store;
        assign region_next[buffer][line][64*half +: 64] = next_store;
      end
    end
  end

  // current-block storage: [buffer][line], 8 pixels a line
  logic [63:0] cur_block [2][4];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_cur_buffer
    for (genvar line = 0; line < 4; line++) begin : g_cur_line
      for (genvar half = 0; half < 2; half++) begin : g_cur_half
        logic enable;
        logic gated_clk;

        assign enable = cur_valid_d2 && (cur_sel_d2 == buffer[0]) && (cur_line_d2 == 2'(line)) && (cur_half_d2 == half[0]);

        mcdi_clock_gate u_gate (
          .clk     (clk),
          .en      (enable),
          .scan_en (scan_en),
          .gclk    (gated_clk)
        );

        logic [31:0] store;

        always_ff @(posedge gated_clk) begin
          store <= cur_data;
        end

        assign cur_block[buffer][line][32*half +: 32] = store;
      end
    end
  end

  // lane rows
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] prev_line;
    logic [127:0] next_line;
    logic [2:0]   prev_index;
    logic [2:0]   next_index;

    assign prev_index = {1'b0, lane_prev_line[lane]} + {1'b0, read_row};
    assign next_index = {1'b0, lane_next_line[lane]} + {1'b0, read_row};
    assign prev_line = region_prev[read_buf][prev_index];
    assign next_line = region_next[read_buf][next_index];

    always_ff @(posedge clk) begin
      lane_prev_row[lane] <= prev_line[8*lane_prev_offset[lane] +: 64];
      lane_next_row[lane] <= next_line[8*lane_next_offset[lane] +: 64];
    end
  end

  always_ff @(posedge clk) begin
    cur_row <= cur_block[read_cur_sel][read_row];
  end

endmodule
