// The interpolator's own assertions from reset, with every input free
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

  // the next block's loads beside the send, and the second block's send
  always_comb begin
    if (rst_n && !start) begin
      cover (u_interp.load_active && !u_interp.handed && u_interp.send_active &&
             (u_interp.win_tag_d2 || u_interp.cur_tag_d2 || u_interp.old_tag_d2));
      cover (u_interp.send_fire && (u_interp.block_linear == 13'd1));
    end
  end

endmodule
