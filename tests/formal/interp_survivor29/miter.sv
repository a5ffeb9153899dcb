// Interpolator against its mutated copy, compared as pixel streams
module interp_miter #(
  parameter bit STAGES = 1'b0,
  parameter bit FREE_FLOW = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        label_valid,
  input  logic [15:0] label_fwd,
  input  logic [15:0] label_bwd,
  input  logic [1:0]  label,
  input  logic [1:0]  win_busy_next,
  input  logic [1:0]  cur_busy_next,
  input  logic [1:0]  out_ready,
  input  logic [1:0][5:0][31:0] idle_data,
  input  logic [6:0]  width,
  input  logic [6:0]  height,
  input  logic        parity,
  input  logic [7:0]  still,
  input  logic [11:0] watch
);

  // memory contents, fixed for the run
  logic [31:0] prev_even_mem [512];
  logic [31:0] prev_odd_mem [512];
  logic [31:0] next_even_mem [512];
  logic [31:0] next_odd_mem [512];
  logic [31:0] cur_mem [512];
  logic [31:0] old_mem [512];

  logic        win_read [2];
  logic [8:0]  prev_even_addr [2];
  logic [8:0]  prev_odd_addr [2];
  logic [8:0]  next_even_addr [2];
  logic [8:0]  next_odd_addr [2];
  logic [31:0] prev_even_data [2];
  logic [31:0] prev_odd_data [2];
  logic [31:0] next_even_data [2];
  logic [31:0] next_odd_data [2];
  logic        cur_read [2];
  logic [8:0]  cur_addr [2];
  logic [31:0] cur_data [2];
  logic        old_read [2];
  logic [8:0]  old_addr [2];
  logic [31:0] old_dout [2];
  logic [12:0] block_linear [2];
  logic [12:0] ring_limit [2];
  logic        finished [2];
  logic        drained [2];
  logic        out_valid [2];
  logic [17:0] out_data [2];

`define INTERP_PORTS(copy) \
    .clk, .rst_n, .scan_en (1'b0), .start, .width, .height, .parity, .still, \
    .label_valid, .label_fwd, .label_bwd, .label, \
    .win_busy_next (win_busy_next[copy]), .win_read (win_read[copy]), \
    .prev_even_addr (prev_even_addr[copy]), .prev_odd_addr (prev_odd_addr[copy]), \
    .next_even_addr (next_even_addr[copy]), .next_odd_addr (next_odd_addr[copy]), \
    .prev_even_data (prev_even_data[copy]), .prev_odd_data (prev_odd_data[copy]), \
    .next_even_data (next_even_data[copy]), .next_odd_data (next_odd_data[copy]), \
    .cur_busy_next (cur_busy_next[copy]), .cur_read (cur_read[copy]), \
    .cur_addr (cur_addr[copy]), .cur_data (cur_data[copy]), \
    .old_read (old_read[copy]), .old_addr (old_addr[copy]), .old_dout (old_dout[copy]), \
    .block_linear (block_linear[copy]), .ring_limit (ring_limit[copy]), \
    .finished (finished[copy]), .drained (drained[copy]), \
    .out_ready (out_ready[copy]), .out_valid (out_valid[copy]), .out_data (out_data[copy])

  mcdi_interp u_released (`INTERP_PORTS(0));
  mcdi_interp_mutant u_mutant (`INTERP_PORTS(1));

`undef INTERP_PORTS

  // Read data follows each copy's own reads. Window and field n words arrive
  // two cycles after the read (the macro, then the search's data register),
  // n-2 words one cycle after. Data outside a read's slot is free.
  for (genvar copy = 0; copy < 2; copy++) begin : g_memory
    logic       win_read_d1;
    logic       win_read_d2;
    logic       cur_read_d1;
    logic       cur_read_d2;
    logic       old_read_d1;
    logic [8:0] prev_even_d1;
    logic [8:0] prev_even_d2;
    logic [8:0] prev_odd_d1;
    logic [8:0] prev_odd_d2;
    logic [8:0] next_even_d1;
    logic [8:0] next_even_d2;
    logic [8:0] next_odd_d1;
    logic [8:0] next_odd_d2;
    logic [8:0] cur_d1;
    logic [8:0] cur_d2;
    logic [8:0] old_d1;

    always_ff @(posedge clk) begin
      win_read_d1 <= rst_n && win_read[copy];
      win_read_d2 <= rst_n && win_read_d1;
      cur_read_d1 <= rst_n && cur_read[copy];
      cur_read_d2 <= rst_n && cur_read_d1;
      old_read_d1 <= rst_n && old_read[copy];
      prev_even_d1 <= prev_even_addr[copy];
      prev_even_d2 <= prev_even_d1;
      prev_odd_d1 <= prev_odd_addr[copy];
      prev_odd_d2 <= prev_odd_d1;
      next_even_d1 <= next_even_addr[copy];
      next_even_d2 <= next_even_d1;
      next_odd_d1 <= next_odd_addr[copy];
      next_odd_d2 <= next_odd_d1;
      cur_d1 <= cur_addr[copy];
      cur_d2 <= cur_d1;
      old_d1 <= old_addr[copy];
    end

    assign prev_even_data[copy] = win_read_d2 ? prev_even_mem[prev_even_d2] : idle_data[copy][0];
    assign prev_odd_data[copy] = win_read_d2 ? prev_odd_mem[prev_odd_d2] : idle_data[copy][1];
    assign next_even_data[copy] = win_read_d2 ? next_even_mem[next_even_d2] : idle_data[copy][2];
    assign next_odd_data[copy] = win_read_d2 ? next_odd_mem[next_odd_d2] : idle_data[copy][3];
    assign cur_data[copy] = cur_read_d2 ? cur_mem[cur_d2] : idle_data[copy][4];
    assign old_dout[copy] = old_read_d1 ? old_mem[old_d1] : idle_data[copy][5];
  end

  // transfer counts and the data of the watched transfer
  logic [11:0] count [2];
  logic        seen [2];
  logic [17:0] seen_data [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_stream
    logic transfer;

    assign transfer = out_valid[copy] && out_ready[copy];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[copy] <= 12'd0;
        seen[copy] <= 1'b0;
      end else if (transfer) begin
        count[copy] <= count[copy] + 12'd1;
        if (count[copy] == watch) begin
          seen[copy] <= 1'b1;
          seen_data[copy] <= out_data[copy];
        end
      end
    end
  end

  // The frontend cannot reach an enum member through an instance, so the
  // codes of IDLE and SEND are repeated here.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEND = 2'd2;

  // Block beats as they enter the output stages, ahead of the arithmetic,
  // which is the same code in both copies. The values are read in the cycle
  // after the load.

  logic [11:0] stage_count [2];
  logic        stage_loaded [2];
  logic        stage_seen [2];
  logic [89:0] stage_word [2];
  logic [89:0] stage_seen_word [2];

  assign stage_word[0] = {u_released.stage_cur, u_released.stage_u0, u_released.stage_w0, u_released.stage_um,
                          u_released.stage_wm, u_released.stage_up, u_released.stage_wp, u_released.stage_old_a,
                          u_released.stage_old_e, u_released.stage_prev, u_released.stage_next, u_released.stage_label};
  assign stage_word[1] = {u_mutant.stage_cur, u_mutant.stage_u0, u_mutant.stage_w0, u_mutant.stage_um,
                          u_mutant.stage_wm, u_mutant.stage_up, u_mutant.stage_wp, u_mutant.stage_old_a,
                          u_mutant.stage_old_e, u_mutant.stage_prev, u_mutant.stage_next, u_mutant.stage_label};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_loaded[0] <= 1'b0;
      stage_loaded[1] <= 1'b0;
    end else begin
      stage_loaded[0] <= u_released.advance && (u_released.state == SEND);
      stage_loaded[1] <= u_mutant.advance && (u_mutant.state == SEND);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_count[copy] <= 12'd0;
        stage_seen[copy] <= 1'b0;
      end else if (stage_loaded[copy]) begin
        stage_count[copy] <= stage_count[copy] + 12'd1;
        if (stage_count[copy] == watch) begin
          stage_seen[copy] <= 1'b1;
          stage_seen_word[copy] <= stage_word[copy];
        end
      end
    end
  end

  logic quiet [2];

  assign quiet[0] = (u_released.state == IDLE) && (u_released.queue_count == 3'd0) && drained[0];
  assign quiet[1] = (u_mutant.state == IDLE) && (u_mutant.queue_count == 3'd0) && drained[1];

  // stream rules
  if (STAGES) begin : g_stage_rules
    always_comb begin
      if (rst_n && stage_seen[0] && stage_seen[1]) begin
        assert (stage_seen_word[0] == stage_seen_word[1]);
      end
    end
  end else begin : g_pixel_rules
    always_comb begin
      if (rst_n) begin
        if (seen[0] && seen[1]) begin
          assert (seen_data[0] == seen_data[1]);
        end
        if (quiet[0] && quiet[1]) begin
          assert (count[0] == count[1]);
        end
      end
    end
  end

  // Environment. Both copies see one label stream and the queue never
  // overflows in either. A start would cut the two copies at different
  // pixels, so the run is one field from reset.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !first_cycle);
    assume (!start);
    if (label_valid) begin
      assume (u_released.queue_count != 3'd4);
      assume (u_mutant.queue_count != 3'd4);
    end
    if (FREE_FLOW) begin
      assume (win_busy_next == 2'b00);
      assume (cur_busy_next == 2'b00);
      assume (out_ready == 2'b11);
    end
  end

endmodule
