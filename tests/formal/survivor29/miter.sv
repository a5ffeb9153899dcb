// Candidate generator against its mutated copy
module candgen_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  width,
  input  logic [6:0]  height,
  input  logic        parity,
  input  logic [15:0] global_vector,
  input  logic        first_field,
  input  logic [12:0] groups_done,
  input  logic        vec_room,
  input  logic [12:0] interp_block,
  input  logic        final_valid,
  input  logic [15:0] final_fwd_clamped,
  input  logic [7:0]  final_prev_offset,
  input  logic [7:0]  final_next_offset,
  input  logic        release_valid,
  input  logic        release_buf,
  input  logic [31:0] vec_fwd_dout,
  input  logic [31:0] vec_bwd_dout
);

  logic [15:0] meta_vector [2][2];
  logic [1:0]  meta_prev_phase [2][2];
  logic [1:0]  meta_next_phase [2][2];
  logic [6:0]  meta_limit_x [2][2];
  logic [6:0]  meta_limit_y [2][2];
  logic [1:0]  meta_flags [2][2];
  logic        meta_cur_sel [2][2];
  logic        win_request_next [2];
  logic        win_read [2];
  logic [8:0]  prev_even_addr [2];
  logic [8:0]  prev_odd_addr [2];
  logic [8:0]  next_even_addr [2];
  logic [8:0]  next_odd_addr [2];
  logic        load_buf [2];
  logic [2:0]  load_line [2];
  logic        load_half [2];
  logic        load_prev_swap [2];
  logic        load_next_swap [2];
  logic        load_last [2];
  logic        left_issue [2];
  logic        cur_request_next [2];
  logic        cur_read [2];
  logic [8:0]  cur_addr [2];
  logic        cur_sel [2];
  logic [1:0]  cur_line [2];
  logic        cur_half [2];
  logic        vec_read [2];
  logic [7:0]  vec_fwd_addr [2];
  logic [7:0]  vec_bwd_addr [2];
  logic [15:0] upper_fwd [2][2];
  logic [15:0] upper_bwd [2][2];

`define CANDGEN_PORTS(copy) \
    .clk, .rst_n, .scan_en, .start, .width, .height, .parity, .global_vector, .first_field, \
    .groups_done, .vec_room, .interp_block, .final_valid, .final_fwd_clamped, \
    .final_prev_offset, .final_next_offset, .release_valid, .release_buf, \
    .meta_vector (meta_vector[copy]), .meta_prev_phase (meta_prev_phase[copy]), \
    .meta_next_phase (meta_next_phase[copy]), .meta_limit_x (meta_limit_x[copy]), \
    .meta_limit_y (meta_limit_y[copy]), .meta_flags (meta_flags[copy]), \
    .meta_cur_sel (meta_cur_sel[copy]), .win_request_next (win_request_next[copy]), \
    .win_read (win_read[copy]), .prev_even_addr (prev_even_addr[copy]), \
    .prev_odd_addr (prev_odd_addr[copy]), .next_even_addr (next_even_addr[copy]), \
    .next_odd_addr (next_odd_addr[copy]), .load_buf (load_buf[copy]), \
    .load_line (load_line[copy]), .load_half (load_half[copy]), \
    .load_prev_swap (load_prev_swap[copy]), .load_next_swap (load_next_swap[copy]), \
    .load_last (load_last[copy]), .left_issue (left_issue[copy]), \
    .cur_request_next (cur_request_next[copy]), .cur_read (cur_read[copy]), \
    .cur_addr (cur_addr[copy]), .cur_sel (cur_sel[copy]), .cur_line (cur_line[copy]), \
    .cur_half (cur_half[copy]), .vec_read (vec_read[copy]), \
    .vec_fwd_addr (vec_fwd_addr[copy]), .vec_bwd_addr (vec_bwd_addr[copy]), \
    .vec_fwd_dout, .vec_bwd_dout, \
    .upper_fwd (upper_fwd[copy]), .upper_bwd (upper_bwd[copy])

  mcdi_candgen u_released (`CANDGEN_PORTS(0));
  mcdi_candgen_mutant u_mutant (`CANDGEN_PORTS(1));

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      assert (meta_vector[0][i] == meta_vector[1][i]);
      assert (meta_prev_phase[0][i] == meta_prev_phase[1][i]);
      assert (meta_next_phase[0][i] == meta_next_phase[1][i]);
      assert (meta_limit_x[0][i] == meta_limit_x[1][i]);
      assert (meta_limit_y[0][i] == meta_limit_y[1][i]);
      assert (meta_flags[0][i] == meta_flags[1][i]);
      assert (meta_cur_sel[0][i] == meta_cur_sel[1][i]);
      assert (upper_fwd[0][i] == upper_fwd[1][i]);
      assert (upper_bwd[0][i] == upper_bwd[1][i]);
    end
    assert (win_request_next[0] == win_request_next[1]);
    assert (win_read[0] == win_read[1]);
    assert (prev_even_addr[0] == prev_even_addr[1]);
    assert (prev_odd_addr[0] == prev_odd_addr[1]);
    assert (next_even_addr[0] == next_even_addr[1]);
    assert (next_odd_addr[0] == next_odd_addr[1]);
    assert (load_buf[0] == load_buf[1]);
    assert (load_line[0] == load_line[1]);
    assert (load_half[0] == load_half[1]);
    assert (load_prev_swap[0] == load_prev_swap[1]);
    assert (load_next_swap[0] == load_next_swap[1]);
    assert (load_last[0] == load_last[1]);
    assert (left_issue[0] == left_issue[1]);
    assert (cur_request_next[0] == cur_request_next[1]);
    assert (cur_read[0] == cur_read[1]);
    assert (cur_addr[0] == cur_addr[1]);
    assert (cur_sel[0] == cur_sel[1]);
    assert (cur_line[0] == cur_line[1]);
    assert (cur_half[0] == cur_half[1]);
    assert (vec_read[0] == vec_read[1]);
    assert (vec_fwd_addr[0] == vec_fwd_addr[1]);
    assert (vec_bwd_addr[0] == vec_bwd_addr[1]);
  end

endmodule
