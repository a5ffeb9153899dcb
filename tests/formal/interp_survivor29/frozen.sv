// Reads in flight while the released interpolator and its survivor copy send a block
module interp_frozen (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [1:0] in_flight;
  logic [1:0] sending;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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

    if (copy == 0) begin : g_released
      mcdi_interp u_interp (
        .scan_en (1'b0),
        .*
      );
    end else begin : g_mutant
      mcdi_interp_mutant u_interp (
        .scan_en (1'b0),
        .*
      );
    end
  end

  // The frontend cannot reach an enum member through an instance, so SEND's
  // code is repeated here.
  localparam logic [1:0] SEND = 2'd2;

`define IN_FLIGHT(copy) \
    (copy.u_interp.win_read || copy.u_interp.win_tag_d1 || copy.u_interp.win_tag_d2 || \
     copy.u_interp.cur_read || copy.u_interp.cur_tag_d1 || copy.u_interp.cur_tag_d2 || \
     copy.u_interp.old_read || copy.u_interp.old_tag_d1 || copy.u_interp.old_tag_d2)

  assign in_flight[0] = `IN_FLIGHT(g_copy[0].g_released);
  assign in_flight[1] = `IN_FLIGHT(g_copy[1].g_mutant);
  assign sending[0] = (g_copy[0].g_released.u_interp.state == SEND);
  assign sending[1] = (g_copy[1].g_mutant.u_interp.state == SEND);

`undef IN_FLIGHT

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !first_cycle);
    for (int copy = 0; copy < 2; copy++) begin
      if (rst_n && sending[copy]) begin
        assert (!in_flight[copy]);
      end
    end
  end

endmodule
