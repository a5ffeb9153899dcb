// Miter top with the constants of one run
module interp_survivor29_top (
  input         clk,
  input         rst_n,
  input         start,
  input         label_valid,
  input  [15:0] label_fwd,
  input  [15:0] label_bwd,
  input  [1:0]  label,
  input  [1:0]  win_busy_next,
  input  [1:0]  cur_busy_next,
  input  [1:0]  out_ready,
  input  [383:0] idle_data
);

  // field settings and the watched transfer
  (* anyconst *) reg [6:0]  width;
  (* anyconst *) reg [6:0]  height;
  (* anyconst *) reg        parity;
  (* anyconst *) reg [7:0]  still;
  (* anyconst *) reg [11:0] watch;

  interp_miter u_miter (.*);

endmodule
