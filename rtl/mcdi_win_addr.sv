// Window pair addresses for two adjacent words of one line
//
// A window line is split over two macros by word parity. The word pair
// (2b + offset, 2b + offset + 1) of block column b gives the even word to the
// even macro and the odd word to the odd macro. Each group is taken relative
// to the block's own ring slot, so the address needs only 5-bit sums. Groups
// outside the row are clamped to its first or last group, which keeps the
// read inside the ring. Such words only reach candidates marked invalid.
module mcdi_win_addr (
  input  logic signed [5:0] offset,
  input  logic        [4:0] block_slot,
  input  logic        [4:0] row_slot,
  input  logic        [4:0] last_slot,
  input  logic        [4:0] left_room,
  input  logic        [4:0] right_room,
  input  logic        [3:0] line,
  output logic        [8:0] even_addr,
  output logic        [8:0] odd_addr
);

  logic signed [5:0] odd_group;
  logic signed [5:0] even_group;
  logic        [4:0] even_slot;
  logic        [4:0] odd_slot;

  // groups relative to the block: the odd word lies in offset >> 1, the even
  // word in (offset + 1) >> 1
  assign odd_group = offset >>> 1;
  assign even_group = odd_group + {5'd0, offset[0]};

  function automatic logic [4:0] group_slot(input logic signed [5:0] group, input logic [4:0] block,
                                            input logic [4:0] first, input logic [4:0] last,
                                            input logic [4:0] room_left, input logic [4:0] room_right);
    logic signed [6:0] left_margin;
    left_margin = 7'(group) + $signed({2'b00, room_left});
    if (left_margin < 0) begin
      group_slot = first;
    end else if (!group[5] && (group[4:0] > room_right)) begin
      group_slot = last;
    end else begin
      group_slot = block + group[4:0];
    end
  endfunction

  assign even_slot = group_slot(even_group, block_slot, row_slot, last_slot, left_room, right_room);
  assign odd_slot = group_slot(odd_group, block_slot, row_slot, last_slot, left_room, right_room);
  assign even_addr = {line, even_slot};
  assign odd_addr = {line, odd_slot};

endmodule
