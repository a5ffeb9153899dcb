// Miter top with the input rules, read by the plain Verilog frontend for its global clock
module survivor29_top (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input  [6:0]  width,
  input  [6:0]  height,
  input         parity,
  input  [15:0] global_vector,
  input         first_field,
  input  [12:0] groups_done,
  input         vec_room,
  input  [12:0] interp_block,
  input         final_valid,
  input  [15:0] final_fwd_clamped,
  input  [7:0]  final_prev_offset,
  input  [7:0]  final_next_offset,
  input         release_valid,
  input         release_buf,
  input  [31:0] vec_fwd_dout,
  input  [31:0] vec_bwd_dout
);

  candgen_miter u_miter (.*);

  // one core clock cycle is two solver steps, and the inputs move only at the rising edge
  reg first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    if (first_step) begin
      assume (!clk && !rst_n);
    end else begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable(rst_n) && $stable(scan_en) && $stable(start) && $stable(width));
        assume ($stable(height) && $stable(parity) && $stable(global_vector) && $stable(first_field));
        assume ($stable(groups_done) && $stable(vec_room) && $stable(interp_block) && $stable(final_valid));
        assume ($stable(final_fwd_clamped) && $stable(final_prev_offset) && $stable(final_next_offset));
        assume ($stable(release_valid) && $stable(release_buf) && $stable(vec_fwd_dout) && $stable(vec_bwd_dout));
      end
    end
  end

endmodule
