// Window filler
//
// Takes the fetch stream into a one-beat holding register and writes every
// SRAM through port 0 from there. The beat sequence (preamble, then 43 beats a
// column group) is counted here, so the group of the next beat is known before
// it arrives and fetch_ready can be a register that already obeys the ring and
// row rules. CUR and OLD beats take two writes, and a VEC beat waits while a
// winner write has port 0 of the vector memories.
module mcdi_filler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        running,
  input  logic [6:0]  width,
  input  logic [6:0]  height,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [63:0] fetch_data,
  input  logic [2:0]  fetch_tag,

  // ring and row limits
  input  logic [12:0] ring_limit,
  input  logic [6:0]  rows_scored,
  output logic [12:0] groups_done,

  // winner write, requested one cycle ahead
  input  logic        winner_request,
  input  logic [7:0]  winner_addr,
  input  logic [15:0] winner_fwd,
  input  logic [15:0] winner_bwd,

  // port 0 of the window pairs
  output logic        prev_csb,
  output logic        next_csb,
  output logic [8:0]  window_addr,
  output logic [31:0] even_din,
  output logic [31:0] odd_din,

  // port 0 of the field memories
  output logic        cur_csb,
  output logic        old_csb,
  output logic [8:0]  field_addr,
  output logic [31:0] field_din,

  // port 0 of the vector memories
  output logic        vec_csb,
  output logic [7:0]  vec_addr,
  output logic [3:0]  vec_wmask,
  output logic [31:0] vec_fwd_din,
  output logic [31:0] vec_bwd_din
);

  localparam logic [2:0] TAG_PREV = 3'd0;
  localparam logic [2:0] TAG_NEXT = 3'd1;
  localparam logic [2:0] TAG_CUR = 3'd2;
  localparam logic [2:0] TAG_OLD = 3'd3;
  localparam logic [2:0] TAG_VEC = 3'd4;

  // beat sequence
  logic        preamble;
  logic [6:0]  preamble_count;
  logic [6:0]  group_row;
  logic [6:0]  group_col;
  logic [12:0] group_linear;
  logic [4:0]  group_slot;
  logic [5:0]  beat_count;
  logic [3:0]  prev_count;
  logic [3:0]  next_count;
  logic [2:0]  cur_count;
  logic [2:0]  old_count;
  logic        fetch_end;

  // holding register
  logic        hold_valid;
  logic [2:0]  hold_tag;
  logic [63:0] hold_data;
  logic [8:0]  hold_addr;
  logic        hold_half;
  logic        hold_last;

  // winner write
  logic        winner_write;
  logic [7:0]  winner_write_addr;
  logic [15:0] winner_write_fwd;
  logic [15:0] winner_write_bwd;

  logic        accept;
  logic        hold_complete;
  logic [8:0]  beat_addr;
  logic        beat_last;

  // next-state sequence values
  logic        preamble_next;
  logic [6:0]  preamble_count_next;
  logic [6:0]  group_row_next;
  logic [6:0]  group_col_next;
  logic [12:0] group_linear_next;
  logic [4:0]  group_slot_next;
  logic [5:0]  beat_count_next;
  logic [3:0]  prev_count_next;
  logic [3:0]  next_count_next;
  logic [2:0]  cur_count_next;
  logic [2:0]  old_count_next;
  logic        fetch_end_next;

  logic        hold_complete_next;
  logic        gate_now;
  logic        gate_next;
  logic        hold_stuck;
  logic        ready_taken;
  logic        ready_kept;
  logic        ready_next;

  assign accept = fetch_valid && fetch_ready;

  // current holding beat finishes this cycle
  always_comb begin
    hold_complete = 1'b0;
    if (hold_valid) begin
      case (hold_tag)
        TAG_CUR, TAG_OLD: hold_complete = hold_half;
        TAG_VEC: hold_complete = !winner_write;
        default: hold_complete = 1'b1;
      endcase
    end
  end

  // write address of an arriving beat
  always_comb begin
    case (fetch_tag)
      TAG_PREV: beat_addr = {prev_count, group_slot};
      TAG_NEXT: beat_addr = {next_count, group_slot};
      TAG_CUR: beat_addr = {cur_count, group_slot, 1'b0};
      TAG_OLD: beat_addr = {old_count, group_slot, 1'b0};
      default: beat_addr = preamble ? {2'b00, preamble_count} : {1'b0, !group_row[0], group_col};
    endcase
  end

  assign beat_last = !preamble && (beat_count == 6'd42);

  // sequence after a beat is taken, from registers only, so that the
  // handshake selects it late in the cycle
  always_comb begin
    preamble_next = preamble;
    preamble_count_next = preamble_count;
    group_row_next = group_row;
    group_col_next = group_col;
    group_linear_next = group_linear;
    group_slot_next = group_slot;
    beat_count_next = beat_count;
    prev_count_next = prev_count;
    next_count_next = next_count;
    cur_count_next = cur_count;
    old_count_next = old_count;
    fetch_end_next = fetch_end;
    if (preamble) begin
      preamble_count_next = preamble_count + 7'd1;
      if (preamble_count == width - 7'd1) begin
        preamble_next = 1'b0;
      end
    end else if (beat_last) begin
      beat_count_next = 6'd0;
      prev_count_next = 4'd0;
      next_count_next = 4'd0;
      cur_count_next = 3'd0;
      old_count_next = 3'd0;
      group_linear_next = group_linear + 13'd1;
      group_slot_next = group_slot + 5'd1;
      if (group_col == width - 7'd1) begin
        group_col_next = 7'd0;
        group_row_next = group_row + 7'd1;
        if (group_row == height - 7'd1) begin
          fetch_end_next = 1'b1;
        end
      end else begin
        group_col_next = group_col + 7'd1;
      end
    end else begin
      beat_count_next = beat_count + 6'd1;
      case (fetch_tag)
        TAG_PREV: prev_count_next = prev_count + 4'd1;
        TAG_NEXT: next_count_next = next_count + 4'd1;
        TAG_CUR: cur_count_next = cur_count + 3'd1;
        TAG_OLD: old_count_next = old_count + 3'd1;
        default: ;
      endcase
    end
  end

  // ready for the next cycle, with and without a beat taken now
  always_comb begin
    case (fetch_tag)
      TAG_CUR, TAG_OLD: hold_complete_next = 1'b0;
      TAG_VEC: hold_complete_next = !winner_request;
      default: hold_complete_next = 1'b1;
    endcase
  end

  assign gate_now = preamble || ((group_row <= rows_scored) && (group_linear <= ring_limit));
  assign gate_next = preamble_next || ((group_row_next <= rows_scored) && (group_linear_next <= ring_limit));
  assign hold_stuck = hold_valid && !hold_complete && (hold_tag == TAG_VEC) && winner_request;
  assign ready_taken = running && !fetch_end_next && gate_next && hold_complete_next;
  assign ready_kept = running && !fetch_end && gate_now && !hold_stuck;
  assign ready_next = accept ? ready_taken : ready_kept;

  // sequence counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble <= 1'b1;
      preamble_count <= 7'd0;
      group_row <= 7'd0;
      group_col <= 7'd0;
      group_linear <= 13'd0;
      group_slot <= 5'd0;
      beat_count <= 6'd0;
      prev_count <= 4'd0;
      next_count <= 4'd0;
      cur_count <= 3'd0;
      old_count <= 3'd0;
      fetch_end <= 1'b0;
      fetch_ready <= 1'b0;
    end else if (start) begin
      preamble <= 1'b1;
      preamble_count <= 7'd0;
      group_row <= 7'd0;
      group_col <= 7'd0;
      group_linear <= 13'd0;
      group_slot <= 5'd0;
      beat_count <= 6'd0;
      prev_count <= 4'd0;
      next_count <= 4'd0;
      cur_count <= 3'd0;
      old_count <= 3'd0;
      fetch_end <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      if (accept) begin
        preamble <= preamble_next;
        preamble_count <= preamble_count_next;
        group_row <= group_row_next;
        group_col <= group_col_next;
        group_linear <= group_linear_next;
        group_slot <= group_slot_next;
        beat_count <= beat_count_next;
        prev_count <= prev_count_next;
        next_count <= next_count_next;
        cur_count <= cur_count_next;
        old_count <= old_count_next;
        fetch_end <= fetch_end_next;
      end
      fetch_ready <= ready_next;
    end
  end

  // holding register control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_tag <= 3'd0;
      hold_addr <= 9'd0;
      hold_half <= 1'b0;
      hold_last <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
      hold_tag <= fetch_tag;
      hold_addr <= beat_addr;
      hold_half <= 1'b0;
      hold_last <= beat_last;
    end else if (hold_complete) begin
      hold_valid <= 1'b0;
    end else if (hold_valid && (hold_tag == TAG_CUR || hold_tag == TAG_OLD)) begin
      hold_half <= 1'b1;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= fetch_data;
    end
  end

  // completed groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_done <= 13'd0;
    end else if (start) begin
      groups_done <= 13'd0;
    end else if (hold_complete && hold_last) begin
      groups_done <= groups_done + 13'd1;
    end
  end

  // winner write, one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_write <= 1'b0;
    end else begin
      winner_write <= winner_request;
    end
  end

  if (mcdi_power_pkg::CLOCK_GATES) begin : g_winner_gate
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk     (clk),
      .en      (winner_request),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      winner_write_addr <= winner_addr;
      winner_write_fwd <= winner_fwd;
      winner_write_bwd <= winner_bwd;
    end
  end else begin : g_winner_free
    always_ff @(posedge clk) begin
      if (winner_request) begin
        winner_write_addr <= winner_addr;
        winner_write_fwd <= winner_fwd;
        winner_write_bwd <= winner_bwd;
      end
    end
  end

  // port 0 drive
  assign prev_csb = !(hold_valid && hold_tag == TAG_PREV);
  assign next_csb = !(hold_valid && hold_tag == TAG_NEXT);
  assign window_addr = hold_addr;
  assign even_din = hold_data[31:0];
  assign odd_din = hold_data[63:32];

  assign cur_csb = !(hold_valid && hold_tag == TAG_CUR);
  assign old_csb = !(hold_valid && hold_tag == TAG_OLD);
  assign field_addr = {hold_addr[8:1], hold_half};
  assign field_din = hold_half ? hold_data[63:32] : hold_data[31:0];

  // a winner write takes port 0 ahead of a waiting VEC beat
  assign vec_csb = !(winner_write || (hold_valid && hold_tag == TAG_VEC));
  assign vec_addr = winner_write ? winner_write_addr : hold_addr[7:0];
  assign vec_wmask = winner_write ? 4'b1100 : 4'b0011;
  assign vec_fwd_din = winner_write ? {winner_write_fwd, 16'h0000} : {16'h0000, hold_data[15:0]};
  assign vec_bwd_din = winner_write ? {winner_write_bwd, 16'h0000} : {16'h0000, hold_data[31:16]};

endmodule
